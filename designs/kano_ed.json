{
  "top": "kano_ed",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/synchronizer.sv",
    "rtl/lane/lane_buffer_writer.sv",
    "rtl/lane/lane_word_fetch.sv",
    "rtl/lane/lane_count_decoder.sv",
    "rtl/lane/lane_count_store.sv",
    "rtl/lane/lane_descriptor_queue.sv",
    "rtl/lane/lane_input_fifo.sv",
    "rtl/lane/lane_magnitude_unpacker.sv",
    "rtl/lane/lane_output_stage.sv",
    "rtl/lane/lane_read_arbiter.sv",
    "rtl/lane/lane_bit_reader.sv",
    "rtl/lane/lane_sequencer.sv",
    "rtl/lane/lane_sign_unpacker.sv",
    "rtl/lane/kano_lane.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/header_parser.sv",
    "rtl/top/ingress_fifo.sv",
    "rtl/top/lane_dispatcher.sv",
    "rtl/top/merge_buffer.sv",
    "rtl/top/merger.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/skid_stage.sv",
    "rtl/top/status_flags.sv",
    "rtl/kano_ed.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "rx_clk", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kano_ed_tb",
    "files": ["tb/kano_ed_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=smoke",
      "+test=geometry",
      "+test=truncation",
      "+test=residual",
      "+test=config",
      "+test=malformed",
      "+test=packets",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=stat_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["kano_lane", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/kano_ed/config.mk", "sdc": ["constraints/kano_ed.func.sdc"]},
  "goal": {"figure": "bench_coefficients_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
