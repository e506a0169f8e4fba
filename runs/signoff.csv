name,figure,value
gdr,bench_rowgroup_cycles,4170
gdr,cell_area_um2,473940
gdr,core_area_um2,4.36521e+06
gdr,die_area_um2,4.47828e+06
gdr,excepted_endpoints,170
gdr,exceptions,24
gdr,hold_slack_ns,-3.02358
gdr,max_delays_ns,28.666
gdr,period_ns,12
gdr,power_mw,127.688
gdr,setup_slack_ns,-1.90841
gdr,synth_cells,31973
gdr,timed_endpoints,66388
gdr,wire_length_um,2.74187e+06
