{
  "top": "lbist_hub",
  "files": [
    "rtl/common/lbist_clock_gate.sv",
    "rtl/slice/*.sv",
    "rtl/hub/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lbist_hub_tb",
    "files": [
      "model/lbist_hub_model_pkg.sv",
      "tb/lbist_hub_tb_pkg.sv",
      "tb/lbist_hub_tb_axi.sv",
      "tb/lbist_hub_tb_links.sv",
      "tb/lbist_hub_tb_tile.sv",
      "tb/lbist_hub_tb_wave.sv",
      "tb/lbist_hub_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wavefront,after_end,child_opens,reset_alone",
      "+test=core_reset",
      "+test=axi_reset,axi_order",
      "+test=training",
      "+test=march",
      "+test=wave_cut,parent_move",
      "+test=picker",
      "+test=pause",
      "+test=log",
      "+test=summary",
      "+test=regs,silent_irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lbist_hub_model_pkg.sv",
  "macros": [
    "lbist_slice",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lbist_hub/config.mk",
    "sdc": [
      "constraints/lbist_hub.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wavefront_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Offline Test and Diagnosis of Network-on-Chips",
      "Redefining and Testing Interconnect Faults in Mesh NoCs",
      "Low-Area Boundary BIST Architecture for Mesh-like Network-on-Chip"
    ]
  }
}
