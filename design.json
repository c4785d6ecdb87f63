{
  "top": "gully_stag",
  "files": [
    "rtl/stag_pkg.sv",
    "rtl/stag_sync.sv",
    "rtl/stag_reset_sync.sv",
    "rtl/stag_clock_gate.sv",
    "rtl/stag_sram_tag.sv",
    "rtl/stag_sram_data.sv",
    "rtl/stag_sram_check.sv",
    "rtl/stag_parity_check.sv",
    "rtl/stag_two_rail.sv",
    "rtl/stag_two_rail_tree.sv",
    "rtl/stag_secded_check.sv",
    "rtl/stag_recall_buffer.sv",
    "rtl/stag_csr.sv",
    "rtl/stag_cfg_port.sv",
    "rtl/stag_tag_arb.sv",
    "rtl/stag_tag_side.sv",
    "rtl/stag_snoop_pipe.sv",
    "rtl/stag_binv_engine.sv",
    "rtl/stag_replay_tracker.sv",
    "rtl/gully_stag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gully_stag_tb",
    "files": [
      "tb/gully_stag_tb_pkg.sv",
      "tb/gully_stag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=snoop_only",
      "+test=idle",
      "+test=snoop_latency",
      "+test=snoop_stream",
      "+test=recall_stream",
      "+test=races",
      "+test=errors",
      "+test=register",
      "+test=resets",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stag_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gully_stag.func.sdc",
      "constraints/gully_stag.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoop_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "I. E. Schreiber Jansch, Conception de controleurs autotestables pour des hypotheses de pannes analytiques, thesis, INP Grenoble, 1985, sections II.2.1 and II.2.2"
    ]
  }
}