name,figure,value
gdr,bench_rowgroup_cycles,4170
gdr,cell_area_um2,540896
gdr,core_area_um2,5.96819e+06
gdr,die_area_um2,6.10023e+06
gdr,excepted_endpoints,230
gdr,exceptions,24
gdr,hold_slack_ns,0.032271
gdr,max_delays_ns,28.666
gdr,period_ns,12
gdr,power_mw,131.69
gdr,setup_slack_ns,0.286952
gdr,synth_cells,31973
gdr,timed_endpoints,66418
gdr,wire_length_um,2.21054e+06
