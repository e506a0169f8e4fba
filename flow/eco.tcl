# ==============================================================
#  eco.tcl | timing repair of one mode on the routed design
# ==============================================================

source flow/load.tcl
read_db $flow_dir/$::env(ECO_INPUT).odb

set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mode  $::env(MODE)
set step  [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]

# ==============================================================
#  Extracted parasitics
# ==============================================================

# Each corner is extracted with its own rules from the routed wires,
# as sign-off extracts them, in a session of its own, and read back
# under its corner.
set eco_dir $flow_dir/eco
file mkdir $eco_dir
# The placement estimate is made first and the extraction read over it:
# without one the resizer sized the nets that it changed on wire-load
# models (EST-0027), which see no wire, and run m's last pass left
# clkbuf_1 wire buffers driving over 200 fF with 3.8 ns of slew at ss.
proc extract_corners {input prefix} {
    # One session a corner, the three side by side: the extractor works
    # on one thread, and in run s three corners in one session took
    # 107 s an extraction, about twenty times a run.
    set sessions {}
    foreach corner {ss tt ff} {
        file delete -force ${prefix}_$corner.spef
        lappend sessions $corner [open "|env EXTRACT_INPUT=$input EXTRACT_PREFIX=$prefix EXTRACT_CORNER=$corner \
            openroad -exit -no_init -threads 1 flow/eco_extract.tcl >& ${prefix}_$corner.log" w]
    }
    set failed {}
    foreach {corner session} $sessions {
        if {[catch {close $session} message]} {
            lappend failed "$corner: $message"
        }
    }
    estimate_parasitics -placement
    foreach corner {ss tt ff} {
        if {[llength $failed] > 0 || ![file exists ${prefix}_$corner.spef]} {
            set file [open ${prefix}_$corner.log]
            puts [read $file]
            close $file
            error "extraction of $input failed ([join $failed {; }]) or wrote no ${prefix}_$corner.spef"
        }
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
# Changed nets are estimated from placement until routed
flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

extract_corners $::env(ECO_INPUT) $eco_dir/$::env(ECO_OUTPUT)_before

# ==============================================================
#  Constraints
# ==============================================================

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/gdr_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {$sdc_warnings > 0} {
    error "reading constraints/gdr_$mode.sdc gave $sdc_warnings warnings"
}


proc slack_line {label} {
    set line [format "%-24s" $label]
    foreach corner {ss tt ff} {
        append line [format " %9.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    }
    foreach corner {ss tt ff} {
        append line [format " %9.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
    return $line
}
set slack_before [slack_line "before ($mode)"]
flow_note $slack_before

# ==============================================================
#  Edits and their routing
# ==============================================================

# Pins and places of every signal net, to find the nets that an edit
# touched: new buffers and diodes, resized, moved and cloned cells, and
# swapped pins
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[join [$inst getLocation] ,]"
    }
    lsort $pins
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# The global router keeps the report's path as the string it was
# given, and a temporary string was freed before later incremental
# routes wrote to it (report files under garbled names). A variable
# that lives for the session holds it.
set ::congestion_file $report_dir/$::env(ECO_OUTPUT)_congestion.rpt

proc begin_edit {} {
    global block masters_before signature_before
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    set signature_before [dict create]
    foreach net [signal_nets $block] {
        dict set signature_before [$net getName] [net_signature $net]
    }
    global_route -start_incremental
}

# New cells join the region that holds them, only new and resized cells
# move in legalization, and nets whose pins changed lose their wires and
# are routed again. Returns the counts of added and resized cells and
# of nets routed again.
proc end_edit {route_options} {
    set counts [place_edit]
    route_changed $route_options
    return $counts
}

# The part of end_edit before the detailed route: legalization, wires
# lost by changed nets, incremental global route.
proc place_edit {} {
    global block masters_before signature_before report_dir
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            set region_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set added 0
    set resized 0
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            incr added
            if {[$inst getGroup] eq "NULL"} {
                lassign [$inst getLocation] x y
                set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
                set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
                foreach group [array names region_box] {
                    lassign $region_box($group) x0 y0 x1 y1
                    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                        $group addInst $inst
                        break
                    }
                }
            }
        } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {![dict exists $signature_before $name] || [dict get $signature_before $name] ne [net_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    global_route -end_incremental -congestion_report_file $::congestion_file
    list $added $resized $rerouted
}

# The router can stop on an untouched pin whose access points all lie
# outside the box of the worker that routes its net (DRT-1231). A
# stopped route leaves the database without any signal wire (the router
# takes them all at its start and writes them back at its end), so a
# retry in the same session routes the whole design again from its
# guides: in runs s, t and u such a retry began from 29,406 violations
# where the stopped route had begun from 4,821, and ended at 1,467
# through 64 iterations and two rounds of clean_routes. A stage that
# defines route_in_new_session (the slew round) saves the database
# before each route (save_before_route) and, on a stop, continues in a
# new session from it, the stopped pins' nets without wires. Other
# stages retry in the same session, with those nets without wires.
proc route_changed {options} {
    global route_log
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {[info procs save_before_route] ne ""} {
            save_before_route
        }
        if {![catch {tee -variable route_log [list detailed_route {*}$options]} message]} {
            clean_routes $options
            return
        }
        set pins [pins_without_access $message]
        if {[info procs route_in_new_session] ne ""} {
            route_in_new_session $pins
        }
        lose_wires $pins "attempt $attempt"
    }
    error "detailed routing did not complete in 4 attempts"
}

# The pins that the router's log names without an access point; any
# other router error is raised again.
proc pins_without_access {message} {
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $::route_log] {
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error $message
    }
    return $pins
}

# The nets of the given pins (as the router prints them) lose their
# wires and are given a global route again.
proc lose_wires {pins note} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pin $pin without access point has no net"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        flow_note "net of $pin routed again ($note)"
    }
    global_route -end_incremental -congestion_report_file $::congestion_file
}

# Violations that the router leaves are routed again from scratch: the
# nets that its report names lose their wires, and the global and
# detailed router route them again, up to ECO_CLEAN_ROUNDS times. In run
# s's slew round, after a retry on DRT-1231, 1,467 violations between
# wires of unchanged nets beside the new cells stayed through 54
# iterations; with the 786 nets named in the report routed again, the
# router ended with none in 9 minutes.
proc clean_routes {options} {
    set block [ord::get_db_block]
    set index [lsearch -exact $options -output_drc]
    if {$index < 0} {
        error "the detailed route's options name no -output_drc report"
    }
    set report [lindex $options [expr {$index + 1}]]
    for {set round 1} {$round <= $::env(ECO_CLEAN_ROUNDS)} {incr round} {
        set count [drt::detailed_route_num_drvs]
        if {$count == 0} {
            return
        }
        if {![file exists $report]} {
            error "the router left $count violations and wrote no $report"
        }
        set file [open $report]
        set text [read $file]
        close $file
        set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
        global_route -start_incremental
        set destroyed 0
        foreach item $names {
            set name [string range $item 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "net $name of the router's report is not in the database"
            }
            if {[$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        if {$destroyed == 0} {
            error "the router left $count violations on no signal net that could be routed again"
        }
        flow_note "router left $count violations: $destroyed nets routed again (round $round)"
        global_route -end_incremental -congestion_report_file $::congestion_file
        if {[info procs save_before_route] ne ""} {
            save_before_route
        }
        if {[catch {tee -variable ::route_log [list detailed_route {*}$options]} message]} {
            if {[info procs route_in_new_session] eq ""} {
                error $message
            }
            route_in_new_session [pins_without_access $message]
        }
    }
}

# A diode beside each gate pin that breaks the antenna rule, the macro
# inputs among them. Repair on routed wires restarted the router from
# thousands of violations in run g, so the diodes are placed here and
# only their nets are routed again. A diode at every gate of such a net
# loaded a clock leaf net with over a hundred diodes in run i.
set ::diode_count 0
proc add_diodes {report_file} {
    global block
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set file [open $report_file]
    set text [read $file]
    close $file
    set violating {}
    set net ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && [lsearch -exact $violating [list $net $pin]] < 0} {
            lappend violating [list $net $pin]
        }
    }
    # The diodes follow the edit's repairs, which can move a gate to a new
    # net or remove its cell, so each diode joins the gate's net as it
    # now stands, and a removed gate needs none.
    set placed 0
    foreach entry $violating {
        lassign $entry name pin
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            flow_note "antenna gate $pin of $name is gone after the repair"
            continue
        }
        set net [$iterm getNet]
        while {[$block findInst eco_diode_$::diode_count] ne "NULL"} {
            incr ::diode_count
        }
        set diode [odb::dbInst_create $block $master eco_diode_$::diode_count]
        lassign [$iterm getAvgXY] found x y
        $diode setLocation [expr {round($x)}] [expr {round($y)}]
        $diode setPlacementStatus PLACED
        set gate_group [[$iterm getInst] getGroup]
        if {$gate_group ne "NULL"} {
            $gate_group addInst $diode
        }
        [$diode findITerm DIODE] connect $net
        incr placed
    }
    return $placed
}

set route_options [list -output_drc $report_dir/$::env(ECO_OUTPUT)_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]

# ==============================================================
#  Electrical repair
# ==============================================================

# Slew and capacitance first: in run i the routing stage's diodes on
# the macro input nets loaded a write staging flop with 0.16 pF, and
# 1,121 macro pins saw up to 0.99 ns of slew at ss (0.5 allowed).
# repair_design buffers a net on its own estimate, which lies below the
# extraction of the routed wire, so the first edit repairs to a margin.
# The further passes repair without one, since a margin then reaches
# the nets that the first edit brought just under it: in run n's first
# attempt a 20% margin resized 3,214 cells and buffered 814 nets, and
# the router still had over a hundred violations after 17 iterations.
# scan_en and scan_mode are held constant in func, and repair_design
# leaves a constant net alone, so their case analysis is lifted for the
# repair: run m's sign-off had scan_en leaf nets at up to 0.77 ns.
proc repair_electrical {margin} {
    set test_ports [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_ports
    if {[catch {repair_design -slew_margin $margin -cap_margin $margin} message]} {
        flow_note "electrical repair stopped ($message)"
    }
    set_case_analysis 0 $test_ports
}

# Drivers of pins over the slew or capacitance limit at ss, upsized
# on the extracted wires
# In run m's sign-off most of the 396 pins over the slew limit at ss
# lay on nets already driven by buf_8 and buf_12 wire buffers, whose
# extracted wires repair_design had judged short enough. A larger
# driver leaves the net's wire as it is, so its extraction stays valid.
# This runs last in an edit, since the resizer's estimates stop on a
# replaced cell (EST-0104). Clock drivers, macros and delay cells are
# left alone.
proc violating_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -corner ss -digits 3
    set text [sta::redirect_string_end]
    regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text
}

proc next_size {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> other] || $other <= $size || [get_property $cell dont_use]} {
            continue
        }
        if {$best eq "" || $other < [lindex $best 0]} {
            set best [list $other $name]
        }
    }
    lindex $best 1
}

proc upsize_slew_drivers {rounds} {
    set upsized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        foreach name [violating_pins] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            }
            if {[llength $driver] != 1 || [llength [get_property $driver clocks]] > 0} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [get_property $cell ref_name]
        }
        set changed 0
        dict for {cell master} $drivers {
            if {[string match *__dly* $master] || [string match *sram* $master]} {
                continue
            }
            set larger [next_size $master]
            if {$larger ne ""} {
                replace_cell [get_cells $cell] [lindex [get_lib_cells */$larger] 0]
                incr changed
            }
        }
        flow_note [format "%-34s %12d" "drivers upsized, round $round" $changed]
        incr upsized $changed
        if {$changed == 0} {
            break
        }
    }
    return $upsized
}

# Long nets still over the slew limit, split at their midpoint
# repair_design left nets of the write bus over the limit at ss whose
# extracted wire, with the routing stage's diodes, it judged short
# enough. Each such net gets a buffer halfway between its driver and
# the loads over the limit, which it then drives, so that each half of
# the wire carries about a quarter of the wire's delay. A clock net
# below the tree's stages gets a clock buffer. The tree's own stages are
# left as built: release 1.1's split of a clk_pix spine stage took the
# sinks before it 0.2 ns earlier and the domain's skew from 0.580 to
# 0.803 ns.
# The database keeps the escapes of a bracketed name that the timer's
# names drop, so each spelling is tried.
proc pin_location {block pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst "NULL"
    foreach spelling [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
        set inst [$block findInst $spelling]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        error "pin $name is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc split_slow_nets {buffer_cell clock_buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow [dict create]
    foreach name [violating_pins] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set count 0
    dict for {net_name pins} $slow {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        if {[regexp $::env(TREE_NETS) $net_name]} {
            flow_note "tree net $net_name over the limit, left to the tree stage"
            continue
        }
        set cell $buffer_cell
        if {[llength [get_property $driver clocks]] > 0} {
            set cell $clock_buffer_cell
        }
        lassign [pin_location $block $driver] x0 y0
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [pin_location $block $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $pins]
        set location [list [expr {($x0 + $sum_x / $n) / 2.0 / $dbu}] [expr {($y0 + $sum_y / $n) / 2.0 / $dbu}]]
        while {[$block findInst eco_split_$::split_count] ne "NULL"} {
            incr ::split_count
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location \
            -buffer_name eco_split_$::split_count -net_name eco_split_net_$::split_count
        incr count
    }
    flow_note [format "%-34s %12d" "slow nets split" $count]
    return $count
}
set ::split_count 0

# Setup repair, falling back to sizing and pin swaps alone
# Rebuffering and other moves build their trees from the global routes,
# and stopped on trees that reach only some pins of their nets (RSZ-0074
# in runs h and j), once even without buffering.
proc repair_setup {} {
    foreach moves {{} {-skip_buffering} {-sequence sizeup,swap}} {
        if {![catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$moves} message]} {
            return
        }
        flow_note "setup repair [list {*}$moves] stopped ($message)"
    }
    flow_note "setup repair left as it stands"
}

# ==============================================================
#  Repair
# ==============================================================

# Antenna diodes and timing repair share one round of routing
# The diodes and the upsized drivers are database edits that the
# resizer's estimate does not follow, and any resizer command after them
# stopped on EST-0104, so they come last in the edit.
# Diodes at the gates that still break the antenna rule, each round
# with its reroute
proc antenna_rounds {} {
    global report_dir route_options added rerouted diodes rounds antenna_nets
    set antenna_nets [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
    while {$antenna_nets > 0 && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
        incr rounds
        begin_edit
        incr diodes [add_diodes $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
        lassign [end_edit $route_options] more_added more_resized more_rerouted
        incr added $more_added
        incr rerouted $more_rerouted
        set antenna_nets [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
    }
}

proc electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc timing_met {} {
    foreach corner {ss tt ff} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene min] < 0} {
            return 0
        }
    }
    expr {[sta::worst_slack_scene [sta::find_scene ss] max] >= 0}
}

set antenna_before [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna_before.rpt]
set split 0
set upsized 0
set func_passes 0
if {$step eq "clock"} {
    source flow/clock_balance.tcl
} else {
    begin_edit
    if {$mode eq "func"} {
        repair_electrical $::env(ECO_MARGIN)
        incr split [split_slow_nets $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_CLOCK_BUFFER)]
        repair_setup
    }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    if {$mode eq "func"} {
        incr upsized [upsize_slew_drivers $::env(ECO_UPSIZE_ROUNDS)]
    }
    set diodes [add_diodes $report_dir/$::env(ECO_OUTPUT)_antenna_before.rpt]
    lassign [end_edit $route_options] added resized rerouted

    set rounds 0
    antenna_rounds
    # Further passes in func on the new wires
    # The electrical repair and the diodes of the first pass reroute
    # hundreds of nets, and in run j setup at ss fell from +0.215 to -0.150
    # ns on them. The electrical repair also buffered nets on placement
    # estimates that the router then routed longer: run j's sign-off found
    # 484 pins over the slew limit at ss (worst 3.868 ns) and 4 drivers over
    # their capacitance limit, all on such nets. Each pass extracts the
    # result of the one before and repairs slew and capacitance, then setup
    # and hold, on those wires, until nothing is left or ECO_FUNC_PASSES
    # further passes have run.
    if {$mode eq "func"} {
        while {$func_passes < $::env(ECO_FUNC_PASSES)} {
            incr func_passes
            write_db $flow_dir/$::env(ECO_OUTPUT)_pass$func_passes.odb
            extract_corners $::env(ECO_OUTPUT)_pass$func_passes $eco_dir/$::env(ECO_OUTPUT)_pass$func_passes
            set electrical [electrical_count]
            flow_note [slack_line "pass [expr {$func_passes + 1}] ($mode)"]
            flow_note [format "%-34s %12d" "pins over slew or capacitance" $electrical]
            if {$electrical == 0 && [timing_met]} {
                break
            }
            begin_edit
            if {$electrical > 0} {
                repair_electrical 0
                incr split [split_slow_nets $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_CLOCK_BUFFER)]
            }
            repair_setup
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
            if {$electrical > 0} {
                incr upsized [upsize_slew_drivers $::env(ECO_UPSIZE_ROUNDS)]
            }
            lassign [end_edit $route_options] more_added more_resized more_rerouted
            incr added $more_added
            incr resized $more_resized
            incr rerouted $more_rerouted
            set antenna_nets [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
        }
    }
}
set drc_count [drt::detailed_route_num_drvs]

write_db $flow_dir/$::env(ECO_OUTPUT).odb

# ==============================================================
#  Reports
# ==============================================================

# Slack after the round, on the parasitics of the routed wires
extract_corners $::env(ECO_OUTPUT) $eco_dir/$::env(ECO_OUTPUT)_after
set slack_after [slack_line "after ($mode)"]
set electrical_after [electrical_count]

set summary [open $report_dir/$::env(ECO_OUTPUT).rpt w]
puts $summary [format "%-24s %9s %9s %9s %9s %9s %9s" "worst slack (ns)" "setup ss" "setup tt" "setup ff" "hold ss" "hold tt" "hold ff"]
puts $summary $slack_before
puts $summary $slack_after
puts $summary ""
puts $summary [format "%-34s %12d" "cells added" $added]
puts $summary [format "%-34s %12d" "cells resized" $resized]
puts $summary [format "%-34s %12d" "nets routed again" $rerouted]
puts $summary [format "%-34s %12d" "antenna nets before the round" $antenna_before]
puts $summary [format "%-34s %12d" "diodes added" $diodes]
puts $summary [format "%-34s %12d" "antenna rounds" $rounds]
puts $summary [format "%-34s %12d" "nets breaking antenna rules" $antenna_nets]
puts $summary [format "%-34s %12d" "further func passes" $func_passes]
puts $summary [format "%-34s %12d" "slow nets split" $split]
puts $summary [format "%-34s %12d" "drivers upsized" $upsized]
puts $summary [format "%-34s %12d" "pins over slew or capacitance" $electrical_after]
puts $summary [format "%-34s %12d" "router DRC violations" $drc_count]
close $summary

set file [open $report_dir/$::env(ECO_OUTPUT).rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

report_checks -path_delay max -corner ss -group_path_count 3 -digits 3 > $report_dir/$::env(ECO_OUTPUT)_timing.rpt
foreach corner {ss tt ff} {
    report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3 >> $report_dir/$::env(ECO_OUTPUT)_timing.rpt
}

if {$drc_count > 0} {
    error "$drc_count router DRC violations after the ECO round"
}
