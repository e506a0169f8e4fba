# ==============================================================
#  trunk.tcl | clock spines, taps and delay balancing
# ==============================================================

# Cell creation
proc add_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name not found"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $::head_inputs} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Buffer ahead of one input pin, placed beside its cell
proc buffer_before {iterm master_name name} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    set buffer [add_cell $master_name $name $x $y]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $iterm disconnect
    [input_iterm_of_master $buffer] connect $net
    [output_iterm $buffer] connect $new_net
    $iterm connect $new_net
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $buffer
    }
    return $buffer
}

proc input_iterm_of_master {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            return $iterm
        }
    }
    error "[$inst getName] has no input A"
}

# ==============================================================
#  Clock sense
# ==============================================================

# Inversions from the clock's root net to each tree net, kept as the
# tree is built so that every tap, gate and mux is given its sense
set ::net_parity [dict create]

proc inverting {master_name} {
    regexp {__(clk)?inv} $master_name
}

proc net_parity {net} {
    set name [$net getName]
    if {![dict exists $::net_parity $name]} {
        error "clock net $name has no recorded sense"
    }
    dict get $::net_parity $name
}

# One repeater stage: a cell at x y driven by from_net, and its new net
proc add_stage {master_name name x y from_net} {
    set block [ord::get_db_block]
    set inst [add_cell $master_name $name $x $y]
    [input_iterm_of_master $inst] connect $from_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [output_iterm $inst] connect $net
    dict set ::net_parity ${name}_net [expr {([net_parity $from_net] + [inverting $master_name]) % 2}]
    return $net
}

# A clock gate or mux input joins a tree net, through an inverter of
# its own where the net carries the clock inverted
proc join_with_sense {iterm net name} {
    if {[net_parity $net] == 0} {
        $iterm connect $net
        return
    }
    lassign [[$iterm getInst] getLocation] x y
    set sense_net [add_stage $::env(CTS_GATE_INVERTER) $name $x $y $net]
    if {[[$iterm getInst] getGroup] ne "NULL"} {
        [[$iterm getInst] getGroup] addInst [[$sense_net getFirstOutput] getInst]
    }
    $iterm connect $sense_net
}

# ==============================================================
#  Spine with taps
# ==============================================================

# The sinks of a clock net are grouped in bins of the tap width by
# x, by row zone (south, band, north) and by kind (macro or cell), so
# that each bin can be balanced alone. Each bin gets a tap on a chain of
# clkinv_16 repeaters that runs from a root inverter at the net's driver
# along its zone's corridor (zone_ys: south channel, center band, north
# channel). Bins beside the macro block keep their tap at their own
# centre. Clock gates and clock muxes hang on the chain directly, one
# stage ahead of the taps, since each is itself a stage.
#
# A zone whose loads reach past one tap stage gets two chains. The far
# chain runs in long stages without taps to the last tap stage, which
# carries the far bins, and the near chain carries every other load in
# tap stages. A clkinv_16 input would load a tap stage five times as
# much as a clkbuf_16 input, so taps are clkbuf_16 on nets with the
# clock's sense and clkinv_4 on inverted nets. Returns the tap nets, the
# output nets of the gates and muxes, and the spine nets.
proc build_spine {net_name prefix zone_ys band_y0 band_y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "clock net $net_name not found"
    }

    # Past a port's input buffer
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {__(buf|clkbuf|clkdlybuf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} {
        set net [[output_iterm [lindex $loads 0]] getNet]
    }
    dict set ::net_parity [$net getName] 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set driver_x [expr {min(max([$box xMin], [lindex $::core_box 0]), [lindex $::core_box 2])}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    set tap_width [expr {$::env(CTS_TAP_WIDTH) * $dbu}]
    set bins [dict create]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set zone [nearest_corridor $y $zone_ys]
        if {[regexp {dlclkp|mux2} [[$inst getMaster] getName]]} {
            $iterm disconnect
            lappend loads [list gate $x $zone $iterm]
            continue
        }
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
        dict lappend bins [list [expr {int($x / $tap_width)}] $zone $kind] [list $iterm $x $y]
    }

    # Bins, each with the point where its tap will stand
    set index 0
    foreach key [lsort -dictionary [dict keys $bins]] {
        set zone [lindex $key 1]
        set members [dict get $bins $key]
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
            [lindex $member 0] disconnect
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [lindex $zone_ys $zone]
        if {$x < $::macro_block_x0 || $x > $::macro_block_x1} {
            set y [expr {$sum_y / [llength $members]}]
        }
        lappend loads [list tap $x $zone [list $index $y $members]]
        incr index
    }

    # Root inverter at the driver, then the chains of each zone
    set root_net [add_stage $::env(CTS_SPINE_CELL) ${prefix}_spine_root $driver_x $driver_y $net]
    set spine_nets [list $root_net]
    set tap_nets {}
    set chains {}

    # Gates between the driver and the macro block (the lane clock
    # gates) hang on a stage of their own from the root, one a zone, so
    # that they see the clock's sense and the spine's first tap stage
    # does not also carry their wires.
    set gate_loads [lsearch -all -inline -index 0 $loads gate]
    set spine_loads {}
    set side_gates [dict create]
    foreach load $loads {
        lassign $load type x zone
        if {$type eq "gate" && (($driver_x > $::macro_block_x1 && $x > $::macro_block_x1)
                || ($driver_x < $::macro_block_x0 && $x < $::macro_block_x0))} {
            dict lappend side_gates $zone $load
        } else {
            lappend spine_loads $load
        }
    }
    dict for {zone members} $side_gates {
        set stage_net [add_stage $::env(CTS_SPINE_CELL) ${prefix}_gates_$zone $driver_x $driver_y $root_net]
        lappend spine_nets $stage_net
        foreach load $members {
            set iterm [lindex $load 3]
            join_with_sense $iterm $stage_net ${prefix}_sense_[[$iterm getInst] getId]
        }
        lappend chains "$zone: [llength $members] gates"
    }
    set loads $spine_loads
    set tap_span [expr {$::env(CTS_TAP_SPACING) * $dbu}]
    set far_span [expr {$::env(CTS_SPINE_SPACING) * $dbu}]
    foreach zone {0 1 2} {
        set zone_loads [lsearch -all -inline -index 2 $loads $zone]
        if {[llength $zone_loads] == 0} {
            continue
        }
        # A load's distance along the chain: up or down to the corridor,
        # then along it
        set zone_y [lindex $zone_ys $zone]
        set rise [expr {abs($zone_y - $driver_y)}]
        set reach 0
        set far_x $driver_x
        set placed {}
        foreach load $zone_loads {
            set along [load_along $load $rise $driver_x $zone_y]
            lappend placed [list $along $load]
            if {$along > $reach} {
                set reach $along
                set far_x [lindex $load 1]
            }
        }
        set direction [expr {$far_x < $driver_x ? -1 : 1}]

        # Far chain: long stages to the last tap stage, all of one
        # length where that length may carry taps
        set express [expr {int(ceil(max(0.0, $reach - $tap_span) / double($far_span)))}]
        set stage_length [expr {$reach / double($express + 1)}]
        if {$stage_length <= $tap_span} {
            set near_reach [expr {$reach - $stage_length}]
        } else {
            set near_reach [expr {$reach - $tap_span}]
            set stage_length [expr {$near_reach / double($express)}]
        }
        set stages {}
        for {set i 0} {$i < $express} {incr i} {
            lappend stages [expr {$i * $stage_length}] far
        }
        lappend stages [expr {max(0.0, $near_reach)}] last
        set far_nets {}
        set previous $root_net
        set i 0
        foreach {along kind} $stages {
            lassign [chain_point $along $rise $driver_x $driver_y $zone_y $direction] x y
            set previous [add_stage $::env(CTS_SPINE_CELL) ${prefix}_spine_${zone}_$i $x $y $previous]
            lappend spine_nets $previous
            lappend far_nets [list $along $previous]
            incr i
        }

        # Near chain: tap stages up to the last near load
        set near_loads {}
        set far_loads {}
        foreach entry $placed {
            lassign $entry along load
            if {$along >= $near_reach} {
                lappend far_loads [list $along $load]
            } else {
                lappend near_loads [list $along $load]
            }
        }
        set near_nets {}
        if {[llength $near_loads]} {
            set last 0
            foreach entry $near_loads {
                set last [expr {max($last, [lindex $entry 0])}]
            }
            set segments [expr {max(1, int(ceil($last / double($tap_span))))}]
            set share [expr {$last / double($segments)}]
            set previous $root_net
            for {set j 0} {$j < $segments} {incr j} {
                lassign [chain_point [expr {$j * $share}] $rise $driver_x $driver_y $zone_y $direction] x y
                set previous [add_stage $::env(CTS_SPINE_CELL) ${prefix}_spine_${zone}_near_$j $x $y $previous]
                lappend spine_nets $previous
                lappend near_nets [list [expr {$j * $share}] $previous]
            }
        }

        # Each load joins the stage that spans it
        foreach entry [concat $near_loads $far_loads] {
            lassign $entry along load
            set chain [expr {$along >= $near_reach ? $far_nets : $near_nets}]
            set stage_net [lindex $chain 0 1]
            foreach stage $chain {
                if {[lindex $stage 0] <= $along} {
                    set stage_net [lindex $stage 1]
                }
            }
            lassign $load type x load_zone detail
            if {$type eq "gate"} {
                join_with_sense $detail $stage_net ${prefix}_sense_[[$detail getInst] getId]
                continue
            }
            lassign $detail tap_index tap_y members
            set cell [expr {[net_parity $stage_net] ? $::env(CTS_TAP_INVERTER) : $::env(CTS_TAP_BUFFER)}]
            set tap_net [add_stage $cell ${prefix}_tap_$tap_index $x $tap_y $stage_net]
            foreach member $members {
                [lindex $member 0] connect $tap_net
            }
            lappend tap_nets [$tap_net getName]
        }
        lappend chains "$zone: [expr {[llength $stages] / 2}] far, [llength $near_nets] near"
    }

    set gate_nets {}
    foreach load $gate_loads {
        set gclk [[output_iterm [[lindex $load 3] getInst]] getNet]
        lappend gate_nets [$gclk getName]
    }
    flow_note [format "%-34s %12s" "spine of $net_name" "[join $chains {; }], [llength $tap_nets] taps, [llength $gate_nets] gates"]
    return [list $tap_nets $gate_nets [lmap spine_net $spine_nets {$spine_net getName}]]
}

# Zone of a load: the corridor nearest to it
# A macro clock pin on the band side of its macro lies just inside the
# macro row, and a tap on the outer channel would drive 480 um to it.
proc nearest_corridor {y zone_ys} {
    set best 0
    foreach zone {0 1 2} {
        if {abs($y - [lindex $zone_ys $zone]) < abs($y - [lindex $zone_ys $best])} {
            set best $zone
        }
    }
    return $best
}

# Wire from the driver to a load along its chain: up or down to the
# corridor, along it, and out to a load that stands off it
proc load_along {load rise driver_x zone_y} {
    lassign $load type x zone detail
    if {$type eq "gate"} {
        lassign [[$detail getInst] getLocation] -> y
    } else {
        set y [lindex $detail 1]
    }
    expr {$rise + abs($x - $driver_x) + abs($y - $zone_y)}
}

# Point along a chain: up or down from the driver to the corridor, then along it
proc chain_point {along rise driver_x driver_y zone_y direction} {
    if {$along <= $rise} {
        return [list $driver_x [expr {$driver_y + ($zone_y > $driver_y ? 1 : -1) * $along}]]
    }
    list [expr {$driver_x + $direction * ($along - $rise)}] $zone_y
}

# Copy of a trunk for the loads at its near end
# The chain has as many repeaters, of the same cell, as the trunk from
# from_net to the far load, so the loads get the trunk's sense, and the
# same length of wire: it runs out along y for half its length and
# back. Loads on it then see the trunk's delay at every corner, which
# delay cells would not track.
proc trunk_copy {from_net stages length prefix y loads} {
    set block [ord::get_db_block]
    set previous [$block findNet $from_net]
    set nets {}
    set cells {}
    for {set i 0} {$i < $stages} {incr i} {
        set previous [add_stage $::env(CTS_SPINE_CELL) ${prefix}_$i 0 $y $previous]
        lappend nets [$previous getName]
        lappend cells [[$previous getFirstOutput] getInst]
    }
    out_and_back $cells [$block findNet $from_net] $length $y
    foreach iterm $loads {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        join_with_sense $iterm $previous ${prefix}_sense_[[$iterm getInst] getId]
    }
    flow_note [format "%-34s %12s" "$prefix from $from_net" "$stages stages over [expr {round($length / 1000.0)}] um"]
    return $nets
}

# Cells of a chain laid out and back along y from the driver of a net,
# toward the middle of the core, over length
proc out_and_back {cells from_net length y} {
    lassign [[[$from_net getFirstOutput] getInst] getLocation] driver_x
    set direction [expr {$driver_x > ([lindex $::core_box 0] + [lindex $::core_box 2]) / 2 ? -1 : 1}]
    set step [expr {$length / double([llength $cells])}]
    set i 0
    foreach inst $cells {
        set along [expr {min($i * $step, $length - $i * $step)}]
        $inst setLocation [expr {round($driver_x + $direction * $along)}] [expr {round($y)}]
        incr i
    }
}

# Delay stages after a cell's output, ahead of everything it drives
proc delay_after {inst count master prefix} {
    set block [ord::get_db_block]
    set output [output_iterm $inst]
    set net [$output getNet]
    lassign [$inst getLocation] x y
    $output disconnect
    set previous_output $output
    for {set i 0} {$i < $count} {incr i} {
        set buffer [add_cell $master ${prefix}_$i $x $y]
        set stage_net [odb::dbNet_create $block ${prefix}_${i}_net]
        $stage_net setSigType CLOCK
        $previous_output connect $stage_net
        [input_iterm_of_master $buffer] connect $stage_net
        set previous_output [output_iterm $buffer]
    }
    $previous_output connect $net
}

# ==============================================================
#  Arrivals
# ==============================================================

# Latest arrival of a clock's rising edge at a pin in one corner (s),
# or "" where the clock does not reach it
proc clock_arrival {pin clock corner} {
    set best ""
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner name]} {
                continue
            }
            if {$name ne $clock || $path_corner ne $corner} {
                continue
            }
            set time [$path arrival]
            if {$best eq "" || $time > $best} {
                set best $time
            }
        }
        $paths finish
    }
    return $best
}

# Register clock pins and macro clock pins
proc clock_sinks {} {
    set block [ord::get_db_block]
    set sinks [sta::all_registers -clock_pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# Heads of a spine's domain: its taps, and for clk_core the lane clock gates
proc tree_heads {prefix} {
    set heads [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "${prefix}_tap_*" $name] || ([string match "*dlclkp*" [[$inst getMaster] getName]] \
                && [regexp {^lane} $name] && $prefix eq "core_clock")} {
            dict set heads $name 1
        }
    }
    return $heads
}

# The head of a sink: the tap buffer or gate that it hangs on, found
# by walking up the tree's drivers until a cell named in heads
proc sink_head {pin heads} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $heads [$inst getName]]} {
            return [$inst getName]
        }
        set next "NULL"
        foreach name {A CLK} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# ==============================================================
#  Balancing
# ==============================================================

# The latest sink of every head is brought to a target, the latest
# head of its clock in the first pass, by delay buffers ahead of the
# head, in whole buffer stages rounded to the nearest stage. A stage
# costs more than its nominal delay where it is first on a loaded
# spine, so later passes keep the first pass's target and take a stage
# off a head that overshoots it, rather than raising every other head
# to the overshoot. Returns the number of stages added or removed and
# the target.
set ::delay_count 0
proc balance_heads {clock heads corner step_master {target ""}} {
    set latest [head_latest $clock $heads $corner]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $latest]]
    }
    set block [ord::get_db_block]
    set changed 0
    dict for {head time} $latest {
        set inst [$block findInst $head]
        set input [input_iterm $inst]
        set count [expr {int(round(($target - $time) / $::env(CTS_STEP_NS) / 1e-9))}]
        for {set i 0} {$i < $count} {incr i} {
            while {[$block findInst ${clock}_delay_$::delay_count] ne "NULL"} {
                incr ::delay_count
            }
            set buffer [buffer_before $input $step_master ${clock}_delay_$::delay_count]
            set input [input_iterm_of_master $buffer]
            incr ::delay_count
            incr changed
        }
        for {set i 0} {$i > $count} {incr i -1} {
            if {![remove_stage_before [input_iterm $inst] $clock]} {
                break
            }
            incr changed
        }
        flow_note [format "%-34s %12.3f ns, %+d delay stages" "head $head" [expr {$time * 1e9}] $count]
    }
    list $changed $target
}

# Latest arrival of a clock below each head at one corner (s)
proc head_latest {clock heads corner} {
    sta::worst_slack_cmd max
    set sinks [clock_sinks]
    set latest [dict create]
    set headless 0
    foreach pin $sinks {
        set head [sink_head $pin $heads]
        if {$head eq ""} {
            incr headless
            continue
        }
        set time [clock_arrival $pin $clock $corner]
        if {$time eq ""} {
            continue
        }
        if {![dict exists $latest $head] || $time > [dict get $latest $head]} {
            dict set latest $head $time
        }
    }
    if {[dict size $latest] == 0} {
        error "no sink of $clock hangs on a head ([llength $sinks] sinks, $headless without a head)"
    }
    return $latest
}

# The delay stage just ahead of a head's input taken out, where there is one
proc remove_stage_before {input clock} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp "^${clock}_delay_\\d+\$" [[$driver getInst] getName]]} {
        return 0
    }
    set buffer [$driver getInst]
    set upstream [[input_iterm_of_master $buffer] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    return 1
}
