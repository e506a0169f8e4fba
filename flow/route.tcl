# ==============================================================
#  route.tcl | global route, antenna repair, detailed route
# ==============================================================

source flow/load.tcl
read_db $flow_dir/6_3_capture.odb

set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
#  Macro gate area
# ==============================================================

# The macro's LEF states no gate area, so check_antennas passes long
# nets into its inputs that break the rule in the GDS. A run-time copy
# of the LEF gives every input pin a gate area, for the GDS and for
# sign-off, and the macro's master here gets the same area.
set source [open $::env(MACRO_LEF)]
set text [read $source]
close $source
set lef_inputs [regsub -all {(\n\s*DIRECTION\s+INPUT\s*;)} $text \
    "\\1\n      ANTENNAGATEAREA $::env(MACRO_GATE_AREA) ;" text]
file mkdir $flow_dir/lef
set macro_lef $flow_dir/lef/$::env(MACRO)_antenna.lef
set copy [open $macro_lef.tmp w]
puts -nonewline $copy $text
close $copy
file rename -force $macro_lef.tmp $macro_lef

set master [[ord::get_db] findMaster $::env(MACRO)]
set db_inputs 0
foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT"} {
        continue
    }
    incr db_inputs
    if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $::env(MACRO_GATE_AREA)
    }
}
if {$lef_inputs != $db_inputs} {
    error "the macro LEF has $lef_inputs input pins and the database $db_inputs"
}

# ==============================================================
#  Constraints
# ==============================================================

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]

flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

# ==============================================================
#  Cell spacing for npc.2
# ==============================================================

# The padding holds for every legalization from here on, the diodes'
# among them, and this one spaces any such cell placed too close.
set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose

# ==============================================================
#  Global route
# ==============================================================

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's own non-default rule (double spacing) stays on its nets.
# Run g took it off after GRT-0183 (heap underflow) in the reroute of an
# antenna repair on routed wires, which the flow no longer makes. On
# run g's placement the rule routed without overflow and without a
# dropped rule, antenna repair included, while rules added to the spine
# nets were dropped by the router where it overflowed.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr_nets
    }
}

# Spine stages run at twice the spacing on met3, which the stage model
# of the spine-stage trial record takes as 0.19 pF/mm against 0.22 at
# the default spacing. Each spine runs in the middle of its corridor,
# away from the macro edges where the router has no room and drops
# rules, and a dropped rule fails the stage.
set rule_spacing {}
foreach layer {met1 met2 met3 met4 met5} {
    lappend rule_spacing $layer [expr {$layer eq "met3" ? "*2" : "*1"}]
}
create_ndr -name spine_spacing -spacing $rule_spacing
set spine_rule [$block findNonDefaultRule spine_spacing]
set spine_nets 0
foreach net [$block getNets] {
    if {[regexp $::env(SPINE_NETS) [$net getName]]} {
        $net setNonDefaultRule $spine_rule
        incr spine_nets
    }
}

# Overflow stops the stage before detailed routing, with the
# congestion report written for the GUI's DRC viewer. Timing-driven
# routing is off: it re-timed the design inside every maze-routing
# pass and had not finished after 28 minutes.
set allow_overflow [expr {$::env(ROUTE_ALLOW_OVERFLOW) ? "-allow_congestion" : ""}]
set overflowed [catch {
    tee -variable route_log [list global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -critical_nets_percentage 0 {*}$allow_overflow \
        -congestion_report_file $report_dir/7_route_congestion.rpt -verbose]
} route_error]
set overflow [regexp -inline -line {^Total\s.*$} $route_log]
flow_note [format "%-34s %s" "global-route usage and overflow" [lindex $overflow 0]]
foreach line [regexp -all -inline -line {^met[1-5]\s+\d.*$} $route_log] {
    flow_note [format "%-34s %s" "" $line]
}
if {$overflowed} {
    error "global routing failed, no detailed route: $route_error"
}
set dropped_rules [regexp -all -inline -line {^.*GRT-0273.*$} $route_log]
if {[llength $dropped_rules]} {
    error "global routing dropped [llength $dropped_rules] non-default rules: [join $dropped_rules {; }]"
}

estimate_parasitics -global_routing
set wns_route  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_route  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_route [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ==============================================================
#  Antenna repair
# ==============================================================

# The router keeps the congestion report's path as given, so it lives
# in a variable for the session.
set ::diode_congestion_file $report_dir/7_route_congestion_diodes.rpt

# Antenna repair with each diode beside its gate
# repair_antennas legalizes its diodes at once, and pushes a diode that
# it put beside a gate in an exclusive lane region out of the region,
# in a trial up to 240 um from the gate. Such a diode goes back to the
# gate nearest to it, joins that gate's group and is legalized there,
# with every other cell held.
proc repair_antennas_by_gates {block iterations} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    repair_antennas $::env(DIODE_CELL) -iterations $iterations -ratio_margin $::env(ANTENNA_MARGIN)

    global_route -start_incremental
    set added {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            continue
        }
        dict set added $inst 1
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
        lassign [$inst getLocation] x y
        set nearest {}
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $added $gate] || [[$gate getMaster] getName] eq $::env(DIODE_CELL)} {
                continue
            }
            set box [$iterm getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $gate]
            }
        }
        if {$nearest ne {} && [[lindex $nearest 1] getGroup] ne "NULL"} {
            set gate [lindex $nearest 1]
            [$gate getGroup] addInst $inst
            $inst setLocation {*}[$gate getLocation]
            continue
        }
        # A diode of a macro input or a port stays where the repair put
        # it, and joins the region that holds that place.
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                }
            }
        }
    }

    foreach inst [dict keys $added] {
        if {[info exists ::env(ROUTE_DIODE_TRACE)]} {
            set net_name ""
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                    set net_name [[$iterm getNet] getName]
                }
            }
            set group [$inst getGroup]
            puts "diode [$inst getName] at [$inst getLocation] group [expr {$group eq "NULL" ? "none" : [$group getName]}] net $net_name"
        }
    }
    if {[info exists ::env(ROUTE_DIODE_TRACE)]} {
        write_db $::flow_dir/7_route_diodes.odb
    }

    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    # The report file is named again here, because the incremental
    # route otherwise wrote its report under a garbled file name.
    global_route -end_incremental -congestion_report_file $::diode_congestion_file
    check_placement -verbose
    return [dict keys $added]
}

# The west fence served placement and is lifted here. repair_antennas
# legalizes its diodes outside every group, and one beside a gate in
# the fence, which is 1 mm wide, could not leave it (DPL-0036 on 11
# diodes).
foreach region [$block getRegions] {
    if {[$region getName] eq "west_units"} {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

set diodes [repair_antennas_by_gates $block $::env(ANTENNA_ITERATIONS)]

# ==============================================================
#  Detailed route
# ==============================================================

# The router takes its layers from set_routing_layers above
set route_options [list -output_drc $report_dir/7_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options
write_db $flow_dir/7_route_first.odb
set antenna_nets [check_antennas -report_file $report_dir/7_route_antenna.rpt]

# Nets that still break the rule get diodes by their routed wires, and
# the router runs again. Only the new diodes move, and the repair
# takes one iteration on routed wires.
set rounds 0
while {$antenna_nets > 0 && $rounds < $::env(ANTENNA_ROUTE_ROUNDS)} {
    incr rounds
    lappend diodes {*}[repair_antennas_by_gates $block 1]
    detailed_route {*}$route_options
    set antenna_nets [check_antennas -report_file $report_dir/7_route_antenna.rpt]
}
set drc_count [drt::detailed_route_num_drvs]

# Distance of each diode from the nearest gate on its net
set diode_distance 0.0
foreach inst $diodes {
    set diode_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    set nearest {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
            continue
        }
        set box [$iterm getBBox]
        set distance [expr {(abs([$box xMin] - [$diode_box xMin]) + abs([$box yMin] - [$diode_box yMin])) / double($dbu)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne {}} {
        set diode_distance [expr {max($diode_distance, $nearest)}]
    }
}

# Signal nets with two pins or more and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

write_db $flow_dir/7_route.odb

# ==============================================================
#  Reports
# ==============================================================

set summary [open $report_dir/7_route.rpt w]
puts $summary [format "%-34s %12d" "SDC warnings" $sdc_warnings]
puts $summary [format "%-34s %12d" "macro inputs given a gate area" $db_inputs]
puts $summary [format "%-34s %12d" "nets with the tree's non-default rule" $ndr_nets]
puts $summary [format "%-34s %12d" "spine nets at twice met3 spacing" $spine_nets]
puts $summary [format "%-34s %12.3f ns" "setup WNS at global route (ss)" $wns_route]
puts $summary [format "%-34s %12.3f ns" "setup TNS at global route (ss)" $tns_route]
puts $summary [format "%-34s %12.3f ns" "hold WNS at global route (ff)" $hold_route]
puts $summary [format "%-34s %12d" "diodes" [llength $diodes]]
puts $summary [format "%-34s %12d" "antenna rounds after routing" $rounds]
puts $summary [format "%-34s %12.1f um" "farthest diode from its gate" $diode_distance]
puts $summary [format "%-34s %12d" "router DRC violations" $drc_count]
puts $summary [format "%-34s %12d" "nets breaking antenna rules" $antenna_nets]
puts $summary [format "%-34s %12d" "unrouted signal nets" $unrouted]
close $summary

set file [open $report_dir/7_route.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$sdc_warnings > 0} {
    error "reading $::env(SDC_FUNC) gave $sdc_warnings warnings"
}
if {$unrouted > 0} {
    error "$unrouted signal nets have no wire"
}
