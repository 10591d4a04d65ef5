// Reset synchronizers, the ingress FIFO resets and the lane resets.
module reset_control #(
    parameter int NUM_LANES = 8
) (
    input  logic                 rx_clk,
    input  logic                 rx_rst_n,
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 test_mode,
    output logic                 rx_reset_n,       // FIFO write side, rx_clk
    output logic                 read_reset_n,     // FIFO read side, core_clk
    output logic                 read_released,    // read side release seen on rx_clk
    output logic                 take_enable,      // parser may take beats, core_clk
    output logic                 core_reset_n,
    output logic                 output_reset_n,   // coef_valid gate only
    output logic [NUM_LANES-1:0] lane_reset_n,
    output logic                 merger_reset_n    // merger and skid stage, one cycle after core_reset_n
);

    // RX DOMAIN
    // rx_rst_n is the sender's own reset, so it may drop tready at once.
    // It alone resets the FIFO.
    reset_sync u_rx_reset (
        .clk          (rx_clk),
        .reset_n      (rx_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (rx_reset_n)
    );

    // CORE DOMAIN
    reset_sync u_core_reset (
        .clk          (core_clk),
        .reset_n      (core_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (core_reset_n)
    );

    // A second synchronizer of the core reset serves only the coef_valid
    // gate at the east pins, away from the fanout of the main core reset.
    // Its third stage keeps synthesis from merging it with u_core_reset.
    reset_sync #(
        .STAGES (3)
    ) u_output_reset (
        .clk          (core_clk),
        .reset_n      (core_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (output_reset_n)
    );

    // FIFO READ SIDE
    // u_read_capture holds the rx reset on core_clk from its assertion, also while core_clk
    // is stopped, and releases it on a core_clk edge. The read side takes it one register
    // pair later from u_read_reset, so that the read pointer and the parser see it assert
    // on a core_clk edge too, and no later than the write pointer's jump to zero can pass
    // its own synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    logic read_capture_n;
    /* verilator lint_on SYNCASYNCNET */
    logic rx_reset_seen_n;
    logic read_running;

    reset_sync u_read_capture (
        .clk          (core_clk),
        .reset_n      (rx_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (read_capture_n)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_read_reset (
        .clk      (core_clk),
        .clear_n  (1'b1),
        .data_in  (read_capture_n),
        .data_out (rx_reset_seen_n)
    );

    // read_running feeds only the release crossing, so it may clear between core_clk edges.
    // It clears with the rx reset and rises only after the read side has taken that reset,
    // because read_capture_n stays low until u_read_reset has passed its low on.
    always_ff @(posedge core_clk or negedge read_capture_n) begin
        if (!read_capture_n) begin
            read_running <= 1'b0;
        end else begin
            read_running <= rx_reset_seen_n;
        end
    end

    assign read_reset_n = rx_reset_seen_n | test_mode;

    // READ RELEASE ON RX_CLK
    logic read_release;

    assign read_release = read_running | test_mode;

    synchronizer #(
        .WIDTH (1)
    ) u_read_release_sync (
        .clk      (rx_clk),
        .clear_n  (rx_reset_n),
        .data_in  (read_release),
        .data_out (read_released)
    );

    // PARSER TAKE ENABLE
    // core_reset_n asserts between core_clk edges, and the read pointer that the parser
    // advances is not reset with the core. The parser's take is therefore gated by a
    // synchronized copy, which falls and rises only on core_clk edges.
    logic take_synced;

    synchronizer #(
        .WIDTH (1)
    ) u_take_sync (
        .clk      (core_clk),
        .clear_n  (1'b1),
        .data_in  (core_reset_n),
        .data_out (take_synced)
    );

    assign take_enable = take_synced | test_mode;

    // LANE AND MERGER RESETS
    // Each lane and the merger take the core reset one cycle late from a
    // register of their own, which is placed beside its loads. keep stops
    // synthesis from merging the equal registers into one that would drive
    // the whole die.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_reset
        (* keep *) always_ff @(posedge core_clk) lane_reset_n[lane] <= core_reset_n;
    end

    (* keep *) always_ff @(posedge core_clk) merger_reset_n <= core_reset_n;

endmodule
