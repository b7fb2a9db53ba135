{
  "top": "acrux_das",
  "files": [
    "rtl/das_pkg.sv",
    "rtl/das_icg.sv",
    "rtl/das_sync.sv",
    "rtl/das_rst_sync.sv",
    "rtl/das_sram_256x64.sv",
    "rtl/das_sram_256x128.sv",
    "rtl/das_clkctl.sv",
    "rtl/das_apb.sv",
    "rtl/das_regs.sv",
    "rtl/das_missq.sv",
    "rtl/das_sched.sv",
    "rtl/das_weight.sv",
    "rtl/das_prefetch.sv",
    "rtl/das_fmem.sv",
    "rtl/das_lane.sv",
    "rtl/das_out.sv",
    "rtl/das_fp32_add.sv",
    "rtl/das_pf_walk.sv",
    "rtl/das_pf_stage.sv",
    "rtl/acrux_das.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acrux_das_tb",
    "files": [
      "tb/das_tb_pkg.sv",
      "tb/das_axi_mem.sv",
      "tb/acrux_das_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=groups6",
      "+test=misses",
      "+test=handshake",
      "+test=arith",
      "+test=edges",
      "+test=format",
      "+test=axierr",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=handshake +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/das_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/acrux_das_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_head",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Arias-Garcia, Reconfigurable hardware matrix operators, thesis, 2014, sections 4.2 and 4.4"
    ]
  }
}
