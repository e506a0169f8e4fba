# ==============================================================
#  clean_routes_test.tcl | the ECO's route cleanup on a stuck database
# ==============================================================

# Trial script, not part of the flow: runs clean_routes of flow/eco.tcl
# on a database whose detailed route ended with violations (run s's slew
# round, 7_1_eco_slew_pass4.odb, with that route's report copied to
# /tmp/cl2/drc_in.rpt). It first shows the procedure failing without
# a -output_drc option and on a missing report, with the router's count
# stood in by 1,467 for the first call, since no route has run in this
# session. Run with make tcl SCRIPT=scripts/trials/clean_routes_test.tcl
# FLOW_DIR=<the run's flow folder>.
source flow/load.tcl
read_db $flow_dir/7_1_eco_slew_pass4.odb
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set f [open flow/eco.tcl]; set t [read $f]; close $f
regexp {proc clean_routes .*?\n\}\n} $t procdef
eval $procdef
set ::congestion_file /tmp/cl2/congestion.rpt
# bad inputs first: no -output_drc option, a report that is missing
rename drt::detailed_route_num_drvs real_num_drvs
set ::calls 0
proc drt::detailed_route_num_drvs {} { incr ::calls; if {$::calls == 1} { return 1467 } ; return [real_num_drvs] }
if {![catch {clean_routes {-droute_end_iter 64}} m]} { puts "BAD: no error without -output_drc" } else { puts "expected failure: $m" }
set ::calls 0
if {![catch {clean_routes {-output_drc /tmp/cl2/none.rpt}} m]} { puts "BAD: no error on a missing report" } else { puts "expected failure: $m" }
set ::calls 0
file copy -force /tmp/cl2/drc_in.rpt /tmp/cl2/drc.rpt
set t0 [clock seconds]
clean_routes {-output_drc /tmp/cl2/drc.rpt -droute_end_iter 64 -verbose 1}
puts "clean_routes took [expr {[clock seconds]-$t0}] s, violations after [real_num_drvs]"
