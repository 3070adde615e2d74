name,figure,value
carrier_canceller,bench_cycles,25833
carrier_canceller,bench_cycles_per_sample,16
carrier_canceller,bench_delay_apply_cycles,10
carrier_canceller,bench_step_recovery_samples,112
carrier_canceller,cell_area_um2,710269
carrier_canceller,core_area_um2,1.38869e+06
carrier_canceller,die_area_um2,1.41531e+06
carrier_canceller,excepted_endpoints,11378
carrier_canceller,exceptions,7
carrier_canceller,hold_slack_ns,0.103213
carrier_canceller,max_delays_ns,48.47
carrier_canceller,period_ns,8.47
carrier_canceller,power_mw,25.0873
carrier_canceller,setup_slack_ns,1.25329
carrier_canceller,synth_cells,35729
carrier_canceller,timed_endpoints,40383
carrier_canceller,wire_length_um,1.70724e+06
echo_canceller,bench_cycles,25833
echo_canceller,bench_cycles_per_sample,16
echo_canceller,bench_delay_apply_cycles,10
echo_canceller,bench_loop_echo_suppression_db,17.62
echo_canceller,bench_loop_latency_cycles,45
echo_canceller,bench_loop_settled_residual_db,50.82
echo_canceller,bench_step_recovery_samples,112
echo_canceller,cell_area_um2,349359
echo_canceller,core_area_um2,6.73174e+06
echo_canceller,die_area_um2,6.84317e+06
echo_canceller,excepted_endpoints,6890
echo_canceller,exceptions,11
echo_canceller,hold_slack_ns,0.143047
echo_canceller,max_delays_ns,48.47
echo_canceller,period_ns,8.47
echo_canceller,power_mw,107.029
echo_canceller,setup_slack_ns,0.238295
echo_canceller,synth_cells,12282
echo_canceller,timed_endpoints,23500
echo_canceller,wire_length_um,1.26944e+06
echo_canceller_eco,bench_cycles,25833
echo_canceller_eco,bench_cycles_per_sample,16
echo_canceller_eco,bench_delay_apply_cycles,10
echo_canceller_eco,bench_loop_echo_suppression_db,17.62
echo_canceller_eco,bench_loop_latency_cycles,45
echo_canceller_eco,bench_loop_settled_residual_db,50.82
echo_canceller_eco,bench_step_recovery_samples,0
echo_canceller_eco,cell_area_um2,286648
echo_canceller_eco,core_area_um2,6.73174e+06
echo_canceller_eco,die_area_um2,6.84317e+06
echo_canceller_eco,excepted_endpoints,5872
echo_canceller_eco,exceptions,11
echo_canceller_eco,hold_slack_ns,0.110583
echo_canceller_eco,max_delays_ns,48.47
echo_canceller_eco,period_ns,8.47
echo_canceller_eco,power_mw,127.473
echo_canceller_eco,setup_slack_ns,0.428725
echo_canceller_eco,synth_cells,10494
echo_canceller_eco,timed_endpoints,19833
echo_canceller_eco,wire_length_um,1.10115e+06
