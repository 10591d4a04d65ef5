// Input FIFO: eight dispatch beats in gated flip-flops.
module lane_input_fifo (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         push,
    input  logic [130:0] push_beat,
    input  logic         pop,
    output logic         head_valid,
    output logic [130:0] head_beat
);

    logic [3:0]   write_pointer;
    logic [3:0]   read_pointer;
    logic [130:0] entry [8];

    // POINTERS

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 4'd1;
            if (pop)
                read_pointer <= read_pointer + 4'd1;
        end
    end

    assign head_valid = write_pointer != read_pointer;
    assign head_beat = entry[read_pointer[2:0]];

    // STORAGE

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic entry_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer[2:0] == 3'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [130:0] stored;

        always_ff @(posedge entry_clock) begin
            stored <= push_beat;
        end

        assign entry[i] = stored;
    end

endmodule
