name,figure,value
uac,bench_alloc_cycles,66
uac,bench_cycles,104355
uac,bench_lost_groups,0
uac,bench_subcarrier_cycles,8
uac,cell_area_um2,3292.67
uac,core_area_um2,242012
uac,die_area_um2,244676
uac,excepted_endpoints,0
uac,exceptions,2
uac,hold_slack_ns,0.001886
uac,period_ns,1
uac,power_mw,284.228
uac,setup_slack_ns,0.026922
uac,synth_cells,10713
uac,timed_endpoints,17580
uac,wire_length_um,548951
uac_eco,bench_alloc_cycles,66
uac_eco,bench_cycles,104355
uac_eco,bench_lost_groups,0
uac_eco,bench_subcarrier_cycles,8
uac_eco,cell_area_um2,3292.67
uac_eco,core_area_um2,242012
uac_eco,die_area_um2,244676
uac_eco,excepted_endpoints,0
uac_eco,exceptions,2
uac_eco,hold_slack_ns,0.001886
uac_eco,period_ns,1
uac_eco,power_mw,284.267
uac_eco,setup_slack_ns,0.026922
uac_eco,synth_cells,10713
uac_eco,timed_endpoints,17580
uac_eco,wire_length_um,548951
uac_slice,bench_alloc_cycles,66
uac_slice,bench_cycles,104355
uac_slice,bench_lost_groups,0
uac_slice,bench_subcarrier_cycles,8
uac_slice,cell_area_um2,7953.03
uac_slice,core_area_um2,21443.1
uac_slice,die_area_um2,21499.1
uac_slice,excepted_endpoints,0
uac_slice,exceptions,2
uac_slice,hold_slack_ns,0.002024
uac_slice,period_ns,1
uac_slice,power_mw,33.4924
uac_slice,setup_slack_ns,0.029403
uac_slice,synth_cells,50449
uac_slice,timed_endpoints,36826
uac_slice,wire_length_um,301655
uac_slice_eco,bench_alloc_cycles,66
uac_slice_eco,bench_cycles,104355
uac_slice_eco,bench_lost_groups,0
uac_slice_eco,bench_subcarrier_cycles,8
uac_slice_eco,cell_area_um2,7953.03
uac_slice_eco,core_area_um2,21443.1
uac_slice_eco,die_area_um2,21499.1
uac_slice_eco,excepted_endpoints,0
uac_slice_eco,exceptions,2
uac_slice_eco,hold_slack_ns,0.001459
uac_slice_eco,period_ns,1
uac_slice_eco,power_mw,33.4973
uac_slice_eco,setup_slack_ns,0.028948
uac_slice_eco,synth_cells,50556
uac_slice_eco,timed_endpoints,36844
uac_slice_eco,wire_length_um,303924
