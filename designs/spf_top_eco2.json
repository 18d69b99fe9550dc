{
  "top": "spf_top",
  "files": [
    "build/eco2/src/rtl/spf_pkg.sv",
    "build/eco2/src/rtl/spf_clock_gate.sv",
    "build/eco2/src/rtl/spf_collar.sv",
    "build/eco2/src/rtl/spf_sram_256x64.sv",
    "build/eco2/src/rtl/spf_sram_256x128.sv",
    "build/eco2/src/rtl/spf_bist_ctrl.sv",
    "build/eco2/src/rtl/spf_column.sv",
    "build/eco2/src/rtl/spf_merge.sv",
    "build/eco2/src/rtl/spf_lane.sv",
    "build/eco2/src/rtl/spf_sram_64x256.sv",
    "build/eco2/src/rtl/spf_ingress.sv",
    "build/eco2/src/rtl/spf_cmd_decode.sv",
    "build/eco2/src/rtl/spf_staging.sv",
    "build/eco2/src/rtl/spf_swap.sv",
    "build/eco2/src/rtl/spf_distributor.sv",
    "build/eco2/src/rtl/spf_collector.sv",
    "build/eco2/src/rtl/spf_bist_seq.sv",
    "build/eco2/src/rtl/spf_top.sv"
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
      "build/eco2/src/model/spf_model.sv",
      "build/eco2/src/tb/spf_stimulus.sv",
      "build/eco2/src/tb/spf_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap,header_stage_barred",
      "+test=bist,header_stop_barred",
      "+test=bist_fault +stuck_macro=u_lane2.g_column[3].u_column.u_edge_ram +stuck_bit=5",
      "+test=readback,status_clear,header_saturation",
      "+test=after_stop,header_flow,header_back_to_back",
      "+test=backpressure,header_stall",
      "+test=malformed,header_bits,header_clear,header_status_read",
      "+test=reset_traffic,header_after_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1",
      "+test=bist_fault +stuck_macro=u_macro +stuck_bit=0 +stuck0_macro=g_column[0],g_column[2],g_column[4] +stuck0_bit=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/spf_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "spf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/spf_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
