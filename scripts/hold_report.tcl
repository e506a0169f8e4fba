# ==============================================================
#  hold_report.tcl | hold buffers by class and mode against budget
# ==============================================================

# ODB=db HOLD_STAGES="stage databases in flow order" REPORT=file \
#     openroad -exit -no_init scripts/hold_report.tcl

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

# ==============================================================
#  Stage databases
# ==============================================================

# Each hold buffer on the final database is credited to the stage from
# which its name stays present up to the final, so a name that a later
# repair removed and then made again goes to the later stage. The
# stages must run unbroken in flow order from 6_cts, because a gap
# would credit its buffers to the next stage.
set flow_stages {6_cts 6_1_func 6_2_shift 6_3_capture 7_route 7_0_eco_clock 7_0_eco_scan 7_1_eco_func 7_1_eco_slew 7_2_eco_shift 7_3_eco_capture 7_4_eco_antenna 8_final}

# The slew stage repairs hold in func before its slew repairs
proc stage_mode {stage} {
    if {[regexp {^7_\d+_eco_slew$} $stage]} {
        return func
    }
    if {[regexp {^[67]_\d+_(eco_)?(func|shift|capture)$} $stage -> eco mode]} {
        return $mode
    }
    return ""
}

if {![info exists ::env(HOLD_STAGES)] || [llength $::env(HOLD_STAGES)] == 0} {
    verdict FAIL hold_stages "environment variable HOLD_STAGES is not set"
    finish
}
set final_stage [file rootname [file tail $odb]]
set stage_dbs {}
foreach path $::env(HOLD_STAGES) {
    if {[file normalize $path] ne [file normalize $odb]} {
        lappend stage_dbs $path
    }
}
set stages [lmap path $stage_dbs {file rootname [file tail $path]}]
set expected [lrange $flow_stages 0 [expr {[llength $stages] - 1}]]
if {$stages ne $expected} {
    verdict FAIL hold_stages "stages $stages are not $expected"
    finish
}
set final_index [lsearch -exact $flow_stages $final_stage]
if {$final_index >= 0 && $final_index < [llength $stages]} {
    verdict FAIL hold_stages "final database $final_stage comes before the last stage [lindex $stages end]"
    finish
}
foreach path $stage_dbs {
    if {![file exists $path]} {
        verdict FAIL hold_stages "$path is missing"
        finish
    }
}

# Names and cells of the hold buffers of each stage
set list_dir [file rootname $report_file]_stages
file mkdir $list_dir
set stage_buffers {}
foreach path $stage_dbs stage $stages {
    set list_file $list_dir/$stage.txt
    file delete -force $list_file
    if {[catch {exec env STAGE_DB=$path STAGE_LIST=$list_file \
            openroad -exit -no_init -threads 1 scripts/hold_stages.tcl 2>@1} message]} {
        set errors [regexp -all -inline -line {^.*(Error|ERROR).*$} $message]
        set cause [expr {[llength $errors] > 0 ? [lindex $errors 0] : [lindex [split [string trim $message] \n] end]}]
        verdict FAIL hold_stages "listing $path failed: $cause"
        finish
    }
    if {![file exists $list_file]} {
        verdict FAIL hold_stages "listing $path wrote no $list_file"
        finish
    }
    set file [open $list_file]
    set text [read $file]
    close $file
    set names [dict create]
    set count -1
    foreach entry [split [string trim $text] \n] {
        if {$count < 0 && [regexp {^(hold\d+) (\S+)$} $entry -> name master]} {
            dict set names $name $master
        } elseif {$count < 0 && [regexp {^end (\d+)$} $entry -> count]} {
            continue
        } else {
            verdict FAIL hold_stages "unparsed line in $list_file: $entry"
            finish
        }
    }
    if {$count != [dict size $names]} {
        verdict FAIL hold_stages "$list_file ends without its count or with a count other than [dict size $names]"
        finish
    }
    lappend stage_buffers $names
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

proc diode {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE_ANTENNACELL" || [string match "*__diode_*" [$master getName]]}
}

# Real loads of one buffer's output, through further hold buffers and
# plain buffers, as {instance pin} pairs; a port load has instance "".
# Antenna diodes (eco_diode_<N> among them) are no load.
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
                if {[diode $load]} {
                    continue
                }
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
set modes {func shift capture}
foreach mode [concat $modes unassigned] {
    set mode_count($mode) 0
    set mode_area($mode) 0.0
    foreach class $classes {
        set mode_class($mode,$class) 0
    }
}

# The final database closes the sequence of stages
set final_buffers [dict create]
foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
        dict set final_buffers [$inst getName] [[$inst getMaster] getName]
    }
}
set chain [concat $stages [list $final_stage]]
set chain_buffers [concat $stage_buffers [list $final_buffers]]
set last [expr {[llength $chain] - 1}]
for {set index 0} {$index <= $last} {incr index} {
    set stage_count($index) 0
    set stage_area($index) 0.0
}

# Index of the stage from which a name stays present to the final,
# and whether an earlier stage held it too
proc origin {name} {
    global chain_buffers last
    set index $last
    while {$index > 0 && [dict exists [lindex $chain_buffers [expr {$index - 1}]] $name]} {
        incr index -1
    }
    set earlier 0
    for {set before 0} {$before < $index} {incr before} {
        if {[dict exists [lindex $chain_buffers $before] $name]} {
            set earlier 1
        }
    }
    list $index $earlier
}

set listing {}
set unresolved {}
set unassigned {}
set returned 0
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

    lassign [origin [$inst getName]] index earlier
    set stage [lindex $chain $index]
    set mode  [stage_mode $stage]
    incr returned $earlier
    incr stage_count($index)
    set stage_area($index) [expr {$stage_area($index) + $size}]
    if {$mode eq ""} {
        set mode unassigned
        lappend unassigned "[plain_name $inst] ($stage)"
    }
    incr mode_count($mode)
    set mode_area($mode) [expr {$mode_area($mode) + $size}]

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
    incr mode_class($mode,$class)
    lappend listing [list [plain_name $inst] [[$inst getMaster] getName] $size $mode $stage $class $names]
}

# ==============================================================
#  Tables
# ==============================================================

proc share {value} {
    global cell_area
    expr {$cell_area > 0 ? 100 * $value / $cell_area : 0}
}

line "Standard-cell area is the area of every instance other than macros, tap cells"
line "(CORE WELLTAP), fillers and decaps (CORE SPACER, *__fill_*, *__decap_*, *__lpflow_decapkapwr_*)."
line "A hold buffer is an instance named hold<N> by repair_timing -hold. Each is traced"
line "through further hold buffers and plain buffers to its real loads and takes the first"
line "class in the order crossing, macro pin, scan link, functional that any of them has."
line "Each is credited to the stage database from which its name is present in every"
line "later one up to the final, and to the mode that stage repairs. A mode is repaired at"
line "ss, tt and ff together, and repair_timing does not record which corner needed a"
line "buffer, so the report assigns none to a corner. Areas are those of the final cells."
line ""
line [format "%-34s %12d cells %14.1f um2" "standard-cell area" $cell_count $cell_area]
line ""

line "Hold buffers by class"
line [format "%-12s %8s %12s %10s" class buffers "area (um2)" "% of cells"]
foreach class $classes {
    line [format "%-12s %8d %12.1f %10.3f" $class $class_count($class) $class_area($class) [share $class_area($class)]]
}
line [format "%-12s %8d %12.1f %10.3f" total $hold_count $hold_area [share $hold_area]]
line ""

line "Hold buffers by mode and class"
line [format "%-12s %9s %9s %9s %10s %8s %12s %10s" mode crossing macro_pin scan_link functional buffers "area (um2)" "% of cells"]
foreach mode [concat $modes unassigned] {
    line [format "%-12s %9d %9d %9d %10d %8d %12.1f %10.3f" $mode $mode_class($mode,crossing) \
        $mode_class($mode,macro_pin) $mode_class($mode,scan_link) $mode_class($mode,functional) \
        $mode_count($mode) $mode_area($mode) [share $mode_area($mode)]]
}
line [format "%-12s %9d %9d %9d %10d %8d %12.1f %10.3f" total $class_count(crossing) \
    $class_count(macro_pin) $class_count(scan_link) $class_count(functional) \
    $hold_count $hold_area [share $hold_area]]
line ""

line "Hold buffers by stage, added and removed against the stage before, credited on the final"
line [format "%-16s %-8s %8s %8s %9s %12s %10s" stage mode added removed credited "area (um2)" "% of cells"]
set previous [dict create]
for {set index 0} {$index <= $last} {incr index} {
    set names [lindex $chain_buffers $index]
    set added 0
    foreach name [dict keys $names] {
        incr added [expr {![dict exists $previous $name]}]
    }
    set removed 0
    foreach name [dict keys $previous] {
        incr removed [expr {![dict exists $names $name]}]
    }
    set mode [stage_mode [lindex $chain $index]]
    line [format "%-16s %-8s %8d %8d %9d %12.1f %10.3f" [lindex $chain $index] \
        [expr {$mode eq "" ? "-" : $mode}] $added $removed $stage_count($index) \
        $stage_area($index) [share $stage_area($index)]]
    set previous $names
}
line [format "%-16s %-8s %8s %8s %9d %12.1f %10.3f" total "" "" "" $hold_count $hold_area [share $hold_area]]
line ""

line "Hold buffers, their mode, stage and class, and their real loads" file
line [format "%-12s %-30s %9s %-8s %-16s %-11s %s" buffer cell "um2" mode stage class loads] file
foreach entry [lsort -dictionary -index 0 $listing] {
    lassign $entry name master size mode stage class names
    line [format "%-12s %-30s %9.2f %-8s %-16s %-11s %s" $name $master $size $mode $stage $class [join $names " "]] file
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
if {[llength $unassigned] > 0} {
    verdict FAIL hold_modes "[llength $unassigned] hold buffers first named in a stage that repairs no mode, first: [lrange $unassigned 0 4]"
} else {
    verdict PASS hold_modes "every hold buffer credited to a mode over [llength $chain] stage databases, final $final_stage"
}
if {$returned > 0} {
    verdict INFO hold_reused "$returned hold buffers carry a name that an earlier stage held and a later one dropped"
}
foreach class $classes {
    verdict INFO hold_$class [format "%d buffers, %.1f um2" $class_count($class) $class_area($class)]
}
foreach mode $modes {
    verdict INFO hold_$mode [format "%d buffers, %.1f um2" $mode_count($mode) $mode_area($mode)]
}
if {$cell_area <= 0} {
    verdict FAIL hold_area "no standard-cell area"
} else {
    verdict [expr {[share $hold_area] < 100 * $budget ? "PASS" : "FAIL"}] hold_area \
        [format "%.1f um2 in every mode and corner is %.3f %% of %.0f um2 standard-cell area, budget %.0f %%" \
            $hold_area [share $hold_area] $cell_area [expr {100 * $budget}]]
}

finish
