name,figure,value
me_engine,bench_cycles_per_candidate,40
me_engine,bench_cycles_per_candidate_half_input,40.53
me_engine,cell_area_um2,272178
me_engine,core_area_um2,541910
me_engine,die_area_um2,660472
me_engine,excepted_endpoints,0
me_engine,exceptions,3
me_engine,hold_slack_ns,0.089214
me_engine,period_ns,8.474
me_engine,power_mw,19.777
me_engine,setup_slack_ns,1.12275
me_engine,synth_cells,12836
me_engine,timed_endpoints,16687
me_engine,wire_length_um,625753
