name,figure,value
mangaba_dfe,bench_cycles_per_symbol,9
mangaba_dfe,cell_area_um2,1.00038e+06
mangaba_dfe,core_area_um2,3.29692e+06
mangaba_dfe,die_area_um2,3.38166e+06
mangaba_dfe,excepted_endpoints,9156
mangaba_dfe,exceptions,18
mangaba_dfe,hold_slack_ns,0.085728
mangaba_dfe,max_delays_ns,50
mangaba_dfe,period_ns,10
mangaba_dfe,power_mw,27.4373
mangaba_dfe,setup_slack_ns,1.36265
mangaba_dfe,synth_cells,40743
mangaba_dfe,timed_endpoints,45994
mangaba_dfe,wire_length_um,4.82332e+06
mangaba_dfe_final,bench_cycles_per_symbol,9
mangaba_dfe_final,bench_tracking_mse_off,56.4131
mangaba_dfe_final,bench_tracking_mse_on,14.457
mangaba_dfe_final,bench_tracking_mse_ratio,0.2563
mangaba_dfe_final,cell_area_um2,1.0487e+06
mangaba_dfe_final,core_area_um2,3.29692e+06
mangaba_dfe_final,die_area_um2,3.38166e+06
mangaba_dfe_final,excepted_endpoints,9764
mangaba_dfe_final,exceptions,18
mangaba_dfe_final,hold_slack_ns,0.069026
mangaba_dfe_final,max_delays_ns,50
mangaba_dfe_final,period_ns,10
mangaba_dfe_final,power_mw,24.926
mangaba_dfe_final,setup_slack_ns,1.28794
mangaba_dfe_final,synth_cells,44987
mangaba_dfe_final,timed_endpoints,47822
mangaba_dfe_final,wire_length_um,5.05633e+06
