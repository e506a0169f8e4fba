# ==============================================================
#  place.tcl | placement, electrical repair, legalization
# ==============================================================

source flow/load.tcl
read_db $flow_dir/4_scan.odb

# Cells that synthesis may not use are barred from repair too
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# ==============================================================
#  Constraints
# ==============================================================

# Every warning that reading the SDC gives fails the stage, because
# one of them is a constraint that matches nothing.
sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]

flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log

# ==============================================================
#  Global placement
# ==============================================================

# The hard keep-out blockages are lifted for global placement only.
# The placer charges every blockage of the block against each lane
# region's free area, which then goes negative (GPL-0302) and the
# placement diverges (GPL-0305). The rows cut around the macros keep
# cells out of the keep-outs meanwhile.
set lifted {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}

# One tie cell for each load
# Synthesis maps each constant to a single tie cell, so one conb_1 HI
# served the ready flops of clk_pix, clk_core and hclk across the strip
# (run k). Each load gets its own tie cell, which joins the load's
# region.
set tie_count 0
foreach port {HI LO} {
    set tie_lib [get_name [get_property [lindex [get_lib_cells $::env(TIE_CELL)] 0] library]]
    repair_tie_fanout $tie_lib/$::env(TIE_CELL)/$port
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
        continue
    }
    incr tie_count
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set group [[$load getInst] getGroup]
            if {$load ne $iterm && $group ne "NULL"} {
                $group addInst $inst
                break
            }
        }
        break
    }
}
flow_note [format "%-34s %12d" "tie cells, one for each load" $tie_count]

# Timing drives no placement weights here. The placer's virtual repair
# spent over an hour on the nets of very high fanout, and a placed
# netlist without it met timing at ss with margin.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

foreach box $lifted {
    odb::dbBlockage_create $block {*}$box
}

# Synchronizer stages side by side
# The placer pulls a first stage toward the other clock's source and
# its second stage toward its loads: in runs i and j the stages of
# u_lb_write.release_rx[1].u_release_sync.u_toggle_sync stood 1.3 mm
# apart behind a chain of wire buffers, which eats the resolution time.
# Each first stage (meta_reg) is set beside its second stage (q_reg);
# the long wire is then the crossing itself, which the crossing budget
# of the constraints covers. The legalizer below finds its site.
set synchronizers_joined 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.meta_reg$} [$inst getName] -> prefix]} {
        continue
    }
    set second [$block findInst $prefix.q_reg]
    if {$second eq "NULL"} {
        error "synchronizer [plain_name $inst] has no second stage $prefix.q_reg"
    }
    if {[$inst getGroup] ne [$second getGroup]} {
        flow_note "synchronizer [plain_name $inst]: stages in different regions, left in place"
        continue
    }
    lassign [$second getLocation] x y
    $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
    incr synchronizers_joined
}
flow_note [format "%-34s %12d" "synchronizer stages joined" $synchronizers_joined]

source flow/stitch.tcl

# The SDC's scan-port and lockup constraints apply once chains exist
read_sdc $::env(SDC_FUNC)

# ==============================================================
#  Electrical repair
# ==============================================================

# Leaf buffers on scan_en and the resets before repair
# Each resize of a flop made repair_design rebuild the Steiner tree of
# every net on the flop, scan_en's 6,700 pins among them, and it ran for
# hours. With at most PLACE_LEAF_LOADS pins a leaf net it takes minutes.
source flow/fanout.tcl
foreach net_name $::env(PLACE_LEAF_NETS) {
    set leaves [buffer_fanout $net_name $::env(PLACE_LEAF_BUFFER) $::env(PLACE_LEAF_LOADS)]
    flow_note [format "%-34s %12d" "leaf buffers on $net_name" $leaves]
}

# Ports get input and output buffers, since repair_design leaves a
# port's own net alone. buffer_ports skips an input under case
# analysis, so scan_en and scan_mode are freed for it and for repair;
# in run g scan_en's trunk was left unbuffered with 24 ns of slew.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# clk_scan is data in the flow's constraints but a clock in the scan
# modes, so repair leaves its net to the clock-tree stage's spine.
set scan_clock_input [[lindex [[[$block findBTerm clk_scan] getNet] getITerms] 0] getInst]
foreach iterm [$scan_clock_input getITerms] {
    if {[$iterm isOutputSignal]} {
        set scan_clock_net [$iterm getNet]
    }
}
set_dont_touch [get_nets [$scan_clock_net getName]]

estimate_parasitics -placement
repair_design -verbose
unset_dont_touch [get_nets [$scan_clock_net getName]]
set_case_analysis 0 $test_ports

# Buffers from repair join no group, so the legalizer would push them
# out of the lane regions. Each joins the region that holds it. Port
# buffers stand on the die edge, outside the core, so places are taken
# inside the core.
set core [$block getCoreArea]
set regrouped 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        set region_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
    foreach group [array names region_box] {
        lassign $region_box($group) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr regrouped
            break
        }
    }
}

# The staging flops stand FIRM and abutted at the macro pins. Repair
# upsizes some of them in place, so they are legalized with the rest,
# which moves them by a few sites.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_lb_(write\.sram_|read\.staged)} [plain_name $inst]]} {
        $inst setPlacementStatus PLACED
    }
}

set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose

# ==============================================================
#  Reports
# ==============================================================

estimate_parasitics -placement
set report_file $report_dir/place_timing.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {fanout cap slew} \
    -digits 3 > $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_design_area >> $report_file

set wns_ss  [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_ss  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_ff [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Cell area by zone and channel
set core [$block getCoreArea]
set macro_x0 [$core xMax]
set macro_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_x0 [expr {min($macro_x0, [$box xMin])}]
        set macro_x1 [expr {max($macro_x1, [$box xMax])}]
    }
}
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set zones [dict create \
    west     [list [$core xMin] [expr {$macro_x0 - $keepout}]] \
    channels [list [expr {$macro_x0 - $keepout}] [expr {$macro_x1 + $keepout}]] \
    east     [list [expr {$macro_x1 + $keepout}] [$core xMax]]]
set cell_area [dict create west 0.0 channels 0.0 east 0.0]
set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getName] eq $::env(TAP_CELL)} {
        incr tap_count
    } else {
        incr cell_count
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    dict for {zone span} $zones {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
            dict set cell_area $zone [expr {[dict get $cell_area $zone] + $area}]
        }
    }
}
set core_h [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set macro_free [expr {8 * ([[[ord::get_db] findMaster $::env(MACRO)] getWidth] / double($dbu) + 2 * $::env(MACRO_KEEPOUT)) \
    * ([[[ord::get_db] findMaster $::env(MACRO)] getHeight] / double($dbu) + 2 * $::env(MACRO_KEEPOUT))}]

set summary [open $report_dir/place.rpt w]
puts $summary [format "%-34s %12d" "SDC warnings" $sdc_warnings]
puts $summary [format "%-34s %12d" "cells (without taps)" $cell_count]
puts $summary [format "%-34s %12d" "taps" $tap_count]
puts $summary [format "%-34s %12d" "repair buffers moved into regions" $regrouped]
puts $summary [format "%-34s %12.3f ns" "setup WNS (ss_100C_1v60)" $wns_ss]
puts $summary [format "%-34s %12.3f ns" "setup TNS (ss_100C_1v60)" $tns_ss]
puts $summary [format "%-34s %12.3f ns" "hold WNS (ff_n40C_1v95)" $hold_ff]
dict for {zone span} $zones {
    set width [expr {([lindex $span 1] - [lindex $span 0]) / double($dbu)}]
    set free [expr {$width * $core_h}]
    if {$zone eq "channels"} {
        set free [expr {$free - $macro_free}]
    }
    puts $summary [format "%-34s %12.1f %% (%.0f um2 of %.0f um2)" "utilization $zone" \
        [expr {100 * [dict get $cell_area $zone] / $free}] [dict get $cell_area $zone] $free]
}
close $summary

set file [open $report_dir/place.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

# ==============================================================
#  Supply and image
# ==============================================================

check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/5_place.odb
write_verilog $flow_dir/5_place.v

# Boxes of the die, macros and cells by unit, for the picture
set boxes [open $report_dir/5_place_boxes.csv w]
set die [$block getDieArea]
puts $boxes [format "die,%.2f,%.2f,%.2f,%.2f" [expr {[$die xMin] / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(TAP_CELL)} {
        continue
    }
    if {[$master isBlock]} {
        set unit macro
    } else {
        set unit [lindex [split [plain_name $inst] .] 0]
    }
    set box [$inst getBBox]
    puts $boxes [format "%s,%.2f,%.2f,%.2f,%.2f" $unit [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
exec klayout -zz -r flow/image.py -rd boxes=$report_dir/5_place_boxes.csv \
    -rd image=$report_dir/5_place.png -rd width=$::env(IMAGE_WIDTH)

# ==============================================================
#  Congestion probe
# ==============================================================

# Global routing of the placed design, for its overflow only. The
# routes are not kept, and the placed database above has none.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
sta::redirect_string_begin
global_route -allow_congestion -critical_nets_percentage 0 \
    -congestion_report_file $report_dir/5_place_congestion.rpt -verbose
set route_log [sta::redirect_string_end]
puts $route_log
set overflow [regexp -inline -line {^Total\s.*$} $route_log]
flow_note [format "%-34s %s" "global-route usage and overflow" [lindex $overflow 0]]
foreach line [regexp -all -inline -line {^met[1-5]\s.*$} $route_log] {
    flow_note [format "%-34s %s" "" $line]
}

if {$sdc_warnings > 0} {
    error "reading $::env(SDC_FUNC) gave $sdc_warnings warnings"
}
if {[regexp -line {unconstrained} $setup_log]} {
    error "check_setup reports unconstrained endpoints"
}
