{
  "top": "strip_unit",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/input_fifo.sv",
    "rtl/line_buffer.sv",
    "rtl/tile_store.sv",
    "rtl/input_transform.sv",
    "rtl/product_lane.sv",
    "rtl/product_lanes.sv",
    "rtl/requantizer.sv",
    "rtl/output_transform.sv",
    "rtl/strip_sequencer.sv",
    "rtl/strip_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "conv_engine_tb",
    "instance": "dut.u_strip0",
    "files": [
      "sim/models/fakeram_256x128.v",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/reset_extender.sv",
      "rtl/sram_256x128.sv",
      "rtl/skid_buffer.sv",
      "rtl/output_fifo.sv",
      "rtl/partition_port.sv",
      "rtl/apb_regs.sv",
      "rtl/cdc.sv",
      "rtl/group_sequencer.sv",
      "rtl/axi_master.sv",
      "rtl/weight_store.sv",
      "rtl/broadcast.sv",
      "rtl/conv_engine.sv",
      "tb/conv_engine_tb_pkg.sv",
      "tb/axi_slave_memory.sv",
      "tb/axi_protocol_checker.sv",
      "tb/apb_driver.sv",
      "tb/conv_engine_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=layers12 +rlat=200",
      "+test=cases +cases=edges:o1_h10 +rlat=40 +bp=25 +gap=20 +seed=11",
      "+test=cases +cases=quant +rlat=60 +bp=10 +gap=10 +seed=12",
      "+test=banks",
      "+test=start_reset",
      "+test=resets +seed=13",
      "+test=errors +rlat=30 +bp=20 +gap=20 +seed=14",
      "+test=full_rate",
      "+test=short_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": ["fakeram_256x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "tile_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
