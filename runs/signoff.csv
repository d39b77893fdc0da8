name,figure,value
dru,bench_full_load_end_ns,5568
dru,bench_full_load_start_ns,860
dru,bench_idle_end_ns,6159
dru,bench_idle_start_ns,135
dru,bench_page_cycles,66
dru,bench_quarter_load_end_ns,9112
dru,bench_quarter_load_start_ns,1266
dru,cell_area_um2,14407.5
dru,core_area_um2,44957
dru,die_area_um2,45891
dru,excepted_endpoints,4960
dru,exceptions,22
dru,hold_slack_ns,0.002713
dru,max_delays_ns,12.943
dru,period_ns,0.943
dru,power_mw,112.066
dru,setup_slack_ns,0.069478
dru,synth_cells,70839
dru,timed_endpoints,100077
dru,wire_length_um,944972
