{
  "top": "spf_lane",
  "files": [
    "rtl/spf_pkg.sv",
    "rtl/spf_clock_gate.sv",
    "rtl/spf_collar.sv",
    "rtl/spf_sram_256x64.sv",
    "rtl/spf_sram_256x128.sv",
    "rtl/spf_bist_ctrl.sv",
    "rtl/spf_column.sv",
    "rtl/spf_merge.sv",
    "rtl/spf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spf_tb",
    "files": [
      "rtl/spf_pkg.sv",
      "rtl/spf_sram_64x256.sv",
      "rtl/spf_ingress.sv",
      "rtl/spf_cmd_decode.sv",
      "rtl/spf_staging.sv",
      "rtl/spf_swap.sv",
      "rtl/spf_distributor.sv",
      "rtl/spf_collector.sv",
      "rtl/spf_bist_seq.sv",
      "rtl/spf_top.sv",
      "model/spf_model.sv",
      "tb/spf_stimulus.sv",
      "tb/spf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=bist",
      "+test=bist_fault +stuck_macro=u_lane2.g_column[3].u_column.u_edge_ram +stuck_bit=5",
      "+test=readback",
      "+test=after_stop",
      "+test=backpressure",
      "+test=malformed",
      "+test=reset_traffic",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1",
      "+test=bist_fault +stuck_macro=u_macro +stuck_bit=0 +stuck0_macro=g_column[0],g_column[2],g_column[4] +stuck0_bit=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/spf_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
