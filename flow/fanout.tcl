# ==============================================================
#  fanout.tcl | leaf buffers for nets of very high fanout
# ==============================================================

# Leaf buffers for a net of high fanout
# Loads are split at the median of their x or y position, whichever
# spreads further, until a group holds at most max_loads, and each group
# gets one buffer at its centre.
proc split_loads {loads max_loads} {
    if {[llength $loads] <= $max_loads} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$x_span >= $y_span ? 0 : 1}]
    set sorted [lsort -real -index [list 1 $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
                   [split_loads [lrange $sorted $half end] $max_loads]]
}

proc buffer_fanout {net_name buffer_cell max_loads} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [$iterm getName /] [list $x $y]]
        }
    }
    set count 0
    foreach group [split_loads $loads $max_loads] {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lappend pins [get_pins [lindex $load 0]]
            lassign [lindex $load 1] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set n [llength $group]
        set location [list [expr {$sum_x / $n / double($dbu)}] [expr {$sum_y / $n / double($dbu)}]]
        incr count
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] -load_pins $pins \
            -location $location -buffer_name ${net_name}_leaf_buffer_$count -net_name ${net_name}_leaf_$count
    }
    return $count
}
