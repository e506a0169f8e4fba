# ==============================================================
#  preroute_slew.tcl | routed slew misses against the placement estimate
# ==============================================================

# Analysis script for run records, not part of the flow. Two sessions:
#   STEP=routed: on a routed database (ROUTED_DB) with its ss extraction
#     (ROUTED_SPEF), every pin over 0.45 ns at ss (the ECO's first
#     margin of 10% on the 0.5 ns limit) with its slew, to OUT/routed.txt;
#   STEP=placed: on the repaired database before routing (PLACED_DB),
#     each of those pins' slew at ss on the flow's placement estimate,
#     with its net's driver and pin count, to OUT/placed.txt.
# Run with make tcl SCRIPT=scripts/trials/preroute_slew.tcl FLOW_DIR=...
# A pin that the placed database does not hold is written as NA.

source flow/load.tcl
set out $::env(OUT)
set ::clock_tree_built 1
if {$::env(STEP) eq "routed"} {
    read_db $::env(ROUTED_DB)
    read_spef -corner ss $::env(ROUTED_SPEF)
    read_sdc constraints/gdr_func.sdc
    set_max_transition 0.45 [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner ss -digits 3
    set text [sta::redirect_string_end]
    set file [open $out/routed.txt w]
    puts $file $text
    close $file
} else {
    read_db $::env(PLACED_DB)
    read_sdc constraints/gdr_func.sdc
    flow_wire_rc
    set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
    estimate_parasitics -placement
    set in [open $out/routed.txt]
    set text [read $in]
    close $in
    set file [open $out/placed.txt w]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            continue
        }
        incr count
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {$found eq ""} {
            puts $file "$pin $slew NA"
            continue
        }
        set net [get_nets -of_objects $found]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set cell [expr {$driver eq "" ? "-" : [get_property [get_cells -of_objects $driver] ref_name]}]
        puts $file "$pin $slew [get_property $found slew_max] $cell [llength [get_pins -of_objects $net]]"
    }
    close $file
    if {$count == 0} {
        error "no pin read from $out/routed.txt"
    }
}
