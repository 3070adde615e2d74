name,figure,value
carrier_canceller,bench_cycles,25833
carrier_canceller,bench_cycles_per_sample,16
carrier_canceller,bench_delay_apply_cycles,10
carrier_canceller,bench_step_recovery_samples,0
carrier_canceller,cell_area_um2,576411
carrier_canceller,core_area_um2,1.20079e+06
carrier_canceller,die_area_um2,1.22694e+06
carrier_canceller,excepted_endpoints,8854
carrier_canceller,exceptions,7
carrier_canceller,hold_slack_ns,0.070308
carrier_canceller,max_delays_ns,48.47
carrier_canceller,period_ns,8.47
carrier_canceller,power_mw,23.4438
carrier_canceller,setup_slack_ns,1.31255
carrier_canceller,synth_cells,30014
carrier_canceller,timed_endpoints,31522
carrier_canceller,wire_length_um,1.4093e+06
