// Elastic buffer for one lane's slice of the coefficient bus.
module merge_buffer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        out_valid,
    input  logic [63:0] out_data,
    input  logic        out_last,
    input  logic        out_header,
    output logic        out_credit,

    input  logic        pop,
    output logic        head_valid,
    output logic [65:0] head               // {header, last, data}
);

    localparam int DEPTH = 6;

    // PORT REGISTER
    logic        port_valid;
    logic [65:0] port_beat;

    always_ff @(posedge clk) begin
        port_beat <= {out_header, out_last, out_data};
    end

    // POINTERS AND CREDIT
    // Both pointers are one-hot, so the head is an AND-OR of the entries.
    logic [DEPTH-1:0] write_select;
    logic [DEPTH-1:0] read_select;
    logic [2:0]       count;
    logic [2:0]       count_next;

    assign count_next = count + {2'b00, port_valid} - {2'b00, pop};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            port_valid   <= 1'b0;
            write_select <= DEPTH'(1);
            read_select  <= DEPTH'(1);
            count        <= '0;
            head_valid   <= 1'b0;
            out_credit   <= 1'b0;
        end else begin
            port_valid <= out_valid;
            if (port_valid) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count      <= count_next;
            head_valid <= count_next != 3'd0;
            out_credit <= pop;
        end
    end

    // ENTRIES
    logic [65:0] entries [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clock;
        logic [65:0] word;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (port_valid & write_select[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= port_beat;
        end

        assign entries[entry] = word & {66{read_select[entry]}};
    end

    always_comb begin
        head = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head = head | entries[entry];
        end
    end

endmodule
