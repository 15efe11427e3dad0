name,figure,value
humpback_plt,bench_cycles_per_kpoint,3511
humpback_plt,cell_area_um2,25659.4
humpback_plt,core_area_um2,83746.5
humpback_plt,die_area_um2,84578
humpback_plt,excepted_endpoints,188
humpback_plt,exceptions,15
humpback_plt,hold_slack_ns,0.007286
humpback_plt,max_delays_ns,1
humpback_plt,period_ns,1
humpback_plt,power_mw,168.649
humpback_plt,setup_slack_ns,0.00106
humpback_plt,synth_cells,141095
humpback_plt,timed_endpoints,106537
humpback_plt,wire_length_um,1.36308e+06
