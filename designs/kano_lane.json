{
  "top": "kano_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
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
    "rtl/lane/kano_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kano_ed_tb",
    "files": [
      "rtl/common/reset_sync.sv",
      "rtl/common/synchronizer.sv",
      "rtl/top/config_decoder.sv",
      "rtl/top/header_parser.sv",
      "rtl/top/ingress_fifo.sv",
      "rtl/top/lane_dispatcher.sv",
      "rtl/top/merge_buffer.sv",
      "rtl/top/merger.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/skid_stage.sv",
      "rtl/top/status_flags.sv",
      "rtl/kano_ed.sv",
      "tb/kano_ed_tb.sv"
    ],
    "instance": "dut.g_lane[0].u_lane",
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
  "macros": ["fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/kano_lane/config.mk", "sdc": ["constraints/kano_lane.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
