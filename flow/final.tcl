# ==============================================================
#  final.tcl | fill, supply connection, DEF, netlist, GDS
# ==============================================================

source flow/load.tcl
read_db $flow_dir/$::env(FINAL_INPUT).odb

set block [ord::get_db_block]

# ==============================================================
#  Fill
# ==============================================================

# Decap cells draw no metal beside the met1 rails that the grid
# already holds, so they can follow routing.
filler_placement $::env(FILL_CELLS)

# No decap cell beside a cell that breaks npc.2
# The cells of NPC_PADDED_CELLS keep a site free on each side through
# every legalization, and the filler put decap_12 into those gaps: run
# m's 18 npc.2 markers were each an and2_0 abutting a decap_12, as
# runs i and j had them beside logic cells. Each decap cell that abuts
# such a cell in its row is removed, and fill cells, which draw no
# poly, take its place.
proc npc_neighbour_decaps {block} {
    set edges [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(NPC_PADDED_CELLS)} {
            set box [$inst getBBox]
            dict set edges "[$box yMin],[$box xMin]" 1
            dict set edges "[$box yMin],[$box xMax]" 1
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[string match *__decap_* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            if {[dict exists $edges "[$box yMin],[$box xMax]"] || [dict exists $edges "[$box yMin],[$box xMin]"]} {
                lappend found $inst
            }
        }
    }
    return $found
}
# Each such decap cell gives way to fill cells of its width, widest
# first, in its place and orientation. A second filler_placement would
# not see the first one's cells.
set plain_fill {}
foreach name $::env(FILL_CELLS) {
    if {[string match *__fill_* $name]} {
        set master [[ord::get_db] findMaster $name]
        lappend plain_fill [list [$master getWidth] $master]
    }
}
set plain_fill [lsort -integer -decreasing -index 0 $plain_fill]
set npc_decaps [npc_neighbour_decaps $block]
set fill_index 0
foreach inst $npc_decaps {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set x_end  [$box xMax]
    odb::dbInst_destroy $inst
    while {$x < $x_end} {
        set placed 0
        foreach entry $plain_fill {
            lassign $entry width master
            if {$x + $width <= $x_end} {
                set fill [odb::dbInst_create $block $master NPC_FILL_$fill_index]
                incr fill_index
                $fill setOrient $orient
                $fill setLocation $x $y
                $fill setPlacementStatus PLACED
                incr x $width
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "no fill cell fits the [expr {$x_end - $x}] dbu left of a decap cell at $x $y"
        }
    }
}
set npc_left [llength [npc_neighbour_decaps $block]]
flow_note [format "%-34s %12d" "decap cells swapped for fill" [llength $npc_decaps]]
if {$npc_left > 0} {
    error "$npc_left decap cells still abut a cell of NPC_PADDED_CELLS"
}
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================
#  Database, DEF and netlist
# ==============================================================

write_db  $flow_dir/8_final.odb
write_def $flow_dir/8_final.def

# The netlist leaves out the cells that have no Liberty view (fill and
# tap cells), and keeps decap cells and diodes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/8_final.v

# ==============================================================
#  GDS and picture
# ==============================================================

set macro_lef $flow_dir/lef/$::env(MACRO)_antenna.lef
if {![file exists $macro_lef]} {
    error "$macro_lef is missing; the routing stage writes it"
}
set stream_log [exec klayout -zz -r flow/stream.py -rd def_file=$flow_dir/8_final.def \
    -rd lefs=[list $::env(TECH_LEF) $::env(CELL_LEF) $macro_lef] \
    -rd layouts=[list $::env(CELL_GDS) $::env(MACRO_GDS)] \
    -rd layer_map=$::env(GDS_LAYER_MAP) -rd top=$::env(DESIGN) \
    -rd gds=$flow_dir/8_final.gds 2>@1]
puts $stream_log
set stream_file [open $report_dir/8_final_stream.rpt w]
puts $stream_file $stream_log
close $stream_file

exec klayout -zz -r flow/layout_image.py -rd gds=$flow_dir/8_final.gds \
    -rd image=$report_dir/8_final.png -rd width=$::env(IMAGE_WIDTH)

# ==============================================================
#  Reports
# ==============================================================

set counts [dict create "decap cells" 0 "fill cells" 0 "tap cells" 0 "diodes" 0 "cells left out of the netlist" 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach {kind pattern} {"decap cells" *__decap_* "fill cells" *__fill_* "tap cells" *__tapvpwrvgnd_* diodes *__diode_*} {
        if {[string match $pattern $name]} {
            dict incr counts $kind
        }
    }
    if {$name in $physical} {
        dict incr counts "cells left out of the netlist"
    }
}
regexp -line {^total\s+(\d+)\s+(\d+)} $stream_log -> def_vias gds_vias

set summary [open $report_dir/8_final.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%-34s %12d" $kind $count]
}
puts $summary [format "%-34s %12d" "vias in the DEF" $def_vias]
puts $summary [format "%-34s %12d" "vias in the GDS" $gds_vias]
close $summary

set file [open $report_dir/8_final.rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file
