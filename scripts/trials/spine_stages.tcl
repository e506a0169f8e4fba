# ==============================================================
#  spine_stages.tcl | clock spine stage delays on a tree database
# ==============================================================

# Analysis script of the run record of runs k, l and m (section 5):
# input and output arrival at ss of every spine, tap and root buffer of
# clk_core and clk_pix, on placement parasitics with the calibrated
# wire. Run from the project's root in the flow's settings:
#   make tcl SCRIPT=scripts/trials/spine_stages.tcl FLOW_DIR=<folder with 6_cts.odb>

source flow/load.tcl
read_db $flow_dir/6_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
flow_wire_rc
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/trunk.tcl
set ::head_inputs {A CLK}
sta::worst_slack_cmd max
set found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(pix|core)_clock_(spine|tap|root)} $name -> domain]} {
        continue
    }
    set in [input_iterm $inst]
    set out [output_iterm $inst]
    set arrival_in [clock_arrival [get_pins "$name/[[$in getMTerm] getName]"] clk_$domain ss]
    set arrival_out [clock_arrival [get_pins "$name/[[$out getMTerm] getName]"] clk_$domain ss]
    if {$arrival_in eq "" || $arrival_out eq ""} {
        error "$name has no clk_$domain arrival at ss"
    }
    lassign [$inst getLocation] x y
    puts [format "%-32s %-26s (%6.0f, %5.0f) um  in %6.3f  out %6.3f ns  loads %d" $name \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {$arrival_in * 1e9}] [expr {$arrival_out * 1e9}] [expr {[llength [[$out getNet] getITerms]] - 1}]]
    incr found
}
if {$found == 0} {
    error "no spine, tap or root buffer found"
}
