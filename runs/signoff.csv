name,figure,value
catamarca_rae,bench_egress_beats_per_kcycle,992
catamarca_rae,bench_idle_from_ns,676
catamarca_rae,bench_idle_to_ns,5676
catamarca_rae,bench_max_latency_cycles,12
catamarca_rae,bench_onebank_beats_per_kcycle,654
catamarca_rae,bench_roundrobin_beats_per_kcycle,1000
catamarca_rae,cell_area_um2,21120.9
catamarca_rae,core_area_um2,65599.1
catamarca_rae,die_area_um2,67892
catamarca_rae,excepted_endpoints,10
catamarca_rae,exceptions,12
catamarca_rae,hold_slack_ns,0.002839
catamarca_rae,max_delays_ns,1
catamarca_rae,period_ns,1
catamarca_rae,power_mw,104.215
catamarca_rae,setup_slack_ns,0.000547
catamarca_rae,synth_cells,131149
catamarca_rae,timed_endpoints,102148
catamarca_rae,wire_length_um,1.12755e+06
