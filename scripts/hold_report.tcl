# ==============================================================
#  hold_report.tcl | hold buffers by class against their budget
# ==============================================================

# ODB=db REPORT=file openroad -exit -no_init scripts/hold_report.tcl

set report_file $::env(REPORT)
file mkdir [file dirname $report_file]
file delete -force $report_file
set report [open $report_file w]
set failures 0

proc line {text {where both}} {
    global report
    if {$where eq "both"} {
        puts $text
    }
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
        line "HOLD REPORT FAIL ($failures)"
        close $report
        exit 1
    }
    line "HOLD REPORT PASS"
    close $report
}

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    verdict FAIL input "environment variable ODB is not set"
    finish
}
set odb           $::env(ODB)
set sdc_file      constraints/gdr_func.sdc
set toml_file     signoff/gdr.toml
set crossing_sdcs [lsort [glob -nocomplain constraints/*crossings*.sdc]]
set budget        0.08

# ==============================================================
#  Libraries and design
# ==============================================================

# Loads are classed by structure, so any one corner serves. The func
# constraints give each register its clock domain.
set kit_hd    [expr {[info exists ::env(KIT_HD)] ? $::env(KIT_HD) : "$::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd"}]
set macro     sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lib [expr {[info exists ::env(MACRO_LIB)] ? $::env(MACRO_LIB) : "$::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib"}]
set cell_lib  $kit_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach file [concat [list $cell_lib $macro_lib $odb $sdc_file $toml_file] $crossing_sdcs] {
    if {![file exists $file]} {
        verdict FAIL input "$file is missing"
        finish
    }
}
if {[llength $crossing_sdcs] == 0} {
    verdict FAIL input "no constraints/*crossings*.sdc"
    finish
}

read_liberty $cell_lib
read_liberty $macro_lib
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

sta::redirect_string_begin
read_sdc $sdc_file
set sdc_log [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]

line "hold report: $odb"
line ""

# ==============================================================
#  Crossing receivers
# ==============================================================

# Receiving pins, each with the rule that made it one
set receivers [dict create]
set data_pins {D DE RESET_B SET_B}

# First stage of every gdr_sync: the meta register beside a q register.
# It receives at D, and a reset synchronizer (D tied off) receives at
# its asynchronous reset.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
set first_stages 0
dict for {name inst} $instances {
    if {![regexp {^(.*\.)?meta_reg$} $name -> prefix] || ![dict exists $instances ${prefix}q_reg]} {
        continue
    }
    incr first_stages
    dict set receivers $name/D "synchronizer first stage"
    set data_net [[$inst findITerm D] getNet]
    set driver [expr {$data_net eq "NULL" ? "NULL" : [$data_net getFirstOutput]}]
    if {$driver eq "NULL" || [string match "*__conb_*" [[[$driver getInst] getMaster] getName]]} {
        foreach pin {RESET_B SET_B} {
            if {[$inst findITerm $pin] ne "NULL"} {
                dict set receivers $name/$pin "reset synchronizer first stage"
            }
        }
    }
}
verdict [expr {$first_stages > 0 ? "PASS" : "FAIL"}] synchronizers "$first_stages synchronizer first stages"

# Receiver pins named in the crossing constraints
foreach file $crossing_sdcs {
    set source [open $file]
    set text [read $source]
    close $source
    set patterns {}
    foreach {match body} [regexp -all -inline {get_pins\s*\{([^\}]*)\}} $text] {
        lappend patterns {*}$body
    }
    if {[llength $patterns] == 0} {
        verdict FAIL crossing_sdc "no receiver pins found in $file"
        continue
    }
    set unmatched {}
    set count 0
    foreach pattern $patterns {
        set pins [get_pins -quiet $pattern]
        if {[llength $pins] == 0} {
            lappend unmatched $pattern
        }
        foreach pin $pins {
            if {![dict exists $receivers [get_full_name $pin]]} {
                dict set receivers [get_full_name $pin] "receiver in [file tail $file]"
            }
            incr count
        }
    }
    if {[llength $unmatched] > 0} {
        verdict FAIL crossing_sdc "[llength $unmatched] patterns in $file match nothing: [lrange $unmatched 0 4]"
    } else {
        verdict PASS crossing_sdc "[llength $patterns] patterns in [file tail $file], $count pins"
    }
}

# Sources of every [[crossing]] in the sign-off configuration
set source [open $toml_file]
set text [read $source]
close $source
set sources {}
foreach start [regexp -all -inline -indices {\[\[[^\]]*\]\]} $text] {
    set header [string range $text [lindex $start 0] [lindex $start 1]]
    if {$header ne "\[\[crossing\]\]"} {
        continue
    }
    set body [string range $text [expr {[lindex $start 1] + 1}] end]
    regexp {^(.*?)(\n\s*\[|$)} $body -> body
    regsub -all -line {#.*$} $body {} body
    if {![regexp {\mfrom\s*=\s*\[([^\]]*)\]} $body -> list]} {
        verdict FAIL crossing_toml "a \[\[crossing\]\] in $toml_file has no from list"
        continue
    }
    foreach {match name} [regexp -all -inline {"([^"]*)"} $list] {
        lappend sources $name
    }
}

# A register source's receivers are the data pins of the registers
# that it reaches through logic and that another clock drives. Port
# sources (the resets) reach their domain through the synchronizers
# counted above and add nothing here.
set register_clocks [dict create]
foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock==1" *] {
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $clocks
}

proc register_clocks {inst} {
    global register_clocks
    set name [plain_name $inst]
    expr {[dict exists $register_clocks $name] ? [dict get $register_clocks $name] : {}}
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [$master getName]]}
}

set toml_sources 0
set toml_pins 0
set toml_new 0
set unmatched {}
foreach pattern [lsort -unique $sources] {
    if {[llength [get_ports -quiet $pattern]] > 0} {
        continue
    }
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
        lappend unmatched $pattern
        continue
    }
    foreach cell $cells {
        incr toml_sources
        set origin [sta::sta_to_db_inst $cell]
        set origin_clocks [register_clocks $origin]
        set nets {}
        foreach iterm [$origin getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set seen [dict create]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set name [plain_name $inst]
                if {[sequential $inst]} {
                    set pin [[$iterm getMTerm] getName]
                    set clocks [register_clocks $inst]
                    if {$pin in $data_pins && [llength $clocks] > 0 && $clocks ne $origin_clocks} {
                        incr toml_pins
                        if {![dict exists $receivers $name/$pin]} {
                            dict set receivers $name/$pin "reached from [plain_name $origin]"
                            incr toml_new
                        }
                    }
                    continue
                }
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
}
if {[llength $sources] == 0 || [llength $unmatched] > 0} {
    verdict FAIL crossing_toml "[llength $sources] sources in $toml_file, unmatched: [lrange $unmatched 0 4]"
} else {
    verdict PASS crossing_toml "$toml_sources source registers in $toml_file reach $toml_pins pins in other domains, $toml_new not named above"
}
if {$sdc_warnings > 0} {
    verdict FAIL constraints "reading $sdc_file gave $sdc_warnings warnings"
}

# ==============================================================
#  Standard-cell area
# ==============================================================

proc area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}
}

proc excluded {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} ||
          [regexp {__(tap|fill|decap|lpflow_decapkapwr)} [$master getName]]}
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [excluded $master]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
}

# ==============================================================
#  Hold buffers and their loads
# ==============================================================

# repair_timing -hold names its buffers hold<N>.
proc hold_buffer {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc buffer {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    expr {[llength $cell] > 0 && [get_property $cell is_buffer]}
}

# Real loads of one buffer's output, through further hold buffers and
# plain buffers, as {instance pin} pairs; a port load has instance "".
proc real_loads {inst} {
    set loads {}
    set buffers [list $inst]
    set depth 0
    while {[llength $buffers] > 0 && $depth < 64} {
        incr depth
        set next {}
        foreach buffer $buffers {
            set net "NULL"
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[hold_buffer $load] || [buffer $load]} {
                    lappend next $load
                } else {
                    lappend loads [list $load [[$iterm getMTerm] getName]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads [list "" [plain_name $bterm]]
            }
        }
        set buffers $next
    }
    return $loads
}

set classes {crossing macro_pin scan_link functional}
foreach class $classes {
    set class_count($class) 0
    set class_area($class) 0.0
}
set listing {}
set unresolved {}
set mixed 0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} {
        continue
    }
    incr hold_count
    set size [area [$inst getMaster]]
    set hold_area [expr {$hold_area + $size}]
    set loads [real_loads $inst]
    if {[llength $loads] == 0} {
        lappend unresolved [plain_name $inst]
        continue
    }
    set found {}
    set names {}
    foreach load $loads {
        lassign $load target pin
        if {$target eq ""} {
            lappend found functional
            lappend names "port $pin"
            continue
        }
        set label  [plain_name $target]/$pin
        set master [[$target getMaster] getName]
        if {[dict exists $receivers $label]} {
            lappend found crossing
            append label " ([dict get $receivers $label])"
        } elseif {[[$target getMaster] isBlock]} {
            lappend found macro_pin
        } elseif {$pin eq "SCD" || ($pin eq "D" && [string match "*__dlxtn*" $master])} {
            lappend found scan_link
        } else {
            lappend found functional
        }
        lappend names $label
    }
    # The first class in the order crossing, macro pin, scan link,
    # functional that any load has
    foreach class $classes {
        if {$class in $found} {
            break
        }
    }
    if {[llength [lsort -unique $found]] > 1} {
        incr mixed
    }
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + $size}]
    lappend listing [list [plain_name $inst] [[$inst getMaster] getName] $size $class [lsort -unique $found] $names]
}

# ==============================================================
#  Tables
# ==============================================================

line "Standard-cell area is the area of every instance other than macros, tap cells"
line "(CORE WELLTAP), fillers and decaps (CORE SPACER, *__fill_*, *__decap_*, *__lpflow_decapkapwr_*)."
line "A hold buffer is an instance named hold<N> by repair_timing -hold. Each is traced"
line "through further hold buffers and plain buffers to its real loads and takes the first"
line "class in the order crossing, macro pin, scan link, functional that any of them has."
line ""
line [format "%-34s %12d cells %14.1f um2" "standard-cell area" $cell_count $cell_area]
line ""
line [format "%-12s %8s %12s %10s" class buffers "area (um2)" "% of cells"]
foreach class $classes {
    line [format "%-12s %8d %12.1f %10.3f" $class $class_count($class) $class_area($class) \
        [expr {$cell_area > 0 ? 100 * $class_area($class) / $cell_area : 0}]]
}
line [format "%-12s %8d %12.1f %10.3f" total $hold_count $hold_area \
    [expr {$cell_area > 0 ? 100 * $hold_area / $cell_area : 0}]]
line ""

line "Hold buffers, their class and their real loads" file
line [format "%-12s %-30s %9s %-11s %s" buffer cell "um2" class loads] file
foreach entry [lsort -dictionary -index 0 $listing] {
    lassign $entry name master size class found names
    line [format "%-12s %-30s %9.2f %-11s %s" $name $master $size $class [join $names " "]] file
}
line "" file

# ==============================================================
#  Items
# ==============================================================

if {$hold_count == 0} {
    verdict FAIL hold_buffers "no instance named hold<N>: not a database after hold repair"
} else {
    verdict PASS hold_buffers "$hold_count hold buffers, $mixed with loads of more than one class"
}
if {[llength $unresolved] > 0} {
    verdict FAIL hold_loads "[llength $unresolved] hold buffers reach no load, first: [lrange $unresolved 0 4]"
} else {
    verdict PASS hold_loads "every hold buffer reaches a real load"
}
foreach class $classes {
    verdict INFO hold_$class [format "%d buffers, %.1f um2" $class_count($class) $class_area($class)]
}
if {$cell_area <= 0} {
    verdict FAIL hold_area "no standard-cell area"
} else {
    set share [expr {100 * $hold_area / $cell_area}]
    verdict [expr {$share < 100 * $budget ? "PASS" : "FAIL"}] hold_area \
        [format "%.1f um2 is %.3f %% of %.0f um2 standard-cell area, budget %.0f %%" \
            $hold_area $share $cell_area [expr {100 * $budget}]]
}

finish
