{
  "top": "natrolite_hpe",
  "files": [
    "rtl/hpe_sync.sv",
    "rtl/hpe_reset_sync.sv",
    "rtl/hpe_clock_gate.sv",
    "rtl/hpe_sram_64x256.sv",
    "rtl/hpe_sram_256x128.sv",
    "rtl/hpe_hash.sv",
    "rtl/hpe_addr.sv",
    "rtl/hpe_issue.sv",
    "rtl/hpe_context.sv",
    "rtl/hpe_bucket_store.sv",
    "rtl/hpe_key_store.sv",
    "rtl/hpe_join.sv",
    "rtl/hpe_result.sv",
    "rtl/hpe_regs.sv",
    "rtl/hpe_apb.sv",
    "rtl/natrolite_hpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9259, "target_ns": 0.9259},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "natrolite_hpe_tb",
    "files": ["model/hpe_ref_pkg.sv", "tb/natrolite_hpe_tb.sv"],
    "inc": ["tb"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rt1023",
      "+test=rt1019,rt1020,rt1020e,rt1021e",
      "+test=join",
      "+test=overflow",
      "+test=stall",
      "+test=reuse",
      "+test=stray",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpe_ref_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/natrolite_hpe.flow.sdc"]},
  "goal": {"figure": "bench_cycles_per_lookup", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
