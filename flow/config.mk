# ==============================================================
#  config.mk | flow settings by stage
# ==============================================================

# --------------------------------------------------------------
#  Design and kit
# --------------------------------------------------------------

DESIGN        = gdr
N_LANES       = 4
RTL_FILES     = $(filter-out rtl/gdr.sv,$(sort $(wildcard rtl/*.sv))) rtl/gdr.sv
FLOW_DIR      = build/flow

KIT_HD        = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF      = $(KIT_HD)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF      = $(KIT_HD)/lef/sky130_fd_sc_hd.lef
LIB_SLOW      = $(KIT_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST      = $(KIT_HD)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL   = $(KIT_HD)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MACRO         = sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEF     = $(KIT_SRAM)/lef/$(MACRO).lef
MACRO_LIB     = $(KIT_SRAM)/lib/$(MACRO)_TT_1p8V_25C.lib

# Every Yosys and OpenROAD run is pinned to eight threads, the share
# of the machine that the flow may take. Results repeat exactly only at
# one count, and the stage checksums leave it out.
THREADS       = 8

SDC_FUNC      = constraints/gdr_func.sdc

# --------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------

# ABC maps for delay at the clk_core period (ps), and adders take a
# Kogge-Stone carry tree, because a ripple adder misses 12 ns at ss.
SYNTH_ABC_DELAY_PS = 12000
SYNTH_ADDER_MAP    = +/choices/kogge-stone.v

# Two-output flops have no use here. Enable flops stay, since their
# scan twin sedfxtp costs only setup time and saves a mux a flop.
SYNTH_DONT_USE     = sky130_fd_sc_hd__edfxbp_* \
                     sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* \
                     sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* \
                     sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__probe_p_* \
                     sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# Modules kept whole; everything inside them is flattened first
SYNTH_KEEP_MODULES = gdr_fit_lane* gdr_pix_capture* gdr_lb_write* gdr_lb_read* \
                     gdr_out_pack* gdr_regs* gdr_sram* gdr_clock_mux* gdr_clock_gate* \
                     gdr_sync* gdr_event_sync* gdr_event_tx* gdr_cfg_tx* gdr_cfg_rx* \
                     gdr_reset_sync*

# Kit cells that the RTL instantiates behind its wrappers
SYNTH_KEEP_CELLS   = sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sdlclkp_2

# --------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------

# Band widths between macro edges (um); see the floorplan document.
# The outer channels take the height that the center band leaves, and
# must be at least OUTER_CHANNEL wide.
CENTER_BAND        = 160.0
OUTER_CHANNEL      = 30.0
VERTICAL_CHANNEL   = 60.0
MACRO_KEEPOUT      = 5.0
CORE_MARGIN        = 10.0
DIE_ASPECT         = 4.0

# Macro top edges sit this far above a multiple of 6.9 um, where the
# macros' pins meet free tracks.
MACRO_Y_GRID       = 6.9
MACRO_Y_OFFSET     = 0.8 1.5

# Soft blockage over each end of a vertical channel (um)
CHANNEL_MOUTH      = 15.0

# Units of the west zone; every lane and all other cells go east
WEST_UNITS         = u_pix_capture u_lb_write u_pix_cfg_rx u_rst_pix_sync \
                     u_clk_pix_mux u_proto_error_tx u_dropped_tx u_done_tx

# Pixel-clock units held in the west zone by a region. pix_ready_reg
# is the pixel domain's ready flag at the top, read only by clk_core
# and hclk synchronizers: left free, the placer drew it 3.3 to 3.9 mm
# down the clk_pix spine toward its readers (runs k and l), where it
# was clk_pix's latest sink. Its crossing budget covers the long wire.
WEST_FENCE_UNITS   = u_pix_capture u_pix_cfg_rx u_rst_pix_sync u_core_ready_pix_sync \
                     u_proto_error_tx u_dropped_tx u_done_tx pix_ready_reg

ORIENT_SOUTH       = R0
ORIENT_NORTH       = MX

# Density of each lane's region, and starting utilization (cells,
# taps and macros over the core) at the start
LANE_DENSITY       = 0.50
UTILIZATION_TARGET = 0.45

TAP_CELL           = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE       = 14

PIN_LAYERS         = met3

# --------------------------------------------------------------
#  Power grid
# --------------------------------------------------------------

PDN_RAIL_WIDTH     = 0.48
PDN_MET4_WIDTH     = 1.6
PDN_MET4_PITCH     = 55.2
PDN_MET5_WIDTH     = 3.2
PDN_MET5_PITCH     = 27.2
PDN_PIN_LENGTH     = 3.2

# --------------------------------------------------------------
#  Scan replacement
# --------------------------------------------------------------

SCAN_CHAINS        = 10
SCAN_ENABLE_PORT   = scan_en

# --------------------------------------------------------------
#  Placement
# --------------------------------------------------------------

SIGNAL_LAYERS      = met1 met4
CLOCK_LAYERS       = met3 met4
GRID_LAYERS        = met4 met5
PLACE_DENSITY      = 0.65
PLACE_PAD          = 0

# Port buffer. Left to choose, buffer_ports took a delay cell
# (clkdlybuf4s15_1, 0.62 ns at ss) for dma_ready and clk_scan.
PORT_BUFFER        = sky130_fd_sc_hd__buf_4

# Nets split into leaf nets ahead of repair_design
PLACE_LEAF_NETS    = scan_en core_rst_n pix_rst_n
PLACE_LEAF_BUFFER  = sky130_fd_sc_hd__buf_4
PLACE_LEAF_LOADS   = 48

IMAGE_WIDTH        = 1600

# Wire resistance (kohm/um) and capacitance (pF/um) of routed wire by
# layer and corner, the medians of run g's nets that run on one layer,
# extracted with the kit's rules (run h's calibration record). met5
# carries no signal wire there and takes met4's factors over the LEF;
# tt takes the mean of ss and ff.
WIRE_RC_SS         = met1 1.67e-3 1.85e-4 met2 1.69e-3 1.74e-4 met3 3.12e-4 2.19e-4 \
                     met4 3.07e-4 1.96e-4 met5 3.49e-5 2.27e-4
WIRE_RC_TT         = met1 1.31e-3 1.71e-4 met2 1.32e-3 1.57e-4 met3 2.42e-4 2.02e-4 \
                     met4 2.38e-4 1.83e-4 met5 2.71e-5 2.11e-4
WIRE_RC_FF         = met1 9.41e-4 1.56e-4 met2 9.49e-4 1.39e-4 met3 1.72e-4 1.85e-4 \
                     met4 1.69e-4 1.69e-4 met5 1.93e-5 1.95e-4

# Cells padded by a site on each side at every legalization, since
# they break npc.2 beside some cells: conb_1 (run g, 23 markers) and
# and2_0 (run i, all 12 markers)
NPC_PADDED_CELLS   = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# Tie cell of synthesis, one for each load from placement on
TIE_CELL           = sky130_fd_sc_hd__conb_1

# Routed over Steiner length of signal nets, for placement estimates
WIRE_DETOUR        = 1.27

# Global-route capacity held back on each signal layer for the probe,
# the same as the routing stage's. With 0.6, 0.45, 0.2 and 0.15 the
# probe of run e overflowed by 3,872, with these by 1.
GRT_ADJUSTMENT     = met1 0.45 met2 0.35 met3 0.1 met4 0.1

# --------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------

CTS_ROOT_BUFFER    = sky130_fd_sc_hd__clkbuf_16

# Spine repeaters, taps by the sense of their stage, and the inverter
# ahead of a gate or mux on an inverted stage. A clkinv_16 stage costs
# about 0.36 ns/mm at ss on met3 against 0.60 for clkbuf_16, whose two
# internal stages both charge the wire (spine-stage trial record).
CTS_SPINE_CELL     = sky130_fd_sc_hd__clkinv_16
CTS_TAP_BUFFER     = sky130_fd_sc_hd__clkbuf_16
CTS_TAP_INVERTER   = sky130_fd_sc_hd__clkinv_4
CTS_GATE_INVERTER  = sky130_fd_sc_hd__clkinv_4
CTS_BUFFERS        = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
                     sky130_fd_sc_hd__clkbuf_16
CTS_CLOCKS         = clk_core clk_pix hclk

# Spines of the long domains (um): a tap for each bin of sinks of this
# width, a repeater at least every tap spacing on a stage that carries
# taps, and at least every spine spacing on the far chain, which
# carries none. Longer stages pass the slew limit at ss on met3.
CTS_TAP_WIDTH      = 500
CTS_TAP_SPACING    = 1200
CTS_SPINE_SPACING  = 1500

# Slew held on every spine stage at ss on placement estimates (ns)
CTS_SPINE_SLEW     = 0.45

# Delay stage for balancing heads, its delay at ss (ns), and the
# number of measure-and-pad passes. Chains of the stage measured 0.21
# to 0.25 ns a stage on the inverter spines' tree estimates.
CTS_STEP_BUFFER    = sky130_fd_sc_hd__clkbuf_16
CTS_STEP_NS        = 0.24
CTS_BALANCE_PASSES = 3

# Delay of a clkinv_16 stage without taps on met3 at ss (ns, ns per
# mm), from the stage model of the spine-stage trial record, for hclk's
# pad
CTS_PAD_STAGE      = 0.04 0.33

# Clock muxes at the roots, upsized from synthesis's mux2_2, which took
# 0.52 ns at ss to drive the root inverter
CTS_MUX_CELL       = sky130_fd_sc_hd__mux2_8

# --------------------------------------------------------------
#  Timing repair
# --------------------------------------------------------------

# Setup margin at ss and hold margin at every corner (ns), the hold
# margin for the change from estimated to extracted parasitics
SETUP_MARGIN       = 0.10
HOLD_MARGIN        = 0.05

# Slew and capacitance margin of the electrical repair before routing
# (percent). Release builds keep 0; a margin is under trial, since
# run s's routed design held 3,820 pins over 0.45 ns at ss, most of
# them left by this repair at 0.45 to 0.5 ns on the estimate, and the
# func ECO round's first edit resized or buffered them on routed wires.
REPAIR_ELECTRICAL_MARGIN = 0

# --------------------------------------------------------------
#  Routing
# --------------------------------------------------------------

# Nets of the spines, and of every stage that the tree stage built and
# balanced (spines, taps, sense inverters, delay and pad stages), by
# name. Spine nets get the spacing rule, and the ECO leaves tree nets
# alone.
SPINE_NETS         = ^(core|pix|scan|hclk)_clock_(spine|gates|copy|pad)_
TREE_NETS          = ^((core|pix|scan|hclk)_clock_|(clk_core|clk_pix|clk_scan|hclk)_(tree_)?delay_)

# Global-route capacity held back on each signal layer. With the
# placement probe's values the routing of run g overflowed by 60 edges,
# in the band over the first macro column, where the west lanes'
# results, the write bus and the read collection run side by side. A
# quarter more met1 and half the met3 reserve routed it without
# overflow.
ROUTE_ADJUSTMENT            = met1 0.3 met2 0.35 met3 0.05 met4 0.1

# Each clock net whose non-default rule the router drops to relieve
# overflow restarts these iterations. With timing-driven routing on, 30
# took over 75 minutes on an overflowing trial; with it off they take
# minutes, and run g needed 30: after 10 it still overflowed by 71.
ROUTE_CONGESTION_ITERATIONS = 30

# Overflow stops the stage unless this is 1
ROUTE_ALLOW_OVERFLOW        = 0


# The macro's LEF gives its inputs no gate area, so nets into them can
# break the antenna rule in the GDS while check_antennas passes. Each
# input gets this area (um2) in a run-time copy of the LEF, and one
# diode a pin was found too few, hence the margin of 30%.
MACRO_GATE_AREA             = 0.06
DIODE_CELL                  = sky130_fd_sc_hd__diode_2
ANTENNA_ITERATIONS          = 5
ANTENNA_MARGIN              = 30

# Repairs on the routed wires, each followed by another detailed route.
# In run g the first detailed route took 42 minutes to no violation and
# left 92 nets over the antenna rule; the route after the first repair
# restarted at 11,840 violations and still had 796 after 50 minutes, so
# no round runs until the repair before routing leaves fewer nets.
ANTENNA_ROUTE_ROUNDS        = 0

ROUTE_END_ITERATION         = 64

# --------------------------------------------------------------
#  Engineering change
# --------------------------------------------------------------

# Margins of the repair on extracted parasitics (ns). The setup margin
# is small, since the parasitics are sign-off's own, and the hold
# margin covers the difference between the flow's and sign-off's
# extraction.
ECO_SETUP_MARGIN   = 0.02
ECO_HOLD_MARGIN    = 0.03

# Antenna repairs on the wires of one round, each with its detailed
# route
ECO_ANTENNA_ROUNDS = 2

# Routes again of the nets in the router's violations, when an edit's
# detailed route ends with some
ECO_CLEAN_ROUNDS   = 2

# Passes of the clock step, each balancing the tree's heads on the
# extraction of the pass before
ECO_CLOCK_PASSES   = 3

# Further passes of the func round, each on the extraction of the one
# before: electrical repair, then setup and hold, with their reroute.
# They stop early once nothing is over a limit and the slack is met.
ECO_FUNC_PASSES    = 2

# Margin of the first electrical repair on extracted parasitics
# (percent of the slew and capacitance limits), since repair_design
# buffers a net on its own estimate, below the extraction of the routed
# wire; and rounds of driver upsizing, one size a round, on the pins
# still over a limit
ECO_MARGIN         = 10
ECO_UPSIZE_ROUNDS  = 3

# Buffer beside gates still over an antenna rule after the ECO rounds
# (flow/eco_antenna.tcl): its input takes the long wire, with six times
# a reset pin's gate area
ANTENNA_BUFFER     = sky130_fd_sc_hd__buf_16

# Buffers at the midpoint of a net that is still over the slew limit,
# on data and on clock nets
ECO_SPLIT_BUFFER       = sky130_fd_sc_hd__buf_8
ECO_SPLIT_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16

# --------------------------------------------------------------
#  Antenna stage
# --------------------------------------------------------------

# Rounds of the antenna stage (flow/eco_antenna.tcl), each buffering
# beside the gates that check_antennas or the GDS check finds over a
# rule, with its detailed route
ANTENNA_STAGE_ROUNDS = 4

# The GDS check in the stage fails a net this many percent below each
# limit, so that a net is not left just under it
ANTENNA_GDS_MARGIN   = 10

# --------------------------------------------------------------
#  Slew repair
# --------------------------------------------------------------

# Pins over the design's slew limit at ss on the extracted wires of the
# func round, repaired by cause (flow/eco_slew.tcl) to a margin below
# the limit, since the reroute of a repaired net changes its wire.
# A net whose loads lie more than a segment (um) from the driver gets a
# chain of buffers, one a segment: run o's sign-off found wire-buffer
# stages of about 440 um over the limit, so the segment is half that
# with some room. A short net behind a driver without a larger size
# gets a small buffer beside the driver, or the chain buffer when the
# net holds more than the small load (fF). Each pass also repairs setup,
# and run y took three passes to clear slew and a fourth for antennas,
# so the round may take six.
SLEW_ECO_MARGIN       = 10
SLEW_ECO_SEGMENT      = 200
SLEW_ECO_BUFFER       = sky130_fd_sc_hd__buf_8
SLEW_ECO_SMALL_BUFFER = sky130_fd_sc_hd__buf_2
SLEW_ECO_SMALL_LOAD   = 25
SLEW_ECO_PASSES       = 6

# Slew limit at registers' clock pins at the typical corner (ns), the
# sign-off's clock_slew_ps; nets over it less the margin get a copy of
# their driver (flow/eco_slew.tcl)
SLEW_ECO_CLOCK_LIMIT  = 0.150

# New sessions that the round may start when the detailed router stops
# on a pin without an access point (flow/eco_slew.tcl); run w's first
# pass stopped twice, and each stop costs about ten minutes
SLEW_ECO_ROUTE_RESTARTS = 8

# --------------------------------------------------------------
#  Final
# --------------------------------------------------------------

# Decap cells take every gap of three sites or more and fill cells the
# rest. The filler fills each gap widest cell first and stops on a gap
# that the list cannot fill exactly, so every width appears once.
FILL_CELLS         = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 \
                     sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
                     sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 \
                     sky130_fd_sc_hd__fill_1

CELL_GDS           = $(KIT_HD)/gds/sky130_fd_sc_hd.gds
MACRO_GDS          = $(KIT_SRAM)/gds/$(MACRO).gds
GDS_LAYER_MAP      = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

# --------------------------------------------------------------
#  Hand-off views
# --------------------------------------------------------------


# Extraction rules by corner: slow with maximum RC, fast with minimum
RCX_RULES_SS       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_TT       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
RCX_RULES_FF       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

VIEW_CORNERS       = ss tt ff
VIEW_MODES         = func shift capture
