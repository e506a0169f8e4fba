# ==============================================================
#  tree_picture.tcl | boxes of the clock spines for a picture
# ==============================================================

# ODB=db BOXES=file.csv openroad -exit -no_init scripts/trials/tree_picture.tcl
# Drawn by flow/image.py with -rd palette=tree.
# Writes the die, the macros, every cell in grey, and for each spine,
# copy, pad, gate and tap net of a clock an L-shaped flight line from
# its driver to each load, with a marker at each stage cell.

foreach name {ODB BOXES} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(BOXES) w]

proc box {unit x0 y0 x1 y1} {
    global out dbu
    puts $out [format "%s,%.2f,%.2f,%.2f,%.2f" $unit [expr {min($x0, $x1) / $dbu}] [expr {min($y0, $y1) / $dbu}] \
        [expr {max($x0, $x1) / $dbu}] [expr {max($y0, $y1) / $dbu}]]
}

set die [$block getDieArea]
box die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach inst [$block getInsts] {
    set b [$inst getBBox]
    box [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$b xMin] [$b yMin] [$b xMax] [$b yMax]
}

# Flight lines, 4 um wide, and 16 um markers
set half [expr {2 * $dbu}]
set mark [expr {8 * $dbu}]
set lines 0
foreach net [$block getNets] {
    if {![regexp {^(core|pix|scan|hclk)_clock_(spine|gates|copy|pad|tap)_} [$net getName] -> clock]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "tree net [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] found x0 y0
    box $clock [expr {$x0 - $mark}] [expr {$y0 - $mark}] [expr {$x0 + $mark}] [expr {$y0 + $mark}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x1 y1
        box $clock [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y0 + $half}]
        box $clock [expr {$x1 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]
        incr lines
    }
}
close $out
if {$lines == 0} {
    error "no tree net found in $::env(ODB)"
}
puts "tree picture: $lines flight lines"
