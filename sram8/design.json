{
  "top": "avs3_itx",
  "files": [
    "build/avs3_itx_sram8/src/rtl/itx_clock_gate.sv",
    "build/avs3_itx_sram8/src/rtl/itx_sync.sv",
    "build/avs3_itx_sram8/src/rtl/itx_reset_sync.sv",
    "build/avs3_itx_sram8/src/rtl/itx_sram.sv",
    "build/avs3_itx_sram8/src/rtl/itx_cdc.sv",
    "build/avs3_itx_sram8/src/rtl/itx_regs.sv",
    "build/avs3_itx_sram8/src/rtl/itx_ksel.sv",
    "build/avs3_itx_sram8/src/rtl/itx_in.sv",
    "build/avs3_itx_sram8/src/rtl/itx_sec.sv",
    "build/avs3_itx_sram8/src/rtl/itx_strip_buf.sv",
    "build/avs3_itx_sram8/src/rtl/itx_kgen.sv",
    "build/avs3_itx_sram8/src/rtl/itx_col_eng.sv",
    "build/avs3_itx_sram8/src/rtl/itx_tbuf.sv",
    "build/avs3_itx_sram8/src/rtl/itx_row_eng.sv",
    "build/avs3_itx_sram8/src/rtl/itx_out.sv",
    "build/avs3_itx_sram8/src/rtl/itx_stall.sv",
    "build/avs3_itx_sram8/src/rtl/avs3_itx.sv"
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
      "build/avs3_itx_eco/src/tb/itx_ref_pkg.sv",
      "build/avs3_itx_eco/src/tb/avs3_itx_tb.sv"
    ],
    "inc": [
      "build/avs3_itx_eco/src/tb"
    ],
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
      "+test=regs +idle",
      "+test=random +seed=1",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/itx_model.py",
  "macros": [
    "fakeram7_128x64"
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
