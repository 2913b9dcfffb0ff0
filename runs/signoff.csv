name,figure,value
staghorn,bench_frame_cycles,208523
staghorn,bench_frame_pixels,32768
staghorn,bench_multipliers,5
staghorn,cell_area_um2,1.04342e+06
staghorn,core_area_um2,4.76619e+06
staghorn,die_area_um2,4.96405e+06
staghorn,die_aspect,1.50027
staghorn,eco_cells_touched,37
staghorn,excepted_endpoints,330
staghorn,exceptions,18
staghorn,frame_pair_budget_use,0.981285
staghorn,frame_pair_cycles_1024,6.67274e+06
staghorn,hold_slack_ns,0.059631
staghorn,max_delays_ns,8.695
staghorn,period_ns,8.695
staghorn,power_mw,44.1173
staghorn,setup_slack_ns,0.274577
staghorn,synth_cells,49819
staghorn,timed_endpoints,35210
staghorn,wire_length_um,4.08562e+06
staghorn24,bench_frame_cycles,142986
staghorn24,bench_frame_pixels,32768
staghorn24,bench_multipliers,10
staghorn24,cell_area_um2,1.09211e+06
staghorn24,core_area_um2,4.88663e+06
staghorn24,die_area_um2,5.08484e+06
staghorn24,die_aspect,1.50027
staghorn24,excepted_endpoints,330
staghorn24,exceptions,18
staghorn24,frame_pair_cycles_1024,4.57555e+06
staghorn24,hold_slack_ns,0.050113
staghorn24,max_delays_ns,8.695
staghorn24,period_ns,8.695
staghorn24,power_mw,54.0766
staghorn24,setup_slack_ns,0.923377
staghorn24,synth_cells,93022
staghorn24,timed_endpoints,35916
staghorn24,wire_length_um,3.6746e+06
staghorn24_eco,bench_frame_cycles,142986
staghorn24_eco,bench_frame_pixels,32768
staghorn24_eco,bench_multipliers,10
staghorn24_eco,cell_area_um2,1.09074e+06
staghorn24_eco,core_area_um2,4.88663e+06
staghorn24_eco,die_area_um2,5.08484e+06
staghorn24_eco,die_aspect,1.50027
staghorn24_eco,eco_cells_touched,59
staghorn24_eco,excepted_endpoints,330
staghorn24_eco,exceptions,18
staghorn24_eco,frame_pair_cycles_1024,4.57555e+06
staghorn24_eco,hold_slack_ns,0.050126
staghorn24_eco,max_delays_ns,8.695
staghorn24_eco,period_ns,8.695
staghorn24_eco,power_mw,53.9262
staghorn24_eco,setup_slack_ns,0.198174
staghorn24_eco,synth_cells,92896
staghorn24_eco,timed_endpoints,35796
staghorn24_eco,wire_length_um,3.67115e+06
staghorn_eco,bench_frame_cycles,208523
staghorn_eco,bench_frame_pixels,32768
staghorn_eco,bench_multipliers,5
staghorn_eco,cell_area_um2,1.04183e+06
staghorn_eco,core_area_um2,4.76619e+06
staghorn_eco,die_area_um2,4.96405e+06
staghorn_eco,die_aspect,1.50027
staghorn_eco,eco_cells_touched,99
staghorn_eco,excepted_endpoints,330
staghorn_eco,exceptions,18
staghorn_eco,frame_pair_budget_use,0.981285
staghorn_eco,frame_pair_cycles_1024,6.67274e+06
staghorn_eco,hold_slack_ns,0.057952
staghorn_eco,max_delays_ns,8.695
staghorn_eco,period_ns,8.695
staghorn_eco,power_mw,43.9419
staghorn_eco,setup_slack_ns,0.276343
staghorn_eco,synth_cells,49651
staghorn_eco,timed_endpoints,35090
staghorn_eco,wire_length_um,4.07543e+06
