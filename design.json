{
  "top": "kvtr_engine",
  "files": [
    "rtl/kvtr_acs.sv",
    "rtl/kvtr_acs_array.sv",
    "rtl/kvtr_axil_regs.sv",
    "rtl/kvtr_best_state.sv",
    "rtl/kvtr_bmu.sv",
    "rtl/kvtr_clock_gate.sv",
    "rtl/kvtr_ctrl.sv",
    "rtl/kvtr_interp.sv",
    "rtl/kvtr_out_stream.sv",
    "rtl/kvtr_reset_sync.sv",
    "rtl/kvtr_sample_buffer.sv",
    "rtl/kvtr_sram_1024x8.sv",
    "rtl/kvtr_sram_256x32.sv",
    "rtl/kvtr_survivor.sv",
    "rtl/kvtr_traceback.sv",
    "rtl/kvtr_window_order.sv",
    "rtl/kvtr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 22.222,
      "target_ns": 22.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvtr_tb",
    "files": [
      "tb/kvtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stalls +seed=1",
      "+test=ratio",
      "+test=settings",
      "+test=cfg_reset",
      "+test=core_reset",
      "+test=both_resets +seed=1",
      "+test=registers",
      "+test=markers",
      "+test=drift",
      "+test=stalls +seed=2 +case=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvtr_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
