# ==============================================================
#  gdr_crossings.sdc | bounds between the functional clocks
# ==============================================================

# The three functional clocks are asynchronous. Every path between two of
# them ends at a synchronizer's first stage or at a register that takes
# held data on the synchronized toggle. Each path is bounded by one period
# of the faster clock of its pair, so held data settles at least one
# receiving cycle before its toggle leaves the two synchronizer stages.

# Receivers in clk_core
set core_receivers [get_pins {
    u_lb_read.u_done_sync.u_toggle_sync.meta_reg/D
    u_lb_read.u_done_sync.u_ready_sync.meta_reg/D
    u_lb_read.queue_bank*_reg/D
    u_lb_read.queue_frame_start*_reg/D
    u_lb_read.queue_dropped*_reg/D
    u_core_cfg_rx.u_request_sync.u_toggle_sync.meta_reg/D
    u_core_cfg_rx.u_request_sync.u_ready_sync.meta_reg/D
    u_core_cfg_rx.cfg_data*_reg/D
    u_parity_error_tx.u_ready_sync.meta_reg/D
}]

# Receivers in clk_pix
set pix_receivers [get_pins {
    u_lb_write.release_rx*.u_release_sync.u_toggle_sync.meta_reg/D
    u_lb_write.release_rx*.u_release_sync.u_ready_sync.meta_reg/D
    u_pix_cfg_rx.u_request_sync.u_toggle_sync.meta_reg/D
    u_pix_cfg_rx.u_request_sync.u_ready_sync.meta_reg/D
    u_core_ready_pix_sync.meta_reg/D
    u_pix_cfg_rx.cfg_data*_reg/D
    u_proto_error_tx.u_ready_sync.meta_reg/D
    u_dropped_tx.u_ready_sync.meta_reg/D
    u_done_tx.u_ready_sync.meta_reg/D
}]

# Receivers in hclk
set bus_receivers [get_pins {
    u_regs.*.u_toggle_sync.meta_reg/D
    u_regs.*.u_ready_sync.meta_reg/D
}]

# Pixel to core: done toggle with its bank and flags, pixel ready
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks clk_pix] -to $core_receivers
# Bus to core: configuration request with the held AMP_MIN copy, bus ready
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks hclk] -to $core_receivers
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks {clk_pix hclk}] -to $core_receivers

# Core to pixel: bank release toggles, core ready
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks clk_core] -to $pix_receivers
# Bus to pixel: configuration request with the held CTRL copy, bus ready
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks hclk] -to $pix_receivers
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks {clk_core hclk}] -to $pix_receivers

# Pixel to bus: status toggles, configuration acknowledge, pixel ready
set_max_delay 16.666 -ignore_clock_latency -from [get_clocks clk_pix] -to $bus_receivers
# Core to bus: parity toggle, configuration acknowledge, core ready
set_max_delay 12.000 -ignore_clock_latency -from [get_clocks clk_core] -to $bus_receivers
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks {clk_pix clk_core}] -to $bus_receivers

# Scan links between trees
# A chain that passes from one tree to the next does so through a lockup
# latch, and that link carries no data while scan_en is low. It is
# bounded like a crossing, by the shortest functional period.
set lockups [get_cells -quiet -filter "ref_name =~ sky130_fd_sc_hd__dlxtn_*" *]
if {[llength $lockups]} {
    # scan link into another tree, bounded by the clk_core period
    set_max_delay 12.000 -ignore_clock_latency -from $lockups
    # scan link between asynchronous clocks, no hold relation in this mode
    set_false_path -hold -from $lockups
}
