{
  "top": "foglia_ccp",
  "files": [
    "rtl/ccp_sync.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_sram_256x64.sv",
    "rtl/ccp_sram_256x32.sv",
    "rtl/ccp_intake.sv",
    "rtl/ccp_filter.sv",
    "rtl/ccp_rate.sv",
    "rtl/ccp_gap.sv",
    "rtl/ccp_calendar.sv",
    "rtl/ccp_regs.sv",
    "rtl/foglia_ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "axi_clk",
      "period_ns": 2.4094,
      "target_ns": 2.4094
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foglia_ccp_tb",
    "files": [
      "tb/ccp_model.sv",
      "tb/foglia_ccp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "TIME_DEPOSIT"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=time_wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/ccp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/foglia_ccp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
