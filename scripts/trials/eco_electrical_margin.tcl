# ==============================================================
#  eco_electrical_margin.tcl | ECO electrical repair on one database
# ==============================================================

# Analysis script of the run record of run n, not part of the flow. It
# loads an ECO database with its extraction over a placement estimate,
# takes the electrical procedures from flow/eco.tcl as they stand, and
# counts the pins over the slew or capacitance limit at ss after each
# step: repair_design to a margin, the midpoint split, the upsizing.
# Nothing is routed, so the counts after a step rest on the estimate
# for the nets that it changed.
#   make tcl SCRIPT=scripts/trials/eco_electrical_margin.tcl FLOW_DIR=<flow folder> \
#       TRIAL_DB=7_1_eco_func TRIAL_SPEF=eco/7_1_eco_func_after [TRIAL_MARGIN=percent]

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

set file [open flow/eco.tcl]
set text [read $file]
close $file
set start [string first "proc repair_electrical" $text]
set end   [string first "#  Repair\n" $text $start]
if {$start < 0 || $end < 0} {
    error "flow/eco.tcl has no electrical repair section"
}
eval [string range $text $start $end-1]

proc counts {label} {
    puts [format "%-28s %6d slew %6d capacitance   setup ss %7.3f" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
}

set ::split_count 0
counts "extracted"
set margin $::env(ECO_MARGIN)
if {[info exists ::env(TRIAL_MARGIN)]} {
    set margin $::env(TRIAL_MARGIN)
}
repair_electrical $margin
counts "after repair_design"
split_slow_nets $::env(ECO_SPLIT_BUFFER) $::env(ECO_SPLIT_CLOCK_BUFFER)
counts "after the midpoint split"
upsize_slew_drivers $::env(ECO_UPSIZE_ROUNDS)
counts "after upsizing"
