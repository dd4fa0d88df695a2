name,figure,value
genzano_lfc,bench_rgba8_cycles_per_warp,8
genzano_lfc,cell_area_um2,7218.5
genzano_lfc,core_area_um2,22847.4
genzano_lfc,die_area_um2,24191.1
genzano_lfc,excepted_endpoints,12
genzano_lfc,exceptions,9
genzano_lfc,hold_slack_ns,0.0027
genzano_lfc,max_delays_ns,0.889
genzano_lfc,period_ns,0.889
genzano_lfc,power_mw,77.8021
genzano_lfc,setup_slack_ns,0.011566
genzano_lfc,synth_cells,46840
genzano_lfc,timed_endpoints,50070
genzano_lfc,wire_length_um,440996
