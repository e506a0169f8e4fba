==============================================================
 constraints.rst | gdr timing constraints and their budgets
==============================================================

1 Modes
=======

The block is timed in three modes, each with its own top constraint file
in constraints/. The files share the clock, environment and port pieces
listed in section 8. The modes are listed in the following table.

=========  ===================  =========  =========  ==========================
Mode       Top file             scan_mode  scan_en    Clocks
=========  ===================  =========  =========  ==========================
func       gdr_func.sdc         0          0          clk_core, clk_pix, hclk
shift      gdr_shift.sdc        1          1          clk_scan
capture    gdr_capture.sdc      1          timed      clk_scan
=========  ===================  =========  =========  ==========================

scan_mode and, in func and shift, scan_en are held by case analysis. In the
scan modes the clock mux at each domain root passes clk_scan, so one clock
reaches every register and the functional crossings become timed paths.
In capture scan_en is an ordinary input with the tester's timing.

Every file can be read again after clock tree synthesis with
``::clock_tree_built`` set to 1. The clocks are then propagated, and the
DMA and AHB budgets are taken against the mean clock arrival (section 3).

2 Clocks
========

Each clock is created on its port under the port's name. Setup
uncertainty is 3% of the period and hold uncertainty 0.05 ns. The clocks
are listed in the following table.

=========  ===========  ================  ===============  =============
Clock      Period (ns)  Setup unc. (ns)   Hold unc. (ns)   Modes
=========  ===========  ================  ===============  =============
clk_core   12.000       0.360             0.050            func
clk_pix    16.666       0.500             0.050            func
hclk       20.000       0.600             0.050            func
clk_scan   40.000       1.200             0.050            shift, capture
=========  ===========  ================  ===============  =============

The macros take clk0 from the clk_pix tree and clk1 from the clk_core
tree. No clock is defined on their pins. The read data leave the macro
after the falling edge of clk1, as its Liberty view states, and the read
staging register takes them at the next rising edge.

3 Environment
=============

Every input is driven by sky130_fd_sc_hd__buf_4 and every output carries
10 fF. Cells and nets are derated by 5% early and late. The macro has
only a typical view, so its cell delays are derated by 10% instead.

Every pin is held to a transition of 0.5 ns, the macro's own default
limit. The macro's address pins (addr0, addr1) carry a 0.04 ns limit that
no kit cell can drive at ss, so sign-off holds them to this limit instead.
It lies below the cells' own limit of 1.5 ns.

4 Port budgets
==============

The pixel port and the tester are timed at the pin, from the clock at its
port. The DMA and AHB budgets count from the mean arrival of their clock
at the registers, so that they hold for the built tree. Before the tree
they count from the clock port. The budgets are listed in the following
table.

==================  =========  ========  ============  =============
Ports               Clock      From      Input (ns)    Output (ns)
==================  =========  ========  ============  =============
pix_*               clk_pix    pin       1.0 to 7.5
dma_ready           clk_core   mean      0.3 to 7.2
dma_valid, dma_*    clk_core   mean                    -0.3 to 4.8
ahb_* inputs        hclk       mean      0.0 to 10.0
hresetn             hclk       mean      0.0 to 10.0
ahb_* outputs       hclk       mean                    0.0 to 10.0
all (scan modes)    clk_scan   pin       8.0 to 12.0   0.0 to 12.0
==================  =========  ========  ============  =============

The budgets leave the following time inside the block at ss, before
derates and with the uncertainty of section 2.

* Pixel inputs have 16.666 - 7.5 - 0.5 = 8.666 ns to the capture
  register, plus the clk_pix insertion delay. For hold, data may change
  1.0 ns after the edge at the pin, so with an insertion delay L the input
  path needs L - 1.0 + 0.05 ns plus the register's hold time. At the
  insertion limit of 3.5 ns that is about 2.6 ns.
* dma_ready has 12.0 - 7.2 - 0.36 = 4.44 ns, and the DMA outputs leave
  12.0 - 4.8 - 0.36 = 6.84 ns from the mean register clock to the pin.
  The outputs must not change before 0.3 + 0.05 ns after the edge.
* AHB inputs and outputs have 20.0 - 10.0 - 0.6 = 9.4 ns each.
* In the scan modes outputs have 40.0 - 12.0 - 1.2 = 26.8 ns, and inputs
  are held 8.0 ns after the edge.

5 Resets
========

rst_pix_n and rst_core_n are asserted asynchronously and released through
a two-stage synchronizer in their domain. In func they reach only the
clear pins of their synchronizer, since the bypass mux is held by
scan_mode. Each is bounded by one period of its own clock, 16.666 ns and
12.000 ns, which keeps the assertion far inside the 100 ns minimum reset
length, and its removal check is not made because the synchronizer's
second stage resolves a release near the clock edge.

hresetn is released synchronously to hclk and resets the hclk domain
directly. It is timed as an AHB input in func, so its recovery and removal
are checked against hclk.

In the scan modes every reset port drives its domain directly and is timed
like any other input against clk_scan.

6 Crossings
===========

The three functional clocks are asynchronous. Every path between them
ends at the first stage of a gdr_sync or at a register that takes held
data on a synchronized toggle. The receivers are listed in the following
table.

=========  ===========================================================
Domain     Receivers
=========  ===========================================================
clk_core   row-group done toggle with its bank and flags, configuration
           request with AMP_MIN, pixel and bus ready flags
clk_pix    bank release toggles, configuration request with CTRL, core
           and bus ready flags
hclk       status toggles, configuration acknowledges, pixel and core
           ready flags
=========  ===========================================================

Each path is bounded by one period of the faster clock of its pair, 12.000
ns for any pair with clk_core and 16.666 ns between clk_pix and hclk, with
the clock latencies left out. Held data are launched no later than their
toggle. The toggle enters the first synchronizer stage at receiving edge
e1 at the earliest, leaves the second stage at e2, marks the event at e3,
and the data are taken at e4. With a bound no longer than one receiving
period the data settle at least two receiving periods before e4. The bound
also keeps each toggle's latency within one cycle of its nominal value,
which the row-group stall budget assumes. Hold is not checked between
asynchronous clocks.

The data path through the macros is no netlist path, because a bank is
written in clk_pix and read in clk_core only after the done handshake.

7 Scan ports and links in func
==============================

scan_in and scan_out carry data only in the scan modes. Once the chains
are stitched, the scan flops' scan-data setup arcs have no scan-enable
condition in the Liberty view, so the case analysis on scan_en does not
remove them. In func these ports are therefore bounded like a crossing by
the clk_core period of 12.000 ns, and hold is not checked. A chain that
passes from one tree to another does so through a lockup latch
(sky130_fd_sc_hd__dlxtn), and that link is bounded and relieved of hold
in the same way. Before the chains are stitched neither exception is
written, because it would match no path.

8 Files and exceptions
======================

The constraint files are listed in the following table.

======================  ====================================================
File                    Content
======================  ====================================================
gdr_func.sdc            func mode, scan ports in func
gdr_shift.sdc           shift mode
gdr_capture.sdc         capture mode
gdr_clocks_func.sdc     clk_core, clk_pix and hclk with their uncertainty
gdr_clock_scan.sdc      clk_scan with its uncertainty
gdr_environment.sdc     drivers, loads, transition limit, derates
gdr_pixel_port.sdc      pixel inputs
gdr_dma_port.sdc        DMA link
gdr_ahb_port.sdc        AHB-Lite slave and hresetn
gdr_resets.sdc          rst_pix_n and rst_core_n in func
gdr_crossings.sdc       bounds between the functional clocks, lockup links
gdr_test_port.sdc       tester timing of every port in the scan modes
======================  ====================================================

Every exception and case analysis is listed in the following table with
its reason. No clock group and no false path for both setup and hold is
used.

===========================  ============================  ============================================
Command                      Objects                       Reason
===========================  ============================  ============================================
case analysis 0, func        scan_mode, scan_en            functional clocks and resets, functional data
case analysis 1, shift       scan_mode, scan_en            clk_scan everywhere, scan data
case analysis 1, capture     scan_mode                     clk_scan everywhere, scan_en stays timed
max delay 16.666, no hold    from rst_pix_n                asynchronous reset into its synchronizer
max delay 12.000, no hold    from rst_core_n               asynchronous reset into its synchronizer
max delay 12.000, no hold    clk_pix, hclk to clk_core     synchronizer first stages and held data
                             receivers
max delay 12.000, no hold    clk_core to clk_pix           synchronizer first stages
                             receivers
max delay 16.666, no hold    hclk to clk_pix receivers     synchronizer first stages and held data
max delay 16.666, no hold    clk_pix to hclk receivers     synchronizer first stages
max delay 12.000, no hold    clk_core to hclk receivers    synchronizer first stages
max delay 12.000, no hold    from scan_in, to scan_out     scan ports unused in func (section 7)
max delay 12.000, no hold    from lockup latches           scan links between trees in func
===========================  ============================  ============================================
