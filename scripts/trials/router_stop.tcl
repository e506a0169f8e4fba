# ==============================================================
#  router_stop.tcl | the slew round's first route, again and apart
# ==============================================================

# Trial script for run records, not part of the flow. Two steps:
#   STEP=save: runs the slew round (flow/eco_slew.tcl, with MODE=func
#     ECO_INPUT=7_1_eco_func ECO_OUTPUT=<any>) up to its first detailed
#     route and writes the database that the route starts from to
#     FLOW_DIR/pre_dr.odb, then ends the session;
#   STEP=route: in a new session, loads FLOW_DIR/pre_dr.odb, lets the
#     nets of the pins in TRIAL_DESTROY (space-separated, escaped as the
#     router prints them) lose their wires with an incremental global
#     route, and runs the detailed route with the flow's options and
#     TRIAL_OPTIONS (default -droute_end_iter 64), printing where it
#     stops; with TRIAL_CLEAN set, flow/eco.tcl's clean_routes follows
#     in the same session.
# Run with make tcl SCRIPT=scripts/trials/router_stop.tcl FLOW_DIR=<a
# folder of its own holding 7_1_eco_func.odb or pre_dr.odb> THREADS=n.
if {$::env(STEP) eq "save"} {
    rename detailed_route real_detailed_route
    proc detailed_route {args} {
        write_db $::flow_dir/pre_dr.odb
        puts "TRIAL: pre-route database written"
        exit 0
    }
    source flow/eco_slew.tcl
    error "the slew round ended without a detailed route"
}
if {$::env(STEP) ne "route"} {
    error "STEP is save or route"
}
source flow/load.tcl
read_db $flow_dir/pre_dr.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set ::congestion_file $flow_dir/reports/trial_congestion.rpt
set file [open flow/eco.tcl]
set text [read $file]
close $file
foreach name {clean_routes pins_without_access lose_wires} {
    if {![regexp "proc $name .*?\n\}\n" $text procdef]} {
        error "flow/eco.tcl has no $name"
    }
    eval $procdef
}
if {[info exists ::env(TRIAL_DESTROY)] && $::env(TRIAL_DESTROY) ne ""} {
    lose_wires [split $::env(TRIAL_DESTROY) " "] "trial"
}
set extra [expr {[info exists ::env(TRIAL_OPTIONS)] ? $::env(TRIAL_OPTIONS) : "-droute_end_iter 64"}]
set options [list -output_drc $flow_dir/reports/trial_drc.rpt -verbose 1 {*}$extra]
set t0 [clock seconds]
if {[catch {detailed_route {*}$options} message]} {
    puts "TRIAL: route stopped after [expr {[clock seconds] - $t0}] s: $message"
    exit 0
}
puts "TRIAL: route ended after [expr {[clock seconds] - $t0}] s with [drt::detailed_route_num_drvs] violations"
if {[info exists ::env(TRIAL_CLEAN)]} {
    set options [list -output_drc $flow_dir/reports/trial_drc.rpt -verbose 1 -droute_end_iter 64]
    if {[catch {clean_routes $options} message]} {
        puts "TRIAL: clean_routes stopped after [expr {[clock seconds] - $t0}] s: $message"
        exit 0
    }
    puts "TRIAL: clean_routes ended after [expr {[clock seconds] - $t0}] s with [drt::detailed_route_num_drvs] violations"
}
