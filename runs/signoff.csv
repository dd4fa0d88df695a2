name,figure,value
genzano_lfc,bench_rgba8_cycles_per_warp,8
genzano_lfc,cell_area_um2,7128.92
genzano_lfc,core_area_um2,22847.4
genzano_lfc,die_area_um2,24191.1
genzano_lfc,excepted_endpoints,12
genzano_lfc,exceptions,8
genzano_lfc,hold_slack_ns,0.003943
genzano_lfc,max_delays_ns,0.889
genzano_lfc,period_ns,0.889
genzano_lfc,power_mw,77.7021
genzano_lfc,setup_slack_ns,0.018659
genzano_lfc,synth_cells,46837
genzano_lfc,timed_endpoints,57635
genzano_lfc,wire_length_um,435174
genzano_lfc_slverr,bench_rgba8_cycles_per_warp,8
genzano_lfc_slverr,cell_area_um2,7221.77
genzano_lfc_slverr,core_area_um2,22847.4
genzano_lfc_slverr,die_area_um2,24191.1
genzano_lfc_slverr,excepted_endpoints,12
genzano_lfc_slverr,exceptions,9
genzano_lfc_slverr,hold_slack_ns,0.002724
genzano_lfc_slverr,max_delays_ns,0.889
genzano_lfc_slverr,period_ns,0.889
genzano_lfc_slverr,power_mw,77.8023
genzano_lfc_slverr,setup_slack_ns,0.011804
genzano_lfc_slverr,synth_cells,46740
genzano_lfc_slverr,timed_endpoints,50076
genzano_lfc_slverr,wire_length_um,441195
