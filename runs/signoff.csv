name,figure,value
soria_bank,bench_latency_cycles,10
soria_bank,bench_latency_spread_cycles,0
soria_bank,bench_lookups_per_kcycle,3999
soria_bank,cell_area_um2,2264.29
soria_bank,core_area_um2,14373
soria_bank,die_area_um2,14496.6
soria_bank,excepted_endpoints,0
soria_bank,exceptions,2
soria_bank,hold_slack_ns,0.007318
soria_bank,period_ns,0.8
soria_bank,power_mw,17.3746
soria_bank,setup_slack_ns,0.008572
soria_bank,synth_cells,7763
soria_bank,timed_endpoints,16924
soria_bank,wire_length_um,108012
