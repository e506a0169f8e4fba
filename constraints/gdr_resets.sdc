# ==============================================================
#  gdr_resets.sdc | asynchronous reset inputs in functional mode
# ==============================================================

# Pixel reset
# rst_pix_n is asynchronous. It reaches the clear of its synchronizer, and
# through that clear the whole clk_pix domain, within one clk_pix period.
set_max_delay 16.666 -ignore_clock_latency -from [get_ports rst_pix_n]
# Its release is not checked for removal, because the synchronizer's second stage resolves it.
set_false_path -hold -from [get_ports rst_pix_n]

# Core reset
# rst_core_n is asynchronous. It reaches the clear of its synchronizer, and
# through that clear the whole clk_core domain, within one clk_core period.
set_max_delay 12.000 -ignore_clock_latency -from [get_ports rst_core_n]
# Its release is not checked for removal, because the synchronizer's second stage resolves it.
set_false_path -hold -from [get_ports rst_core_n]
