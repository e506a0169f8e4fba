# ==============================================================
#  views_abstract.tcl | abstract LEF, netlist and GDS views
# ==============================================================

set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
set design   $::env(DESIGN)
file mkdir $view_dir

set_thread_count $::env(THREADS)

# Liberty tells the cells that the plain netlist keeps
read_liberty $::env(LIB_TYPICAL)
read_liberty $::env(MACRO_LIB)
read_db $flow_dir/8_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
#  Abstract
# ==============================================================

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.bloated
set source [open $view_dir/$design.lef.bloated]
set lef [read $source]
close $source
file delete $view_dir/$design.lef.bloated

foreach net_name {VDD VSS} {
    if {[$block findBTerm $net_name] eq "NULL" || ![regexp "\n  PIN $net_name\n" $lef]} {
        error "the abstract has no $net_name pin"
    }
}

# Obstructions
# The tool draws each occupied layer's obstruction over the extent of
# the block's shapes, which stops at the outermost rails and leaves a
# band open along the north and south edges, and it covers the pins.
# Every layer is obstructed over the whole outline instead, less each
# pin on it grown by one track pitch, so that a parent router reaches
# the signal pins and the met5 strap ends from the edge and crosses the
# block nowhere else.
set pin_cutouts [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict lappend pin_cutouts [$layer getName] [odb::bloatSet $pin [$layer getPitch]]
        }
    }
}

set obstruction_start [string first "\n  OBS\n" $lef]
set obstruction_end   [string first "\n  END\n" $lef $obstruction_start]
if {$obstruction_start < 0 || $obstruction_end < 0} {
    error "the abstract has no obstructions"
}
set obstruction_layers {}
foreach {match layer_name} [regexp -all -inline {LAYER (\S+) ;} \
                                [string range $lef $obstruction_start $obstruction_end]] {
    lappend obstruction_layers $layer_name
}
if {[llength $obstruction_layers] == 0} {
    error "the abstract's obstructions name no layer"
}

proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set obstructions "\n  OBS\n"
foreach layer_name $obstruction_layers {
    set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $pin_cutouts $layer_name]} {
        foreach cutout [dict get $pin_cutouts $layer_name] {
            set cover [odb::subtractSet $cover $cutout]
        }
    }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect [odb::getRectangles $cover] {
        append obstructions [format "     RECT  %s %s %s %s ;\n" [microns [$rect xMin]] [microns [$rect yMin]] \
                                 [microns [$rect xMax]] [microns [$rect yMax]]]
    }
}
set lef [string replace $lef $obstruction_start $obstruction_end $obstructions]

set view [open $view_dir/$design.lef w]
puts -nonewline $view $lef
close $view

# ==============================================================
#  Netlists
# ==============================================================

source flow/views_open_outputs.tcl

# The plain netlist leaves out the cells without a Liberty view (fill
# and tap cells), as the final stage's does. The netlist with supply
# pins keeps every cell, for LVS and supply checks at the parent.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_pg.v

# ==============================================================
#  GDS
# ==============================================================

file copy -force $flow_dir/8_final.gds $view_dir/$design.gds
