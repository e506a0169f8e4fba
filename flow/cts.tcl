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

flow_wire_rc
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

# Center band between the macro rows, and the macro block's ends
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set channel_y0 [$core yMax]
set channel_y1 [$core yMin]
set ::macro_block_x0 [$core xMax]
set ::macro_block_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq $::env(ORIENT_SOUTH)} {
            set band_y0 [expr {max($band_y0, [$box yMax])}]
            set channel_y0 [expr {min($channel_y0, [$box yMin])}]
        } else {
            set band_y1 [expr {min($band_y1, [$box yMin])}]
            set channel_y1 [expr {max($channel_y1, [$box yMax])}]
        }
        set ::macro_block_x0 [expr {min($::macro_block_x0, [$box xMin])}]
        set ::macro_block_x1 [expr {max($::macro_block_x1, [$box xMax])}]
    }
}

# Corridors: the middle of the south channel, the center band and the
# north channel. Each clock keeps its own line in them.
proc corridors {offset} {
    global core band_y0 band_y1 channel_y0 channel_y1 dbu
    set shift [expr {round($offset * $dbu)}]
    list [expr {([$core yMin] + $channel_y0) / 2 + $shift}] \
         [expr {($band_y0 + $band_y1) / 2 + $shift}] \
         [expr {($channel_y1 + [$core yMax]) / 2 + $shift}]
}

proc mux_output_net {mux_name} {
    set inst [[ord::get_db_block] findInst $mux_name]
    if {$inst eq "NULL"} {
        error "clock mux $mux_name not found"
    }
    [[$inst findITerm X] getNet] getName
}

# Clock muxes, upsized where they stand, and legalized with the tree
foreach mux_name {u_clk_core_mux.u_mux u_clk_pix_mux.u_mux u_hclk_mux.u_mux} {
    set inst [$block findInst $mux_name]
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_MUX_CELL)]
    $inst setPlacementStatus PLACED
}

# ==============================================================
#  Spines of clk_core and clk_pix
# ==============================================================

# The stock tree put its root at the middle of the strip, left the mux
# to drive the wire there, and balanced its trees with chains of
# delay buffers. The two long domains get spines along the corridors
# instead, and the tree builder makes only the local trees.
set local_nets {}
set spine_nets {}
foreach {domain mux_name offset} {core u_clk_core_mux.u_mux 0 pix u_clk_pix_mux.u_mux 12} {
    lassign [build_spine [mux_output_net $mux_name] ${domain}_clock [corridors $offset] $band_y0 $band_y1] taps gates spines
    set local_nets [concat $local_nets $taps $gates]
    set spine_nets [concat $spine_nets $taps $spines]
}
lappend local_nets [mux_output_net u_hclk_mux.u_mux]

# ==============================================================
#  clk_scan trunk and its copy
# ==============================================================

# clk_scan runs from its east port along the center band to the west
# clk_pix mux. The two east muxes take it through a copy of that trunk,
# so that all three muxes see clk_scan at one time at every corner.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend scan_loads $iterm
    }
}
if {[llength $scan_loads] == 1 && [regexp {__(buf|clkbuf|clkdlybuf|dlygate)} [[[[lindex $scan_loads 0] getInst] getMaster] getName]]} {
    set scan_net [[output_iterm [[lindex $scan_loads 0] getInst]] getNet]
}
set east_muxes {}
foreach iterm [$scan_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name in {u_clk_core_mux.u_mux u_hclk_mux.u_mux}} {
        $iterm disconnect
        lappend east_muxes $iterm
    }
}
if {[llength $east_muxes] != 2} {
    error "clk_scan reaches [llength $east_muxes] of the two east clock muxes"
}
lassign [corridors 24] -> scan_y
lassign [build_spine [$scan_net getName] scan_clock [list $scan_y $scan_y $scan_y] $band_y0 $band_y1] -> -> scan_spines
set west_mux [$block findInst u_clk_pix_mux.u_mux]
set root [$block findInst scan_clock_spine_root]
set trunk_length [expr {abs([lindex [$west_mux getLocation] 0] - [lindex [$root getLocation] 0])}]
lassign [corridors -24] -> copy_y
set copy_nets [trunk_copy scan_clock_spine_root_net [expr {[llength $scan_spines] - 1}] $trunk_length \
    scan_clock_copy $copy_y $east_muxes]
set spine_nets [concat $spine_nets $scan_spines $copy_nets]

clock_tree_synthesis -clk_nets [join $local_nets " "] -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable

# ==============================================================
#  Balancing
# ==============================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::head_inputs {A CLK}
foreach clock {clk_core clk_pix} prefix {core_clock pix_clock} {
    set heads [tree_heads $prefix]
    set target ""
    for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
        lassign [balance_heads $clock $heads ss $::env(CTS_STEP_BUFFER) $target] changed target
        flow_note [format "%-34s %12d" "delay stages changed on $clock, pass $pass" $changed]
        estimate_parasitics -placement
    }
}

# Balance between the trees
# In shift and capture clk_scan clocks all three trees, each behind its
# mux. The earlier of clk_core and clk_pix gets whole delay stages after
# its mux, so that its latest sink meets the later tree's. hclk's tree
# is short by about 2 ns. It is padded with an even number of clkinv_16
# stages driving wire out and back along the north channel, which scale
# from ss to ff as the spines do, where whole clkbuf_16 stages would not,
# and the pad's length is trimmed on two measurements.
proc latest_arrival {clock} {
    sta::worst_slack_cmd max
    set latest ""
    foreach pin [clock_sinks] {
        set time [clock_arrival $pin $clock ss]
        if {$time ne "" && ($latest eq "" || $time > $latest)} {
            set latest $time
        }
    }
    if {$latest eq ""} {
        error "no sink of $clock has an arrival"
    }
    return $latest
}
set tree_latest [dict create]
foreach clock {clk_core clk_pix hclk} {
    dict set tree_latest $clock [latest_arrival $clock]
}
set target [tcl::mathfunc::max {*}[dict values $tree_latest]]
foreach clock {clk_core clk_pix} mux_name {u_clk_core_mux.u_mux u_clk_pix_mux.u_mux} {
    set count [expr {int(round(($target - [dict get $tree_latest $clock]) / $::env(CTS_STEP_NS) / 1e-9))}]
    if {$count > 0} {
        delay_after [$block findInst $mux_name] $count $::env(CTS_STEP_BUFFER) ${clock}_tree_delay
    }
    flow_note [format "%-34s %12.3f ns, %d delay stages" "latest sink of $clock" \
        [expr {[dict get $tree_latest $clock] * 1e9}] $count]
}

# hclk's pad
lassign $::env(CTS_PAD_STAGE) pad_intercept pad_slope
set shortfall [expr {($target - [dict get $tree_latest hclk]) * 1e9}]
set pad_stages [expr {2 * int(ceil($shortfall / (2 * ($pad_intercept + $pad_slope * $::env(CTS_TAP_SPACING) / 1000.0))))}]
set pad_nets {}
if {$pad_stages > 0} {
    set hclk_net [[[$block findInst u_hclk_mux.u_mux] findITerm X] getNet]
    set hclk_loads {}
    foreach iterm [$hclk_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend hclk_loads $iterm
        }
    }
    lassign [corridors -12] -> -> pad_y
    set pad_length [expr {$pad_stages * ($shortfall / $pad_stages - $pad_intercept) / $pad_slope * 1000.0 * $dbu}]
    dict set ::net_parity [$hclk_net getName] 0
    set pad_nets [trunk_copy [$hclk_net getName] $pad_stages $pad_length hclk_clock_pad $pad_y $hclk_loads]
    set pad_cells [lmap name $pad_nets {[[$block findNet $name] getFirstOutput] getInst}]
    for {set trim 1} {$trim <= 2} {incr trim} {
        estimate_parasitics -placement
        set hclk_latest [latest_arrival hclk]
        set pad_length [expr {$pad_length + ($target - $hclk_latest) * 1e9 / $pad_slope * 1000.0 * $dbu}]
        out_and_back $pad_cells $hclk_net $pad_length $pad_y
        flow_note [format "%-34s %12.3f ns, %d stages over %.0f um" "latest sink of hclk, trim $trim" \
            [expr {$hclk_latest * 1e9}] $pad_stages [expr {$pad_length / $dbu}]]
    }
    set spine_nets [concat $spine_nets $pad_nets]
}
estimate_parasitics -placement
flow_note [format "%-34s %12.3f ns, target %.3f ns" "latest sink of hclk" [expr {[latest_arrival hclk] * 1e9}] [expr {$target * 1e9}]]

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

# ==============================================================
#  Spine slew
# ==============================================================

# Every spine, copy and pad stage is held at ss to a slew below the
# specification's limit, with room for the change from estimate to
# extraction. A stage over it is fixed here, since the ECO leaves tree
# nets alone.
set spine_lines {}
set slow_spines {}
foreach name [lsort -dictionary $spine_nets] {
    set net [$block findNet $name]
    set worst 0.0
    set loads 0
    set x0 [set x1 [lindex [[[$net getFirstOutput] getInst] getLocation] 0]]
    set y0 [set y1 [lindex [[[$net getFirstOutput] getInst] getLocation] 1]]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]
        set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]
        set y1 [expr {max($y1, $y)}]
    }
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        incr loads
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set extent [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
    lappend spine_lines [format "%-34s %8d %8.0f %10.3f" $name $loads $extent $worst]
    if {$worst > $::env(CTS_SPINE_SLEW)} {
        lappend slow_spines "$name [format %.3f $worst]"
    }
}

# ==============================================================
#  Clock sense
# ==============================================================

# A spine inverts at every repeater, and a tap, gate or mux on an
# inverted stage that lost its own inverter would clock its sinks on
# the falling edge, which neither timing nor simulation shows.
source scripts/clock_sense.tcl
lassign [clock_sense_check {clk_core clk_pix hclk clk_scan}] sense_failures sense_summary
flow_note [format "%-34s %s" "clock sense" $sense_summary]
foreach failure [lrange $sense_failures 0 4] {
    flow_note [clock_sense_text $failure]
}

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
            if {$drives && ![dict exists $cells_before $name] && [regexp {clkbuf|clkinv} $master]} {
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
puts $summary [format "%-34s %8s %8s %10s" "spine net" loads "wire um" "slew (ns)"]
foreach line $spine_lines {
    puts $summary $line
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

if {[llength $sense_failures]} {
    error "[llength $sense_failures] clock pins reached with the wrong sense: $sense_summary"
}
if {[llength $slow_spines]} {
    error "spine stages over $::env(CTS_SPINE_SLEW) ns of slew at ss: [join $slow_spines {, }]"
}
if {$macro_sinks == 0} {
    error "no macro clock pin found among the clock sinks"
}
if {$sdc_warnings > 0} {
    error "reading $::env(SDC_FUNC) gave $sdc_warnings warnings"
}
