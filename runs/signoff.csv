name,figure,value
staghorn,bench_frame_cycles,208523
staghorn,bench_frame_pixels,32768
staghorn,bench_multipliers,5
staghorn,cell_area_um2,1.04342e+06
staghorn,core_area_um2,4.76619e+06
staghorn,die_area_um2,4.96405e+06
staghorn,die_aspect,1.50027
staghorn,excepted_endpoints,330
staghorn,exceptions,18
staghorn,frame_pair_budget_use,0.981285
staghorn,frame_pair_cycles_1024,6.67274e+06
staghorn,hold_slack_ns,0.059631
staghorn,max_delays_ns,8.695
staghorn,period_ns,8.695
staghorn,power_mw,44.116
staghorn,setup_slack_ns,0.274578
staghorn,synth_cells,49971
staghorn,timed_endpoints,35210
staghorn,wire_length_um,4.08388e+06
