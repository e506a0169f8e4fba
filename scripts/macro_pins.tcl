# ==============================================================
#  macro_pins.tcl | setup and hold at the SRAM macro inputs
# ==============================================================

# ODB=db MODE=func|shift|capture CORNER=ss_100C_1v60 REPORT=file [SPEF=file]
#     openroad -exit -no_init scripts/macro_pins.tcl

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
        line "MACRO PINS FAIL ($failures)"
        close $report
        exit 1
    }
    line "MACRO PINS PASS"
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
    func    {set port_clocks {clk0 clk_pix clk1 clk_core}}
    shift   -
    capture {set port_clocks {clk0 clk_scan clk1 clk_scan}}
    default {
        verdict FAIL input "MODE is $mode, not func, shift or capture"
        finish
    }
}
set sdc_file constraints/gdr_$mode.sdc

# Input pin groups, port 0 (clk0) and port 1 (clk1)
set pin_groups {din0 addr0 csb0 web0 wmask0 addr1 csb1}

# Hold uncertainty at the macro clock pins: the specification's 0.050 ns
# and 0.100 ns for the typical-only view. Setup uncertainty is 3% of the
# period, as for every other check.
set hold_margin 0.150
set setup_share 0.03

# ==============================================================
#  Libraries, one corner
# ==============================================================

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
# every figure at its pins is an estimate.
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
set sdc_failed [catch {read_sdc $sdc_file} sdc_message]
set sdc_log [sta::redirect_string_end]
if {$sdc_failed} {
    verdict FAIL constraints "reading $sdc_file failed: $sdc_message"
    finish
}
set sdc_warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $sdc_log]
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set parasitics "SPEF $::env(SPEF)"
    if {![file exists $::env(SPEF)]} {
        verdict FAIL input "$::env(SPEF) is missing"
        finish
    }

    # The view sessions give every open output a net of its own before
    # they write the SPEF, and the database keeps none. The same nets are
    # made here, or the SPEF's D_NETs for them are not found.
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

line "macro pins: $odb"
line [format "%-12s %s" mode $mode]
line [format "%-12s %s" corner "$corner ([file tail $cell_lib]; macro typical view $macro_lib)"]
line [format "%-12s %s" constraints "$sdc_file, propagated clocks, derates as the file sets them"]
line [format "%-12s %s" parasitics $parasitics]
line ""

# ==============================================================
#  Macros and their input pins
# ==============================================================

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}
set macros [lsort -dictionary $macros]

# Clocks at each macro clock pin
set clock_problems {}
foreach name $macros {
    foreach {clock_pin expected} $port_clocks {
        set pin [get_pins -quiet $name/$clock_pin]
        set found [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
        if {$found ne $expected} {
            lappend clock_problems "$name/$clock_pin has {$found}, not $expected"
        }
    }
}

# Input bits of each group, and any input pin outside the groups
set bits [dict create]
set stray_pins {}
foreach name $macros {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        regsub {\[\d+\]$} $port {} group
        if {$group in $pin_groups} {
            dict lappend bits $name,$group $pin
        } elseif {$port ni {clk0 clk1}} {
            lappend stray_pins $name/$port
        }
    }
}

# A tie cell reached backwards through buffers and inverters
proc tie_driven {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match "*__conb_*" [$master getName]]} {
            return 1
        }
        set cell [get_lib_cells -quiet */[$master getName]]
        if {[llength $cell] == 0 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return 0
        }
        set iterm [[$driver getInst] findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

# ==============================================================
#  Paths into each bit
# ==============================================================

proc ns {seconds} {
    sta::time_sta_ui $seconds
}

# Slack and clock uncertainty from a path report. A line of no known
# kind is returned as unparsed. The functional clocks are asynchronous,
# so in func the timer warns on every search that they share no period.
proc parse_path {text} {
    set parsed [dict create uncertainty 0.0 unparsed {}]
    set section arrival
    foreach row [split $text \n] {
        if {[regexp {^\s*$} $row] ||
            [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner): } $row] ||
            [regexp {^\s+\(.*\)$} $row] ||
            [regexp {^\s+Delay\s+Time\s+Description$} $row] ||
            [regexp {^-+$} $row] ||
            [regexp {^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$} $row]} {
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$} $row -> time what]} {
            if {$what eq "data arrival time"} {
                set section required
            }
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $row -> slack]} {
            dict set parsed slack $slack
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v] )?\s*(\S.*)$} $row -> delay time what]} {
            if {$what eq "clock uncertainty" && $section eq "required"} {
                dict set parsed uncertainty [expr {abs($delay)}]
            }
            continue
        }
        dict lappend parsed unparsed [string trim $row]
    }
    return $parsed
}

# Worst check of one side at one pin. The path end is read before the
# next search frees it. The report of the worst path gives the clock
# uncertainty of the check, which the path end does not expose.
proc worst_path {pin side} {
    sta::redirect_string_begin
    set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 4 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        if {$worst eq "" || [$end slack] < [dict get $worst slack]} {
            set clock [$end target_clk]
            set period [expr {$clock eq "NULL" ? 0.0 : [ns [$clock period]]}]
            set worst [dict create slack [$end slack] period $period]
        }
    }
    sta::redirect_string_end
    if {$worst eq ""} {
        return ""
    }
    dict set worst slack [ns [dict get $worst slack]]

    sta::redirect_string_begin
    report_checks -path_delay $side -to $pin -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set parsed [parse_path $text]
    if {![dict exists $parsed slack]} {
        dict lappend parsed unparsed "no slack line"
    } elseif {abs([dict get $parsed slack] - [dict get $worst slack]) > 0.0002} {
        dict lappend parsed unparsed "reported slack [dict get $parsed slack] against [format %.4f [dict get $worst slack]]"
    }
    dict merge $worst [dict remove $parsed slack]
}

sta::worst_slack_cmd max

set rows {}
set checked 0
set tied 0
set unchecked {hold {} setup {}}
set negative {hold {} setup {}}
set worst_slack [dict create]
set low_uncertainty {hold {} setup {}}
set least_uncertainty [dict create]
set unparsed {}
foreach name $macros {
    foreach group $pin_groups {
        set row [dict create macro $name group $group bits 0 tied 0]
        if {![dict exists $bits $name,$group]} {
            lappend rows $row
            continue
        }
        foreach pin [lsort -dictionary [dict get $bits $name,$group]] {
            set port [get_property $pin lib_pin_name]
            dict incr row bits
            set value [sta::pin_sim_logic_value $pin]
            set paths [dict create hold [worst_path $pin min] setup [worst_path $pin max]]
            if {[dict get $paths hold] eq "" && [dict get $paths setup] eq "" && $value in {0 1} && [tie_driven $pin]} {
                dict incr row tied
                dict set row value $value
                incr tied
                continue
            }
            incr checked
            foreach side {hold setup} {
                set path [dict get $paths $side]
                if {$path eq ""} {
                    dict lappend unchecked $side $name/$port
                    continue
                }
                foreach problem [dict get $path unparsed] {
                    lappend unparsed "$name/$port $side: $problem"
                }
                set slack [dict get $path slack]
                set uncertainty [dict get $path uncertainty]
                if {$slack < 0} {
                    dict lappend negative $side [format "%s/%s %.3f" $name $port $slack]
                }
                if {![dict exists $row $side] || $slack < [lindex [dict get $row $side] 0]} {
                    dict set row $side [list $slack $port $uncertainty]
                }
                if {![dict exists $worst_slack $side] || $slack < [lindex [dict get $worst_slack $side] 0]} {
                    dict set worst_slack $side [list $slack $name/$port]
                }

                # Least uncertainty that the check must carry
                if {$side eq "hold"} {
                    set required $hold_margin
                } else {
                    set required [expr {$setup_share * [dict get $path period]}]
                }
                if {$uncertainty < $required - 0.00005} {
                    dict lappend low_uncertainty $side [format "%s/%s %.3f ns against %.3f" $name $port $uncertainty $required]
                }
                if {![dict exists $least_uncertainty $side] || $uncertainty < [lindex [dict get $least_uncertainty $side] 0]} {
                    dict set least_uncertainty $side [list $uncertainty $name/$port]
                }
            }
        }
        lappend rows $row
    }
}

# ==============================================================
#  Table
# ==============================================================

line "Worst slack at each macro input group, by bit. The macro has a typical view only"
line "(TT, 1.8 V, 25 C), read here at $corner, so its setup and hold times, and every"
line "slack below, are estimates. unc is the clock uncertainty of the worst check."
line ""
line [format "%-26s %-7s %4s %4s  %11s %-10s %5s  %11s %-10s %5s" macro group bits tied \
    "hold, est." endpoint unc "setup, est." endpoint unc]
foreach row $rows {
    set fields {}
    foreach side {hold setup} {
        if {[dict exists $row $side]} {
            lassign [dict get $row $side] slack port uncertainty
            lappend fields [format %.3f $slack] $port [format %.3f $uncertainty]
        } elseif {[dict get $row bits] > 0 && [dict get $row tied] == [dict get $row bits]} {
            lappend fields "tied [dict get $row value]" - -
        } else {
            lappend fields none - -
        }
    }
    line [format "%-26s %-7s %4d %4d  %11s %-10s %5s  %11s %-10s %5s" [dict get $row macro] [dict get $row group] \
        [dict get $row bits] [dict get $row tied] {*}$fields]
}
line ""

# ==============================================================
#  Items
# ==============================================================

if {[llength $sdc_warnings] > 0} {
    verdict FAIL constraints "reading $sdc_file gave [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
} else {
    verdict PASS constraints "$sdc_file read without warnings"
}
if {$unannotated eq ""} {
    verdict INFO parasitics "estimated from placement, no SPEF given"
} else {
    verdict [expr {$unannotated == 0 ? "PASS" : "FAIL"}] parasitics "$unannotated drivers without parasitics in the SPEF"
}

if {[llength $macros] != 8} {
    verdict FAIL macros "[llength $macros] instances of $macro, expected 8"
} else {
    verdict PASS macros "8 instances of $macro"
}
if {[llength $clock_problems] > 0} {
    verdict FAIL macro_clocks "[llength $clock_problems] clock pins, first: [lindex $clock_problems 0]"
} else {
    verdict PASS macro_clocks "clk0 by [dict get $port_clocks clk0] and clk1 by [dict get $port_clocks clk1] at every macro"
}
if {[llength $stray_pins] > 0} {
    verdict FAIL macro_inputs "[llength $stray_pins] input pins outside the groups, first: [lindex $stray_pins 0]"
}
set missing {}
foreach name $macros {
    foreach group $pin_groups {
        if {![dict exists $bits $name,$group]} {
            lappend missing $name/$group
        }
    }
}
if {[llength $missing] > 0} {
    verdict FAIL macro_inputs "[llength $missing] groups without pins, first: [lindex $missing 0]"
}

if {$checked == 0} {
    verdict FAIL input_bits "no macro input bit with a timing check"
} else {
    verdict INFO input_bits "$checked bits checked, $tied tied to a constant by a tie cell"
}
foreach side {hold setup} {
    set list [dict get $unchecked $side]
    if {[llength $list] > 0} {
        verdict FAIL ${side}_checked "[llength $list] bits without a $side check, first: [lrange $list 0 2]"
    } elseif {$checked > 0} {
        verdict PASS ${side}_checked "every one of $checked bits has a $side check"
    }
}

foreach side {hold setup} {
    set list [dict get $negative $side]
    if {[llength $list] > 0} {
        verdict FAIL ${side}_slack "[llength $list] bits below zero (estimate), first: [lrange $list 0 2]"
    } elseif {[dict exists $worst_slack $side]} {
        lassign [dict get $worst_slack $side] slack pin
        verdict PASS ${side}_slack [format "worst %.3f ns at %s (estimate)" $slack $pin]
    }
}

set limits [dict create hold [format "%.3f ns" $hold_margin] setup "[expr {round(100 * $setup_share)}]% of the period"]
foreach side {hold setup} {
    set list [dict get $low_uncertainty $side]
    if {[llength $list] > 0} {
        verdict FAIL ${side}_uncertainty "[llength $list] worst $side checks below [dict get $limits $side], first: [lrange $list 0 1]"
    } elseif {[dict exists $least_uncertainty $side]} {
        lassign [dict get $least_uncertainty $side] uncertainty pin
        verdict PASS ${side}_uncertainty [format "least %.3f ns at %s, at least %s" $uncertainty $pin [dict get $limits $side]]
    }
}

if {[llength $unparsed] > 0} {
    verdict FAIL path_reports "[llength $unparsed] lines not understood, first: [lindex $unparsed 0]"
} elseif {$checked > 0} {
    verdict PASS path_reports "every path report parsed, its slack equal to the path end's"
}

finish
