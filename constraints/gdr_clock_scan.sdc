# ==============================================================
#  gdr_clock_scan.sdc | scan clock for shift and capture
# ==============================================================

# Clock
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# Built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
