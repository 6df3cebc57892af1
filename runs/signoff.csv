name,figure,value
me_engine,bench_cycles_per_candidate,40
me_engine,bench_cycles_per_candidate_half_input,40.53
me_engine,cell_area_um2,270041
me_engine,core_area_um2,541910
me_engine,die_area_um2,660472
me_engine,excepted_endpoints,0
me_engine,exceptions,3
me_engine,hold_slack_ns,0.091782
me_engine,period_ns,8.474
me_engine,power_mw,19.4225
me_engine,setup_slack_ns,0.788618
me_engine,synth_cells,12816
me_engine,timed_endpoints,16687
me_engine,wire_length_um,609208
me_engine_133,bench_cycles_per_candidate,40
me_engine_133,bench_cycles_per_candidate_half_input,40.53
me_engine_133,cell_area_um2,270799
me_engine_133,core_area_um2,541910
me_engine_133,die_area_um2,660472
me_engine_133,excepted_endpoints,0
me_engine_133,exceptions,3
me_engine_133,hold_slack_ns,0.094089
me_engine_133,period_ns,7.5
me_engine_133,power_mw,22.0084
me_engine_133,setup_slack_ns,0.22478
me_engine_133,synth_cells,12761
me_engine_133,timed_endpoints,16687
me_engine_133,wire_length_um,631840
me_engine_133_eco,bench_cycles_per_candidate,40
me_engine_133_eco,bench_cycles_per_candidate_half_input,40.53
me_engine_133_eco,cell_area_um2,272686
me_engine_133_eco,core_area_um2,541910
me_engine_133_eco,die_area_um2,660472
me_engine_133_eco,excepted_endpoints,0
me_engine_133_eco,exceptions,3
me_engine_133_eco,hold_slack_ns,0.094634
me_engine_133_eco,period_ns,7.5
me_engine_133_eco,power_mw,22.0158
me_engine_133_eco,setup_slack_ns,0.222733
me_engine_133_eco,synth_cells,12988
me_engine_133_eco,timed_endpoints,16687
me_engine_133_eco,wire_length_um,642494
me_engine_eco,bench_cycles_per_candidate,40
me_engine_eco,bench_cycles_per_candidate_half_input,40.53
me_engine_eco,cell_area_um2,271937
me_engine_eco,core_area_um2,541910
me_engine_eco,die_area_um2,660472
me_engine_eco,excepted_endpoints,0
me_engine_eco,exceptions,3
me_engine_eco,hold_slack_ns,0.091698
me_engine_eco,period_ns,8.474
me_engine_eco,power_mw,19.4328
me_engine_eco,setup_slack_ns,0.78683
me_engine_eco,synth_cells,12986
me_engine_eco,timed_endpoints,16687
me_engine_eco,wire_length_um,624813
me_top,bench_cycles_per_candidate,40
me_top,bench_cycles_per_candidate_half_input,40.53
me_top,cell_area_um2,833056
me_top,core_area_um2,2.63454e+06
me_top,die_area_um2,6.50817e+06
me_top,excepted_endpoints,8815
me_top,exceptions,15
me_top,hold_slack_ns,0.126728
me_top,max_delays_ns,8.474
me_top,period_ns,8.474
me_top,power_mw,174.419
me_top,setup_slack_ns,0.228178
me_top,synth_cells,22111
me_top,timed_endpoints,54160
me_top,wire_length_um,6.12432e+06
me_top_133,bench_cycles_per_candidate,40
me_top_133,bench_cycles_per_candidate_half_input,40.53
me_top_133,cell_area_um2,871464
me_top_133,core_area_um2,2.63454e+06
me_top_133,die_area_um2,6.50817e+06
me_top_133,excepted_endpoints,8815
me_top_133,exceptions,15
me_top_133,hold_slack_ns,0.102317
me_top_133,max_delays_ns,7.5
me_top_133,period_ns,7.5
me_top_133,power_mw,199.759
me_top_133,setup_slack_ns,0.610618
me_top_133,synth_cells,22373
me_top_133,timed_endpoints,54160
me_top_133,wire_length_um,6.24723e+06
me_top_133_eco,bench_cycles_per_candidate,40
me_top_133_eco,bench_cycles_per_candidate_half_input,40.53
me_top_133_eco,cell_area_um2,880053
me_top_133_eco,core_area_um2,2.63454e+06
me_top_133_eco,die_area_um2,6.50817e+06
me_top_133_eco,eco_nets_rerouted,1327
me_top_133_eco,excepted_endpoints,8815
me_top_133_eco,exceptions,15
me_top_133_eco,hold_slack_ns,0.100653
me_top_133_eco,max_delays_ns,7.5
me_top_133_eco,period_ns,7.5
me_top_133_eco,power_mw,199.85
me_top_133_eco,setup_slack_ns,0.410328
me_top_133_eco,synth_cells,22565
me_top_133_eco,timed_endpoints,54160
me_top_133_eco,wire_length_um,6.3303e+06
me_top_eco,bench_cycles_per_candidate,40
me_top_eco,bench_cycles_per_candidate_half_input,40.53
me_top_eco,cell_area_um2,839637
me_top_eco,core_area_um2,2.63454e+06
me_top_eco,die_area_um2,6.50817e+06
me_top_eco,eco_nets_rerouted,1118
me_top_eco,excepted_endpoints,8815
me_top_eco,exceptions,15
me_top_eco,hold_slack_ns,0.126573
me_top_eco,max_delays_ns,8.474
me_top_eco,period_ns,8.474
me_top_eco,power_mw,174.476
me_top_eco,setup_slack_ns,0.16246
me_top_eco,synth_cells,22560
me_top_eco,timed_endpoints,54160
me_top_eco,wire_length_um,6.15723e+06
