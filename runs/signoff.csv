name,figure,value
gdr,bench_rowgroup_cycles,4170
gdr,cell_area_um2,541473
gdr,core_area_um2,5.96819e+06
gdr,die_area_um2,6.10023e+06
gdr,excepted_endpoints,298
gdr,exceptions,24
gdr,hold_slack_ns,0.048938
gdr,max_delays_ns,28.666
gdr,period_ns,12
gdr,power_mw,131.566
gdr,setup_slack_ns,0.050382
gdr,synth_cells,31990
gdr,timed_endpoints,66452
gdr,wire_length_um,2.22878e+06
