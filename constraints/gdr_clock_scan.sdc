# ==============================================================
#  gdr_clock_scan.sdc | scan clock for shift and capture
# ==============================================================

# Clock
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.050 [get_clocks clk_scan]

# Macro clock pins
# A pin's uncertainty replaces its clock's, so these pins repeat the setup
# figure. Hold at the macro inputs carries 0.150 ns for the reason given
# in the functional clock constraints.
set_clock_uncertainty -setup 1.200 [get_pins {stripe*.u_sram.u_macro/clk0 stripe*.u_sram.u_macro/clk1}]
set_clock_uncertainty -hold  0.150 [get_pins {stripe*.u_sram.u_macro/clk0 stripe*.u_sram.u_macro/clk1}]

# Built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
