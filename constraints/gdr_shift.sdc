# ==============================================================
#  gdr_shift.sdc | scan shift mode constraints
# ==============================================================

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/gdr_clock_scan.sdc

# Mode
# scan_mode high passes clk_scan to every domain and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# scan_en high holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/gdr_environment.sdc

# Ports
source $constraints_dir/gdr_test_port.sdc
