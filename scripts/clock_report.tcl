# ==============================================================
#  clock_report.tcl | insertion delay and skew of each clock
# ==============================================================

# ODB=db MODE=func|shift|capture CORNER=ss_100C_1v60 REPORT=file [SPEF=file]
#     openroad -exit -no_init scripts/clock_report.tcl

set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file
set report [open $report_file w]
set failures 0

proc line {text} {
    global report
    puts $text
    puts $report $text
    flush $report
}

proc verdict {state name detail} {
    global failures
    line [format "%-5s %-22s %s" $state $name $detail]
    if {$state ne "PASS" && $state ne "INFO"} {
        incr failures
    }
}

proc finish {} {
    global failures report
    if {$failures > 0} {
        line "CLOCK REPORT FAIL ($failures)"
        close $report
        exit 1
    }
    line "CLOCK REPORT PASS"
    close $report
}

foreach name {ODB MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict FAIL input "environment variable $name is not set"
        finish
    }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set odb    $::env(ODB)
switch $mode {
    func    {set clocks {clk_core clk_pix hclk}}
    shift   -
    capture {set clocks {clk_scan}}
    default {
        verdict FAIL input "MODE is $mode, not func, shift or capture"
        finish
    }
}
set sdc_file constraints/gdr_$mode.sdc

# Insertion-delay targets by clock (ns); skew target for every clock
set insertion_target [dict create clk_core 3.5 clk_pix 3.5]
set skew_target 0.6

# ==============================================================
#  Libraries, one corner
# ==============================================================

# Latencies of a second corner leak into the first when both are
# loaded in one session, so each session reads exactly one corner.
set kit_hd    [expr {[info exists ::env(KIT_HD)] ? $::env(KIT_HD) : "$::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd"}]
set macro     sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lib [expr {[info exists ::env(MACRO_LIB)] ? $::env(MACRO_LIB) : "$::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib"}]
set cell_lib  $kit_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach file [list $cell_lib $macro_lib $odb $sdc_file] {
    if {![file exists $file]} {
        verdict FAIL input "$file is missing"
        finish
    }
}

# Macro view without its input slew limit, as the flow reads it
# The macro has a typical view only, so it is read at every corner and
# its clock-pin figures are estimates.
set source [open $macro_lib]
set text [read $source]
close $source
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text
set macro_copy [file dirname $report_file]/lib/$macro.lib
file mkdir [file dirname $macro_copy]
set copy [open $macro_copy w]
puts -nonewline $copy $text
close $copy

define_corners $corner
read_liberty $cell_lib
read_liberty $macro_copy
read_db $odb

# ==============================================================
#  Constraints and parasitics
# ==============================================================

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set parasitics "SPEF $::env(SPEF)"
    if {![file exists $::env(SPEF)]} {
        verdict FAIL input "$::env(SPEF) is missing"
        finish
    }

    # The view sessions give every open output a net of its own before
    # they write the SPEF, and the database keeps none. The same nets are
    # made here, or the SPEF's D_NETs for them are not found and each
    # of those pins counts as a driver without parasitics.
    source flow/views_open_outputs.tcl

    sta::redirect_string_begin
    set spef_failed [catch {
        read_spef $::env(SPEF)
        report_parasitic_annotation
    } message]
    set spef_log [sta::redirect_string_end]
    if {$spef_failed} {
        verdict FAIL parasitics "reading $::env(SPEF) failed: [lindex [split [string trim $spef_log] \n] end] $message"
        finish
    }
    if {![regexp {Found (\d+) unannotated drivers} $spef_log -> unannotated]} {
        verdict FAIL parasitics "no annotation count after reading $::env(SPEF)"
        finish
    }
} else {
    set parasitics "estimated from placement (met2 signal, met3 clock)"
    set_wire_rc -signal -layer met2
    set_wire_rc -clock  -layer met3
    estimate_parasitics -placement
    set unannotated ""
}

line "clock report: $odb"
line [format "%-12s %s" mode $mode]
line [format "%-12s %s" corner "$corner ([file tail $cell_lib]; macro typical view $macro_lib)"]
line [format "%-12s %s" constraints "$sdc_file, propagated clocks, derates as the file sets them"]
line [format "%-12s %s" parasitics $parasitics]
line ""

# ==============================================================
#  Clock sinks
# ==============================================================

# Every register clock pin, macro clock pin and clock-gate clock pin
# (Liberty clock pins of cells that are not registers)
set sinks [dict create]
foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock==1" *] {
    dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -hierarchical -quiet -filter "is_clock==1" *] {
    if {[get_property $pin direction] eq "input"} {
        dict set sinks [get_full_name $pin] $pin
    }
}

set kinds [dict create]
dict for {name pin} $sinks {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        dict set kinds $name macro
    } elseif {[regexp {__(s?dlclkp|dl[xr])} [[$inst getMaster] getName]]} {
        dict set kinds $name gate
    } else {
        dict set kinds $name flop
    }
}

# ==============================================================
#  Trees below the clock muxes
# ==============================================================

# In shift and capture clk_scan reaches every sink through one of the
# three clock muxes. A sink belongs to the tree of each mux whose output
# it is reached from through buffers, inverters, clock gates and muxes.
source scripts/clock_sense.tcl
set trees [dict create clk_core u_clk_core_mux.u_mux clk_pix u_clk_pix_mux.u_mux hclk u_hclk_mux.u_mux]
set tree_problems {}
set sink_tree [dict create]
if {$clocks eq "clk_scan"} {
    set block [ord::get_db_block]
    set reached [dict create]
    dict for {tree mux_name} $trees {
        set mux [$block findInst $mux_name]
        if {$mux eq "NULL" || [$mux findITerm X] eq "NULL" || [[$mux findITerm X] getNet] eq "NULL"} {
            lappend tree_problems "$mux_name or its output net is missing"
            continue
        }
        set queue [list [[$mux findITerm X] getNet]]
        set seen [dict create [[lindex $queue 0] getId] 1]
        for {set index 0} {$index < [llength $queue]} {incr index} {
            foreach iterm [[lindex $queue $index] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                dict lappend reached [$iterm getId] $tree
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                switch [clock_sense_kind [$inst getMaster]] {
                    buffer -
                    inverter {set through [expr {$pin eq "A"}]}
                    gate     {set through [expr {$pin eq "CLK"}]}
                    mux      {set through [expr {$pin in {A0 A1}}]}
                    default  {set through 0}
                }
                if {!$through} {
                    continue
                }
                foreach output [$inst getITerms] {
                    set net [$output getNet]
                    if {[$output isOutputSignal] && $net ne "NULL" && ![dict exists $seen [$net getId]]} {
                        dict set seen [$net getId] 1
                        lappend queue $net
                    }
                }
            }
        }
    }
    dict for {name pin} $sinks {
        set id [[sta::sta_to_db_pin $pin] getId]
        if {![dict exists $reached $id]} {
            dict set sink_tree $name none
        } elseif {[llength [lsort -unique [dict get $reached $id]]] > 1} {
            dict set sink_tree $name several
        } else {
            dict set sink_tree $name [lindex [dict get $reached $id] 0]
        }
    }
}

# Arrival of the source's rising edge at one pin, {clock seconds} for
# each clock that reaches it, earliest or latest over its tags
proc sink_arrivals {pin side} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [$path arrival]
            if {![dict exists $found $clock] ||
                ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
                dict set found $clock $time
            }
        }
        $paths finish
    }
    return $found
}

# Earliest and latest arrival of every clock over its sinks, in total,
# by kind of sink and by tree, into the array named by result
proc measure {result} {
    upvar $result extreme
    global sinks kinds sink_tree
    array unset extreme
    sta::worst_slack_cmd max
    dict for {name pin} $sinks {
        set kind [dict get $kinds $name]
        set early [sink_arrivals $pin min]
        set late  [sink_arrivals $pin max]
        if {[dict size $early] == 0 || [dict size $late] == 0} {
            lappend extreme(unclocked) $name
            continue
        }
        set groups [list "" ,$kind]
        if {$kind ne "gate"} {
            lappend groups ,sink
            if {[dict exists $sink_tree $name]} {
                lappend groups ,tree,[dict get $sink_tree $name]
            }
        }
        dict for {clock time} $early {
            foreach group [lmap suffix $groups {string cat $clock $suffix}] {
                incr extreme($group,count)
                if {![info exists extreme($group,min)] || $time < $extreme($group,min)} {
                    set extreme($group,min) $time
                    set extreme($group,min_pin) $name
                }
            }
        }
        dict for {clock time} $late {
            foreach group [lmap suffix $groups {string cat $clock $suffix}] {
                if {![info exists extreme($group,max)] || $time > $extreme($group,max)} {
                    set extreme($group,max) $time
                    set extreme($group,max_pin) $name
                }
            }
        }
    }
}

measure arrival

# The same without the SDC's derates, for comparison only
unset_timing_derate
measure nominal

# ==============================================================
#  Clock sense
# ==============================================================

# Transitions on which the rising edge of any clock arrives at a pin,
# or undecided for a pin without a timing vertex, a clock tag that
# does not parse, or a tag whose transition is not its iterator's
proc rising_edge_transitions {pin} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return undecided
    }
    set found {}
    foreach transition {rise fall} symbol {^ v} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set tag [[$paths next] tag]
                if {![string match "*(clock *" $tag]} {
                    continue
                }
                if {![regexp {^\S+ \S+ ([\^v])(?:min|max) \S+ ([\^v]) \(clock } $tag -> arrival_edge clock_edge]
                    || $arrival_edge ne $symbol} {
                    lappend found undecided
                } elseif {$clock_edge eq "^"} {
                    lappend found $transition
                }
            }
            $paths finish
        }
    }
    if {"undecided" in $found} {
        return undecided
    }
    lsort -unique $found
}

# Every clock mux input (a mux2 input that carries a clock) and every
# sink is judged, muxes first, since they stand ahead of the sinks.
# Pins that no rising edge reaches are left to the unclocked_sinks item.
sta::worst_slack_cmd max
set sense_pins [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *] \
        -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A0 A1}} {
        dict set sense_pins [get_full_name $pin] [list mux $pin]
    }
}
dict for {name pin} $sinks {
    dict set sense_pins $name [list [dict get $kinds $name] $pin]
}
set sense_judged [dict create flop 0 gate 0 macro 0 mux 0]
set sense_inverted {}
set sense_undecided {}
dict for {name entry} $sense_pins {
    lassign $entry kind pin
    set transitions [rising_edge_transitions $pin]
    if {$transitions eq "undecided"} {
        lappend sense_undecided $name
    } elseif {"fall" in $transitions} {
        lappend sense_inverted $name
        dict incr sense_judged $kind
    } elseif {"rise" in $transitions} {
        dict incr sense_judged $kind
    }
}

# The same from the database alone, from every clock port
lassign [clock_sense_check {clk_core clk_pix hclk clk_scan}] structure_failures structure_summary

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

# ==============================================================
#  Tables
# ==============================================================

line "Insertion delay is the arrival of the clock's rising edge at each sink, from the clock port."
line "min is the earliest arrival with early derates, max the latest with late derates, skew = max - min."
line "The last column gives the skew with every derate removed; skew and insertion are judged on"
line "these nominal arrivals at flops, latches and macro clock pins."
line "Rows of macro clock pins rest on the macro's typical-only view and are estimates."
line ""
line [format "%-9s %-6s %6s %9s %9s %9s %12s" clock sinks count "min (ns)" "max (ns)" "skew (ns)" "no derates"]
foreach clock $clocks {
    foreach group [list $clock $clock,flop $clock,gate $clock,macro] kind {all flop gate macro} {
        if {![info exists arrival($group,count)]} {
            line [format "%-9s %-6s %6d" $clock $kind 0]
            continue
        }
        set low  [ns $arrival($group,min)]
        set high [ns $arrival($group,max)]
        set flat [format %.3f [expr {[ns $nominal($group,max)] - [ns $nominal($group,min)]}]]
        set note [expr {"macro" in [list $kind [dict get $kinds $arrival($group,min_pin)] [dict get $kinds $arrival($group,max_pin)]] ? "estimate" : ""}]
        line [format "%-9s %-6s %6d %9s %9s %9.3f %12s  %s" $clock $kind $arrival($group,count) \
            $low $high [expr {$high - $low}] $flat $note]
    }
}
line ""
line "Extreme sinks"
foreach clock $clocks {
    if {[info exists arrival($clock,count)]} {
        line [format "%-9s min %s" $clock $arrival($clock,min_pin)]
        line [format "%-9s max %s" $clock $arrival($clock,max_pin)]
    }
}
line ""

# clk_scan by tree
if {$clocks eq "clk_scan"} {
    line "clk_scan's sinks by the clock mux they hang below, on the nominal arrivals at flops,"
    line "latches and macro clock pins. Spread is the range of the trees' latest sinks."
    line ""
    line [format "%-9s %-22s %6s %9s %9s %9s" tree mux count "min (ns)" "max (ns)" "skew (ns)"]
    set latest [dict create]
    foreach tree [concat [dict keys $trees] none several] {
        set mux [expr {[dict exists $trees $tree] ? [dict get $trees $tree] : "-"}]
        set group clk_scan,tree,$tree
        if {![info exists nominal($group,count)]} {
            if {$mux ne "-"} {
                line [format "%-9s %-22s %6d" $tree $mux 0]
            }
            continue
        }
        set low  [ns $nominal($group,min)]
        set high [ns $nominal($group,max)]
        if {$mux ne "-"} {
            dict set latest $tree $high
        }
        line [format "%-9s %-22s %6d %9s %9s %9.3f" $tree $mux $nominal($group,count) $low $high [expr {$high - $low}]]
    }
    if {[dict size $latest] > 1} {
        set order [lsort -real -stride 2 -index 1 $latest]
        line [format "%-9s %-22s %6s %9s %9s %9.3f" spread "[lindex $order 0] to [lindex $order end-1]" "" \
            [lindex $order 1] [lindex $order end] [expr {[lindex $order end] - [lindex $order 1]}]]
    }
    line ""
}

# ==============================================================
#  Items
# ==============================================================

if {$sdc_warnings > 0} {
    verdict FAIL constraints "reading $sdc_file gave $sdc_warnings warnings"
} else {
    verdict PASS constraints "$sdc_file read without warnings"
}
if {$unannotated eq ""} {
    verdict INFO parasitics "estimated from placement, no SPEF given"
} else {
    verdict [expr {$unannotated == 0 ? "PASS" : "FAIL"}] parasitics "$unannotated drivers without parasitics in the SPEF"
}

set defined {}
foreach clock [all_clocks] {
    lappend defined [get_name $clock]
}
foreach clock $clocks {
    if {$clock ni $defined} {
        verdict FAIL ${clock}_defined "$sdc_file defines no clock $clock"
    }
}

if {[info exists arrival(unclocked)]} {
    verdict FAIL unclocked_sinks "[llength $arrival(unclocked)] sinks reached by no clock, first: [lrange $arrival(unclocked) 0 4]"
} else {
    verdict PASS unclocked_sinks "all [dict size $sinks] sinks are clocked"
}

set sense_count [tcl::mathop::+ {*}[dict values $sense_judged]]
set sense_detail [format "%d flop, %d gate and %d macro clock pins, %d mux inputs" \
    [dict get $sense_judged flop] [dict get $sense_judged gate] [dict get $sense_judged macro] [dict get $sense_judged mux]]
set sense_problems {}
if {[llength $sense_inverted]} {
    lappend sense_problems "[llength $sense_inverted] of $sense_count pins see the rising edge fall, first: [join [lrange $sense_inverted 0 2] ", "]"
}
if {[llength $sense_undecided]} {
    lappend sense_problems "[llength $sense_undecided] pins undecided, first: [join [lrange $sense_undecided 0 2] ", "]"
}
if {[dict get $sense_judged mux] == 0 || $sense_count == [dict get $sense_judged mux]} {
    lappend sense_problems "no sink or no clock mux input reached by a rising edge ($sense_detail)"
}
if {[llength $sense_problems]} {
    verdict FAIL clock_sense [join $sense_problems "; "]
} else {
    verdict PASS clock_sense "rising edge arrives rising at $sense_detail"
}

if {[llength $structure_failures]} {
    verdict FAIL clock_sense_structure "[llength $structure_failures] failures in the walk from the clock ports, first:"
    foreach failure [lrange $structure_failures 0 2] {
        line "      [clock_sense_text $failure]"
    }
} else {
    verdict PASS clock_sense_structure "even parity at $structure_summary"
}

# Each macro's clk0 belongs to clk_pix and clk1 to clk_core in func
# mode; clk_scan reaches all sixteen in shift mode.
set macro_pins [llength [lsearch -all [dict values $kinds] macro]]
set expected_macro [dict create clk_core 8 clk_pix 8 hclk 0 clk_scan $macro_pins]
foreach clock $clocks {
    set count [expr {[info exists arrival($clock,macro,count)] ? $arrival($clock,macro,count) : 0}]
    set expected [dict get $expected_macro $clock]
    verdict [expr {$macro_pins == 16 && $count == $expected ? "PASS" : "FAIL"}] ${clock}_macro_pins \
        "$count of $macro_pins macro clock pins, expected $expected of 16"
}

# Sinks by tree, for information only, since the skew item covers
# clk_scan over every sink. A tree without a sink, or a sink that no
# mux or more than one reaches, leaves the split undecided.
if {$clocks eq "clk_scan"} {
    foreach problem $tree_problems {
        verdict FAIL clk_scan_trees $problem
    }
    foreach tree [dict keys $trees] {
        set group clk_scan,tree,$tree
        if {![info exists nominal($group,count)]} {
            verdict FAIL clk_scan_tree_$tree "no clocked sink below [dict get $trees $tree]"
            continue
        }
        verdict INFO clk_scan_tree_$tree [format "%d sinks, %s to %s ns, skew %.3f ns" $nominal($group,count) \
            [ns $nominal($group,min)] [ns $nominal($group,max)] [expr {[ns $nominal($group,max)] - [ns $nominal($group,min)]}]]
    }
    foreach tree {none several} text {"below no clock mux" "below more than one clock mux"} {
        set names {}
        dict for {name place} $sink_tree {
            if {$place eq $tree} {
                lappend names $name
            }
        }
        if {[llength $names]} {
            verdict FAIL clk_scan_trees "[llength $names] sinks $text, first: [join [lrange [lsort $names] 0 2] {, }]"
        }
    }
    if {[dict size $latest] == [dict size $trees]} {
        verdict INFO clk_scan_tree_spread [format "%.3f ns between the latest sinks of %s and %s" \
            [expr {[lindex $order end] - [lindex $order 1]}] [lindex $order 0] [lindex $order end-1]]
    }
}

# Skew and insertion are judged on the nominal arrivals at the sinks
# that capture data (flops, latches and macro clock pins). Clock gates
# are stages of the tree, and the derated spread is an OCV margin that
# the timing checks already carry.
foreach clock $clocks {
    if {![info exists nominal($clock,sink,count)]} {
        verdict FAIL ${clock}_sinks "no sink is reached by $clock"
        continue
    }
    set low  [ns $nominal($clock,sink,min)]
    set high [ns $nominal($clock,sink,max)]
    set skew [format %.3f [expr {$high - $low}]]
    set note [expr {"macro" in [list [dict get $kinds $nominal($clock,sink,min_pin)] [dict get $kinds $nominal($clock,sink,max_pin)]] ? ", estimate (macro pin)" : ""}]
    verdict [expr {$skew <= $skew_target ? "PASS" : "FAIL"}] ${clock}_skew \
        "$skew ns against $skew_target ns, $nominal($clock,sink,count) sinks$note"
    if {[dict exists $insertion_target $clock]} {
        set target [dict get $insertion_target $clock]
        set note [expr {[dict get $kinds $nominal($clock,sink,max_pin)] eq "macro" ? ", estimate (macro pin)" : ""}]
        verdict [expr {$high <= $target ? "PASS" : "FAIL"}] ${clock}_insertion \
            "$low to $high ns against $target ns$note"
    }
}

finish
