module column_time_monitor #(
    parameter int NUM_LANES = 6
) (
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         coef_valid,
    input logic         coef_ready,
    input logic [511:0] coef_data,
    input logic [23:0]  coef_user
);

    localparam int MAX_COLUMNS = 1024;
    localparam int BANDS = 24;

    // LIMITS
    logic [31:0] limits [MAX_COLUMNS + 1];
    int          limit_count;
    int          expected_columns [NUM_LANES];
    int          problems;
    string       test_name;
    bit          active;                   // +column_time: check the case's column times
    bit          report;                   // +column_time_report: print every time and a verdict

    // SLICE STATE
    longint cycle;
    int     columns_done [NUM_LANES];
    bit     column_open [NUM_LANES];
    longint column_start [NUM_LANES];
    int     column_line [NUM_LANES];
    longint column_end [NUM_LANES];        // cycle of the column's last beat
    int     packet_end_band [NUM_LANES];

    // Inside the sign-off bench a miss is a BENCH FAIL line, and a pass adds no line after the
    // testbench's own verdict.
    task automatic problem(input string reason);
        problems++;
        if (report)
            $display("COLUMN TIME FAIL %s", reason);
        else
            $display("BENCH FAIL column time: %s", reason);
    endtask

    // Entries of one slice are taken in file order, and a slice's columns come out in order.
    function automatic int entry_of(input int s, input int index);
        int seen;
        seen = 0;
        for (int entry = 1; entry <= limit_count; entry++)
            if (int'(limits[entry][31:28]) == s) begin
                if (seen == index)
                    return entry;
                seen++;
            end
        return 0;
    endfunction

    task automatic close_column(input int s, input longint cycles);
        int entry;
        int limit;
        entry = entry_of(s, columns_done[s]);
        columns_done[s]++;
        if (entry == 0) begin
            problem($sformatf("slice %0d column %0d (line %0d) took %0d cycles and has no limit",
                              s, columns_done[s] - 1, column_line[s], cycles));
            return;
        end

        limit = int'(limits[entry][15:0]);
        if (int'(limits[entry][27:16]) != column_line[s])
            problem($sformatf("slice %0d column %0d is line %0d, the limits give line %0d",
                              s, columns_done[s] - 1, column_line[s], limits[entry][27:16]));
        if (report)
            $display("COLUMN slice %0d line %0d cycles %0d limit %0d", s, column_line[s], cycles, limit);
        if (cycles > limit)
            problem($sformatf("slice %0d line %0d took %0d cycles, %0d over its limit",
                              s, column_line[s], cycles, cycles - limit));
    endtask

    initial begin
        string path;
        report = $test$plusargs("column_time_report");
        active = report | $test$plusargs("column_time");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "smoke";
        path = {"tests/cases/", test_name, "/column_cycles.hex"};

        problems = 0;
        cycle = 0;
        for (int s = 0; s < NUM_LANES; s++) begin
            expected_columns[s] = 0;
            columns_done[s] = 0;
            column_open[s] = 1'b0;
            column_end[s] = -1;
            packet_end_band[s] = 0;
        end

        limits[0] = '0;
        if (active)
            $readmemh(path, limits);
        limit_count = int'(limits[0]);
        if (active && (limit_count == 0 || limit_count > MAX_COLUMNS)) begin
            problem($sformatf("%s is missing or holds %0d columns", path, limits[0]));
            limit_count = 0;
        end
        for (int entry = 1; entry <= limit_count; entry++) begin
            if ($isunknown(limits[entry]) || int'(limits[entry][31:28]) >= NUM_LANES) begin
                problem($sformatf("%s entry %0d is %h", path, entry, limits[entry]));
                limit_count = 0;
                break;
            end
            expected_columns[limits[entry][31:28]]++;
        end
    end

    // BEATS
    // The bench drives its inputs after the edge, so the outputs read here are those of the
    // cycle that ends at the edge.
    always @(posedge core_clk) begin
        cycle++;
        if (active && core_rst_n && coef_valid && coef_ready)
            for (int s = 0; s < NUM_LANES; s++)
                if (coef_user[3 * s]) begin
                    logic [63:0] data;
                    data = coef_data[64 * s +: 64];
                    if (coef_user[3 * s + 2]) begin
                        if (data[22:18] == 5'd0) begin
                            if (column_open[s])
                                close_column(s, cycle - column_start[s]);
                            column_open[s] = 1'b1;
                            column_start[s] = cycle;
                            column_line[s] = int'(data[17:6]);
                            column_end[s] = -1;
                        end
                        packet_end_band[s] = int'(data[22:18]) + int'(data[27:23]);
                    end else if (coef_user[3 * s + 1] && packet_end_band[s] == BANDS) begin
                        column_end[s] = cycle;
                    end
                end
    end

    // VERDICT
    // The last column of a slice has no next header, so it is timed to the cycle after its
    // last beat, where the next header could have come at the earliest.
    final if (active) begin
        for (int s = 0; s < NUM_LANES; s++) begin
            if (column_open[s]) begin
                if (column_end[s] < column_start[s])
                    problem($sformatf("slice %0d line %0d did not end", s, column_line[s]));
                else
                    close_column(s, column_end[s] + 1 - column_start[s]);
            end
            if (columns_done[s] != expected_columns[s])
                problem($sformatf("slice %0d carried %0d columns, the limits list %0d",
                                  s, columns_done[s], expected_columns[s]));
        end
        if (report && problems == 0 && limit_count != 0)
            $display("COLUMN TIME PASS %0d columns", limit_count);
        else if (report)
            $display("COLUMN TIME FAIL %0d problems", problems);
    end

endmodule

bind kano_ed_tb column_time_monitor #(
    .NUM_LANES (NUM_LANES)
) u_column_time (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_data  (coef_data),
    .coef_user  (coef_user)
);
