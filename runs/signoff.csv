name,figure,value
fluorite_mpe_1g2,bench_fit_cycles,7224
fluorite_mpe_1g2,bench_samples_per_kcycle,1000
fluorite_mpe_1g2,cell_area_um2,7281.05
fluorite_mpe_1g2,core_area_um2,23325.7
fluorite_mpe_1g2,die_area_um2,24748.7
fluorite_mpe_1g2,excepted_endpoints,464
fluorite_mpe_1g2,exceptions,8
fluorite_mpe_1g2,hold_slack_ns,0.01137
fluorite_mpe_1g2,max_delays_ns,0.833
fluorite_mpe_1g2,period_ns,0.833
fluorite_mpe_1g2,power_mw,63.1683
fluorite_mpe_1g2,setup_slack_ns,0.033949
fluorite_mpe_1g2,synth_cells,39108
fluorite_mpe_1g2,timed_endpoints,43571
fluorite_mpe_1g2,wire_length_um,321716
fluorite_mpe_quad_1g2,bench_fit_cycles,7224
fluorite_mpe_quad_1g2,bench_samples_per_kcycle,1000
fluorite_mpe_quad_1g2,bench_trace_latency_cycles,8
fluorite_mpe_quad_1g2,cell_area_um2,177.993
fluorite_mpe_quad_1g2,core_area_um2,109331
fluorite_mpe_quad_1g2,die_area_um2,112373
fluorite_mpe_quad_1g2,excepted_endpoints,32
fluorite_mpe_quad_1g2,exceptions,3
fluorite_mpe_quad_1g2,hold_slack_ns,0.026915
fluorite_mpe_quad_1g2,max_delays_ns,0.833
fluorite_mpe_quad_1g2,period_ns,0.833
fluorite_mpe_quad_1g2,power_mw,253.79
fluorite_mpe_quad_1g2,setup_slack_ns,0.069362
fluorite_mpe_quad_1g2,synth_cells,0
fluorite_mpe_quad_1g2,timed_endpoints,4390
fluorite_mpe_quad_1g2,wire_length_um,42898.1
