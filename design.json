{
  "top": "dcoh",
  "files": [
    "rtl/dcoh_pkg.sv",
    "rtl/dcoh_sync.sv",
    "rtl/dcoh_clock_gate.sv",
    "rtl/dcoh_clock_mux.sv",
    "rtl/dcoh_clock_buf.sv",
    "rtl/dcoh_sram_64x256.sv",
    "rtl/dcoh_sram_256x128.sv",
    "rtl/dcoh_sram_128x64.sv",
    "rtl/dcoh_clkgen.sv",
    "rtl/dcoh_reset.sv",
    "rtl/dcoh_regs.sv",
    "rtl/dcoh_link_rx.sv",
    "rtl/dcoh_h2d_split.sv",
    "rtl/dcoh_h2d_queue.sv",
    "rtl/dcoh_port_h2d.sv",
    "rtl/dcoh_port_d2h.sv",
    "rtl/dcoh_agent_port.sv",
    "rtl/dcoh_d2h_queue.sv",
    "rtl/dcoh_d2h_buffer.sv",
    "rtl/dcoh_d2h_arb.sv",
    "rtl/dcoh_link_tx.sv",
    "rtl/dcoh_tracker.sv",
    "rtl/dcoh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_agt0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_agt1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_agt2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_agt3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcoh_tb",
    "files": [
      "tb/dcoh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=1",
      "+test=ordering +seed=1",
      "+test=registers +seed=1",
      "+test=reset_link +seed=1",
      "+test=reset_agent +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2",
      "+test=buffer +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_open +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dcoh_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dcoh_func.sdc"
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
