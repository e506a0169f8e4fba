# ==============================================================
#  eco_slew.tcl | slew on the extracted wires of the func round
# ==============================================================

# The func round's repair_design sizes and buffers a net on the flow's
# estimate, and on the extraction of the routed wire in run o's
# sign-off 147 pins stayed over the 0.5 ns slew limit at ss in every
# mode, the worst at 0.864 ns. Three kinds of net held them (read on
# run o's final database with sign-off's ss extraction):
#   - wire-buffer stages of about 440 um, driven by buf_8 to buf_16
#     into 0.17 to 0.25 pF (most of the pins, the write bus and the
#     scan enable leaves among them);
#   - a222oi_1 gates, which come in one size only, driving the 7 to
#     9 fF input of a wire buffer a few um away (0.59 to 0.86 ns;
#     the cell's own table gives 0.67 ns at 8.4 fF and ss);
#   - write staging flops at their largest size driving a macro input
#     through 60 to 70 fF (0.50 to 0.53 ns).
# This stage reads the extraction and repairs each such net by what
# causes it, without the estimate: a net longer than one segment gets a
# chain of buffers toward its loads, a short net behind a driver that
# has a larger size gets that size, and a short net behind a driver
# without one gets a small buffer beside the driver, which then drives
# only that buffer's input. Each pass routes the changed nets again and
# extracts them, until no pin is over the limit or the passes run out.
# The shift and capture rounds follow this stage and repair hold on its
# wires.

# The flow's loading, extraction, constraints and edit procedures are
# the func round's own: flow/eco.tcl up to its repair section is run as
# it stands (MODE, ECO_INPUT and ECO_OUTPUT come from the make target).
# A session started again after a router error (ECO_RESUME set by the
# make target) loads the database that the stopped session wrote.
if {[info exists ::env(ECO_RESUME)]} {
    set ::env(ECO_INPUT) $::env(ECO_OUTPUT)_resume
}
set file [open flow/eco.tcl]
set text [read $file]
close $file
set end [string first "#  Repair\n" $text]
if {$end < 0} {
    error "flow/eco.tcl has no repair section"
}
eval [string range $text 0 $end-1]

# The limit is the design's own, read from its environment constraints
set file [open constraints/gdr_environment.sdc]
set sdc_text [read $file]
close $file
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
    error "constraints/gdr_environment.sdc sets no max_transition on the design"
}
set limit   [expr {$slew_limit * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0)}]
set segment [expr {$::env(SLEW_ECO_SEGMENT) * $dbu}]
set test_ports [get_ports {scan_en scan_mode}]

# ==============================================================
#  Pins over the limit at ss
# ==============================================================

# scan_en and scan_mode are constant in func, and sign-off still reads
# the slew of their nets, so their case analysis is lifted while the
# pins are read. The report lists the pins over a limit lowered to the
# margin; returned as a dict of pin name and slew.
proc slow_pins {limit} {
    global test_ports
    unset_case_analysis $test_ports
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner ss -digits 4
    set text [sta::redirect_string_end]
    set_max_transition $::slew_limit [current_design]
    set_case_analysis 0 $test_ports
    set pins [dict create]
    foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
        dict set pins $name $slew
    }
    return $pins
}

proc over_limit {} {
    set count 0
    dict for {name slew} [slow_pins $::slew_limit] {
        incr count
    }
    return $count
}

# ==============================================================
#  Repairs by cause
# ==============================================================

proc find_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    return $pin
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# insert_buffer takes its names as prefixes and adds a number of its own
set ::slew_buffer_prefix eco_slew_

# A buffer before a single load pin goes beside that load whatever the
# location given (run p's first pass left wire-buffer stages of 440 um
# and a222oi_1 gates 26 um from their new buffer so), so each new
# buffer, found as the driver of its loads' new net, is moved to its
# place once every buffer of the edit is in: the resizer legalizes the
# whole placement at its next insertion after a move, about two minutes
# each time.
set ::moves {}
proc place_driver_of {load x y} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    lappend ::moves [list [get_full_name [get_cells -of_objects $driver]] $x $y]
}

proc apply_moves {} {
    global block dbu
    foreach move $::moves {
        lassign $move name x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "new buffer $name is not in the database"
        }
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
    }
    set count [llength $::moves]
    set ::moves {}
    return $count
}

# ==============================================================
#  Paths around the macros
# ==============================================================

# The write bus runs from the centre band to the staging flops in the
# outer channels, across a macro row. The macros bar every layer that
# the router uses, so such a net goes round through the nearest channel
# between the macro columns: in run p's first pass net5628 ran 333 um
# along the band, 442 um up the channel on met4 and 333 um back, about
# 1.1 mm, with 2.1 kohm and 0.24 pF, between buffers that the legalizer
# had pushed out to the two sides of the macro. A chain's buffers are
# therefore spaced along that way round, not along the straight line.
set macro_boxes {}
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
        lappend column_edges [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]]
    }
}
# Channel centres between the columns, and a lane beside each outer one
set channels {}
set column_edges [lsort -unique -integer -index 0 $column_edges]
if {[llength $column_edges] > 0} {
    set side [expr {round(20 * $dbu)}]
    lappend channels [expr {[lindex $column_edges 0 0] - $side}]
    for {set k 1} {$k < [llength $column_edges]} {incr k} {
        set left  [lindex $column_edges [expr {$k - 1}] 1]
        set right [lindex $column_edges $k 0]
        if {$right > $left} {
            lappend channels [expr {($left + $right) / 2}]
        }
    }
    lappend channels [expr {[lindex $column_edges end 1] + $side}]
}

# Whether a horizontal or vertical run enters a macro
proc crosses {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y1 == $y2} {
            if {$y1 > $by0 && $y1 < $by1 && max($x1, $x2) > $bx0 && min($x1, $x2) < $bx1} {
                return 1
            }
        } elseif {$x1 > $bx0 && $x1 < $bx1 && max($y1, $y2) > $by0 && min($y1, $y2) < $by1} {
            return 1
        }
    }
    return 0
}

proc path_length {path} {
    set length 0
    for {set k 1} {$k < [llength $path]} {incr k} {
        incr length [distance [lindex $path [expr {$k - 1}]] [lindex $path $k]]
    }
    return $length
}

# The way from the driver to the loads: an L when one stays clear of the
# macros, else the shortest way through a channel, else the straight line
proc way_round {start end} {
    lassign $start sx sy
    lassign $end ex ey
    foreach corner [list [list $ex $sy] [list $sx $ey]] {
        if {![crosses $start $corner] && ![crosses $corner $end]} {
            return [list $start $corner $end]
        }
    }
    set best {}
    foreach xc $::channels {
        set path [list $start [list $xc $sy] [list $xc $ey] $end]
        if {[crosses [lindex $path 0] [lindex $path 1]] || [crosses [lindex $path 1] [lindex $path 2]] ||
            [crosses [lindex $path 2] [lindex $path 3]]} {
            continue
        }
        if {$best eq {} || [path_length $path] < [path_length $best]} {
            set best $path
        }
    }
    if {$best eq {}} {
        return [list $start $end]
    }
    return $best
}

proc point_along {path along} {
    for {set k 1} {$k < [llength $path]} {incr k} {
        set a [lindex $path [expr {$k - 1}]]
        set b [lindex $path $k]
        set step [distance $a $b]
        if {$along <= $step || $k == [llength $path] - 1} {
            set f [expr {$step > 0 ? min(1.0, $along / double($step)) : 0.0}]
            return [list [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}] \
                [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]]
        }
        set along [expr {$along - $step}]
    }
}

# A chain of buffers from the driver toward the centre of the loads,
# one every segment along the way round, the last driving the loads
proc buffer_chain {net driver loads} {
    global block dbu segment edits
    set start [pin_location $block $driver]
    set sum_x 0
    set sum_y 0
    foreach pin $loads {
        set place [pin_location $block $pin]
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set centre [list [expr {round($sum_x / double([llength $loads]))}] [expr {round($sum_y / double([llength $loads]))}]]
    set path [way_round $start $centre]
    set length [path_length $path]
    set count [expr {max(1, int(ceil($length / double($segment))) - 1)}]
    # Built from the driver out: each buffer takes the loads from the net
    # of the one before, which the loads keep as the same pins
    for {set i 1} {$i <= $count} {incr i} {
        lassign [point_along $path [expr {$i * $length / double($count + 1)}]] px py
        set x [expr {$px / $dbu}]
        set y [expr {$py / $dbu}]
        set current [get_nets -of_objects [lindex $loads 0]]
        insert_buffer -buffer_cell $::env(SLEW_ECO_BUFFER) -net $current -load_pins $loads -location [list $x $y] \
            -buffer_name $::slew_buffer_prefix -net_name ${::slew_buffer_prefix}net_
        place_driver_of [lindex $loads 0] $x $y
    }
    lappend edits [list chain [get_full_name $net] [get_full_name $driver] [llength $loads] \
        [format %.0f [expr {$length / $dbu}]] [expr {[llength $path] == 4 ? "round" : "direct"}] $count]
    return $count
}

# Loads spread over more than a segment are cut in two along their
# longer side, each half with its own chain
proc split_loads {loads} {
    global block segment
    set places {}
    foreach pin $loads {
        lappend places [concat [pin_location $block $pin] [list $pin]]
    }
    set xs [lmap p $places {lindex $p 0}]
    set ys [lmap p $places {lindex $p 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 4 || $dx + $dy <= $segment} {
        return [list $loads]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -integer -index $axis $places]
    set half [expr {[llength $sorted] / 2}]
    list [lmap p [lrange $sorted 0 $half-1] {lindex $p 2}] [lmap p [lrange $sorted $half end] {lindex $p 2}]
}

# Single-size gates rebuilt in two cells
# a222oi_1 comes in one size only; its table gives 0.42 ns at 3.3 fF and
# 0.67 ns at 8.4 fF at ss. In run p's first pass the small buffer put
# beside fourteen of them was legalized 7 to 26 um away in the packed
# output packer, and they still drove 5 to 9.5 fF at 0.50 to 0.72 ns.
# The same function, Y = !(A1 A2 + B1 B2 + C1 C2), is built as
# a21oi(C1, C2, a22o(A1, A2, B1, B2)), whose output stage has sizes.
# Each entry: first cell and its pins from the gate's pins, its output
# pin, then the second cell with its pins, the first cell's output
# taking the last input, and the output pin.
set ::two_cell_forms [dict create \
    sky130_fd_sc_hd__a222oi_1 [list \
        sky130_fd_sc_hd__a22o_2  {A1 A1 A2 A2 B1 B1 B2 B2} X \
        sky130_fd_sc_hd__a21oi_2 {A1 C1 A2 C2} B1 {Y Y}]]
set ::rebuild_count 0

proc rebuild_in_two {cell} {
    global block
    set master [get_property $cell ref_name]
    lassign [dict get $::two_cell_forms $master] first first_pins first_out second second_pins second_in second_out
    set nets [dict create]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_property $pin lib_pin_name] $net
        }
    }
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    delete_instance $cell
    while {[$block findInst eco_slew_rebuilt_${::rebuild_count}_a] ne "NULL"} {
        incr ::rebuild_count
    }
    set name_a eco_slew_rebuilt_${::rebuild_count}_a
    set name_b eco_slew_rebuilt_${::rebuild_count}_b
    set middle eco_slew_rebuilt_${::rebuild_count}_net
    make_instance $name_a [lindex [get_lib_cells */$first] 0]
    make_instance $name_b [lindex [get_lib_cells */$second] 0]
    set middle [make_net $middle]
    foreach {port from} $first_pins {
        connect_pin [dict get $nets $from] $name_a/$port
    }
    connect_pin $middle $name_a/$first_out
    foreach {port from} $second_pins {
        connect_pin [dict get $nets $from] $name_b/$port
    }
    connect_pin $middle $name_b/$second_in
    lassign $second_out port from
    connect_pin [dict get $nets $from] $name_b/$port
    foreach name [list $name_a $name_b] {
        set new [$block findInst $name]
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        if {$group ne "NULL"} {
            $group addInst $new
        }
    }
}

# Drivers ahead of an upsized gate
# A larger gate has larger inputs, and in run q each pass found a few of
# the gates that drive them over the limit (11 pins after the second
# pass, 13 after the third, 2 after the fourth: an o21ai_0 went from
# under 0.3 ns to 0.663 ns when its load took the next size). Each
# driver's slew is scaled by its net's capacitance with the added input
# capacitance over that without, and a driver that would go over the
# repair limit takes its next size in the same edit, once.
proc port_capacitance {master port} {
    set most 0.0
    foreach lib_pin [get_lib_pins -quiet */$master/$port] {
        set most [expr {max($most, [get_property $lib_pin capacitance])}]
    }
    return $most
}

proc drivers_ahead {upsizes limit} {
    set taken [dict create]
    foreach entry $upsizes {
        dict set taken [get_full_name [lindex $entry 0]] 1
    }
    set ahead {}
    foreach entry $upsizes {
        lassign $entry cell larger
        set master [get_property $cell ref_name]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            set added [expr {[port_capacitance $larger $port] - [port_capacitance $master $port]}]
            set net [get_nets -quiet -of_objects $pin]
            if {$added <= 0 || $net eq ""} {
                continue
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || [llength [get_property $driver clocks]] > 0} {
                continue
            }
            set load [expr {[$net capacitance [sta::find_scene ss] max] * 1e12}]
            set slew [get_property $driver slew_max]
            if {$load <= 0 || $slew * ($load + $added) / $load <= $limit} {
                continue
            }
            set source [get_cells -of_objects $driver]
            set source_master [get_property $source ref_name]
            if {[dict exists $taken [get_full_name $source]] || [string match *__dly* $source_master] ||
                [string match *sram* $source_master]} {
                continue
            }
            set next [next_size $source_master]
            if {$next ne ""} {
                dict set taken [get_full_name $source] 1
                lappend ahead [list $source $next]
                lappend ::edits [list ahead [get_full_name $net] [get_full_name $driver] $source_master $next \
                    [format %.3f $slew] [format %.3f [expr {$slew * ($load + $added) / $load}]]]
            }
        }
    }
    return $ahead
}

proc repair_slow_nets {limit} {
    global block dbu segment edits
    set pins [slow_pins $limit]
    set nets [dict create]
    set skipped 0
    dict for {name slew} $pins {
        set pin [find_pin $name]
        if {$pin eq ""} {
            flow_note "slow pin $name is not in the timer"
            incr skipped
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            incr skipped
            continue
        }
        set net_name [get_full_name $net]
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name {}
        }
        if {[get_property $pin direction] eq "input"} {
            dict lappend nets $net_name $pin
        }
    }
    set chains 0
    set upsized 0
    set isolated 0
    set upsizes {}
    set rebuilds {}
    set rebuilt 0
    dict for {net_name loads} $nets {
        set net [get_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            flow_note "slow net $net_name has no single driving pin"
            incr skipped
            continue
        }
        if {[llength [get_property $driver clocks]] > 0} {
            flow_note "slow net $net_name is a clock net, left to the tree"
            incr skipped
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match *sram* $master]} {
            flow_note "slow net $net_name is driven by a macro"
            incr skipped
            continue
        }
        set all_loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            set loads $all_loads
        }
        set start [pin_location $block $driver]
        set reach 0
        foreach pin $loads {
            set reach [expr {max($reach, [distance $start [pin_location $block $pin]])}]
        }
        if {$reach > $segment} {
            foreach group [split_loads $loads] {
                incr chains [buffer_chain $net $driver $group]
            }
            continue
        }
        set larger [expr {[string match *__dly* $master] ? "" : [next_size $master]}]
        if {$larger ne ""} {
            lappend upsizes [list $cell $larger]
            lappend edits [list upsize $net_name [get_full_name $driver] $master $larger]
            incr upsized
            continue
        }
        # A gate that comes in one size and has a stronger form of two
        # cells is rebuilt in that form
        if {[dict exists $::two_cell_forms $master]} {
            lappend rebuilds $cell
            lappend edits [list rebuild $net_name [get_full_name $driver] $master]
            incr rebuilt
            continue
        }
        # The driver has no larger size: a buffer beside it takes every load
        set capacitance [expr {[$net capacitance [sta::find_scene ss] max] * 1e15}]
        set buffer $::env(SLEW_ECO_SMALL_BUFFER)
        if {$capacitance > $::env(SLEW_ECO_SMALL_LOAD)} {
            set buffer $::env(SLEW_ECO_BUFFER)
        }
        set x [expr {[lindex $start 0] / $dbu}]
        set y [expr {[lindex $start 1] / $dbu}]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $all_loads -location [list $x $y] \
            -buffer_name $::slew_buffer_prefix -net_name ${::slew_buffer_prefix}net_
        place_driver_of [lindex $all_loads 0] $x $y
        lappend edits [list isolate $net_name [get_full_name $driver] $master [format %.1f $capacitance] $buffer]
        incr isolated
    }
    set ahead [drivers_ahead $upsizes $limit]
    lappend upsizes {*}$ahead
    # Upsizing after every insertion and the moves after that, since a
    # resizer command after either would legalize the whole placement
    foreach entry $upsizes {
        lassign $entry cell larger
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    }
    foreach cell $rebuilds {
        rebuild_in_two $cell
    }
    apply_moves
    flow_note [format "%-34s %12d" "slow nets" [dict size $nets]]
    flow_note [format "%-34s %12d" "buffers in chains" $chains]
    flow_note [format "%-34s %12d" "drivers upsized" $upsized]
    flow_note [format "%-34s %12d" "drivers given a buffer" $isolated]
    flow_note [format "%-34s %12d" "gates rebuilt in two cells" $rebuilt]
    flow_note [format "%-34s %12d" "drivers ahead upsized" [llength $ahead]]
    flow_note [format "%-34s %12d" "slow nets left alone" $skipped]
    list [expr {$chains + $isolated + 2 * $rebuilt}] [expr {$upsized + $rebuilt + [llength $ahead]}] $skipped
}

# ==============================================================
#  Registers' clock pins over the clock slew limit at tt
# ==============================================================

# Sign-off limits the slew at registers' clock pins to 150 ps at the
# typical corner (SLEW_ECO_CLOCK_LIMIT). In run w one leaf net of
# clk_core below tap 11, a clkbuf_16 driving ten registers spread over
# 430 by 220 um of the read path, gave 202 ps at tt on the view SPEF,
# and sign-off's clocks check failed on its nine registers. Such a net
# is split without a further stage: a copy of its driver, on the same
# input net, drives the half of its loads farther from the driver and
# stands at their centre, so the sense and the stage count stay and
# both halves see a shorter wire. The limit is lowered by the round's
# margin.
set clock_limit [expr {$::env(SLEW_ECO_CLOCK_LIMIT) * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0)}]

# Returns a dict of each net (its database object) that drives a
# register clock pin over the limit at tt, with its worst such slew.
# The slews are read from each clock pin's vertices at the tt scene
# (a -clock_path transition limit did not reach the registers' clock
# pins in report_check_types).
proc slow_clock_nets {limit} {
    set scenes [list [sta::find_scene tt]]
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
        set worst 0.0
        foreach vertex [$pin vertices] {
            foreach transition {rise fall} {
                set slew [$vertex slew_scenes_string $transition $scenes max 0 4]
                if {![string is double -strict $slew]} {
                    error "slew of [get_full_name $pin] at tt reads '$slew'"
                }
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $nets $net] || [dict get $nets $net] < $worst} {
                dict set nets $net $worst
            }
        }
    }
    return $nets
}

set ::clone_count 0
proc clone_clock_driver {net slew} {
    global block edits
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $driver] != 1 || [llength [$net getBTerms]] > 0} {
        error "clock net [$net getName] has [llength $driver] drivers and [llength [$net getBTerms]] ports"
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "driver [$cell getName] of clock net [$net getName] is not a buffer or an inverter"
    }
    lassign [$driver getAvgXY] found dx dy
    if {[llength $loads] < 2} {
        flow_note "clock net [$net getName] ([format %.3f $slew] ns) has one load, left alone"
        return 0
    }
    # Halves along the longer side of the loads' box; the half whose
    # centre lies farther from the driver goes to the copy
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set centres {}
    foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach load $group {
            set sx [expr {$sx + [lindex $load 1]}]
            set sy [expr {$sy + [lindex $load 2]}]
        }
        lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set far [expr {hypot([lindex $centres 0 0] - $dx, [lindex $centres 0 1] - $dy)
                   > hypot([lindex $centres 1 0] - $dx, [lindex $centres 1 1] - $dy) ? 0 : 1}]
    while {[$block findInst eco_slew_clock_copy_$::clone_count] ne "NULL"} {
        incr ::clone_count
    }
    set name eco_slew_clock_copy_$::clone_count
    set copy [odb::dbInst_create $block [$cell getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType [$net getSigType]
    [$copy findITerm [[$inputs getMTerm] getName]] connect [$inputs getNet]
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach load [lindex $groups $far] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $new_net
    }
    $copy setLocation [expr {round([lindex $centres $far 0])}] [expr {round([lindex $centres $far 1])}]
    $copy setPlacementStatus PLACED
    lappend edits [list clone [$net getName] [$cell getName] [[$cell getMaster] getName] [format %.3f $slew] $name [llength [lindex $groups $far]]]
    return 1
}

proc repair_clock_nets {limit} {
    set cloned 0
    dict for {net slew} [slow_clock_nets $limit] {
        incr cloned [clone_clock_driver $net $slew]
    }
    flow_note [format "%-34s %12d" "clock drivers copied" $cloned]
    return $cloned
}

# ==============================================================
#  A new session after a router error
# ==============================================================

# When the detailed router stops on a pin without an access point
# (DRT-1231), the database has lost its signal wires (route_changed in
# flow/eco.tcl). So the database is written before each route of the
# round (save_before_route), and on a stop route_in_new_session writes
# the round's state with the stopped pins and ends the session with
# status 75, on which the make target starts a new session with
# ECO_RESUME set: it loads that database and the state, lets the
# stopped pins' nets lose their wires, and routes the pass's nets again
# with a router of its own. In run u's first pass a route in a new
# session from the same database stopped on the same pin at the same
# iteration, and with that pin's net unrouted on another reset pin of
# the read path, so each stop costs its net's wire and a new session,
# up to SLEW_ECO_ROUTE_RESTARTS.
set resume_variables {passes added resized rerouted buffered upsized diodes
    antenna_nets antenna_before over over_before database edits slack_before
    more_added more_resized more_rerouted ::route_restarts ::stopped_pins
    ::diode_count ::rebuild_count ::split_count ::clone_count clock_over
    clock_over_before cloned}
set ::route_restarts 0
set ::stopped_pins {}

proc save_before_route {} {
    global flow_dir
    write_db $flow_dir/$::env(ECO_OUTPUT)_resume.odb
}

proc route_in_new_session {pins} {
    global flow_dir resume_variables
    incr ::route_restarts
    if {$::route_restarts > $::env(SLEW_ECO_ROUTE_RESTARTS)} {
        error "the detailed router stopped on pins without an access point in $::env(SLEW_ECO_ROUTE_RESTARTS) new sessions ([join $pins])"
    }
    set ::stopped_pins $pins
    set file [open $flow_dir/$::env(ECO_OUTPUT)_resume.tcl w]
    foreach name $resume_variables {
        upvar #0 [string trimleft $name :] value
        puts $file [list set [string trimleft $name :] $value]
    }
    close $file
    flow_note "route stopped on [join $pins]; it continues in a new session ($::route_restarts of $::env(SLEW_ECO_ROUTE_RESTARTS))"
    exit 75
}

# ==============================================================
#  Passes
# ==============================================================

set edits {}
set over_before [over_limit]
flow_note [format "%-34s %12d" "pins over slew at ss, before" $over_before]
set clock_over_before [dict size [slow_clock_nets $clock_limit]]
flow_note [format "%-34s %12d" "clock nets over slew at tt, before" $clock_over_before]
set clock_over $clock_over_before
set cloned 0
# (a new session keeps the first session's report and count)
set antenna_before 0
if {![info exists ::env(ECO_RESUME)]} {
    set antenna_before [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna_before.rpt]
}
set passes 0
set added 0
set resized 0
set rerouted 0
set buffered 0
set upsized 0
set diodes 0
set antenna_nets $antenna_before
set over $over_before
set database $::env(ECO_INPUT)
set resumed [info exists ::env(ECO_RESUME)]

# Setup at ss on the extracted wires
# The buffers and sizes of a pass can cost a port-budget path its slack
# (run y: dma_ready to the output packer, +0.094 to -0.047 ns at ss after
# pass 1), so a pass also repairs setup, and the round goes on while
# setup at ss is short.
proc setup_short {} {
    expr {[sta::worst_slack_scene [sta::find_scene ss] max] < 0}
}
set short [setup_short]
if {$resumed} {
    set file $flow_dir/$::env(ECO_OUTPUT)_resume.tcl
    if {![file exists $file]} {
        error "ECO_RESUME is set and $file is missing"
    }
    source $file
    flow_note "pass $passes continues in a new session after $::route_restarts router stops"
    lose_wires $::stopped_pins "new session $::route_restarts"
}
while {$resumed || ($passes < $::env(SLEW_ECO_PASSES) && ($over > 0 || $antenna_nets > 0 || $clock_over > 0 || $short))} {
    if {!$resumed} {
        incr passes
        begin_edit
        # Setup and hold first, on the wires as extracted: the resizer's
        # commands stop after a cell is replaced (EST-0104), so the
        # upsizing comes later
        repair_setup
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
        lassign [repair_slow_nets $limit] more_buffered more_upsized skipped
        incr buffered $more_buffered
        incr upsized $more_upsized
        if {$clock_over > 0} {
            incr cloned [repair_clock_nets $clock_limit]
        }
        if {$antenna_nets > 0} {
            incr diodes [add_diodes $report_dir/$::env(ECO_OUTPUT)_antenna[expr {$passes == 1 ? "_before" : ""}].rpt]
        }
        lassign [place_edit] more_added more_resized more_rerouted
    }
    set resumed 0
    route_changed $route_options
    incr added $more_added
    incr resized $more_resized
    incr rerouted $more_rerouted
    set antenna_nets [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antenna.rpt]
    set database $::env(ECO_OUTPUT)_pass$passes
    write_db $flow_dir/$database.odb
    extract_corners $database $eco_dir/$database
    set over [over_limit]
    set short [setup_short]
    flow_note [slack_line "pass $passes ($mode)"]
    flow_note [format "%-34s %12d" "pins over slew at ss, pass $passes" $over]
    set clock_over [dict size [slow_clock_nets $clock_limit]]
    flow_note [format "%-34s %12d" "clock nets over slew at tt, pass $passes" $clock_over]
    flow_note [format "%-34s %12d" "nets breaking antenna rules" $antenna_nets]
}
set drc_count [expr {$passes > 0 ? [drt::detailed_route_num_drvs] : 0}]
write_db $flow_dir/$::env(ECO_OUTPUT).odb

# ==============================================================
#  Reports
# ==============================================================

set slack_after [slack_line "after ($mode)"]
set capacitance_after [sta::max_capacitance_violation_count]
set summary [open $report_dir/$::env(ECO_OUTPUT).rpt w]
puts $summary [format "%-24s %9s %9s %9s %9s %9s %9s" "worst slack (ns)" "setup ss" "setup tt" "setup ff" "hold ss" "hold tt" "hold ff"]
puts $summary $slack_before
puts $summary $slack_after
puts $summary ""
puts $summary [format "%-34s %12.3f" "slew limit at ss (ns)" $::slew_limit]
puts $summary [format "%-34s %12.3f" "repaired above (ns)" $limit]
puts $summary [format "%-34s %12d" "pins over slew at ss, before" $over_before]
puts $summary [format "%-34s %12d" "passes" $passes]
puts $summary [format "%-34s %12d" "buffers added" $buffered]
puts $summary [format "%-34s %12d" "drivers upsized" $upsized]
puts $summary [format "%-34s %12d" "diodes added" $diodes]
puts $summary [format "%-34s %12d" "cells added" $added]
puts $summary [format "%-34s %12d" "nets routed again" $rerouted]
puts $summary [format "%-34s %12d" "pins over slew at ss, after" $over]
puts $summary [format "%-34s %12d" "pins over capacitance, after" $capacitance_after]
puts $summary [format "%-34s %12.3f" "clock slew limit at tt (ns)" $::env(SLEW_ECO_CLOCK_LIMIT)]
puts $summary [format "%-34s %12d" "clock nets over it, before" $clock_over_before]
puts $summary [format "%-34s %12d" "clock drivers copied" $cloned]
puts $summary [format "%-34s %12d" "clock nets over it, after" $clock_over]
puts $summary [format "%-34s %12d" "nets breaking antenna rules" $antenna_nets]
puts $summary [format "%-34s %12d" "router DRC violations" $drc_count]
close $summary

set file [open $report_dir/$::env(ECO_OUTPUT).rpt]
foreach line [split [string trimright [read $file]] \n] {
    flow_note $line
}
close $file

set file [open $report_dir/$::env(ECO_OUTPUT)_edits.rpt w]
puts $file "# repair net driver ... (chain: loads, way um, round or direct, buffers; upsize: from, to; isolate: master, fF, buffer)"
foreach edit $edits {
    puts $file [join $edit "  "]
}
close $file

unset_case_analysis $test_ports
report_check_types -max_slew -max_capacitance -violators -corner ss -digits 3 > $report_dir/$::env(ECO_OUTPUT)_electrical.rpt
set_case_analysis 0 $test_ports
report_checks -path_delay max -corner ss -group_path_count 3 -digits 3 > $report_dir/$::env(ECO_OUTPUT)_timing.rpt

if {$drc_count > 0} {
    error "$drc_count router DRC violations after the slew round"
}
