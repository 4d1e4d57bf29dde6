{
  "top": "ssu",
  "files": [
    "rtl/ssu_pkg.sv",
    "rtl/ssu_sync.sv",
    "rtl/ssu_clock_gate.sv",
    "rtl/ssu_ram_64x256.sv",
    "rtl/ssu_rename_in.sv",
    "rtl/ssu_depend.sv",
    "rtl/ssu_place.sv",
    "rtl/ssu_strand_table.sv",
    "rtl/ssu_candidate_next.sv",
    "rtl/ssu_alloc.sv",
    "rtl/ssu_pack.sv",
    "rtl/ssu_checkpoint.sv",
    "rtl/ssu_passthru.sv",
    "rtl/ssu_ring.sv",
    "rtl/ssu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ssu_tb",
    "files": ["tb/ssu_model.sv", "tb/ssu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=chains",
      "+test=branches",
      "+test=recovery",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=passthru",
      "+test=balance",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ssu_model.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ssu_func.sdc"]},
  "goal": {"figure": "bench_groups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
