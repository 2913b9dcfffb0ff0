name,figure,value
staghorn,bench_frame_cycles,208523
staghorn,bench_frame_pixels,32768
staghorn,bench_multipliers,5
staghorn,cell_area_um2,993348
staghorn,core_area_um2,4.55713e+06
staghorn,die_area_um2,4.74193e+06
staghorn,frame_pair_budget_use,0.981285
staghorn,frame_pair_cycles_1024,6.67274e+06
staghorn,hold_slack_ns,-0.191882
staghorn,period_ns,8.695
staghorn,power_mw,42.834
staghorn,setup_slack_ns,-2.76564
staghorn,synth_cells,48811
