# ==============================================================
#  gdr_func.sdc | functional mode constraints
# ==============================================================

set constraints_dir [file dirname [file normalize [info script]]]

source $constraints_dir/gdr_clocks_func.sdc

# Mode
# scan_mode low gives each domain its functional clock and its synchronized reset.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps scan flops on their functional inputs and clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/gdr_environment.sdc

# Ports and crossings
source /opt/signoff/sdc.tcl
source $constraints_dir/gdr_pixel_port.sdc
source $constraints_dir/gdr_dma_port.sdc
source $constraints_dir/gdr_ahb_port.sdc
source $constraints_dir/gdr_resets.sdc
source $constraints_dir/gdr_crossings.sdc

# Test port
# scan_in and scan_out carry data only in the scan modes. Once the chains
# are stitched they are bounded here like a crossing, by the clk_core
# period, and hold is not checked.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # scan_in is read only while scan_en is high, bounded by the clk_core period
    set_max_delay 12.000 -ignore_clock_latency -from [get_ports scan_in*]
    # scan_in is read only while scan_en is high, no hold relation in this mode
    set_false_path -hold -from [get_ports scan_in*]
    # scan_out is strobed only in the scan modes, bounded by the clk_core period
    set_max_delay 12.000 -ignore_clock_latency -to [get_ports scan_out*]
    # scan_out is strobed only in the scan modes, no hold relation in this mode
    set_false_path -hold -to [get_ports scan_out*]
}
