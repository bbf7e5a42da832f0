{
  "top": "recanati_sfp",
  "files": [
    "build/masq/src/rtl/rsfp_sync.v",
    "build/masq/src/rtl/rsfp_reset_sync.v",
    "build/masq/src/rtl/rsfp_clock_gate.v",
    "build/masq/src/rtl/rsfp_data_bank.v",
    "build/masq/src/rtl/rsfp_tag_ram.v",
    "build/masq/src/rtl/rsfp_axis_skid.v",
    "build/masq/src/rtl/rsfp_flow_hash.v",
    "build/masq/src/rtl/rsfp_strip_parser.v",
    "build/masq/src/rtl/rsfp_strip_aligner.v",
    "build/masq/src/rtl/rsfp_hcache_post.v",
    "build/masq/src/rtl/rsfp_hcache_tag.v",
    "build/masq/src/rtl/rsfp_hcache_data.v",
    "build/masq/src/rtl/rsfp_restore_lookup.v",
    "build/masq/src/rtl/rsfp_restore_inserter.v",
    "build/masq/src/rtl/rsfp_regs.v",
    "build/masq/src/rtl/rsfp_sid_table.v",
    "build/masq/src/rtl/rsfp_event_counters.v",
    "build/masq/src/rtl/rsfp_ring_node.v",
    "build/masq/src/rtl/recanati_sfp.v"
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
    "files": ["build/masq/src/model/rsfp_model.sv", "build/masq/src/tb/recanati_sfp_tb.sv"],
    "inc": [],
    "defines": ["RSFP_MASQ"],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=1",
      "+test=learn_back_to_back,header_pairs +revision=1",
      "+test=same_set,masq_segments +revision=1",
      "+test=lru_aging,masq_line_rate +revision=1",
      "+test=static_rewrite +revision=1",
      "+test=flows,masq_mixed +revision=1",
      "+test=backpressure,masq_backpressure +seed=3 +revision=1",
      "+test=headers,masq_rules +revision=1",
      "+test=reset_core,masq_reset_core +seed=5 +revision=1",
      "+test=reset_ring,masq_reset_ring +seed=7 +revision=1",
      "+test=reset_both +seed=11 +revision=1",
      "+test=bank_conflict,late_learns +revision=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/masq/src/model/rsfp_model.sv",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/recanati_sfp_func.sdc"]},
  "goal": {"figure": "bench_restore_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
