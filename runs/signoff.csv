name,figure,value
esu,bench_drain_beats_per_kcycle,996
esu,bench_evict_beats_per_kcycle,981
esu,bench_lookup_cycles,7
esu,bench_max_lookups_outstanding,16
esu,bench_max_resident_stripes,8
esu,bench_max_staged_pages,30
esu,bench_max_write_throughs_outstanding,2
esu,bench_read_beats_per_kcycle,1000
esu,cell_area_um2,11294.9
esu,core_area_um2,288111
esu,die_area_um2,292768
esu,excepted_endpoints,6338
esu,exceptions,19
esu,hold_slack_ns,-0.010842
esu,max_delays_ns,15.227
esu,period_ns,0.909
esu,power_mw,391.132
esu,setup_slack_ns,-0.151751
esu,synth_cells,42673
esu,timed_endpoints,86475
esu,wire_length_um,1.9933e+06
esu_slice,bench_drain_beats_per_kcycle,996
esu_slice,bench_evict_beats_per_kcycle,981
esu_slice,bench_lookup_cycles,7
esu_slice,bench_max_lookups_outstanding,16
esu_slice,bench_max_resident_stripes,8
esu_slice,bench_max_staged_pages,30
esu_slice,bench_max_write_throughs_outstanding,2
esu_slice,bench_read_beats_per_kcycle,1000
esu_slice,cell_area_um2,10168.2
esu_slice,core_area_um2,31267.5
esu_slice,die_area_um2,31627.2
esu_slice,excepted_endpoints,0
esu_slice,exceptions,8
esu_slice,hold_slack_ns,0.009394
esu_slice,period_ns,0.909
esu_slice,power_mw,78.3485
esu_slice,setup_slack_ns,0.009562
esu_slice,synth_cells,50584
esu_slice,timed_endpoints,80705
esu_slice,wire_length_um,641230
