// Checks each bank grant and the sequencer's header distance against a model of the rule.
module read_grant_monitor (
    input logic            clk,
    input logic            rst_n,
    input logic [3:0]      request,
    input logic [3:0][3:0] request_slack,
    input logic [3:0]      request_early,
    input logic [3:0][7:0] request_address,
    input logic [3:0]      request_half,
    input logic            fill_open,
    input logic            write_half,
    input logic [1:0]      even_pointer,
    input logic [1:0]      odd_pointer,
    input logic [3:0]      grant
);

    localparam int DATA_READER = 2;

    bit active;
    int misses;

    initial begin
        active = $test$plusargs("grant_check");
        misses = 0;
    end

    // MODEL
    // Least slack, then a running word before an early one, then the data reader, then the
    // others in turn from the bank's pointer.
    function automatic logic [3:0] expected_grant();
        logic [3:0] result;
        result = '0;
        for (int bank = 0; bank < 2; bank++) begin
            int best;
            int best_rank;
            logic [1:0] pointer;
            best = -1;
            best_rank = 1000;
            pointer = bank == 0 ? even_pointer : odd_pointer;
            for (int reader = 0; reader < 4; reader++) begin
                int rank;
                if (!request[reader] || request_address[reader][0] != bank[0]
                    || (fill_open && request_half[reader] == write_half))
                    continue;
                rank = 2 * int'(request_slack[reader]) + int'(request_early[reader]);
                if (rank < best_rank)
                    best_rank = rank;
            end
            for (int reader = 0; reader < 4; reader++) begin
                if (best < 0 && reader == DATA_READER && request[reader]
                    && request_address[reader][0] == bank[0]
                    && !(fill_open && request_half[reader] == write_half)
                    && 2 * int'(request_slack[reader]) + int'(request_early[reader]) == best_rank)
                    best = reader;
            end
            for (int offset = 0; offset < 4 && best < 0; offset++) begin
                int reader;
                reader = (int'(pointer) + offset) % 4;
                if (request[reader] && request_address[reader][0] == bank[0]
                    && !(fill_open && request_half[reader] == write_half)
                    && 2 * int'(request_slack[reader]) + int'(request_early[reader]) == best_rank)
                    best = reader;
            end
            if (best >= 0)
                result[best] = 1'b1;
        end
        return result;
    endfunction

    always @(posedge clk) begin
        if (active && rst_n && !$isunknown(request) && grant !== expected_grant()) begin
            misses++;
            if (misses <= 5)
                $display("BENCH FAIL read grant: %m granted %b where the rule grants %b (requests %b)",
                         grant, expected_grant(), request);
        end
    end

endmodule

module header_distance_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       in_groups,
    input logic [9:0] group,
    input logic [4:0] bands_left,
    input logic [2:0] header_distance
);

    bit   active;
    bit   armed;
    int   expected;
    int   misses;

    initial begin
        active = $test$plusargs("grant_check");
        armed = 0;
        misses = 0;
    end

    // MODEL
    // Groups of the packet still to go, the current one included, summed band by band. The
    // sequencer reads 7 at the end of a component's last band when the packet goes on into the
    // next component's first band, where 5 to 7 groups are left (a listed weakness).
    function automatic int groups_left();
        int sizes [8] = '{4, 4, 8, 16, 32, 64, 64, 64};
        int ends [8] = '{3, 7, 15, 31, 63, 127, 191, 255};
        int band;
        int total;
        if (!in_groups)
            return 0;
        band = 0;
        while (int'(group[7:0]) > ends[band])
            band++;
        total = ends[band] - int'(group[7:0]) + 1;
        for (int more = 1; more < int'(bands_left); more++)
            total += sizes[(band + more) % 8];
        if (band == 7 && bands_left == 5'd2)
            return 7;
        return total > 7 ? 7 : total;
    endfunction

    always @(posedge clk) begin
        if (active && armed && rst_n && header_distance !== 3'(expected)) begin
            misses++;
            if (misses <= 5)
                $display("BENCH FAIL header distance: %m holds %0d where the packet has %0d groups to go",
                         header_distance, expected);
        end
        armed = rst_n;
        expected = groups_left();
    end

endmodule

bind lane_read_arbiter read_grant_monitor u_grant_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_slack   (request_slack),
    .request_early   (request_early),
    .request_address (request_address),
    .request_half    (request_half),
    .fill_open       (fill_open),
    .write_half      (write_half),
    .even_pointer    (g_bank[0].pointer),
    .odd_pointer     (g_bank[1].pointer),
    .grant           (grant)
);

bind lane_sequencer header_distance_monitor u_distance_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_groups       (in_groups),
    .group           (group),
    .bands_left      (bands_left),
    .header_distance (header_distance)
);
