# ==============================================================
#  repair.tcl | timing repair of one mode after the clock tree
# ==============================================================

source flow/load.tcl
read_db $flow_dir/$::env(REPAIR_INPUT).odb

set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]

set block [ord::get_db_block]
set mode  $::env(MODE)

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

# ==============================================================
#  Constraints
# ==============================================================

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/gdr_$mode.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]

flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
estimate_parasitics -placement

# ==============================================================
#  clk_scan balance
# ==============================================================

# In the scan modes clk_scan reaches each domain through its clock
# mux. The mux of each domain whose registers see clk_scan early gets
# delay stages ahead of its clk_scan input, so that the domains stay
# within one stage of each other in shift and capture.
if {$mode eq "shift"} {
    source flow/trunk.tcl
    set ::head_inputs {A A1}
    set heads [dict create]
    foreach name {u_clk_core_mux.u_mux u_clk_pix_mux.u_mux u_hclk_mux.u_mux} {
        dict set heads $name 1
    }
    set target ""
    for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
        lassign [balance_heads clk_scan $heads ss $::env(CTS_STEP_BUFFER) $target] changed target
        flow_note [format "%-34s %12d" "delay stages changed on clk_scan, pass $pass" $changed]
        estimate_parasitics -placement
    }
}

# ==============================================================
#  Repair
# ==============================================================

if {$mode eq "func"} {
    repair_design -slew_margin $::env(REPAIR_ELECTRICAL_MARGIN) -cap_margin $::env(REPAIR_ELECTRICAL_MARGIN)
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations

# New cells join the region that holds them
set regrouped 0
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        set region_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 1)}]
    set y [expr {min(max($y, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1)}]
    foreach group [array names region_box] {
        lassign $region_box($group) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr regrouped
            break
        }
    }
}

set_placement_padding -masters $::env(NPC_PADDED_CELLS) -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/$::env(REPAIR_OUTPUT).odb

# ==============================================================
#  Reports
# ==============================================================

set added 0
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
        if {[string match "hold*" [$inst getName]]} {
            incr hold_buffers
        }
    }
}

proc group_slack {group delay corner} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -corner $corner -path_group $group -format end -group_path_count 1
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}

set summary [open $report_dir/repair_$mode.rpt w]
puts $summary [format "%-34s %12d" "SDC warnings" $sdc_warnings]
puts $summary [format "%-34s %12d" "cells added" $added]
puts $summary [format "%-34s %12d" "hold buffers among them" $hold_buffers]
puts $summary [format "%-34s %12d" "cells moved into regions" $regrouped]
puts $summary [format "%-14s %12s %12s %12s" "path group" "setup ss" "hold ss" "hold ff"]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    puts $summary [format "%-14s %12s %12s %12s" $group [group_slack $group max ss] \
        [group_slack $group min ss] [group_slack $group min ff]]
}
close $summary

report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 3 \
    > $report_dir/repair_${mode}_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 3 >> $report_dir/repair_${mode}_timing.rpt

set file [open $report_dir/repair_$mode.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$sdc_warnings > 0} {
    error "reading constraints/gdr_$mode.sdc gave $sdc_warnings warnings"
}
