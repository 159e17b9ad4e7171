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
fluorite_mpe_quad,bench_fit_cycles,7222
fluorite_mpe_quad,bench_samples_per_kcycle,1000
fluorite_mpe_quad,bench_trace_latency_cycles,8
fluorite_mpe_quad,cell_area_um2,143.423
fluorite_mpe_quad,core_area_um2,108330
fluorite_mpe_quad,die_area_um2,111360
fluorite_mpe_quad,excepted_endpoints,32
fluorite_mpe_quad,exceptions,3
fluorite_mpe_quad,hold_slack_ns,0.029833
fluorite_mpe_quad,max_delays_ns,0.909
fluorite_mpe_quad,period_ns,0.909
fluorite_mpe_quad,power_mw,238.012
fluorite_mpe_quad,setup_slack_ns,0.063293
fluorite_mpe_quad,synth_cells,0
fluorite_mpe_quad,timed_endpoints,4386
fluorite_mpe_quad,wire_length_um,42658.1
fluorite_mpe_quad_spike_reject,bench_fit_cycles,7222
fluorite_mpe_quad_spike_reject,bench_samples_per_kcycle,1000
fluorite_mpe_quad_spike_reject,bench_trace_latency_cycles,8
fluorite_mpe_quad_spike_reject,cell_area_um2,143.438
fluorite_mpe_quad_spike_reject,core_area_um2,108330
fluorite_mpe_quad_spike_reject,die_area_um2,111360
fluorite_mpe_quad_spike_reject,excepted_endpoints,32
fluorite_mpe_quad_spike_reject,exceptions,3
fluorite_mpe_quad_spike_reject,hold_slack_ns,0.031013
fluorite_mpe_quad_spike_reject,max_delays_ns,0.909
fluorite_mpe_quad_spike_reject,period_ns,0.909
fluorite_mpe_quad_spike_reject,power_mw,238.078
fluorite_mpe_quad_spike_reject,setup_slack_ns,0.046523
fluorite_mpe_quad_spike_reject,synth_cells,0
fluorite_mpe_quad_spike_reject,timed_endpoints,4390
fluorite_mpe_quad_spike_reject,wire_length_um,42553.5
fluorite_mpe_spike_reject,bench_fit_cycles,7222
fluorite_mpe_spike_reject,bench_samples_per_kcycle,1000
fluorite_mpe_spike_reject,cell_area_um2,7207.3
fluorite_mpe_spike_reject,core_area_um2,23093
fluorite_mpe_spike_reject,die_area_um2,24509
fluorite_mpe_spike_reject,excepted_endpoints,464
fluorite_mpe_spike_reject,exceptions,8
fluorite_mpe_spike_reject,hold_slack_ns,0.011556
fluorite_mpe_spike_reject,max_delays_ns,0.909
fluorite_mpe_spike_reject,period_ns,0.909
fluorite_mpe_spike_reject,power_mw,59.2769
fluorite_mpe_spike_reject,setup_slack_ns,0.035023
fluorite_mpe_spike_reject,synth_cells,37966
fluorite_mpe_spike_reject,timed_endpoints,43571
fluorite_mpe_spike_reject,wire_length_um,321294
