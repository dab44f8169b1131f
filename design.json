{
  "top": "lsa",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.547, "target_ns": 8.547},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lsa_tb",
    "files": ["tb/lsa_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/idle.hex",
      "tests/cases/partial.hex",
      "tests/cases/stalls.hex",
      "tests/cases/step2.hex",
      "tests/cases/resets.hex",
      "tests/cases/resetsweep.hex",
      "tests/cases/registers.hex",
      "tests/cases/bist.hex",
      "tests/cases/flush.hex",
      "tests/cases/wrap.hex",
      "tests/cases/malformed.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=stalls",
      "+test=step2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=resetsweep +hclk_phase_ns=7.77 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=registers",
      "+test=bist",
      "+test=flush",
      "+test=wrap +spell_frame=12 +spell_cycles=600",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lsa_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lsa_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
