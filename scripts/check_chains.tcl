# ==============================================================
#  check_chains.tcl | scan chains traced through a database
# ==============================================================

# CHAIN_DB=build/flow/5_place.odb openroad -exit -no_init scripts/check_chains.tcl

set chain_target 10
set balance      0.10

set failures 0

proc verdict {state name detail} {
    global failures
    puts [format "%-5s %-22s %s" $state $name $detail]
    if {$state ne "PASS"} {
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "CHECK CHAINS FAIL ($failures)"
        exit 1
    }
    puts "CHECK CHAINS PASS"
    exit 0
}

if {![info exists ::env(CHAIN_DB)] || ![file exists $::env(CHAIN_DB)]} {
    verdict FAIL database "set CHAIN_DB to a database that exists"
    finish
}
read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# Domain of a clock net, traced back to its tree's clock mux, and the
# number of inverters on the way
proc clock_source {net} {
    set roots {u_clk_core_mux clk_core u_clk_pix_mux clk_pix u_hclk_mux hclk}
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set source [$driver getInst]
        set unit [lindex [split [plain_name $source] .] 0]
        if {[dict exists $roots $unit]} {
            return [list [dict get $roots $unit] $inversions]
        }
        if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} [[$source getMaster] getName]]} {
            incr inversions
        }
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return [list none 0]
}

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
        return inverter
    }
    if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
        return buffer
    }
    if {[regexp {__dlxtn_} $master]} {
        return lockup
    }
    if {[regexp {__diode_\d+$} $master]} {
        return diode
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        return flop
    }
    return other
}

proc on_east_edge {bterm} {
    global die
    expr {[[$bterm getBBox] xMax] == [$die xMax]}
}

# Loads of a net, seen through buffers and inverters
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            # An antenna diode is no load: its pin only discharges the
            # gate's net. Antenna repair in routing and in the ECO may
            # place them on a net between synchronizer stages, and the
            # placed database, which has none, passed where the final
            # one failed.
            if {[cell_kind $inst] eq "diode"} {
                continue
            }
            if {[cell_kind $inst] in {buffer inverter}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads $inst
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [plain_name $bterm]
        }
    }
    return $loads
}

# ==============================================================
#  Scan flops, lockups and synchronizer stages
# ==============================================================

set flop_count 0
set lockup_count 0
foreach inst [$block getInsts] {
    switch [cell_kind $inst] {
        flop {
            incr flop_count
            set visits($inst) 0
            set clock($inst) [clock_source [[$inst findITerm CLK] getNet]]
            set domain($inst) [lindex $clock($inst) 0]
        }
        lockup {
            incr lockup_count
        }
    }
}

# A gdr_sync instance holds meta_reg, the first stage, and q_reg.
set first_stages 0
foreach inst [array names visits] {
    set name [$inst getName]
    if {[regexp {^(.*)\.meta_reg$} $name -> prefix]} {
        set second_stage($inst) [$block findInst $prefix.q_reg]
        incr first_stages
    }
}

# ==============================================================
#  Chains, traced back from scan_out
# ==============================================================

# Each step goes from a net to its driver: a buffer or inverter is
# passed, a lockup latch is noted and passed at D, a scan flop is
# taken and left at SCD, and scan_in ends the chain.
set total_lockups 0
set lengths {}
set rows {}
set chain_faults {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
        lappend chain_faults "chain $chain: scan_out\[$chain\] is missing or unconnected"
        lappend lengths 0
        lappend rows [list $chain - - 0 0 0 - 0 FAIL]
        continue
    }
    set net [$scan_out getNet]
    set elements {}
    set inversions 0
    set buffers 0
    set start "none"
    set faults {}
    set steps 0
    while {$net ne "NULL" && $steps <= $flop_count + 1000} {
        incr steps
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set start $bterm
                }
            }
            if {$start eq "none"} {
                lappend faults "net [plain_name $net] has no driver"
            }
            break
        }
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            buffer {
                incr buffers
                set net [[$inst findITerm A] getNet]
            }
            inverter {
                incr buffers
                incr inversions
                set net [[$inst findITerm A] getNet]
            }
            lockup {
                lappend elements [list lockup $inst $inversions]
                set inversions 0
                set net [[$inst findITerm D] getNet]
            }
            flop {
                if {[[$driver getMTerm] getName] ne "Q"} {
                    lappend faults "[plain_name $inst] drives the chain from [[$driver getMTerm] getName]"
                    break
                }
                lappend elements [list flop $inst $inversions]
                set inversions 0
                incr visits($inst)
                if {$visits($inst) > 1} {
                    lappend faults "[plain_name $inst] is reached twice"
                    break
                }
                set net [[$inst findITerm SCD] getNet]
            }
            default {
                lappend faults "[plain_name $inst] ([[$inst getMaster] getName]) drives the chain"
                break
            }
        }
    }
    set elements [lreverse $elements]

    # Ends at the east edge, on their own pair of ports
    if {$start eq "none"} {
        lappend faults "no scan_in reached"
        set start_name "-"
    } else {
        set start_name [plain_name $start]
        if {$start_name ne "scan_in\[$chain\]"} {
            lappend faults "starts at $start_name"
        }
        if {![on_east_edge $start]} {
            lappend faults "$start_name is not on the east edge"
        }
    }
    if {![on_east_edge $scan_out]} {
        lappend faults "scan_out\[$chain\] is not on the east edge"
    }

    # Each element carries the inverter count of the link that leaves
    # it; the link from scan_in is the one left over from the trace.
    if {$inversions % 2} {
        lappend faults "odd inverter count on the link from scan_in\[$chain\]"
    }

    # Lockups at changes of tree only, synchronizers whole
    set flops 0
    set lockups 0
    set domains {}
    set previous ""
    set pending_lockup ""
    foreach element $elements {
        lassign $element kind inst inverted
        if {$inverted % 2} {
            lappend faults "odd inverter count on the link after [plain_name $inst]"
        }
        if {$kind eq "lockup"} {
            incr lockups
            if {$previous eq "" || $pending_lockup ne ""} {
                lappend faults "lockup [plain_name $inst] follows no flop directly"
            } elseif {[clock_source [[$inst findITerm GATE_N] getNet]] ne $clock($previous)} {
                lappend faults "lockup [plain_name $inst] is not clocked like [plain_name $previous]"
            }
            set pending_lockup $inst
            continue
        }
        incr flops
        if {$domain($inst) eq "none"} {
            lappend faults "[plain_name $inst] has no clock domain"
        }
        if {[lindex $domains end] ne $domain($inst)} {
            lappend domains $domain($inst)
        }
        if {$previous ne ""} {
            set change [expr {$domain($previous) ne $domain($inst)}]
            if {$change && $pending_lockup eq ""} {
                lappend faults "no lockup from [plain_name $previous] to [plain_name $inst]"
            }
            if {!$change && $pending_lockup ne ""} {
                lappend faults "lockup [plain_name $pending_lockup] inside $domain($inst)"
            }
            if {[info exists second_stage($previous)] && $second_stage($previous) ne $inst} {
                lappend faults "first stage [plain_name $previous] is followed by [plain_name $inst]"
            }
        }
        set previous $inst
        set pending_lockup ""
    }
    if {$pending_lockup ne ""} {
        lappend faults "lockup [plain_name $pending_lockup] ends the chain"
    }
    if {$previous ne "" && [info exists second_stage($previous)]} {
        lappend faults "chain ends on first stage [plain_name $previous]"
    }
    if {$flops == 0} {
        lappend faults "no scan flop"
    }

    incr total_lockups $lockups
    lappend lengths $flops
    lappend rows [list $chain $start_name "scan_out\[$chain\]" $flops $lockups $buffers [join $domains ,] \
        [llength $faults] [expr {[llength $faults] ? "FAIL" : "PASS"}]]
    foreach fault $faults {
        lappend chain_faults "chain $chain: $fault"
    }
}

# ==============================================================
#  Table
# ==============================================================

puts [format "%-6s %-12s %-12s %7s %8s %8s  %-22s %7s  %s" chain from to flops lockups buffers domains faults result]
foreach row $rows {
    puts [format "%-6s %-12s %-12s %7s %8s %8s  %-22s %7s  %s" {*}$row]
}
foreach fault [lrange $chain_faults 0 19] {
    puts "      $fault"
}
if {[llength $chain_faults] > 20} {
    puts "      ... [expr {[llength $chain_faults] - 20}] more"
}
puts ""

# ==============================================================
#  Verdicts
# ==============================================================

set traced 0
foreach row $rows {
    if {[lindex $row end] eq "PASS"} {
        incr traced
    }
}
if {$traced == $chain_target} {
    verdict PASS chains "$chain_target chains from scan_in\[k\] to scan_out\[k\] on the east edge"
} else {
    verdict FAIL chains "[expr {$chain_target - $traced}] of $chain_target chains broken or faulty"
}

set missing {}
set repeated 0
foreach inst [array names visits] {
    if {$visits($inst) == 0} {
        lappend missing [plain_name $inst]
    } elseif {$visits($inst) > 1} {
        incr repeated
    }
}
if {[llength $missing] == 0 && $repeated == 0} {
    verdict PASS flops "each of $flop_count scan flops on exactly one chain"
} else {
    verdict FAIL flops "[llength $missing] of $flop_count scan flops on no chain, $repeated reached twice, first: [lrange [lsort $missing] 0 2]"
}

set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chain_target)}]
set worst 0.0
foreach length $lengths {
    if {$mean > 0} {
        set worst [expr {max($worst, abs($length - $mean) / $mean)}]
    }
}
if {$mean > 0 && $worst <= $balance} {
    verdict PASS balance [format "lengths %d to %d, mean %.1f, worst %.1f%% (limit 10%%)" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean [expr {100 * $worst}]]
} else {
    verdict FAIL balance [format "lengths %d to %d, mean %.1f, worst %.1f%% (limit 10%%)" \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $mean [expr {100 * $worst}]]
}

if {$total_lockups == $lockup_count} {
    verdict PASS lockups "$lockup_count lockup latches, each on a chain"
} else {
    verdict FAIL lockups "[expr {$lockup_count - $total_lockups}] of $lockup_count lockup latches on no chain"
}

# A first stage must drive its second stage alone, at D and at SCD.
set shared {}
foreach inst [array names second_stage] {
    if {$second_stage($inst) eq "NULL"} {
        lappend shared "[plain_name $inst] (no second stage)"
        continue
    }
    foreach load [loads_through_buffers [[$inst findITerm Q] getNet]] {
        if {$load ne $second_stage($inst)} {
            lappend shared [plain_name $inst]
            break
        }
    }
}
if {$first_stages > 0 && [llength $shared] == 0} {
    verdict PASS synchronizers "$first_stages first stages, each driving its own second stage only"
} else {
    verdict FAIL synchronizers "[llength $shared] of $first_stages first stages drive more than their second stage: [lrange [lsort $shared] 0 2]"
}

finish
