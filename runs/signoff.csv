name,figure,value
perak_dprx,bench_cycles,24323
perak_dprx,bench_pixels_per_cycle,1
perak_dprx,cell_area_um2,981933
perak_dprx,core_area_um2,6.89792e+06
perak_dprx,die_area_um2,7.12858e+06
perak_dprx,excepted_endpoints,2174
perak_dprx,exceptions,21
perak_dprx,hold_slack_ns,0.069931
perak_dprx,max_delays_ns,12
perak_dprx,period_ns,12.5
perak_dprx,power_mw,171.865
perak_dprx,setup_slack_ns,0.973585
perak_dprx,synth_cells,63413
perak_dprx,timed_endpoints,86204
perak_dprx,wire_length_um,4.04421e+06
perak_dprx_compact,bench_cycles,24323
perak_dprx_compact,bench_pixels_per_cycle,1
perak_dprx_compact,cell_area_um2,1.02187e+06
perak_dprx_compact,core_area_um2,5.49538e+06
perak_dprx_compact,die_area_um2,5.70085e+06
perak_dprx_compact,excepted_endpoints,2458
perak_dprx_compact,exceptions,21
perak_dprx_compact,hold_slack_ns,0.089404
perak_dprx_compact,max_delays_ns,12
perak_dprx_compact,period_ns,12.5
perak_dprx_compact,power_mw,174.232
perak_dprx_compact,setup_slack_ns,0.432621
perak_dprx_compact,synth_cells,63419
perak_dprx_compact,timed_endpoints,87274
perak_dprx_compact,wire_length_um,4.45434e+06
perak_dprx_eco1,bench_cycles,24323
perak_dprx_eco1,bench_pixels_per_cycle,1
perak_dprx_eco1,cell_area_um2,992811
perak_dprx_eco1,core_area_um2,6.89792e+06
perak_dprx_eco1,die_area_um2,7.12858e+06
perak_dprx_eco1,excepted_endpoints,2430
perak_dprx_eco1,exceptions,21
perak_dprx_eco1,hold_slack_ns,0.053097
perak_dprx_eco1,max_delays_ns,12
perak_dprx_eco1,period_ns,12.5
perak_dprx_eco1,power_mw,172.642
perak_dprx_eco1,setup_slack_ns,0.661455
perak_dprx_eco1,synth_cells,63419
perak_dprx_eco1,timed_endpoints,87260
perak_dprx_eco1,wire_length_um,4.13301e+06
perak_dprx_rel3,bench_cycles,24323
perak_dprx_rel3,bench_pixels_per_cycle,1
perak_dprx_rel3,cell_area_um2,1.05466e+06
perak_dprx_rel3,core_area_um2,5.49538e+06
perak_dprx_rel3,die_area_um2,5.70085e+06
perak_dprx_rel3,excepted_endpoints,2526
perak_dprx_rel3,exceptions,25
perak_dprx_rel3,hold_slack_ns,0.11318
perak_dprx_rel3,max_delays_ns,12
perak_dprx_rel3,period_ns,12.5
perak_dprx_rel3,power_mw,176.17
perak_dprx_rel3,setup_slack_ns,0.930886
perak_dprx_rel3,synth_cells,67773
perak_dprx_rel3,timed_endpoints,130265
perak_dprx_rel3,wire_length_um,4.61341e+06
