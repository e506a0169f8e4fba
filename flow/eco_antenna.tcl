# ==============================================================
#  eco_antenna.tcl | antenna nets left after the ECO rounds
# ==============================================================

# The ECO rounds give each gate over an antenna rule a diode, which the
# router may join to the net on a layer above the gate's own wire. In
# run y one reset net kept a 600 um met1 run from a wire buffer to one
# gate (u_rst_pix_sync.u_release_sync.q_reg/RESET_B, 0.252 um2) through
# three such rounds, 19 diodes and a reroute (side-area ratio 1,680
# against 400). Here the gates still over a rule get a buffer of their
# own beside them, so the long wire ends at that buffer's input: a
# buf_16 input has 1.485 um2 of gate, which takes the same wire to about
# 285. A reroute with the global router's jumpers instead left the
# gates unconnected in a trial. Any net still over a rule fails the
# stage.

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

# Gates over a rule, by net
set report $report_dir/$::env(ECO_OUTPUT)_antenna_before.rpt
set before [check_antennas -report_file $report]
set gates [dict create]
set net ""
set pin ""
set file [open $report]
foreach line [split [read $file] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
        set net $name
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
        if {![dict exists $gates $net] || [lsearch -exact [dict get $gates $net] $pin] < 0} {
            dict lappend gates $net $pin
        }
    }
}
close $file
if {[dict size $gates] != $before} {
    error "check_antennas counts $before nets and its report names [dict size $gates]"
}

# A buffer beside the gates
set buffered 0
if {$before > 0} {
    begin_edit
    dict for {name pins} $gates {
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
            if {$iterm eq "NULL"} {
                error "antenna gate $pin of $name is not in the design"
            }
            lappend loads [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $pin]]]
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $pins]
        set location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
        insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net [get_nets [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] \
            -load_pins $loads -location $location \
            -buffer_name eco_antenna_$buffered -net_name eco_antenna_net_$buffered
        incr buffered
    }
    lassign [place_edit] added resized rerouted
    route_changed $route_options
}
set after [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
set drc_count [expr {$before > 0 ? [drt::detailed_route_num_drvs] : 0}]
write_db $flow_dir/$::env(ECO_OUTPUT).odb

set summary [open $report_dir/$::env(ECO_OUTPUT).rpt w]
puts $summary [format "%-34s %12d" "nets over an antenna rule, before" $before]
puts $summary [format "%-34s %12d" "buffers beside gates" $buffered]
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
