name,figure,value
bbm_chip,bench_bucket_rate_mhz,99.939
bbm_chip,bench_idle_from_ns,1.30652e+06
bbm_chip,bench_idle_to_ns,1.32445e+06
bbm_chip,bench_power_from_ns,1.35263e+06
bbm_chip,bench_power_to_ns,1.43461e+06
bbm_chip,cell_area_um2,619355
bbm_chip,core_area_um2,2.28397e+06
bbm_chip,die_area_um2,5.1076e+06
bbm_chip,excepted_endpoints,813
bbm_chip,exceptions,23
bbm_chip,hold_slack_ns,0.127782
bbm_chip,max_delays_ns,7.5
bbm_chip,multicycles,3
bbm_chip,period_ns,7.505
bbm_chip,power_mw,83.9393
bbm_chip,setup_slack_ns,0.433304
bbm_chip,synth_cells,32887
bbm_chip,timed_endpoints,19049
bbm_chip,wire_length_um,1.82987e+06
bbm_chip_eco1,bench_bucket_rate_mhz,99.939
bbm_chip_eco1,bench_idle_from_ns,1.30652e+06
bbm_chip_eco1,bench_idle_to_ns,1.32445e+06
bbm_chip_eco1,bench_power_from_ns,1.35263e+06
bbm_chip_eco1,bench_power_to_ns,1.43461e+06
bbm_chip_eco1,cell_area_um2,619393
bbm_chip_eco1,core_area_um2,2.28397e+06
bbm_chip_eco1,die_area_um2,5.1076e+06
bbm_chip_eco1,excepted_endpoints,813
bbm_chip_eco1,exceptions,23
bbm_chip_eco1,hold_slack_ns,0.127782
bbm_chip_eco1,max_delays_ns,7.5
bbm_chip_eco1,multicycles,3
bbm_chip_eco1,period_ns,7.505
bbm_chip_eco1,power_mw,83.9406
bbm_chip_eco1,setup_slack_ns,0.433303
bbm_chip_eco1,synth_cells,32527
bbm_chip_eco1,timed_endpoints,19049
bbm_chip_eco1,wire_length_um,1.83011e+06
bbm_chip_eco2,bench_bucket_rate_mhz,99.939
bbm_chip_eco2,bench_idle_from_ns,1.30652e+06
bbm_chip_eco2,bench_idle_to_ns,1.32445e+06
bbm_chip_eco2,bench_power_from_ns,1.35263e+06
bbm_chip_eco2,bench_power_to_ns,1.43461e+06
bbm_chip_eco2,cell_area_um2,630119
bbm_chip_eco2,core_area_um2,2.28397e+06
bbm_chip_eco2,die_area_um2,5.1076e+06
bbm_chip_eco2,excepted_endpoints,813
bbm_chip_eco2,exceptions,23
bbm_chip_eco2,hold_slack_ns,0.094506
bbm_chip_eco2,max_delays_ns,7.5
bbm_chip_eco2,multicycles,3
bbm_chip_eco2,period_ns,7.505
bbm_chip_eco2,power_mw,77.055
bbm_chip_eco2,setup_slack_ns,0.378699
bbm_chip_eco2,synth_cells,30596
bbm_chip_eco2,timed_endpoints,20401
bbm_chip_eco2,wire_length_um,1.84248e+06
bbm_chip_g110,bench_bucket_rate_mhz,110.01
bbm_chip_g110,bench_idle_from_ns,1.30557e+06
bbm_chip_g110,bench_idle_to_ns,1.32186e+06
bbm_chip_g110,bench_power_from_ns,1.34746e+06
bbm_chip_g110,bench_power_to_ns,1.42193e+06
bbm_chip_g110,cell_area_um2,631418
bbm_chip_g110,core_area_um2,2.28397e+06
bbm_chip_g110,die_area_um2,5.1076e+06
bbm_chip_g110,excepted_endpoints,768
bbm_chip_g110,exceptions,24
bbm_chip_g110,hold_slack_ns,0.143884
bbm_chip_g110,max_delays_ns,6.8
bbm_chip_g110,multicycles,3
bbm_chip_g110,period_ns,6.818
bbm_chip_g110,power_mw,85.3514
bbm_chip_g110,setup_slack_ns,0.257647
bbm_chip_g110,synth_cells,31126
bbm_chip_g110,timed_endpoints,20414
bbm_chip_g110,wire_length_um,1.88817e+06
bbm_chip_h512,bench_bucket_rate_mhz,110
bbm_chip_h512,bench_idle_from_ns,1.32884e+06
bbm_chip_h512,bench_idle_to_ns,1.34513e+06
bbm_chip_h512,bench_power_from_ns,2.70422e+06
bbm_chip_h512,bench_power_to_ns,2.85316e+06
bbm_chip_h512,cell_area_um2,661786
bbm_chip_h512,core_area_um2,3.40093e+06
bbm_chip_h512,die_area_um2,6.53314e+06
bbm_chip_h512,excepted_endpoints,778
bbm_chip_h512,exceptions,29
bbm_chip_h512,hold_slack_ns,0.134716
bbm_chip_h512,max_delays_ns,6.8
bbm_chip_h512,multicycles,3
bbm_chip_h512,period_ns,6.818
bbm_chip_h512,power_mw,70.9369
bbm_chip_h512,setup_slack_ns,0.393238
bbm_chip_h512,synth_cells,31745
bbm_chip_h512,timed_endpoints,31723
bbm_chip_h512,wire_length_um,2.25577e+06
bbm_chip_lp,bench_bucket_rate_mhz,99.939
bbm_chip_lp,bench_idle_from_ns,1.30652e+06
bbm_chip_lp,bench_idle_to_ns,1.32445e+06
bbm_chip_lp,bench_power_from_ns,1.35263e+06
bbm_chip_lp,bench_power_to_ns,1.43461e+06
bbm_chip_lp,cell_area_um2,617810
bbm_chip_lp,core_area_um2,2.28397e+06
bbm_chip_lp,die_area_um2,5.1076e+06
bbm_chip_lp,excepted_endpoints,813
bbm_chip_lp,exceptions,23
bbm_chip_lp,hold_slack_ns,0.109093
bbm_chip_lp,max_delays_ns,7.5
bbm_chip_lp,multicycles,3
bbm_chip_lp,period_ns,7.505
bbm_chip_lp,power_mw,77.0592
bbm_chip_lp,setup_slack_ns,0.470552
bbm_chip_lp,synth_cells,30635
bbm_chip_lp,timed_endpoints,20401
bbm_chip_lp,wire_length_um,1.82666e+06
bbm_chip_sp,bench_bucket_rate_mhz,99.939
bbm_chip_sp,bench_idle_from_ns,1.30652e+06
bbm_chip_sp,bench_idle_to_ns,1.32445e+06
bbm_chip_sp,bench_power_from_ns,1.35263e+06
bbm_chip_sp,bench_power_to_ns,1.43461e+06
bbm_chip_sp,cell_area_um2,630119
bbm_chip_sp,core_area_um2,2.28397e+06
bbm_chip_sp,die_area_um2,5.1076e+06
bbm_chip_sp,excepted_endpoints,813
bbm_chip_sp,exceptions,23
bbm_chip_sp,hold_slack_ns,0.094505
bbm_chip_sp,max_delays_ns,7.5
bbm_chip_sp,multicycles,3
bbm_chip_sp,period_ns,7.505
bbm_chip_sp,power_mw,77.0544
bbm_chip_sp,setup_slack_ns,0.378702
bbm_chip_sp,synth_cells,30635
bbm_chip_sp,timed_endpoints,20401
bbm_chip_sp,wire_length_um,1.84199e+06
