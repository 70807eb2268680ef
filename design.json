{
  "top": "bchd",
  "files": [
    "rtl/bchd_pkg.sv",
    "rtl/bchd_gf_mul.sv",
    "rtl/bchd_clock_gate.sv",
    "rtl/bchd_sram_256x34.sv",
    "rtl/bchd_sram_64x28.sv",
    "rtl/bchd_slot_buffer.sv",
    "rtl/bchd_ingest.sv",
    "rtl/bchd_syndrome.sv",
    "rtl/bchd_erasure_locator.sv",
    "rtl/bchd_key_equation.sv",
    "rtl/bchd_chien.sv",
    "rtl/bchd_correct.sv",
    "rtl/bchd_regs.sv",
    "rtl/bchd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "s_axil_aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "bchd_tb",
    "files": ["tb/bchd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=sweep",
      "+test=uncorrectable",
      "+test=flags",
      "+test=framing +seed=3",
      "+test=backpressure +seed=5",
      "+test=core_reset +seed=7",
      "+test=register_reset +seed=9",
      "+test=registers +seed=11",
      "+test=collisions +seed=13",
      "+test=refresh,corrected_max +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bchd_model.py",
  "macros": ["fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
