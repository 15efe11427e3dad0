name,figure,value
humpback_plt,bench_cycles_per_kpoint,3511
humpback_plt,cell_area_um2,25373.6
humpback_plt,core_area_um2,83950.4
humpback_plt,die_area_um2,84783.3
humpback_plt,excepted_endpoints,192
humpback_plt,exceptions,15
humpback_plt,hold_slack_ns,-0.00236
humpback_plt,max_delays_ns,1
humpback_plt,period_ns,1
humpback_plt,power_mw,178.061
humpback_plt,setup_slack_ns,-0.130299
humpback_plt,synth_cells,141611
humpback_plt,timed_endpoints,106139
humpback_plt,wire_length_um,1.3721e+06
