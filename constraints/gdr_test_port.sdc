# ==============================================================
#  gdr_test_port.sdc | tester timing of every port, clk_scan
# ==============================================================

# Inputs change 8 to 12 ns after clk_scan
set_input_delay -clock clk_scan -max 12.000 [all_inputs -no_clocks]
set_input_delay -clock clk_scan -min  8.000 [all_inputs -no_clocks]

# Outputs strobed 12 ns before the next edge
set_output_delay -clock clk_scan -max 12.000 [all_outputs]
set_output_delay -clock clk_scan -min  0.000 [all_outputs]
