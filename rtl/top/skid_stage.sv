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
    // coef_ready arrives late in the cycle and reaches nothing but the load
    // enables below. The room flag is a registered copy of the spare entry
    // being empty, so a push never waits on coef_ready.
    logic output_valid;
    logic spare_valid;
    logic output_load;
    logic spare_load;
    logic output_clock_enable;

    assign output_load = (!output_valid | coef_ready) & (spare_valid | push);
    assign spare_load = push & output_valid & !coef_ready;
    assign output_clock_enable = output_load | !reset_n;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
            spare_valid  <= 1'b0;
            room         <= 1'b1;
        end else begin
            if (!output_valid || coef_ready) begin
                output_valid <= spare_valid | push;
            end
            spare_valid <= !coef_ready & output_valid & (spare_valid | push);
            room        <= coef_ready | !(output_valid & (spare_valid | push));
        end
    end

    assign coef_valid = output_valid & output_reset_n;

    // SLICES
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        if (slice < NUM_LANES) begin : g_used
            logic        output_clock;
            logic        spare_clock;
            logic [63:0] spare_data;
            logic [2:0]  spare_user;
            logic [63:0] output_data;
            logic [2:0]  output_user;

            clock_gate u_output_gate (
                .clk         (clk),
                .enable      (output_clock_enable),
                .test_enable (scan_en),
                .gated_clk   (output_clock)
            );

            clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_load),
                .test_enable (scan_en),
                .gated_clk   (spare_clock)
            );

            always_ff @(posedge spare_clock) begin
                spare_data <= push_data[64*slice +: 64];
                spare_user <= push_user[3*slice +: 3];
            end

            always_ff @(posedge output_clock) begin
                output_data <= spare_valid ? spare_data : push_data[64*slice +: 64];
                if (!reset_n) begin
                    output_user <= '0;
                end else begin
                    output_user <= spare_valid ? spare_user : push_user[3*slice +: 3];
                end
            end

            assign coef_data[64*slice +: 64] = output_data;
            assign coef_user[3*slice +: 3] = output_user;
        end else begin : g_unused
            assign coef_data[64*slice +: 64] = '0;
            assign coef_user[3*slice +: 3] = '0;
        end
    end

endmodule
