# ==============================================================
#  eco_antenna.tcl | antenna nets left after the ECO rounds
# ==============================================================

# The ECO rounds give each gate over an antenna rule a diode, which the
# router may join to the net on a layer above the gate's own wire. In
# run y one reset net kept a 600 um met1 run to one gate through three
# such rounds (19 diodes, side-area ratio 1,680 against 400). Each net
# still over a rule loses its wires here; the global router routes it
# again and checks it for antennas with jumpers alone, and the detailed
# router routes it. Any net still over a rule fails the stage.

# The flow's loading, extraction and edit procedures are the func
# round's own: flow/eco.tcl up to its repair section is run as it stands.
set file [open flow/eco.tcl]
set text [read $file]
close $file
set end [string first "#  Repair\n" $text]
if {$end < 0} {
    error "flow/eco.tcl has no repair section"
}
eval [string range $text 0 $end-1]

# Nets over a rule
set report $report_dir/$::env(ECO_OUTPUT)_antenna_before.rpt
set before [check_antennas -report_file $report]
set nets {}
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name] && [lsearch -exact $nets $name] < 0} {
        lappend nets $name
    }
}
close $file
if {[llength $nets] != $before} {
    error "check_antennas counts $before nets and its report names [llength $nets]"
}

# Routed again
if {$before > 0} {
    global_route -start_incremental
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $::congestion_file
    repair_antennas $::env(DIODE_CELL) -jumper_only
    route_changed $route_options
}
set after [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
set drc_count [expr {$before > 0 ? [drt::detailed_route_num_drvs] : 0}]
write_db $flow_dir/$::env(ECO_OUTPUT).odb

set summary [open $report_dir/$::env(ECO_OUTPUT).rpt w]
puts $summary [format "%-34s %12d" "nets over an antenna rule, before" $before]
puts $summary [format "%-34s %12s" "nets routed again" [join $nets { }]]
puts $summary [format "%-34s %12d" "nets over an antenna rule, after" $after]
puts $summary [format "%-34s %12d" "router DRC violations" $drc_count]
close $summary
set file [open $report_dir/$::env(ECO_OUTPUT).rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$after > 0 || $drc_count > 0} {
    error "$after nets over an antenna rule and $drc_count router DRC violations after the antenna stage"
}
