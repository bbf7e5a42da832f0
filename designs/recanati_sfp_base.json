{
  "top": "recanati_sfp",
  "files": [
    "rtl/rsfp_sync.v",
    "rtl/rsfp_reset_sync.v",
    "rtl/rsfp_clock_gate.v",
    "rtl/rsfp_data_bank.v",
    "rtl/rsfp_tag_ram.v",
    "rtl/rsfp_axis_skid.v",
    "rtl/rsfp_flow_hash.v",
    "rtl/rsfp_strip_parser.v",
    "rtl/rsfp_strip_aligner.v",
    "rtl/rsfp_hcache_post.v",
    "rtl/rsfp_hcache_tag.v",
    "rtl/rsfp_hcache_data.v",
    "rtl/rsfp_restore_lookup.v",
    "rtl/rsfp_restore_inserter.v",
    "rtl/rsfp_regs.v",
    "rtl/rsfp_sid_table.v",
    "rtl/rsfp_event_counters.v",
    "rtl/rsfp_ring_node.v",
    "rtl/recanati_sfp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "recanati_sfp_tb",
    "files": ["model/rsfp_model.sv", "tb/recanati_sfp_tb.sv"],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=learn_back_to_back,header_pairs",
      "+test=same_set",
      "+test=lru_aging",
      "+test=static_rewrite",
      "+test=flows",
      "+test=backpressure +seed=3",
      "+test=headers",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=7",
      "+test=reset_both +seed=11",
      "+test=bank_conflict,late_learns"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsfp_model.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/recanati_sfp_func.sdc"]},
  "goal": {"figure": "bench_restore_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
