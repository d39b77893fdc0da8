name,figure,value
dru,bench_full_load_end_ns,5648
dru,bench_full_load_start_ns,869
dru,bench_idle_end_ns,6159
dru,bench_idle_start_ns,135
dru,bench_page_cycles,66
dru,bench_quarter_load_end_ns,9248
dru,bench_quarter_load_start_ns,1281
dru,cell_area_um2,14039.9
dru,core_area_um2,44957
dru,die_area_um2,45891
dru,excepted_endpoints,4970
dru,exceptions,22
dru,hold_slack_ns,0.002132
dru,max_delays_ns,12.943
dru,period_ns,0.943
dru,power_mw,118.702
dru,setup_slack_ns,0.062008
dru,synth_cells,69558
dru,timed_endpoints,96958
dru,wire_length_um,920656
