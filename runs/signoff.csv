name,figure,value
bowfin_sfa,bench_lane_symbols_per_cycle,8
bowfin_sfa,bench_payload_fill_pct,100
bowfin_sfa,bench_workload_end_ns,20903
bowfin_sfa,bench_workload_start_ns,4643
bowfin_sfa,cell_area_um2,9378.72
bowfin_sfa,core_area_um2,18298.5
bowfin_sfa,die_area_um2,19502.2
bowfin_sfa,excepted_endpoints,1112
bowfin_sfa,exceptions,16
bowfin_sfa,hold_slack_ns,0.003723
bowfin_sfa,max_delays_ns,14.941
bowfin_sfa,multicycles,-1
bowfin_sfa,period_ns,0.941
bowfin_sfa,power_mw,100.268
bowfin_sfa,setup_slack_ns,0.011999
bowfin_sfa,synth_cells,49940
bowfin_sfa,timed_endpoints,54310
bowfin_sfa,wire_length_um,304856
bowfin_sfa_eco1,bench_lane_symbols_per_cycle,8
bowfin_sfa_eco1,bench_payload_fill_pct,100
bowfin_sfa_eco1,bench_workload_end_ns,20903
bowfin_sfa_eco1,bench_workload_start_ns,4643
bowfin_sfa_eco1,cell_area_um2,9398.82
bowfin_sfa_eco1,core_area_um2,18298.5
bowfin_sfa_eco1,die_area_um2,19502.2
bowfin_sfa_eco1,excepted_endpoints,1114
bowfin_sfa_eco1,exceptions,16
bowfin_sfa_eco1,hold_slack_ns,0.003755
bowfin_sfa_eco1,max_delays_ns,14.941
bowfin_sfa_eco1,multicycles,-1
bowfin_sfa_eco1,period_ns,0.941
bowfin_sfa_eco1,power_mw,100.281
bowfin_sfa_eco1,setup_slack_ns,0.011999
bowfin_sfa_eco1,synth_cells,50031
bowfin_sfa_eco1,timed_endpoints,54318
bowfin_sfa_eco1,wire_length_um,309658
bowfin_sfa_eco2,bench_lane_symbols_per_cycle,8
bowfin_sfa_eco2,bench_payload_fill_pct,100
bowfin_sfa_eco2,bench_workload_end_ns,20903
bowfin_sfa_eco2,bench_workload_start_ns,4643
bowfin_sfa_eco2,cell_area_um2,9514.7
bowfin_sfa_eco2,core_area_um2,18298.5
bowfin_sfa_eco2,die_area_um2,19502.2
bowfin_sfa_eco2,excepted_endpoints,1114
bowfin_sfa_eco2,exceptions,16
bowfin_sfa_eco2,hold_slack_ns,0.003425
bowfin_sfa_eco2,max_delays_ns,14.941
bowfin_sfa_eco2,multicycles,-1
bowfin_sfa_eco2,period_ns,0.941
bowfin_sfa_eco2,power_mw,100.395
bowfin_sfa_eco2,setup_slack_ns,0.012
bowfin_sfa_eco2,synth_cells,50129
bowfin_sfa_eco2,timed_endpoints,54382
bowfin_sfa_eco2,wire_length_um,321979
