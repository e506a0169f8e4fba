# ==============================================================
#  load.tcl | libraries and corners for every OpenROAD stage
# ==============================================================

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir $flow_dir/lib

set_thread_count $::env(THREADS)

# Macro view without its input slew limit
# The macro's 0.04 ns limit on its address and mask pins lies below
# what any kit buffer gives at ss, and stops repair_design (RSZ-0090).
# The flow reads this copy, and the pins are held to the SDC's limit.
set source [open $::env(MACRO_LIB)]
set text [read $source]
close $source
regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text {} text

# Corners: ss for setup, ss, tt and ff for hold
# The macro has a typical view only, so every corner reads it, each
# under its own library name. tt is repaired too, since the hand-off is
# accepted on it.
define_corners ss tt ff
foreach corner {ss tt ff} lib [list $::env(LIB_SLOW) $::env(LIB_TYPICAL) $::env(LIB_FAST)] {
    set macro_lib $flow_dir/lib/$::env(MACRO)_$corner.lib
    # Written under a name of this session's own and renamed, since
    # the ECO's extraction sessions start side by side
    set copy [open $macro_lib.[pid].tmp w]
    puts -nonewline $copy [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
    close $copy
    file rename -force $macro_lib.[pid].tmp $macro_lib
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $macro_lib
}

proc flow_note {text} {
    puts "\[flow\] $text"
}

# Wire RC for estimates
# The technology LEF's values lie well below what extraction with the
# kit's rules gives on the routed design, so every estimate (placement,
# tree, repair, global route) takes each layer's values per um of
# routed wire from the correlation with extraction, by corner. They are
# set by corner, since set_layer_rc without one also rewrites the
# database's layers, which the next stage would read. Signal wires take
# met2's values, lengthened from the Steiner to the routed length, and
# clock wires take met3's.
proc flow_wire_rc {} {
    foreach corner {ss tt ff} {
        foreach {name resistance capacitance} $::env(WIRE_RC_[string toupper $corner]) {
            set_layer_rc -corner $corner -layer $name -resistance $resistance -capacitance $capacitance
            set rc($name) [list $resistance $capacitance]
        }
        lassign $rc(met2) resistance capacitance
        set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $::env(WIRE_DETOUR)}] \
            -capacitance [expr {$capacitance * $::env(WIRE_DETOUR)}]
        lassign $rc(met3) resistance capacitance
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
    }
}
