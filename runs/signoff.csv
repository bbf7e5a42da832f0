name,figure,value
recanati_sfp-base,bench_cycles,18714
recanati_sfp-base,bench_restore_gbps,256
recanati_sfp-base,bench_restore_latency_cycles,9
recanati_sfp-base,bench_strip_gbps,256
recanati_sfp-base,bench_strip_latency_cycles,10
recanati_sfp-base,cell_area_um2,10943.5
recanati_sfp-base,core_area_um2,36447.7
recanati_sfp-base,die_area_um2,38160.9
recanati_sfp-base,excepted_endpoints,336
recanati_sfp-base,exceptions,22
recanati_sfp-base,hold_slack_ns,0.00582
recanati_sfp-base,max_delays_ns,1
recanati_sfp-base,period_ns,1
recanati_sfp-base,power_mw,79.1266
recanati_sfp-base,setup_slack_ns,0.006737
recanati_sfp-base,synth_cells,52858
recanati_sfp-base,timed_endpoints,70368
recanati_sfp-base,wire_length_um,846253
recanati_sfp-masq,bench_cycles,22999
recanati_sfp-masq,bench_restore_gbps,256
recanati_sfp-masq,bench_restore_latency_cycles,10
recanati_sfp-masq,bench_strip_gbps,256
recanati_sfp-masq,bench_strip_latency_cycles,10
recanati_sfp-masq,cell_area_um2,12418.4
recanati_sfp-masq,core_area_um2,36447.7
recanati_sfp-masq,die_area_um2,38160.9
recanati_sfp-masq,excepted_endpoints,336
recanati_sfp-masq,exceptions,22
recanati_sfp-masq,hold_slack_ns,0.005206
recanati_sfp-masq,max_delays_ns,1
recanati_sfp-masq,period_ns,1
recanati_sfp-masq,power_mw,80.5871
recanati_sfp-masq,setup_slack_ns,-0.030615
recanati_sfp-masq,synth_cells,60035
recanati_sfp-masq,timed_endpoints,78080
recanati_sfp-masq,wire_length_um,940962
