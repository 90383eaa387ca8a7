name,figure,value
soria_bank,bench_latency_cycles,10
soria_bank,bench_latency_spread_cycles,0
soria_bank,bench_lookups_per_kcycle,3999
soria_bank,cell_area_um2,2191.93
soria_bank,core_area_um2,14373
soria_bank,die_area_um2,14496.6
soria_bank,excepted_endpoints,0
soria_bank,exceptions,1
soria_bank,hold_slack_ns,0.007955
soria_bank,period_ns,0.8
soria_bank,power_mw,19.5073
soria_bank,setup_slack_ns,0.039074
soria_bank,synth_cells,7881
soria_bank,timed_endpoints,20978
soria_bank,wire_length_um,106832
soria_fh,bench_latency_cycles,10
soria_fh,bench_latency_spread_cycles,0
soria_fh,bench_lookups_per_kcycle,3999
soria_fh,cell_area_um2,6683.06
soria_fh,core_area_um2,194101
soria_fh,die_area_um2,194101
soria_fh,excepted_endpoints,16207
soria_fh,exceptions,14
soria_fh,hold_slack_ns,0.010133
soria_fh,max_delays_ns,12.8
soria_fh,period_ns,0.8
soria_fh,power_mw,206.275
soria_fh,setup_slack_ns,0.010189
soria_fh,synth_cells,22154
soria_fh,timed_endpoints,52002
soria_fh,wire_length_um,1.11163e+06
soria_fh_eco1,bench_latency_cycles,10
soria_fh_eco1,bench_latency_spread_cycles,0
soria_fh_eco1,bench_lookups_per_kcycle,3999
soria_fh_eco1,cell_area_um2,6392.67
soria_fh_eco1,core_area_um2,194101
soria_fh_eco1,die_area_um2,194101
soria_fh_eco1,excepted_endpoints,733
soria_fh_eco1,exceptions,15
soria_fh_eco1,hold_slack_ns,0.005584
soria_fh_eco1,max_delays_ns,12.8
soria_fh_eco1,period_ns,0.8
soria_fh_eco1,power_mw,183.974
soria_fh_eco1,setup_slack_ns,0.009756
soria_fh_eco1,synth_cells,23470
soria_fh_eco1,timed_endpoints,43953
soria_fh_eco1,wire_length_um,1.11546e+06
