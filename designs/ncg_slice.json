{
  "top": "ncg_slice",
  "files": [
    "rtl/common/ncg_pkg.sv",
    "rtl/common/ncg_clock_gate.sv",
    "rtl/common/ncg_sync.sv",
    "rtl/common/ncg_sram_256x32.sv",
    "rtl/common/ncg_sram_256x64.sv",
    "rtl/common/ncg_sram_256x128.sv",
    "rtl/slice/ncg_slice_load_port.sv",
    "rtl/slice/ncg_slice_range_mapper.sv",
    "rtl/slice/ncg_slice_level_decoder.sv",
    "rtl/slice/ncg_slice_value_fetch.sv",
    "rtl/slice/ncg_slice_copier.sv",
    "rtl/slice/ncg_slice_output_fifo.sv",
    "rtl/slice/ncg_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ncg_tb",
    "files": [
      "rtl/top/ncg_reset.sv",
      "rtl/top/ncg_dispatcher.sv",
      "rtl/top/ncg_page_steering.sv",
      "rtl/top/ncg_beat_mirror.sv",
      "rtl/top/ncg_row_assembler.sv",
      "rtl/top/ncg_register_port.sv",
      "rtl/top/ncg_feed_stage.sv",
      "rtl/top/ncg.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/ncg_model_pkg.sv",
      "tb/ncg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.g_slice[0].slice",
    "plusargs": [
      "+test=levels +seed=1",
      "+test=levels +seed=2",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=order +seed=1",
      "+test=fullpage +seed=1",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=registers +seed=1",
      "+test=flat_rate +seed=1",
      "+test=workload +seed=1",
      "+test=malformed +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ncg_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ncg_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_height_to_width",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}