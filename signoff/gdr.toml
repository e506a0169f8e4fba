# ==============================================================
#  gdr.toml | sign-off configuration of the gdr block
# ==============================================================

include  = "signoff/gdr.limits.toml"
design   = "design.json"

# Every tool's time-out times four: the 4.5 mm2 die with eight macros
# takes the decks and the netlist simulations far beyond a small block's
patience = 4

# The flow's build folder; another run's folder is named by -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb   = "$flow/8_final.odb"
gds   = "$flow/8_final.gds"

# The kit's LEF of the macro states no antenna values. The routing stage
# writes a copy whose every input pin has 0.06 um2 of gate area, as the
# flow's own antenna checks read it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

# --------------------------------------------------------------
#  Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gdr_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gdr_capture.sdc"]

# --------------------------------------------------------------
#  Ports
# --------------------------------------------------------------

# hresetn is released synchronously to hclk and timed as a bus input
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 10.0]

# --------------------------------------------------------------
#  Macro pins
# --------------------------------------------------------------

[[timing.macro_pin]]
name   = ["stripe*.u_sram.u_macro/addr0", "stripe*.u_sram.u_macro/addr1"]
reason = "the macro's 0.04 ns address slew limit lies below what any kit cell drives at ss; the SDC holds these pins to 0.5 ns, the macro's default limit"

# --------------------------------------------------------------
#  Crossings
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n", "rst_core_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_pix_n", "rst_core_n"]
modes  = ["shift", "capture"]
reason = "the synchronizers are bypassed in the scan modes, so each reset port drives its domain directly and is timed against clk_scan"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_lb_write.done_toggle_reg",
    "u_lb_read.release_toggle*_reg",
    "u_regs.u_pix_cfg_tx.request_reg",
    "u_regs.u_core_cfg_tx.request_reg",
    "u_pix_cfg_rx.acknowledge_reg",
    "u_core_cfg_rx.acknowledge_reg",
    "u_proto_error_tx.toggle_reg",
    "u_dropped_tx.toggle_reg",
    "u_done_tx.toggle_reg",
    "u_parity_error_tx.toggle_reg",
    "pix_ready_reg",
    "core_ready_reg",
    "bus_ready_reg",
]
reason = "toggles and ready flags, each into a two-stage gdr_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = [
    "u_lb_write.done_bank_reg",
    "u_lb_write.done_frame_start_reg",
    "u_lb_write.done_dropped_reg",
    "u_regs.u_pix_cfg_tx.request_data*_reg",
    "u_regs.u_core_cfg_tx.request_data*_reg",
]
reason = "held from before their toggle until the acknowledge or release returns, and taken only on the synchronized toggle"

# --------------------------------------------------------------
#  Structure
# --------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize"]
reason = "the slave decodes address bits 11 to 2, needs only htrans[1] to tell a transfer from idle or busy, and moves whole registers whatever the size"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 9, and a counter is cleared by a write of any value"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock of the segment before them is low"

[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[16]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[23]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[31]"]
reason = "zero wait states and OKAY responses; the read data bits are zero in ID and above every other register"

# --------------------------------------------------------------
#  Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis; scan_in is unread and scan_out tied low in the RTL"
