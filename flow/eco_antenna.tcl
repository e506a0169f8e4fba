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
# gates unconnected in a trial.
#
# check_antennas reads the kit's LEF, whose diode cell states its 0.43
# um2 of diffusion as gate area too, so each diode on a net adds that to
# the net's gate area and cuts the ratio that check_antennas reports; in
# the layout a diode has no gate and only raises the limit (about 174 a
# diode on met1 to met5). Nor does check_antennas see the metal and
# gates inside a macro. So the stage also measures the streamed GDS
# (flow/antenna_gds.tcl), and buffers beside each gate that either check
# finds, in rounds, each with its detailed route. A net still over a
# rule in either check fails the stage.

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
source flow/antenna_gds.tcl

# Gates over a rule, by net, from a check_antennas report
proc lef_antenna_gates {report count} {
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
    if {[dict size $gates] != $count} {
        error "check_antennas counts $count nets and its report names [dict size $gates]"
    }
    return $gates
}

# A gate pin by its name as a report gives it, escaped or not
proc find_gate {pin} {
    global block
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    return $iterm
}

# The GDS check's gates, by the database's net of each pin
proc gds_antenna_gates {nets} {
    global block
    set gates [dict create]
    dict for {name pins} $nets {
        foreach pin $pins {
            set iterm [find_gate $pin]
            if {$iterm eq "NULL"} {
                error "the GDS check names gate $pin on $name, which is not a pin of the design"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "gate $pin is on no net"
            }
            set net_name [$net getName]
            if {![dict exists $gates $net_name] || [lsearch -exact [dict get $gates $net_name] $pin] < 0} {
                dict lappend gates $net_name $pin
            }
        }
    }
    return $gates
}

# A buffer beside the gates of each net, which then drives them alone
set buffered 0
proc buffer_gates {gates} {
    global block dbu buffered
    dict for {name pins} $gates {
        set loads {}
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            set iterm [find_gate $pin]
            if {$iterm eq "NULL"} {
                error "antenna gate $pin of $name is not in the design"
            }
            # By the report's own name: a pattern for get_pins misses
            # a macro's bus pins (stripe\[3\].u_sram.u_macro/addr1[8])
            set load [sta::find_pin $pin]
            if {$load eq "NULL" || $load eq ""} {
                error "antenna gate $pin of $name has no timing pin"
            }
            lappend loads $load
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $pins]
        set location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
            error "antenna net $name has no timing net"
        }
        insert_buffer -buffer_cell $::env(ANTENNA_BUFFER) -net $net \
            -load_pins $loads -location $location \
            -buffer_name eco_antenna_$buffered -net_name eco_antenna_net_$buffered
        incr buffered
    }
}

# Both checks, their gates merged by net
proc antenna_checks {label} {
    global report_dir lef_count gds_count
    set report $report_dir/$::env(ECO_OUTPUT)_antenna_$label.rpt
    set lef_count [check_antennas -report_file $report]
    set gates [lef_antenna_gates $report $lef_count]
    set gds_nets [gds_antenna_check $::env(ECO_OUTPUT)_$label]
    set gds_count [dict size $gds_nets]
    dict for {name pins} [gds_antenna_gates $gds_nets] {
        foreach pin $pins {
            if {![dict exists $gates $name] || [lsearch -exact [dict get $gates $name] $pin] < 0} {
                dict lappend gates $name $pin
            }
        }
    }
    flow_note [format "%-34s %12d" "check_antennas nets ($label)" $lef_count]
    flow_note [format "%-34s %12d" "GDS check nets ($label)" $gds_count]
    return $gates
}

# The diode's gate area goes: its master keeps the diffusion area alone,
# in this stage's database and in every later one (sign-off's
# check_antennas reads the final database's masters)
# (on run aa's routed database check_antennas counted 29 nets with the
# kit's diode and 49 without its gate area)
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
if {$diode_master eq "NULL" || [$diode_master findMTerm DIODE] eq "NULL"} {
    error "no master $::env(DIODE_CELL) with a DIODE pin"
}
[$diode_master findMTerm DIODE] createDefaultAntennaModel

set gates [antenna_checks before]
set lef_before $lef_count
set gds_before $gds_count
# (flow/eco.tcl defines electrical_count below its repair section)
proc pins_over_limits {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical [pins_over_limits]
set electrical_before $electrical
set rounds 0
set upsized 0
set split_nets 0
set drc_count 0

# A buffer's input (0.0133 pF for buf_16) at the end of a long wire can
# take the wire's pins over the slew limit: in run aa the first form of
# the stage left net5345 (a buf_12 wire buffer, 438 um of met4, seven
# diodes) at 0.540 ns at ss against 0.5, and a buf_16 in place of the
# buf_12 left it there. So each round is extracted, and in the next one
# a net with input pins over the slew limit at ss is split at its
# midpoint (split_slow_nets of flow/eco.tcl), which also halves the wire
# that each gate sees; where no net could be split, the drivers of pins
# over a limit are upsized one size.
while {([dict size $gates] > 0 || $electrical > 0) && $rounds < $::env(ANTENNA_STAGE_ROUNDS)} {
    incr rounds
    begin_edit
    if {$electrical > 0} {
        set count [split_slow_nets $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_CLOCK_BUFFER)]
        incr split_nets $count
        if {$count == 0} {
            incr upsized [upsize_slew_drivers 1]
        }
    }
    buffer_gates $gates
    lassign [place_edit] added resized rerouted
    route_changed $route_options
    set drc_count [drt::detailed_route_num_drvs]
    write_db $flow_dir/$::env(ECO_OUTPUT)_round$rounds.odb
    extract_corners $::env(ECO_OUTPUT)_round$rounds $eco_dir/$::env(ECO_OUTPUT)_round$rounds
    set electrical [pins_over_limits]
    flow_note [format "%-34s %12d" "pins over slew or capacitance ($rounds)" $electrical]
    flow_note [slack_line "round $rounds ($mode)"]
    set gates [antenna_checks round_$rounds]
}
write_db $flow_dir/$::env(ECO_OUTPUT).odb

set summary [open $report_dir/$::env(ECO_OUTPUT).rpt w]
puts $summary [format "%-34s %12d" "nets over a rule, check_antennas" $lef_before]
puts $summary [format "%-34s %12d" "nets over a rule, GDS check" $gds_before]
puts $summary [format "%-34s %12d" "rounds" $rounds]
puts $summary [format "%-34s %12d" "buffers beside gates" $buffered]
puts $summary [format "%-34s %12d" "nets left, check_antennas" $lef_count]
puts $summary [format "%-34s %12d" "nets left, GDS check" $gds_count]
puts $summary [format "%-34s %12d" "pins over slew or capacitance, before" $electrical_before]
puts $summary [format "%-34s %12d" "slow nets split" $split_nets]
puts $summary [format "%-34s %12d" "drivers upsized" $upsized]
puts $summary [format "%-34s %12d" "pins over slew or capacitance, after" $electrical]
puts $summary [format "%-34s %12d" "router DRC violations" $drc_count]
close $summary
set file [open $report_dir/$::env(ECO_OUTPUT).rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$lef_count > 0 || $gds_count > 0 || $drc_count > 0 || $electrical > 0} {
    error "$lef_count nets over an antenna rule by check_antennas, $gds_count by the GDS check, $electrical pins over slew or capacitance and $drc_count router DRC violations after the antenna stage"
}
