name,figure,value
fluorite_mpe,bench_fit_cycles,7222
fluorite_mpe,bench_samples_per_kcycle,1000
fluorite_mpe,cell_area_um2,7116.76
fluorite_mpe,core_area_um2,23093
fluorite_mpe,die_area_um2,24509
fluorite_mpe,excepted_endpoints,464
fluorite_mpe,exceptions,8
fluorite_mpe,hold_slack_ns,0.011556
fluorite_mpe,max_delays_ns,0.909
fluorite_mpe,period_ns,0.909
fluorite_mpe,power_mw,59.2604
fluorite_mpe,setup_slack_ns,0.035023
fluorite_mpe,synth_cells,37908
fluorite_mpe,timed_endpoints,43551
fluorite_mpe,wire_length_um,319777
