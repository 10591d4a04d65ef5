// Top level of Kano-ED with the ingress, the lane array and the coefficient merger.
module kano_ed #(
    parameter int NUM_LANES = 6
) (
    input  logic                   rx_clk,
    input  logic                   rx_rst_n,
    input  logic [127:0]           rx_axis_tdata,
    input  logic [15:0]            rx_axis_tkeep,
    input  logic                   rx_axis_tlast,
    input  logic                   rx_axis_tvalid,
    output logic                   rx_axis_tready,

    input  logic                   core_clk,
    input  logic                   core_rst_n,
    output logic [511:0]           coef_data,
    output logic [23:0]            coef_user,
    output logic                   coef_valid,
    input  logic                   coef_ready,
    output logic [3:0]             stat_flags,
    input  logic                   stat_clear,

    input  logic                   scan_en,
    input  logic                   test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4*NUM_LANES+4:0] scan_in,     // top chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4*NUM_LANES+4:0] scan_out
);

    // RESETS
    // The synchronizers clear asynchronously on the same domain resets that
    // every other flop takes synchronously.
    /* verilator lint_off SYNCASYNCNET */
    logic                 rx_reset_n;
    logic                 read_reset_n;
    logic                 core_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    logic                 output_reset_n;
    logic                 read_released;
    logic                 take_enable;
    logic [NUM_LANES-1:0] lane_reset_n;
    logic                 merger_reset_n;

    reset_control #(
        .NUM_LANES (NUM_LANES)
    ) u_reset_control (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .rx_reset_n     (rx_reset_n),
        .read_reset_n   (read_reset_n),
        .read_released  (read_released),
        .take_enable    (take_enable),
        .core_reset_n   (core_reset_n),
        .output_reset_n (output_reset_n),
        .lane_reset_n   (lane_reset_n),
        .merger_reset_n (merger_reset_n)
    );

    // INGRESS FIFO
    logic         beat_valid;
    logic [144:0] beat;
    logic         beat_take;
    logic         packet_open;

    ingress_fifo u_ingress_fifo (
        .scan_en        (scan_en),
        .rx_clk         (rx_clk),
        .rx_reset_n     (rx_reset_n),
        .read_released  (read_released),
        .rx_axis_tdata  (rx_axis_tdata),
        .rx_axis_tkeep  (rx_axis_tkeep),
        .rx_axis_tlast  (rx_axis_tlast),
        .rx_axis_tvalid (rx_axis_tvalid),
        .rx_axis_tready (rx_axis_tready),
        .core_clk       (core_clk),
        .read_reset_n   (read_reset_n),
        .beat_take      (beat_take),
        .beat_valid     (beat_valid),
        .beat           (beat),
        .packet_open    (packet_open)
    );

    // PARSER AND CONFIGURATION
    logic         config_valid;
    logic [127:0] config_data;
    logic         config_rejected;
    logic         activate;
    logic [3:0]   query_slot;
    logic         query_first;
    logic [3:0]   query_column;
    logic         query_accept;
    logic [5:0]   query_base;
    logic         moved;
    logic [3:0]   moved_slot;
    logic [1:0]   truncation_slot;
    logic [95:0]  truncation;

    logic         item_valid;
    logic [1:0]   item_kind;
    logic         item_last;
    logic [127:0] item_data;
    logic [5:0]   item_column_index;
    logic         item_taken;
    logic         column_zero;
    logic         unit_rejected;
    logic         column_aborted;

    header_parser u_header_parser (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .ingress_running   (read_reset_n),
        .take_enable       (take_enable),
        .beat_valid        (beat_valid),
        .beat              (beat),
        .beat_take         (beat_take),
        .packet_open       (packet_open),
        .config_valid      (config_valid),
        .config_data       (config_data),
        .activate          (activate),
        .query_slot        (query_slot),
        .query_first       (query_first),
        .query_column      (query_column),
        .query_accept      (query_accept),
        .query_base        (query_base),
        .item_valid        (item_valid),
        .item_kind         (item_kind),
        .item_last         (item_last),
        .item_data         (item_data),
        .item_column_index (item_column_index),
        .item_taken        (item_taken),
        .column_zero       (column_zero),
        .unit_rejected     (unit_rejected),
        .column_aborted    (column_aborted)
    );

    config_decoder u_config_decoder (
        .clk             (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .config_valid    (config_valid),
        .config_data     (config_data),
        .config_rejected (config_rejected),
        .activate        (activate),
        .query_slot      (query_slot),
        .query_column    (query_column),
        .query_first     (query_first),
        .query_accept    (query_accept),
        .query_base      (query_base),
        .moved           (moved),
        .moved_slot      (moved_slot),
        .read_slot       (truncation_slot),
        .read_truncation (truncation)
    );

    // DISPATCHER
    logic [NUM_LANES-1:0] lane_valid;
    logic [127:0]         lane_data;
    logic [1:0]           lane_kind;
    logic                 lane_last;
    logic [NUM_LANES-1:0] lane_credit;
    logic                 stale_column;

    lane_dispatcher #(
        .NUM_LANES (NUM_LANES)
    ) u_lane_dispatcher (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .item_valid        (item_valid),
        .item_kind         (item_kind),
        .item_last         (item_last),
        .item_data         (item_data),
        .item_column_index (item_column_index),
        .item_taken        (item_taken),
        .moved             (moved),
        .moved_slot        (moved_slot),
        .truncation_slot   (truncation_slot),
        .truncation        (truncation),
        .lane_valid        (lane_valid),
        .lane_data         (lane_data),
        .lane_kind         (lane_kind),
        .lane_last         (lane_last),
        .lane_credit       (lane_credit),
        .column_zero       (column_zero),
        .stale_column      (stale_column)
    );

    // LANES
    logic [NUM_LANES-1:0]       out_valid;
    logic [NUM_LANES-1:0][63:0] out_data;
    logic [NUM_LANES-1:0]       out_last;
    logic [NUM_LANES-1:0]       out_header;
    logic [NUM_LANES-1:0]       out_credit;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        kano_lane u_lane (
            .core_clk   (core_clk),
            .rst_n      (lane_reset_n[lane]),
            .in_valid   (lane_valid[lane]),
            .in_data    (lane_data),
            .in_kind    (lane_kind),
            .in_last    (lane_last),
            .in_credit  (lane_credit[lane]),
            .out_valid  (out_valid[lane]),
            .out_data   (out_data[lane]),
            .out_last   (out_last[lane]),
            .out_header (out_header[lane]),
            .out_credit (out_credit[lane]),
            .scan_en    (scan_en),
            .test_mode  (test_mode),
            .scan_in    (scan_in[4*lane +: 4]),
            .scan_out   (scan_out[4*lane +: 4])
        );
    end

    assign scan_out[4*NUM_LANES +: 5] = '0;

    // MERGER AND SKID STAGE
    logic                    room;
    logic                    push;
    logic [64*NUM_LANES-1:0] push_data;
    logic [3*NUM_LANES-1:0]  push_user;

    merger #(
        .NUM_LANES (NUM_LANES)
    ) u_merger (
        .clk        (core_clk),
        .reset_n    (merger_reset_n),
        .scan_en    (scan_en),
        .out_valid  (out_valid),
        .out_data   (out_data),
        .out_last   (out_last),
        .out_header (out_header),
        .out_credit (out_credit),
        .room       (room),
        .push       (push),
        .push_data  (push_data),
        .push_user  (push_user)
    );

    skid_stage #(
        .NUM_LANES (NUM_LANES)
    ) u_skid_stage (
        .clk            (core_clk),
        .reset_n        (merger_reset_n),
        .output_reset_n (output_reset_n),
        .scan_en        (scan_en),
        .push           (push),
        .push_data      (push_data),
        .push_user      (push_user),
        .room           (room),
        .coef_data      (coef_data),
        .coef_user      (coef_user),
        .coef_valid     (coef_valid),
        .coef_ready     (coef_ready)
    );

    // STATUS
    status_flags u_status_flags (
        .clk        (core_clk),
        .reset_n    (core_reset_n),
        .events     ({stale_column, column_aborted, unit_rejected, config_rejected}),
        .stat_clear (stat_clear),
        .stat_flags (stat_flags)
    );

endmodule
