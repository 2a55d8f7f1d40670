{
  "top": "aesc_top",
  "files": [
    "rtl/aesc_pkg.sv",
    "rtl/aesc_core_pkg.sv",
    "rtl/aesc_cand_pkg.sv",
    "rtl/aesc_cand.sv",
    "rtl/aesc_cand_metric.sv",
    "rtl/aesc_cand_result.sv",
    "rtl/aesc_chan_mem.sv",
    "rtl/aesc_clock_gate.sv",
    "rtl/aesc_lane.sv",
    "rtl/aesc_lane_regs.sv",
    "rtl/aesc_llr_bank.sv",
    "rtl/aesc_pe.sv",
    "rtl/aesc_permute.sv",
    "rtl/aesc_psum.sv",
    "rtl/aesc_ram_32x46.sv",
    "rtl/aesc_ram_64x64.sv",
    "rtl/aesc_sc_core.sv",
    "rtl/aesc_llr_in.sv",
    "rtl/aesc_spine.sv",
    "rtl/aesc_seq.sv",
    "rtl/aesc_core_sched.sv",
    "rtl/aesc_cand_sched.sv",
    "rtl/aesc_regfile.sv",
    "rtl/aesc_regport.sv",
    "rtl/aesc_sync.sv",
    "rtl/aesc_reset_sync.sv",
    "rtl/aesc_select.sv",
    "rtl/aesc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aesc_tb",
    "files": [
      "tb/aesc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=justintime",
      "+test=framing",
      "+test=regreset",
      "+test=krange",
      "+test=decstall",
      "+test=cfgread",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=crossbar +lane=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/polar.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "aesc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/aesc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
