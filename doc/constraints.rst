==============================================================
 constraints.rst | gdr timing constraints and their budgets
==============================================================

1 Modes
=======

The block is timed in three modes, each with its own top constraint file
in constraints/. The top files share the clock, environment and port files
listed in section 9. The modes are listed in the following table.

=========  ===================  =========  =========  ==========================
Mode       Top file             scan_mode  scan_en    Clocks
=========  ===================  =========  =========  ==========================
func       gdr_func.sdc         0          0          clk_core, clk_pix, hclk
shift      gdr_shift.sdc        1          1          clk_scan
capture    gdr_capture.sdc      1          timed      clk_scan
=========  ===================  =========  =========  ==========================

scan_mode is held by case analysis in every mode, and scan_en in func and
shift. In the scan modes the clock mux at each domain root passes clk_scan,
so one clock reaches every register and the functional crossings become
timed paths. In capture scan_en is an ordinary input with the tester's
timing.

The flow reads every file again once the clock tree is built, with
``::clock_tree_built`` set to 1. The clocks are then propagated, and the
DMA and AHB budgets count from the mean clock arrival (section 4).

Every measured figure in this document comes from run m, the build of
release 1.0 at commit 400ea63, except section 11, which gives the
results of run y (release 1.2, the signed-off database). It was read
from the sign-off of the named run unless its sentence names another
source.

2 Clocks
========

Each clock is created on its port under the port's name. Setup uncertainty
is 3% of the period and hold uncertainty 0.05 ns. The clocks are listed in
the following table.

=========  ===========  ================  ===============  ==============
Clock      Period (ns)  Setup unc. (ns)   Hold unc. (ns)   Modes
=========  ===========  ================  ===============  ==============
clk_core   12.000       0.360             0.050            func
clk_pix    16.666       0.500             0.050            func
hclk       20.000       0.600             0.050            func
clk_scan   40.000       1.200             0.050            shift, capture
=========  ===========  ================  ===============  ==============

The macros take clk0 from the clk_pix tree and clk1 from the clk_core tree,
and no clock is defined on their pins. Hold checks at the macro inputs
carry 0.150 ns of uncertainty, set on the macro clock pins in every mode.
The macro's view gives a hold time of -0.056 ns at typical only, and the
0.100 ns above the block's 0.050 ns covers a hold time of up to +0.044 ns
at the fast corner. A pin's uncertainty replaces its clock's in OpenSTA,
so the macro clock pins also carry a setup uncertainty: 0.600 ns in func,
the largest of the three clocks' figures, because a pin's figure is not
tied to one clock, and 1.200 ns in the scan modes. The macro's Liberty view launches
dout1 from the falling edge of clk1, so the read staging register takes the
read data half a clk_core period later, at the next rising edge.

3 Environment
=============

Every input, the clock ports included, is driven by sky130_fd_sc_hd__buf_4,
and every output carries 10 fF. Cell and net delays are derated by 5% early
and late. The macro has only a typical view, so its cell delays are derated
by 10% instead. The derate reaches its arcs but not its setup and hold
checks, which keep the typical view's values at every corner, so the hold
margin at its inputs is taken as clock uncertainty (section 2). Every
figure on a path through a macro is an estimate.

Every pin is held to a transition of 0.5 ns, the macro's default limit,
which lies below the cells' own limit of 1.5 ns. The macro's view gives
addr0, addr1 and wmask0 a limit of 0.04 ns that no kit cell can drive at ss.
The flow therefore reads a copy of the view without that limit, and the
sign-off configuration lists the 144 address pins of the eight macros with
this reason, so that sign-off holds them to the 0.5 ns of the SDC. wmask0
is tied high and carries no transition.

The transitions over the limit at ss are listed in the following table
(run m, the same in all three modes). The sign-off item is open.

=====================  ==========  =========  ===================================
Pins                   Limit (ns)  Over       Worst (ns)
=====================  ==========  =========  ===================================
Every pin              0.5         396        wire5496/A, 3.850
Macro addr0, addr1     0.5         11         stripe[7] addr0[7], 0.581
Macro din0             0.5         25         stripe[2] din0[27], 0.916
=====================  ==========  =========  ===================================

The macro rows are part of the 396 and are counted from the slew report of
sign-off at ss. Every one of the 144 address pins is above its own
0.04 ns at every corner. At tt 22 pins are over the limit, two of them din0
pins, and at ff 14 pins, none of them on a macro.

4 Port budgets
==============

The pixel port and the tester are timed at the pin, from the clock edge at
its port. The DMA and AHB budgets count from the mean arrival of their
clock at the registers, so that they hold for the built tree. Before the
tree they count from the clock port. The budgets are listed in the
following table.

==================================  =========  ========  ============  =============
Ports                               Clock      From      Input (ns)    Output (ns)
==================================  =========  ========  ============  =============
pix_valid, pix_data, pix_slice,     clk_pix    pin       1.0 to 7.5
pix_sor, pix_sof
dma_ready                           clk_core   mean      0.3 to 7.2
dma_valid, dma_data                 clk_core   mean                    -0.3 to 4.8
AHB-Lite inputs and hresetn         hclk       mean      0.0 to 10.0
ahb_hreadyout, ahb_hresp,           hclk       mean                    0.0 to 10.0
ahb_hrdata, ahb_irq
Every port in the scan modes        clk_scan   pin       8.0 to 12.0   0.0 to 12.0
==================================  =========  ========  ============  =============

After the tree, the mean is measured at every corner over the flip-flops
and latches of the clock, and the register nearest it becomes the
reference pin of the port delays. The mean arrivals and the spread of the
port registers about them are listed in the following table (run m, ns),
with the limit of the sign-off clocks check. The arrivals include the buf_4
driver at the clock port, which adds about 0.04 ns at ss and which the
integration notes leave out (section 3.1).

=========  ======  ======  ======  ==============  ===============  =====
Clock      ss      tt      ff      Port registers  Off mean at ss   Limit
=========  ======  ======  ======  ==============  ===============  =====
clk_core   3.836   2.136   1.427   75              0.187            0.5
hclk       3.830   2.128   1.440   130             0.013            0.6
clk_pix    3.791   2.137   1.432   27              0.223            0.5
clk_scan   7.037   3.969   2.631   934 (shift)     0.878            1.2
=========  ======  ======  ======  ==============  ===============  =====

The budgets leave the time inside the block that is derived in the
following table, with the setup uncertainty of section 2 and before
derates. An input hold row gives the least delay that the input path
needs, and an output hold row the earliest change at the pin. L is the
insertion delay of the capturing register, and d its offset from the mean.
The slack is the least that sign-off found at any corner for the ports of
the row, in func for the functional budgets and in shift and capture for
the tester's (run m, ns).

=====================  ==================================================  ============
Path                   Time in the block                                   Least slack
=====================  ==================================================  ============
Pixel inputs, setup    16.666 - 7.5 - 0.5 = 8.666 ns, plus L               6.909 (ss)
Pixel inputs, hold     a path of L - 1.0 + 0.05 ns plus hold time          0.796 (tt)
dma_ready, setup       12.0 - 7.2 - 0.36 = 4.44 ns from the mean           0.288 (ss)
dma_ready, hold        a path of d - 0.3 + 0.05 ns plus hold time          0.315 (ff)
DMA outputs, setup     12.0 - 4.8 - 0.36 = 6.84 ns from the mean to the    3.941 (ss)
                       pin
DMA outputs, hold      no change before 0.3 + 0.05 = 0.35 ns after the     0.090 (ff)
                       mean
AHB inputs, setup      20.0 - 10.0 - 0.6 = 9.4 ns from the mean            4.261 (ss)
AHB inputs, hold       a path of d + 0.05 ns plus hold time                0.036 (ff)
hresetn, removal       a path of d + 0.05 ns plus removal time             0.156 (ff)
AHB outputs, setup     20.0 - 10.0 - 0.6 = 9.4 ns from the mean to the     5.182 (ss)
                       pin
AHB outputs, hold      no change before 0.05 ns after the mean             0.219 (ff)
Scan inputs, setup     40.0 - 12.0 - 1.2 = 26.8 ns, plus L                 21.411 (ss)
Scan inputs, hold      a path of L - 8.0 + 0.05 ns plus hold time          0.895 (ss)
Scan outputs, setup    40.0 - 12.0 - 1.2 = 26.8 ns from the edge at the    14.719 (ss)
                       pin, less L
Scan outputs, hold     no change before 0.05 ns after the edge at the pin  2.888 (ff)
=====================  ==================================================  ============

In run m the clk_pix capture registers arrive at up to 4.014 ns at ss, so
the pixel inputs need about 3.1 ns of delay plus the hold time there. The
clk_scan sinks arrive at up to 7.460 ns at ss (integration notes, section
3.1), so the 8.0 ns that the tester holds its inputs need no delay in a scan
input path. In the scan modes the
least input setup is on scan_en in capture, the least input hold is the
removal of hresetn, and the least output setup is on ahb_irq. For the pixel
and AHB ports the views check of run m gives the same figures within 1 ps
(integration notes, section 3.3). For the DMA link it gives 0.284, 0.307,
3.945 and 0.097 ns, within 8 ps of sign-off, and its scan row covers the
scan ports alone.

5 Resets
========

rst_pix_n and rst_core_n are asserted asynchronously and released through
a two-stage synchronizer in their domain. In func each is bounded from its
port by one period of its clock, 16.666 ns and 12.000 ns. The reason
written in the SDC is that the assertion reaches the clear of the
synchronizer, and through it the whole domain, within that period, which
lies far inside the 100 ns minimum reset length (specification, section
8.2). The release is not checked for removal, because the second stage of
the synchronizer resolves a release near the clock edge.

The timer does not follow the clear-to-output arc of a flip-flop, so
sign-off times these bounds only to the clear pins of both synchronizer
stages and to the bypass mux input. In run m they hold with 14.687 ns
(rst_pix_n) and 10.460 ns (rst_core_n) to spare at ss. The assertion is not
timed beyond the synchronizer. The synchronized release is timed in its
domain, with at least 6.363 ns of recovery slack at ss.

hresetn is released synchronously to hclk and resets the hclk domain
directly. It is timed as an AHB input in func, so its recovery and removal
are checked against hclk. In run m its recovery slack is at least 6.911 ns
at ss and its removal slack 0.372, 0.201 and 0.156 ns at ss, tt and ff.

In the scan modes every reset port drives its domain directly and is timed
like any other input against clk_scan.

6 Crossings
===========

The three functional clocks are asynchronous. Every path between them ends
at the first stage of a gdr_sync or at a register that takes held data on a
synchronized toggle. The receivers are listed in the following table.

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

Each path is bounded by one period of the faster clock of its pair, which
is 12.000 ns for any pair with clk_core and 16.666 ns between clk_pix and
hclk, and the clock latencies are left out. Held data are launched no later
than their toggle. The toggle enters the first synchronizer stage at
receiving edge e1 at the earliest, leaves the second stage at e2, marks the
event at e3, and the data are taken at e4. With a bound no longer than one
receiving period the data settle at least two receiving periods before e4.
The bound also keeps each toggle's latency within one cycle of its nominal
value, which the row-group stall budget assumes. Hold is not checked
between asynchronous clocks.

The data path through the macros is no netlist path, because a bank is
written in clk_pix and read in clk_core only after the done handshake.

In run m the least slack on any crossing bound is 5.987 ns at ss, from
core_ready_reg to the clk_pix synchronizer of the core ready flag. The
sign-off crossing check found no crossing without an entry in func or
capture. In the scan modes the crossings are timed paths of clk_scan, and
one of them sets the least hold of both scan modes, 0.034 ns at ff, from
core_ready_reg to the core-ready synchronizer of the parity-error receiver
in hclk. The hold report of run m assigns 4 of its 197 hold buffers to
crossings and 2 to scan links (record of runs k to m, section 7).

7 Scan ports and links in func
==============================

scan_in and scan_out carry data only in the scan modes. Once the chains are
stitched, the scan flops' scan-data setup arcs have no scan-enable
condition in the Liberty view, so the case analysis on scan_en does not
remove them. In func these ports are therefore bounded like a crossing by
the clk_core period of 12.000 ns, and hold is not checked. A chain that
passes from one tree to another does so through a lockup latch
(sky130_fd_sc_hd__dlxtn), and that link is bounded and relieved of hold in
the same way. Before the chains are stitched neither exception is written,
because it would match no path.

Run m has one lockup latch, scan_lockup_0_0, where the chain that holds
the hclk flops passes into them from clk_core. At ss these bounds hold with
at least 10.268 ns from scan_in, 7.124 ns to scan_out and 9.437 ns from the
lockup latch.

8 Exceptions
============

Every exception and case analysis is listed in the following table with the
reason that the SDC gives it. No clock group and no false path for both
setup and hold is used.

===============================  ==============================  ================================================
Command                          Objects                         Reason
===============================  ==============================  ================================================
case analysis 0, func            scan_mode                       functional clock and synchronized reset in
                                                                 every domain
case analysis 0, func            scan_en                         scan flops on their functional inputs, clock
                                                                 gates on their enables
case analysis 1, shift           scan_mode, scan_en              clk_scan everywhere, synchronizers bypassed,
                                                                 scan inputs selected, clock gates open
case analysis 1, capture         scan_mode                       clk_scan everywhere, synchronizers bypassed,
                                                                 scan_en stays timed
max delay 16.666, no hold        from rst_pix_n                  asynchronous reset into its synchronizer
                                                                 (section 5)
max delay 12.000, no hold        from rst_core_n                 asynchronous reset into its synchronizer
                                                                 (section 5)
max delay 12.000                 clk_pix to clk_core receivers   done toggle with its bank and flags, pixel ready
max delay 12.000                 hclk to clk_core receivers      configuration request with AMP_MIN, bus ready
no hold                          clk_pix, hclk to clk_core       no hold relation between asynchronous clocks
                                 receivers
max delay 12.000                 clk_core to clk_pix receivers   bank release toggles, core ready
max delay 16.666                 hclk to clk_pix receivers       configuration request with CTRL, bus ready
no hold                          clk_core, hclk to clk_pix       no hold relation between asynchronous clocks
                                 receivers
max delay 16.666                 clk_pix to hclk receivers       status toggles, configuration acknowledge,
                                                                 pixel ready
max delay 12.000                 clk_core to hclk receivers      parity toggle, configuration acknowledge,
                                                                 core ready
no hold                          clk_pix, clk_core to hclk       no hold relation between asynchronous clocks
                                 receivers
max delay 12.000, no hold        from scan_in, to scan_out       read and strobed only in the scan modes
                                                                 (section 7)
max delay 12.000, no hold        from lockup latches             scan link into another tree (section 7)
===============================  ==============================  ================================================

Sign-off of run m counted 24 exceptions over 230 endpoints, which are the
19 path exceptions of func and the 5 case analyses. None lacks a reason,
each matches a path in some mode, and none is a blanket exception.

9 Files
=======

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

10 Results of release 1.0
=========================

The worst slack of each mode and corner is listed in the following table
(run m, ns, extracted parasitics). The hold column includes the removal
checks. Capture gives the same figures as shift at every corner.

=====  ======  =======  ===============================================  ======  ============================================
Mode   Corner  Setup    Setup path                                       Hold    Hold path
=====  ======  =======  ===============================================  ======  ============================================
func   ss      0.288    dma_ready to u_out_pack.dma_data[17]_reg         0.372   hresetn to a status synchronizer (removal)
func   tt      2.277    dma_ready to u_out_pack.dma_data[2]_reg          0.126   ahb_htrans[1] to u_regs.write_phase_reg
func   ff      3.097    dma_ready to u_out_pack.dma_data[2]_reg          0.036   ahb_htrans[1] to u_regs.write_phase_reg
shift  ss      14.719   u_regs.irq_enable[2]_reg to ahb_irq              0.413   core_ready_reg to an hclk ready synchronizer
shift  tt      17.567   scan_lockup_0_0 to bus_ready_reg                 0.144   core_ready_reg to an hclk ready synchronizer
shift  ff      17.845   stripe[6] dout1[22] to                           0.034   core_ready_reg to an hclk ready synchronizer
                        u_lb_read.staged[1][86]_reg (estimate)
=====  ======  =======  ===============================================  ======  ============================================

The sign-off checks that judge the constraints are listed in the following
table (run m).

============  =========  ==============================================================
Check         Items      Result
============  =========  ==============================================================
sdc           32 of 32   periods, uncertainty, derates, port delays, driver and load
                         hold at three corners in every mode
constrained   26 of 26   no unconstrained endpoint or port in any mode, and every path
                         between clocks timed or bounded
exceptions    3 of 3     24 exceptions, each with a reason and a path
crossings     8 of 8     every crossing of func and capture has an entry
clocks        21 of 21   port registers within the limits of section 4, clock-pin
                         slew at tt 125 ps at worst, against 150 ps
slack         72 of 72   the table above
electrical    10 of 28   open: transitions over the limit (section 3), and 6 drivers
                         over the capacitance limit of their Liberty view at ss
============  =========  ==============================================================

11 Results of release 1.2
=========================

Release 1.2 is the database of run y (sign-off at commit 39394f8, stages
built at commits e3f7b6b, 4a7272b and 39394f8), built from synthesis with
the inverter clock spines, the clock steps and the ECO rounds. Its
sign-off ended SIGNOFF PASS. The worst slack of each mode and corner is
listed in the following table (run y, ns, extracted parasitics, least
slack over the path groups of sign-off's setup and hold reports).
Capture gives the same figures as shift at every corner.

=====  ======  =======  ===============================================  ======  ============================================
Mode   Corner  Setup    Setup path                                       Hold    Hold path
=====  ======  =======  ===============================================  ======  ============================================
func   ss      0.049    dma_ready to u_out_pack.dma_data[0]_reg          0.413   ahb_hwdata[1] to u_regs.ctrl_par_inject_reg
func   tt      2.124    dma_ready to u_out_pack.dma_data[0]_reg          0.160   ahb_hwdata[1] to u_regs.ctrl_par_inject_reg
func   ff      2.960    dma_ready to u_out_pack.dma_data[0]_reg          0.048   u_out_pack.dma_data[61]_reg to dma_data[61]
shift  ss      15.966   scan_lockup_0_0 to bus_ready_reg                 0.458   u_lb_write.sram_wdata[0]_reg to stripe[0]
                                                                                 macro (estimate)
shift  tt      17.408   scan_lockup_0_0 to bus_ready_reg                 0.176   u_core_cfg_rx.acknowledge_reg to an hclk
                                                                                 acknowledge synchronizer
shift  ff      17.866   stripe[5] to u_lb_read.staged[1][62]_reg         0.055   u_core_cfg_rx.acknowledge_reg to an hclk
                        (estimate)                                               acknowledge synchronizer
=====  ======  =======  ===============================================  ======  ============================================

The sign-off checks that judge the constraints all passed in run y:
sdc 32 of 32, constrained 26 of 26, exceptions 3 of 3 (24 exceptions),
crossings 8 of 8, clocks 21 of 21 (clock-pin slew at tt 127 ps at worst,
port skew at ss 0.141 ns on clk_core, 0.036 ns on clk_pix and 0.010 ns on
hclk, and 0.220 ns on clk_scan in shift and capture), slack 72 of 72 (the
table above) and electrical 28 of 28 (no pin over the transition or
capacitance limit of section 3 in any mode or corner).
