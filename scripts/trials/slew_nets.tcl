# ==============================================================
#  slew_nets.tcl | nets with pins over the slew limit at ss
# ==============================================================

# Analysis script of the run record of runs p and q, not part of the
# flow. On a database and an ss extraction of it, it lists each net
# with a pin over the design's slew limit at ss (scan_en and scan_mode
# free of their case analysis, as sign-off reads them): net, driving
# pin and cell, loads, extracted capacitance (fF), the farthest load's
# distance from the driver (um) and the first pins over, with slews.
#   make tcl SCRIPT=scripts/trials/slew_nets.tcl FLOW_DIR=<flow folder> \
#       TRIAL_DB=<database name> TRIAL_SPEF=<ss SPEF file>

source flow/load.tcl
read_db $flow_dir/$::env(TRIAL_DB).odb
flow_wire_rc
set ::clock_tree_built 1
read_sdc constraints/gdr_func.sdc
read_spef -corner ss $::env(TRIAL_SPEF)
unset_case_analysis [get_ports {scan_en scan_mode}]
set block [ord::get_db_block]

sta::redirect_string_begin
report_check_types -max_slew -violators -corner ss -digits 4
set text [sta::redirect_string_end]
set lines [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text]
if {[llength $lines] == 0 && ![string match "*max slew*" $text]} {
    error "the timer's slew report has no max slew section"
}

proc find_pin {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    if {$pin eq ""} {
        error "pin $name of the slew report is not in the timer"
    }
    return $pin
}

# Place of a pin in um; the database keeps the escapes of a bracketed
# name that the timer's names drop, so each spelling is tried
proc place {pin} {
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    foreach spelling [list $inst_name [string map {\\ {}} $inst_name] \
            [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]] {
        set inst [$::block findInst $spelling]
        if {$inst ne "NULL"} {
            break
        }
    }
    if {$inst eq "NULL"} {
        error "instance of $name is not in the database"
    }
    lassign [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getAvgXY] found x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

set nets [dict create]
foreach {line name slew} $lines {
    set net [get_nets -of_objects [find_pin $name]]
    dict lappend nets [get_full_name $net] "$name=$slew"
}
puts [format "%d pins over the slew limit at ss on %d nets" [expr {[llength $lines] / 3}] [dict size $nets]]
dict for {name pins} $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        set net [get_nets $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        puts [format "%-40s %-30s %s" $name "(port)" [lrange $pins 0 2]]
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set capacitance [expr {[$net capacitance [sta::find_scene ss] max] * 1e15}]
    set from [place $driver]
    set reach 0
    foreach load $loads {
        set to [place $load]
        set reach [expr {max($reach, abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]))}]
    }
    puts [format "%-40s %-30s %-26s loads %3d cap %6.1f reach %6.0f  %s" $name [get_full_name $driver] \
        [get_property [get_cells -of_objects $driver] ref_name] [llength $loads] $capacitance $reach [lrange $pins 0 2]]
}
