# ==============================================================
#  check_floorplan.tcl | placed design against floorplan targets
# ==============================================================

# openroad -exit -no_init scripts/check_floorplan.tcl
# FLOW_CONFIG names another settings file, PENDING another open list.

set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]

set failures 0
set open_items {}

proc verdict {state name detail} {
    global failures open_items
    puts [format "%-5s %-22s %s" $state $name $detail]
    switch $state {
        FAIL {incr failures}
        OPEN {lappend open_items $name}
    }
}

# ==============================================================
#  Flow settings
# ==============================================================

set settings [dict create]
set file [open $config_file]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
    regsub {#.*$} $line {} line
    if {[regexp {^\s*([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name [regsub -all {\s+} $value " "]
    }
}
proc setting {name} {
    global settings config_file
    if {![dict exists $settings $name]} {
        error "$config_file has no setting $name"
    }
    set value [dict get $settings $name]
    while {[regexp {\$\(([A-Z0-9_]+)\)} $value -> inner]} {
        set value [string map [list "\$($inner)" [setting $inner]] $value]
    }
    return $value
}

set flow_dir [setting FLOW_DIR]
set odb_file $flow_dir/5_place.odb
if {![file exists $odb_file]} {
    verdict FAIL database "$odb_file is missing"
    puts "CHECK FLOORPLAN FAIL"
    exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# ==============================================================
#  Starting utilization
# ==============================================================

set target [expr {100 * [setting UTILIZATION_TARGET]}]
set report $flow_dir/reports/floorplan.rpt
set utilization ""
if {[file exists $report]} {
    set file [open $report]
    regexp -line {^starting utilization\s+([0-9.]+) %} [read $file] -> utilization
    close $file
}
if {$utilization eq ""} {
    verdict FAIL utilization "no starting utilization in $report"
} elseif {$utilization < $target} {
    verdict OPEN floorplan_utilization [format "%.1f %% against a target of %.0f %%" $utilization $target]
} else {
    verdict PASS utilization [format "%.1f %% against a target of %.0f %%" $utilization $target]
}

# ==============================================================
#  Macros
# ==============================================================

set macro_name [setting MACRO]
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        dict set macros [plain_name $inst] $inst
    }
}
set missing {}
for {set k 0} {$k < 8} {incr k} {
    if {![dict exists $macros "stripe\[$k\].u_sram.u_macro"]} {
        lappend missing $k
    }
}
if {[dict size $macros] != 8 || [llength $missing] > 0} {
    verdict FAIL macros "[dict size $macros] macros, stripes without one: $missing"
} else {
    set problems {}
    set grid    [setting MACRO_Y_GRID]
    lassign [setting MACRO_Y_OFFSET] low high
    for {set k 0} {$k < 8} {incr k} {
        set inst [dict get $macros "stripe\[$k\].u_sram.u_macro"]
        set box  [$inst getBBox]
        set want [setting [expr {$k < 4 ? "ORIENT_SOUTH" : "ORIENT_NORTH"}]]
        if {[$inst getOrient] ne $want} {
            lappend problems "stripe $k is [$inst getOrient], not $want"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "stripe $k is [$inst getPlacementStatus], not fixed"
        }
        set top [um [$box yMax]]
        set above [expr {fmod($top, $grid)}]
        if {$above < $low - 1e-6 || $above > $high + 1e-6} {
            lappend problems [format "stripe %d top edge %.3f is %.3f above a multiple of %.1f" $k $top $above $grid]
        }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "stripe $k lies outside the core"
        }
        set bbox($k) $box
    }
    set outer  [setting OUTER_CHANNEL]
    set center [setting CENTER_BAND]
    set vertical [setting VERTICAL_CHANNEL]
    for {set k 0} {$k < 8} {incr k} {
        set column [expr {$k % 4}]
        if {$k >= 4 && [$bbox($k) xMin] != [$bbox($column) xMin]} {
            lappend problems "stripe $k is not above stripe $column"
        }
        if {$column > 0} {
            set gap [um [expr {[$bbox($k) xMin] - [$bbox([expr {$k - 1}]) xMax]}]]
            if {$gap < $vertical - 1e-6 || $gap > $vertical + 1.0} {
                lappend problems [format "stripes %d and %d stand %.2f um apart, not %.1f" [expr {$k - 1}] $k $gap $vertical]
            }
            if {[$bbox($k) yMin] != [$bbox([expr {$k - 1}]) yMin]} {
                lappend problems "stripe $k is not in line with stripe [expr {$k - 1}]"
            }
        }
    }
    set south_gap  [um [expr {[$bbox(0) yMin] - [$core yMin]}]]
    set north_gap  [um [expr {[$core yMax] - [$bbox(4) yMax]}]]
    set center_gap [um [expr {[$bbox(4) yMin] - [$bbox(0) yMax]}]]
    if {$south_gap < $outer || $north_gap < $outer} {
        lappend problems [format "outer channels %.2f and %.2f um, below %.1f" $south_gap $north_gap $outer]
    }
    if {$center_gap < $center} {
        lappend problems [format "center band %.2f um, below %.1f" $center_gap $center]
    }
    if {[$bbox(0) xMin] >= [$bbox(3) xMin]} {
        lappend problems "stripes 0 to 3 do not run west to east"
    }
    if {[llength $problems] > 0} {
        verdict FAIL macros [join $problems "; "]
    } else {
        verdict PASS macros [format "south row R0 at y %.2f, north row MX at y %.2f, bands %.2f / %.2f / %.2f um" \
            [um [$bbox(0) yMin]] [um [$bbox(4) yMin]] $south_gap $center_gap $north_gap]
    }
}

# ==============================================================
#  Keep-outs
# ==============================================================

set keepout [expr {round([setting MACRO_KEEPOUT] * $dbu)}]
set intruders {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    dict for {name macro} $macros {
        set area [$macro getBBox]
        if {[$box xMax] > [$area xMin] - $keepout && [$box xMin] < [$area xMax] + $keepout &&
            [$box yMax] > [$area yMin] - $keepout && [$box yMin] < [$area yMax] + $keepout} {
            lappend intruders "[plain_name $inst] at $name"
        }
    }
}
if {$unplaced > 0} {
    verdict FAIL placement "$unplaced standard cells are not placed"
}
if {[llength $intruders] > 0} {
    verdict FAIL keep-outs "[llength $intruders] cells, first: [lrange $intruders 0 4]"
} else {
    verdict PASS keep-outs "no standard cell within [setting MACRO_KEEPOUT] um of a macro"
}

# ==============================================================
#  Pins
# ==============================================================

set pin_layers  [setting PIN_LAYERS]
set grid_layers [setting GRID_LAYERS]
set problems {}
set west 0
set east 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend problems "[plain_name $bterm] has no pin"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set allowed [expr {$supply ? [lindex $grid_layers end] : $pin_layers}]
            if {$layer ni $allowed} {
                lappend problems "[plain_name $bterm] on $layer"
            }
            if {[$box xMin] == [$die xMin]} {
                incr west
            } elseif {[$box xMax] == [$die xMax]} {
                incr east
            } else {
                lappend problems "[plain_name $bterm] is not on the west or east edge"
            }
            if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
                lappend problems "[plain_name $bterm] touches a long edge"
            }
        }
    }
}
if {[llength $problems] > 0} {
    verdict FAIL pins "[llength $problems] problems, first: [lrange $problems 0 4]"
} else {
    verdict PASS pins "$west pin shapes west, $east east, signals on $pin_layers, supplies on [lindex $grid_layers end]"
}

# ==============================================================
#  Routing layers
# ==============================================================

set problems {}
if {[setting SIGNAL_LAYERS] ne "met1 met4"} {
    lappend problems "signal layers are [setting SIGNAL_LAYERS], not met1 to met4"
}
if {$grid_layers ne "met4 met5"} {
    lappend problems "grid layers are $grid_layers, not met4 and met5"
}
foreach net [$block getNets] {
    set special [$net isSpecial]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            # via stacks carry small fill patches on met2 and met3
            if {$layer eq "NULL" || [$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                continue
            }
            set name [$layer getName]
            if {$special && $name ni [concat met1 $grid_layers]} {
                lappend problems "[plain_name $net] has a supply shape on $name"
            }
            if {!$special} {
                lappend problems "[plain_name $net] has a special wire"
            }
        }
    }
    set wire [$net getWire]
    if {!$special && $wire ne "NULL"} {
        lappend problems "[plain_name $net] is routed before routing"
    }
}
if {[llength $problems] > 0} {
    verdict FAIL layers "[llength $problems] problems, first: [lrange $problems 0 4]"
} else {
    verdict PASS layers "signals met1 to met4, grid met1 rails with $grid_layers straps"
}

# ==============================================================
#  Scan
# ==============================================================

# A flop is unstitched while its SCD is fed, through buffers only, by
# its own Q.
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

set scan 0
set plain {}
set unstitched 0
set chain_heads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
        lappend plain [plain_name $inst]
    } elseif {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
        incr scan
        set scd [[$inst findITerm SCD] getNet]
        if {$scd eq "NULL" || [scan_source $scd] eq $inst} {
            incr unstitched
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [plain_name $bterm]] && [$bterm getNet] ne "NULL"} {
        if {[llength [[$bterm getNet] getITerms]] > 0} {
            incr chain_heads
        }
    }
}
if {$scan == 0 || [llength $plain] > 0} {
    verdict FAIL scan-flops "$scan scan flops, [llength $plain] plain flops, first: [lrange $plain 0 4]"
} else {
    verdict PASS scan-flops "all $scan flops are scan flops"
}
set chains [setting SCAN_CHAINS]
if {$unstitched > 0 || $chain_heads < $chains} {
    verdict OPEN floorplan_scan_chains "$unstitched scan flops unstitched, $chain_heads of $chains chains start at scan_in"
} else {
    verdict PASS scan-chains "$chains chains from scan_in"
}

# ==============================================================
#  Verdict
# ==============================================================

# An open item passes only while the project's open list names it.
set listed {}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] \n] {
        lappend listed [lindex [regsub {#.*} $line {}] 0]
    }
    close $file
}
foreach item $open_items {
    if {$item ni $listed} {
        puts "FAIL  $item is open and not listed in $pending_file"
        incr failures
    }
}
if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL ($failures)"
    exit 1
}
if {[llength $open_items] > 0} {
    puts "CHECK FLOORPLAN OPEN ([join $open_items {, }])"
} else {
    puts "CHECK FLOORPLAN PASS"
}
