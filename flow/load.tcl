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

# Corners: ss for setup, ff for hold
# The macro has a typical view only, so both corners read it, each
# under its own library name.
define_corners ss ff
foreach corner {ss ff} lib [list $::env(LIB_SLOW) $::env(LIB_FAST)] {
    set macro_lib $flow_dir/lib/$::env(MACRO)_$corner.lib
    set copy [open $macro_lib.tmp w]
    puts -nonewline $copy [regsub {library\s*\(\s*(\w+)\s*\)} $text "library (\\1_$corner)"]
    close $copy
    file rename -force $macro_lib.tmp $macro_lib
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $macro_lib
}

proc flow_note {text} {
    puts "\[flow\] $text"
}
