{
  "top": "fluorite_mpe",
  "files": [
    "rtl/mpe_sync.v",
    "rtl/mpe_reset_sync.v",
    "rtl/mpe_clock_gate.v",
    "rtl/mpe_sram.v",
    "rtl/mpe_trace.v",
    "rtl/mpe_interp.v",
    "rtl/mpe_frontend.v",
    "rtl/mpe_binmap.v",
    "rtl/mpe_binacc.v",
    "rtl/mpe_profile.v",
    "rtl/mpe_fitseq.v",
    "rtl/mpe_lane.v",
    "rtl/mpe_fitter.v",
    "rtl/mpe_cdc_fifo.v",
    "rtl/mpe_cmd.v",
    "rtl/mpe_res.v",
    "rtl/fluorite_mpe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fluorite_mpe_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/fluorite_mpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=turnaround_spike",
      "+test=overspeed",
      "+test=swaps",
      "+test=template",
      "+test=fit_edges",
      "+test=core_reset",
      "+test=fab_reset_spike",
      "+test=both_resets",
      "+test=latency_spike",
      "+test=config_spike",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mpe_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fluorite_mpe_func.sdc"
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
