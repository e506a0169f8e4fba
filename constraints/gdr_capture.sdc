# ==============================================================
#  gdr_capture.sdc | scan capture mode constraints
# ==============================================================

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/gdr_clock_scan.sdc

# Mode
# scan_mode high passes clk_scan to every domain and bypasses the reset
# synchronizers. scan_en stays a timed input.
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/gdr_environment.sdc

# Ports
source $constraints_dir/gdr_test_port.sdc
