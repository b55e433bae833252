name,figure,value
ccx_tile,bench_issue_per_kcycle,7554
ccx_tile,cell_area_um2,3679.41
ccx_tile,core_area_um2,15399.1
ccx_tile,die_area_um2,15940.7
ccx_tile,excepted_endpoints,0
ccx_tile,exceptions,2
ccx_tile,hold_slack_ns,0.006144
ccx_tile,period_ns,1.1765
ccx_tile,power_mw,47.7209
ccx_tile,setup_slack_ns,0.003327
ccx_tile,synth_cells,21023
ccx_tile,timed_endpoints,19960
ccx_tile,wire_length_um,164185
ccx_top,bench_issue_per_kcycle,7554
ccx_top,cell_area_um2,9902.97
ccx_top,core_area_um2,192082
ccx_top,die_area_um2,196056
ccx_top,excepted_endpoints,3024
ccx_top,exceptions,20
ccx_top,hold_slack_ns,0.005478
ccx_top,max_delays_ns,1.1765
ccx_top,period_ns,1.1765
ccx_top,power_mw,391.081
ccx_top,setup_slack_ns,0.00958
ccx_top,synth_cells,42447
ccx_top,timed_endpoints,56854
ccx_top,wire_length_um,1.30341e+06
