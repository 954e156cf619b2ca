name,figure,value
tornio_pdec,bench_first_pass_cycles,1829
tornio_pdec,bench_flip_budget_cycles,12481
tornio_pdec,bench_shift_end_ns,67491
tornio_pdec,bench_shift_start_ns,44993
tornio_pdec,cell_area_um2,7608.56
tornio_pdec,core_area_um2,31847.6
tornio_pdec,die_area_um2,34065.6
tornio_pdec,excepted_endpoints,8407
tornio_pdec,exceptions,19
tornio_pdec,hold_slack_ns,0.009541
tornio_pdec,max_delays_ns,1
tornio_pdec,period_ns,1
tornio_pdec,power_mw,30.1178
tornio_pdec,setup_slack_ns,0.005805
tornio_pdec,synth_cells,51795
tornio_pdec,timed_endpoints,37989
tornio_pdec,wire_length_um,417970
