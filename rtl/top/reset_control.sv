// Reset synchronizers, the ingress FIFO reset handshake and the lane resets.
module reset_control #(
    parameter int NUM_LANES = 8
) (
    input  logic                 rx_clk,
    input  logic                 rx_rst_n,
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 test_mode,
    output logic                 write_reset_n,    // FIFO write side, rx_clk
    output logic                 rx_reset_n,       // rx_rst_n alone, rx_clk
    output logic                 read_reset_n,     // FIFO read side, core_clk
    output logic                 read_released,    // read side release seen on rx_clk
    output logic                 core_reset_n,
    output logic                 output_reset_n,   // coef_valid gate only
    output logic [NUM_LANES-1:0] lane_reset_n,
    output logic                 merger_reset_n    // merger and skid stage, one cycle after core_reset_n
);

    // FIFO WRITE SIDE
    // Either reset input holds the write side, so no beat is taken while the
    // core side is down.
    logic fifo_reset_n;

    assign fifo_reset_n = rx_rst_n & core_rst_n;

    reset_sync u_write_reset (
        .clk          (rx_clk),
        .reset_n      (fifo_reset_n),
        .test_mode    (test_mode),
        .reset_sync_n (write_reset_n)
    );

    // rx_rst_n alone, for the packet tracking that must survive a core reset
    reset_sync u_rx_reset (
        .clk          (rx_clk),
        .reset_n      (rx_rst_n),
        .test_mode    (test_mode),
        .reset_sync_n (rx_reset_n)
    );

    // FIFO READ SIDE
    // The rx reset is sampled as data, so the read side and the parser see it
    // only at core_clk edges. It is taken after its rx_clk synchronizer, which
    // stretches a short rx_rst_n pulse to more than a core_clk period, so the
    // read side never misses a reset of the write side. core_rst_n clears
    // the same flops at once.
    logic read_clear_n;
    logic rx_reset_seen_n;

    assign read_clear_n = core_rst_n | test_mode;

    synchronizer #(
        .WIDTH (1)
    ) u_read_reset (
        .clk      (core_clk),
        .clear_n  (read_clear_n),
        .data_in  (rx_reset_n),
        .data_out (rx_reset_seen_n)
    );

    assign read_reset_n = rx_reset_seen_n | test_mode;

    // HANDSHAKE
    synchronizer #(
        .WIDTH (1)
    ) u_read_release_sync (
        .clk      (rx_clk),
        .clear_n  (write_reset_n),
        .data_in  (read_reset_n),
        .data_out (read_released)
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
