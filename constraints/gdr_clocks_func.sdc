# ==============================================================
#  gdr_clocks_func.sdc | functional clocks at their ports
# ==============================================================

# Clocks
create_clock -name clk_core -period 12.000 [get_ports clk_core]
create_clock -name clk_pix  -period 16.666 [get_ports clk_pix]
create_clock -name hclk     -period 20.000 [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 0.360 [get_clocks clk_core]
set_clock_uncertainty -setup 0.500 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_pix hclk}]

# Macro clock pins
# Hold at the macro inputs carries 0.150 ns, 0.100 ns above the rest,
# because the macro has a typical view only: its -0.056 ns hold time may
# be up to +0.044 ns at ff. A pin's uncertainty replaces its clock's, so
# the pins also take a setup figure, the largest of the three clocks', as
# a pin figure is not tied to one clock.
set_clock_uncertainty -setup 0.600 [get_pins {stripe*.u_sram.u_macro/clk0 stripe*.u_sram.u_macro/clk1}]
set_clock_uncertainty -hold  0.150 [get_pins {stripe*.u_sram.u_macro/clk0 stripe*.u_sram.u_macro/clk1}]

# Built trees
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
