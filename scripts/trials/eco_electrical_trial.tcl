# ==============================================================
#  eco_electrical_trial.tcl | electrical repair on extracted wires
# ==============================================================

# Analysis script of the run record of runs k, l and m (section 6), not
# part of the flow. On an ECO pass database and its extraction it counts
# the pins over the slew or capacitance limit at ss, then upsizes the
# driver of each such pin by one size a round (three rounds) and counts
# again. The placement estimate is made before the extraction is read,
# so that the resizer does not fall back to wire-load models.
#   make tcl SCRIPT=scripts/trials/eco_electrical_trial.tcl FLOW_DIR=<flow folder> \
#       TRIAL_DB=7_1_eco_func_pass2 TRIAL_SPEF=eco/7_1_eco_func_pass2 [TRIAL_STEP=repair_design]

source flow/load.tcl
read_db $flow_dir/$::env(TRIAL_DB).odb
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set ::clock_tree_built 1
read_sdc constraints/gdr_func.sdc
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $flow_dir/$::env(TRIAL_SPEF)_$corner.spef
}
proc flow_note {text} {
    puts "\[flow\] $text"
}
proc violating_pins {} {
    sta::redirect_string_begin
    repair_timing -hold -hold_margin 0.03
puts "after hold: setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]"
report_check_types -max_slew -max_capacitance -violators -corner ss -digits 3
    set text [sta::redirect_string_end]
    regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text
}
proc next_size {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $cell]
        if {![regexp {_(\d+)$} $name -> other] || $other <= $size} {
            continue
        }
        set barred 0
        foreach pattern $::env(SYNTH_DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    lindex $best 1
}
proc upsize_slew_drivers {rounds} {
    set upsized 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        foreach name [violating_pins] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {$pin eq ""} {
                continue
            }
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            } else {
                set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
            }
            if {[llength $driver] != 1} {
                continue
            }
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [get_property $cell ref_name]
        }
        set changed 0
        dict for {cell master} $drivers {
            if {[regexp {__(clk|sram|dly)} $master] || [string match *sram* $master]} {
                continue
            }
            set larger [next_size $master]
            if {$larger ne ""} {
                replace_cell [get_cells $cell] [lindex [get_lib_cells */$larger] 0]
                incr changed
            }
        }
        flow_note [format "%-34s %12d" "drivers upsized, round $round" $changed]
        incr upsized $changed
        if {$changed == 0} {
            break
        }
    }
    return $upsized
}



proc counts {label} {
    puts [format "%-16s pins over %4d  slew %4d  capacitance %3d  setup ss %7.3f ns" $label \
        [llength [violating_pins]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
}
counts "extracted"
# With TRIAL_STEP=repair_design the resizer's electrical repair runs
# in place of the upsizing.
if {[info exists ::env(TRIAL_STEP)] && $::env(TRIAL_STEP) eq "repair_design"} {
    repair_design
    counts "repaired"
} else {
    upsize_slew_drivers 3
    counts "upsized"
}
report_check_types -max_slew -max_capacitance -violators -corner ss -digits 3
