// Two-entry skid stage that drives the coefficient bus from its own flops.
module skid_stage #(
    parameter int NUM_LANES = 8
) (
    input  logic                    clk,
    input  logic                    reset_n,
    input  logic                    output_reset_n,
    input  logic                    scan_en,

    input  logic                    push,
    input  logic [64*NUM_LANES-1:0] push_data,
    input  logic [3*NUM_LANES-1:0]  push_user,
    output logic                    room,

    output logic [511:0]            coef_data,
    output logic [23:0]             coef_user,
    output logic                    coef_valid,
    input  logic                    coef_ready
);

    localparam int SLICES = 8;

    // CONTROL
    // The two entries form a FIFO with registered pointers. coef_ready arrives
    // late in the cycle, so it reaches only the pointer and flag registers, and
    // never a clock gate or a data flop. A push needs room, which is a register,
    // so the entry that a push writes is always free.
    logic [1:0] entry_valid;
    logic       write_pointer;
    logic       read_pointer;
    logic       head_valid;
    logic       pop;
    logic [1:0] entry_clock_enable;

    assign head_valid = entry_valid[read_pointer];
    assign pop = head_valid & coef_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            entry_valid   <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            room          <= 1'b1;
        end else begin
            for (int entry = 0; entry < 2; entry++) begin
                if (push && write_pointer == entry) begin
                    entry_valid[entry] <= 1'b1;
                end else if (pop && read_pointer == entry) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            if (push) begin
                write_pointer <= !write_pointer;
            end
            if (pop) begin
                read_pointer <= !read_pointer;
            end
            room <= pop | !(entry_valid[0] & entry_valid[1]) & !(head_valid & push);
        end
    end

    assign entry_clock_enable[0] = (push & !write_pointer) | !reset_n;
    assign entry_clock_enable[1] = (push & write_pointer) | !reset_n;

    assign coef_valid = head_valid & output_reset_n;

    // SLICES
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        if (slice < NUM_LANES) begin : g_used
            logic [1:0][63:0] entry_data;
            logic [1:0][2:0]  entry_user;

            for (genvar entry = 0; entry < 2; entry++) begin : g_entry
                logic entry_clock;

                clock_gate u_entry_gate (
                    .clk         (clk),
                    .enable      (entry_clock_enable[entry]),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clock)
                );

                always_ff @(posedge entry_clock) begin
                    entry_data[entry] <= push_data[64*slice +: 64];
                    if (!reset_n) begin
                        entry_user[entry] <= '0;
                    end else begin
                        entry_user[entry] <= push_user[3*slice +: 3];
                    end
                end
            end

            // Each quarter of a slice selects its entry by a copy of the read
            // pointer beside its own pins, so that no register drives more
            // than 19 multiplexers. keep stops synthesis from merging the
            // copies.
            logic [3:0] quarter_read_pointer;

            for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
                (* keep *) always_ff @(posedge clk) begin
                    if (!reset_n) begin
                        quarter_read_pointer[quarter] <= 1'b0;
                    end else if (pop) begin
                        quarter_read_pointer[quarter] <= !quarter_read_pointer[quarter];
                    end
                end

                assign coef_data[64*slice+16*quarter +: 16] = quarter_read_pointer[quarter] ? entry_data[1][16*quarter +: 16]
                                                                                           : entry_data[0][16*quarter +: 16];
            end

            assign coef_user[3*slice +: 3] = entry_user[quarter_read_pointer[3]];
        end else begin : g_unused
            assign coef_data[64*slice +: 64] = '0;
            assign coef_user[3*slice +: 3] = '0;
        end
    end

endmodule
