# ==============================================================
#  cts.tcl | clock tree trial on the placed design
# ==============================================================

source flow/load.tcl
read_db $flow_dir/5_place.odb

set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]

set block [ord::get_db_block]

# ==============================================================
#  Constraints
# ==============================================================

sta::redirect_string_begin
read_sdc $::env(SDC_FUNC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]

set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

# ==============================================================
#  Clock tree
# ==============================================================

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}

source flow/trunk.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Center band between the macro rows
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq $::env(ORIENT_SOUTH)} {
            set band_y0 [expr {max($band_y0, [$box yMax])}]
        } else {
            set band_y1 [expr {min($band_y1, [$box yMin])}]
        }
    }
}
set spine_y [expr {($band_y0 + $band_y1) / 2}]

proc mux_output_net {mux_name} {
    set inst [[ord::get_db_block] findInst $mux_name]
    if {$inst eq "NULL"} {
        error "clock mux $mux_name not found"
    }
    [[$inst findITerm X] getNet] getName
}

# ==============================================================
#  Spines of clk_core and clk_pix
# ==============================================================

# The stock tree put its root at the middle of the strip, left the mux
# to drive the wire there, and balanced its trees with chains of
# delay buffers. The two long domains get a spine along the center
# band instead, and the tree builder makes only the local trees.
set local_nets {}
foreach {domain mux_name} {core u_clk_core_mux.u_mux pix u_clk_pix_mux.u_mux} {
    lassign [build_spine [mux_output_net $mux_name] ${domain}_clock $spine_y $band_y0 $band_y1] taps gates
    set local_nets [concat $local_nets $taps $gates]
}
lappend local_nets [mux_output_net u_hclk_mux.u_mux]

# clk_scan runs from its east port to the three clock muxes, which
# hang on its spine directly. The repair of shift mode balances it.
build_spine [[[$block findBTerm clk_scan] getNet] getName] scan_clock $spine_y $band_y0 $band_y1

clock_tree_synthesis -clk_nets [join $local_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable

# ==============================================================
#  Balancing
# ==============================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::head_inputs {A CLK}
foreach clock {clk_core clk_pix} prefix {core_clock pix_clock} {
    set heads [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "${prefix}_tap_*" $name] || ([string match "*dlclkp*" [[$inst getMaster] getName]] \
                && [regexp {^lane} $name] && $prefix eq "core_clock")} {
            dict set heads $name 1
        }
    }
    for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
        set added [balance_heads $clock $heads ss $::env(CTS_STEP_BUFFER)]
        flow_note [format "%-34s %12d" "delay stages on $clock, pass $pass" $added]
        estimate_parasitics -placement
    }
}

# Port budgets follow the tree
# The SDC refers port delays to the tree's mean arrival once a tree
# is built, so it is read again after the balancing.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffers join the region that holds them
# Left out of the lane regions' groups, the legalizer would push them
# out of the regions and away from their sinks.
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
        set region_box($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set regrouped 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach group [array names region_box] {
        lassign $region_box($group) x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr regrouped
            break
        }
    }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $flow_dir/6_cts.odb

# ==============================================================
#  Reports
# ==============================================================

# Clock arrival at one sink pin, {corner seconds} for a rising edge at the source
proc sink_arrivals {pin clock side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]} {
                continue
            }
            if {$name ne $clock} {
                continue
            }
            set time [$path arrival]
            if {![dict exists $found $corner] || ($side eq "max" ? $time > [dict get $found $corner] : $time < [dict get $found $corner])} {
                dict set found $corner $time
            }
        }
        $paths finish
    }
    return $found
}

# Worst slack of one path group, or "none" when it has no path
proc group_slack {group delay corner} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -corner $corner -path_group $group -format end -group_path_count 1
    set text [sta::redirect_string_end]
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}

# Register and macro clock pins
sta::worst_slack_cmd max
set sinks [sta::all_registers -clock_pins]
set macro_sinks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} {
            if {[lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
            incr macro_sinks
        }
    }
}

foreach pin $sinks {
    foreach clock $::env(CTS_CLOCKS) {
        foreach side {min max} {
            dict for {corner time} [sink_arrivals $pin $clock $side] {
                set key $clock,$corner,$side
                if {![info exists extreme($key)] || ($side eq "max" ? $time > $extreme($key) : $time < $extreme($key))} {
                    set extreme($key) $time
                    set extreme_pin($key) [get_full_name $pin]
                }
                set count_key $clock,$corner
                if {$side eq "max"} {
                    incr sink_count($count_key)
                }
            }
        }
    }
}

# Tree buffers by domain, traced from the clock port through buffers,
# inverters, clock gates and clock muxes
set passing {clkbuf clkinv buf_ inv_ mux2 dlclkp sdlclkp clkdlybuf}
foreach clock $::env(CTS_CLOCKS) {
    set tree_buffers($clock) 0
    set seen {}
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            set passes 0
            foreach part $passing {
                if {[string match "sky130_fd_sc_hd__${part}*" $master]} {
                    set passes 1
                }
            }
            if {!$passes} {
                continue
            }
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    set drives 1
                }
            }
            if {$drives && ![dict exists $cells_before $name] && [string match "*clkbuf*" $master]} {
                incr tree_buffers($clock)
            }
        }
    }
}

# Dummy loads drive nothing
set added 0
set dummy_loads 0
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        continue
    }
    incr added
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set drives 1
        }
    }
    if {!$drives} {
        incr dummy_loads
    }
}

set summary [open $report_dir/6_cts.rpt w]
puts $summary [format "%-34s %12d" "SDC warnings, first reading" $sdc_warnings]
puts $summary [format "%-34s %12d" "cells added by the tree" $added]
puts $summary [format "%-34s %12d" "dummy loads among them" $dummy_loads]
puts $summary [format "%-34s %12d" "tree cells moved into regions" $regrouped]
puts $summary [format "%-34s %12d" "clock sinks" [llength $sinks]]
puts $summary [format "%-34s %12d" "macro clock pins among them" $macro_sinks]
puts $summary ""
puts $summary [format "%-10s %-7s %7s %10s %10s %10s %8s" clock corner sinks "min (ns)" "max (ns)" "skew (ns)" buffers]
foreach clock $::env(CTS_CLOCKS) {
    foreach corner {ss ff} {
        if {![info exists extreme($clock,$corner,max)]} {
            puts $summary [format "%-10s %-7s %7s" $clock $corner "no sink"]
            continue
        }
        set low  [sta::time_sta_ui $extreme($clock,$corner,min)]
        set high [sta::time_sta_ui $extreme($clock,$corner,max)]
        puts $summary [format "%-10s %-7s %7d %10.3f %10.3f %10.3f %8d" $clock $corner \
            $sink_count($clock,$corner) $low $high [expr {$high - $low}] $tree_buffers($clock)]
    }
}
puts $summary ""
foreach clock $::env(CTS_CLOCKS) {
    foreach corner {ss ff} {
        foreach side {min max} {
            if {[info exists extreme_pin($clock,$corner,$side)]} {
                puts $summary [format "%-10s %-4s %-4s %s" $clock $corner $side $extreme_pin($clock,$corner,$side)]
            }
        }
    }
}
puts $summary ""
puts $summary [format "%-14s %12s %12s" "path group" "setup ss" "hold ff"]
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
foreach group [concat $groups asynchronous] {
    puts $summary [format "%-14s %12s %12s" $group [group_slack $group max ss] [group_slack $group min ff]]
}
puts $summary ""
close $summary

# Skew and latency of all clocks
# report_clock_skew in this OpenROAD fails on -clocks (it reads an
# unset variable), so every clock is reported at once.
sta::redirect_string_begin
report_clock_skew -setup -scenes ss -digits 3
report_clock_skew -hold  -scenes ff -digits 3
report_clock_latency -scenes ss -digits 3
report_clock_latency -scenes ff -digits 3
set skew_log [sta::redirect_string_end]
set summary [open $report_dir/6_cts.rpt a]
puts $summary $skew_log
close $summary

report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 3 \
    > $report_dir/6_cts_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 3 -digits 3 >> $report_dir/6_cts_timing.rpt

set file [open $report_dir/6_cts.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

if {$macro_sinks == 0} {
    error "no macro clock pin found among the clock sinks"
}
if {$sdc_warnings > 0} {
    error "reading $::env(SDC_FUNC) gave $sdc_warnings warnings"
}
