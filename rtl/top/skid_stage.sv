// Skid stage that drives the coefficient bus from an output register.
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
    // coef_ready arrives late in the cycle, so it reaches only the output register's load selects
    // and the valid flags, and never a clock gate. A push needs room, which is the skid entry being
    // empty, so the skid entry can take every push.
    logic out_valid;
    logic skid_valid;
    logic skid_clock_enable;
    logic out_clock_enable;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (coef_ready || !out_valid)
                out_valid <= skid_valid | push;
            if (skid_valid)
                skid_valid <= !(coef_ready || !out_valid);
            else
                skid_valid <= push & out_valid & !coef_ready;
        end
    end

    assign room = !skid_valid;

    // coef_valid has a flag of its own, so that the pin's flop drives nothing else.
    logic port_valid;

    (* keep *) always_ff @(posedge clk) begin
        if (!reset_n)
            port_valid <= 1'b0;
        else if (coef_ready || !out_valid)
            port_valid <= skid_valid | push;
    end

    assign coef_valid = port_valid & output_reset_n;

    assign skid_clock_enable = push | !reset_n;
    assign out_clock_enable = skid_valid | push | !reset_n;

    // SLICES
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        if (slice < NUM_LANES) begin : g_used
            logic        skid_clock;
            logic        out_clock;
            logic [63:0] skid_data;
            logic [2:0]  skid_user;
            logic [63:0] out_data;
            logic [2:0]  out_user;

            clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (skid_clock)
            );

            always_ff @(posedge skid_clock) begin
                skid_data <= push_data[64*slice +: 64];
                if (!reset_n)
                    skid_user <= '0;
                else
                    skid_user <= push_user[3*slice +: 3];
            end

            clock_gate u_out_gate (
                .clk         (clk),
                .enable      (out_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (out_clock)
            );

            // Each slice has its own copy of the output flag, so that coef_ready meets it in a
            // gate beside the slice's pins.
            logic slice_valid;
            logic load;

            (* keep *) always_ff @(posedge clk) begin
                if (!reset_n)
                    slice_valid <= 1'b0;
                else if (coef_ready || !slice_valid)
                    slice_valid <= skid_valid | push;
            end

            assign load = coef_ready | !slice_valid;

            always_ff @(posedge out_clock) begin
                if (load)
                    out_data <= skid_valid ? skid_data : push_data[64*slice +: 64];
                if (!reset_n)
                    out_user <= '0;
                else if (load)
                    out_user <= skid_valid ? skid_user : push_user[3*slice +: 3];
            end

            assign coef_data[64*slice +: 64] = out_data;
            assign coef_user[3*slice +: 3] = out_user;
        end else begin : g_unused
            assign coef_data[64*slice +: 64] = '0;
            assign coef_user[3*slice +: 3] = '0;
        end
    end

endmodule
