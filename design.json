{
  "top": "avs3_itx",
  "files": [
    "rtl/itx_clock_gate.sv",
    "rtl/itx_sync.sv",
    "rtl/itx_reset_sync.sv",
    "rtl/itx_sram.sv",
    "rtl/itx_cdc.sv",
    "rtl/itx_regs.sv",
    "rtl/itx_ksel.sv",
    "rtl/itx_in.sv",
    "rtl/itx_sec.sv",
    "rtl/itx_strip_buf.sv",
    "rtl/itx_kgen.sv",
    "rtl/itx_col_eng.sv",
    "rtl/itx_tbuf.sv",
    "rtl/itx_row_eng.sv",
    "rtl/itx_out.sv",
    "rtl/itx_stall.sv",
    "rtl/avs3_itx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "avs3_itx_tb",
    "files": [
      "tb/itx_ref_pkg.sv",
      "tb/avs3_itx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tu4",
      "+test=sizes",
      "+test=latency",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=config",
      "+test=yuv",
      "+test=regs",
      "+test=random +seed=1",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/itx_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tu64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
