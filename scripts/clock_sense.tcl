# ==============================================================
#  clock_sense.tcl | clock sense at every sink, from the database
# ==============================================================

# Role of a master on a clock network
proc clock_sense_kind {master} {
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {[regexp {__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $name]} {
        return buffer
    }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} {
        return inverter
    }
    if {[regexp {__s?dlclkp_\d+$} $name]} {
        return gate
    }
    if {[regexp {__mux2_\d+$} $name]} {
        return mux
    }
    return other
}

# ==============================================================
#  Walk from the clock ports
# ==============================================================

# Every pin that a port's clock reaches through buffers, inverters,
# clock gates (CLK to GCLK) and clock muxes (A0, A1 to X) is judged on
# the parity of the inverters ahead of it. Register and latch clock
# pins, macro clock pins, gate CLK pins and mux inputs must all see
# even parity. A pin's own polarity (CLK_N, GATE_N) belongs to its
# cell's function, so even parity is the rule for those too. A clock
# on any other pin of a cell that drives a load is a failure, since the
# walk cannot tell that cell's sense. Cells that drive nothing (antenna
# diodes, dummy loads) end the walk quietly.
#
# Returns {failures summary}. Each failure is {pin parity path reason},
# with the path as the cells passed from the port, first to last.
proc clock_sense_check {ports} {
    set block [ord::get_db_block]
    set failures {}
    set kinds [dict create]
    set judged [dict create]
    set passed [dict create]
    set inverting [dict create]
    set quiet [dict create]
    set failed [dict create]

    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend failures [list $port - {} "port or its net is missing"]
            continue
        }

        # A state is a net and the parity it is reached with; from
        # holds the state before it and the cell between them.
        set start [$bterm getNet]
        set queue [list [list $start 0 "[$start getId],0"]]
        set from [dict create "[$start getId],0" {}]
        set port_pins 0
        for {set index 0} {$index < [llength $queue]} {incr index} {
            lassign [lindex $queue $index] net parity key
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set master_name [$master getName]
                if {![dict exists $kinds $master_name]} {
                    dict set kinds $master_name [clock_sense_kind $master]
                }
                set kind [dict get $kinds $master_name]
                set pin [[$iterm getMTerm] getName]
                set pin_name "[string map {\\ {}} [$inst getName]]/$pin"

                # Sink, pass-through or neither
                set judge ""
                set through 0
                switch $kind {
                    buffer -
                    inverter {
                        set through [expr {$pin eq "A"}]
                    }
                    gate {
                        if {$pin eq "CLK"} {
                            set judge gate
                            set through 1
                        }
                    }
                    mux {
                        if {$pin in {A0 A1}} {
                            set judge mux
                            set through 1
                        }
                    }
                    macro {
                        if {[$iterm isClocked] || [regexp {^clk\d+$} $pin]} {
                            set judge macro
                        }
                    }
                    default {
                        if {[$iterm isClocked]} {
                            set judge register
                        }
                    }
                }

                if {$judge ne ""} {
                    dict set judged $pin_name $judge
                    incr port_pins
                    if {$parity && ![dict exists $failed $pin_name]} {
                        dict set failed $pin_name 1
                        lappend failures [list $pin_name 1 [clock_sense_path $from $key] "reached inverted"]
                    }
                }

                # Output nets with a load; the clock report's sessions give
                # open outputs an empty net of their own.
                set outputs {}
                foreach output [$inst getITerms] {
                    set output_net [$output getNet]
                    if {[$output isOutputSignal] && $output_net ne "NULL"
                            && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
                        lappend outputs $output_net
                    }
                }
                if {!$through} {
                    if {$judge eq "" && [llength $outputs] && ![dict exists $failed $pin_name]} {
                        dict set failed $pin_name 1
                        lappend failures [list $pin_name $parity [clock_sense_path $from $key] \
                            "clock on pin $pin of $master_name, which drives a load"]
                    } elseif {$judge eq "" && ![llength $outputs]} {
                        dict set quiet $pin_name 1
                    }
                    continue
                }

                # Next stage
                set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
                if {[llength $outputs]} {
                    dict set passed [$inst getName] 1
                    if {$kind eq "inverter"} {
                        dict set inverting [$inst getName] 1
                    }
                }
                foreach output_net $outputs {
                    set next_key "[$output_net getId],$next_parity"
                    if {![dict exists $from $next_key]} {
                        dict set from $next_key [list $key [$inst getName]]
                        lappend queue [list $output_net $next_parity $next_key]
                    }
                }
            }
        }
        if {$port_pins == 0} {
            lappend failures [list $port - {} "no sink reached from the port"]
        }
    }

    set count [dict create register 0 macro 0 gate 0 mux 0]
    foreach judge [dict values $judged] {
        dict incr count $judge
    }
    set summary [format "%d register, %d macro and %d gate clock pins, %d mux inputs from %d ports, through %d cells (%d inverting), %d loads that drive nothing" \
        [dict get $count register] [dict get $count macro] [dict get $count gate] [dict get $count mux] \
        [llength $ports] [dict size $passed] [dict size $inverting] [dict size $quiet]]
    return [list $failures $summary]
}

# Cells from the port to the net of one state
proc clock_sense_path {from key} {
    set path {}
    while {[dict get $from $key] ne ""} {
        lassign [dict get $from $key] key inst_name
        lappend path $inst_name
    }
    lreverse $path
}

# One failure as a line of text, with the inverting cells marked
proc clock_sense_text {failure} {
    lassign $failure pin parity path reason
    set block [ord::get_db_block]
    set cells {}
    foreach inst_name $path {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [clock_sense_kind [$inst getMaster]] eq "inverter"} {
            lappend cells "[string map {\\ {}} $inst_name] ([regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}])"
        } else {
            lappend cells [string map {\\ {}} $inst_name]
        }
    }
    set text "$pin: $reason"
    if {[llength $path]} {
        append text ", via [join $cells { > }]"
    }
    return $text
}
