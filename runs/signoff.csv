name,figure,value
cac,bench_align_loop_cycles,12
cac,bench_pixels_per_cycle,8
cac,cell_area_um2,7653.25
cac,core_area_um2,22762.6
cac,die_area_um2,23464.3
cac,excepted_endpoints,340
cac,exceptions,10
cac,hold_slack_ns,0.009847
cac,max_delays_ns,6
cac,period_ns,1
cac,power_mw,91.6309
cac,setup_slack_ns,0.011321
cac,synth_cells,42728
cac,timed_endpoints,39984
cac,wire_length_um,406463
