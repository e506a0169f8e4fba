=================================================================
 integration.rst | integration notes for the gdr block
=================================================================

1 Placement in the SoC
======================

The block is a strip of 4,939.94 x 1,234.88 um (run y, the signed-off database), long axis
east-west, between the ISP to the north and the video encoder to the south.
Its long edges carry no pins. The pixel port, clk_pix and rst_pix_n are on
the west edge on met3. The DMA link, the AHB-Lite slave, clk_core,
rst_core_n, hclk, hresetn and the test port are on the east edge. Signals
inside the block use met1 to met4, so the SoC may route met5 over it only
where it joins the block's supply straps.

The pins of the abstract are counted by edge in the following table (run y;
runs m and r, releases 1.0 and 1.1, have the same counts).
A supply pin counts each of its shapes.

===================  ====================  ======
Edge                 Kind                  Count
===================  ====================  ======
east                 signal                180
west                 signal                29
east and west        supply VSS            90
east and west        supply VDD            88
===================  ====================  ======

The abstract obstructs every layer over the whole outline, less each pin
grown by one track pitch (0.68 um on met3, 3.4 um on met5), so that the
parent reaches the signal pins and the 3.2 um strap ends that form the
supply pins from the edge. Release 1.0's abstract left a band of 10.64 um
open along the north and south edges below met5 (see section 6).

2 Supplies
==========

The block's supply pins are the ends of its horizontal met5 straps at the
west and east edges (VDD and VSS). In run y, as in runs m and r, VDD has
44 straps and VSS 45, of 3.2 um at a pitch of 27.2 um, and each strap
ends in a pin of 3.2 x 3.2 um at both edges. The SoC grid must feed them
at both edges, because the static drop budget of the block assumes those
feeds and 5 mW for each SRAM macro. The IR-drop limit of 3% per rail is
shared between the block and the SoC grid, since their drops add.

Sign-off computed the block's static drop of run y as 9.79 mV (0.544%)
on VDD and 9.66 mV (0.537%) on VSS, with the strap ends as the only
feeds, at 131.5 mW in all, of which 71.8 mW is the macros' (release 1.0,
run m: 9.8 mV and 9.6 mV at 131 mW). In run g it took each macro at 9.0 mW,
the macro Liberty's power at the workload's activity, which is more than
the 5 mW assumed. The SoC grid therefore has 2.5% of the 3% up to the
block's pins. The macro power comes from the typical-only model and is an
estimate (section 5).

The netlist with supply pins connects VPWR and VPB of every cell, and
vccd1 of every macro, to VDD, and VGND, VNB and vssd1 to VSS.

3 Clocks and resets
===================

3.1 Clocks
----------

clk_core, clk_pix and hclk are mutually asynchronous, and the block crosses
between them only through its own synchronizers and handshakes. clk_scan
drives all three trees through the clock muxes at the domain roots in the
scan modes.

The insertion delay of each clock from its pin is listed in the following
table (run y, rising edge, flat timing on the view netlist and SPEF). The
earliest and latest arrival cover every register and macro clock pin. The
mean covers flops and latches only, and it is the arrival from which the
DMA and AHB budgets count. The pin is driven by an ideal edge, so the SoC
adds its own driver. The buf_4 that the block's constraints assume adds
about 0.04 ns at ss.

==========  ======  ===========  ===========  ==========  ================
Clock       Corner  Earliest     Latest       Mean        Macro clock pins
==========  ======  ===========  ===========  ==========  ================
clk_core    ss      2.866        3.245        3.012       2.993 to 3.064
clk_core    tt      1.609        1.836        1.699       1.699 to 1.756
clk_core    ff      1.089        1.255        1.155       1.163 to 1.202
clk_pix     ss      2.831        3.069        2.961       2.877 to 3.005
clk_pix     tt      1.615        1.759        1.689       1.635 to 1.721
clk_pix     ff      1.111        1.214        1.159       1.122 to 1.180
clk_scan    ss      4.738        5.117        4.897       4.865 to 5.019
clk_scan    tt      2.699        2.940        2.799       2.788 to 2.902
clk_scan    ff      1.835        2.021        1.910       1.909 to 1.988
hclk        ss      2.475        2.495        2.485       none
hclk        tt      1.443        1.457        1.450       none
hclk        ff      0.992        1.002        0.997       none
==========  ======  ===========  ===========  ==========  ================

The same figures stand in the Liberty view of each corner as the clock
pin's minimum and maximum clock tree path. In run y the latest sinks of
clk_core and clk_pix meet the insertion target of 3.5 ns at ss (3.245
and 3.069 ns), and clk_core and clk_pix spread over 0.379 and 0.238 ns at
ss against the skew target of 0.6 ns. clk_scan spreads over 0.379 ns at
ss. The SoC's clock generator must allow for these delays where it
balances the block against its neighbours.

3.2 Resets
----------

The resets are listed in the following table. Section 8 of the interface
description gives what each reset does alone and the first access after it.

==========  ========  ==========  ===============================================================
Reset       Domain    Low for     Release
==========  ========  ==========  ===============================================================
rst_pix_n   clk_pix   100 ns      At any time, through a two-stage synchronizer in clk_pix
rst_core_n  clk_core  100 ns      At any time, through a two-stage synchronizer in clk_core
hresetn     hclk      100 ns      Synchronous to hclk, within the AHB input budget of 10 ns
==========  ========  ==========  ===============================================================

Every reset is asserted asynchronously. The 100 ns cover the ready
synchronizer of the slowest partner domain, four hclk cycles of 20 ns, and
the crossing delay. In the scan modes the synchronizers are bypassed and
each reset port drives its domain directly (section 4).

3.3 Port budgets as built
-------------------------

Section 2.2 of the interface description gives every budget. The pixel and
test budgets count from the clock at the pin, and the DMA and AHB budgets
from the mean arrival of section 3.1.

What the block needs at its pins is listed in the following table (run y,
ns, worst port of each group, no derate or uncertainty). Setup and hold are
the time that an input needs before and after the clock edge at the block's
clock pin, and the output columns give the latest and earliest output change
after that edge at 10 fF. The Liberty view of each corner gives the same
figures within 2 ps.

=====  ========  ===========  ===========  ===========  ===========  ===========  ===========
Group  Clock     Setup ss     Hold ss      Hold tt      Hold ff      Out max ss   Out min ff
=====  ========  ===========  ===========  ===========  ===========  ===========  ===========
pix    clk_pix   0.952        -0.196       0.016        0.020        none         none
dma    clk_core  0.844        2.092        1.248        0.882        5.599        1.574
ahb    hclk      2.041        1.801        1.109        0.783        5.342        1.277
scan   clk_scan  5.795        4.270        2.492        1.724        9.676        2.355
=====  ========  ===========  ===========  ===========  ===========  ===========  ===========

The slack of each group against its budget, under the mode's SDC view with
its derates and uncertainty, is listed in the following table (run y, ns).
The hold columns give the worst corner.

=====  =======  ==============  =============  ==============  =============
Group  Mode     In setup ss     In hold min    Out setup ss    Out hold min
=====  =======  ==============  =============  ==============  =============
pix    func     7.429           0.750 (tt)     none            none
dma    func     0.030           0.416 (ff)     4.144           0.053 (ff)
ahb    func     4.384           0.070 (ff)     6.402           0.216 (ff)
scan   shift    30.033          3.416 (ss)     16.597          2.200 (ff)
scan   capture  20.135          3.416 (ss)     16.597          2.200 (ff)
=====  =======  ==============  =============  ==============  =============

In run y every group meets its budget in every mode and corner. The least
margins are the DMA input setup (0.030 ns at ss), the DMA output hold
(0.053 ns at ff) and the AHB input hold (0.070 ns at ff); run r's
(release 1.1) were 0.281, 0.102 and 0.035 ns. Run g had
missed four budgets (dma_ready setup by 1.94 ns, pix_data hold by
0.30 ns, dma_data output hold by 0.18 ns and scan_in hold by 0.97 ns).
The SoC must not plan on margin beyond the budgets.

4 Test
======

scan_mode is static in each mode. In both scan modes clk_scan clocks every
domain through the clock muxes at the domain roots, and each reset port
drives its domain directly. scan_en selects shift and is also the test
enable of the lane clock gates (sky130_fd_sc_hd__sdlclkp). The clock
control of each mode is listed in the following table.

=======  =========  =======  =====================  ===========================  =========================
Mode     scan_mode  scan_en  Domain clocks          Lane clock gates             Reset ports
=======  =========  =======  =====================  ===========================  =========================
func     0          0        clk_core, clk_pix,     Functional enable            Through the synchronizers
                             hclk
shift    1          1        clk_scan               Held open by scan_en         Held high by the tester
capture  1          timed    clk_scan               Functional enable            Drive each domain directly
=======  =========  =======  =====================  ===========================  =========================

The tester must hold rst_pix_n, rst_core_n and hresetn high during shift,
because a low reset port clears its domain in the middle of the chain. In
capture they are timed like every other input, 8 to 12 ns after clk_scan.

The ten chains start and end on the east edge (scan_in[9:0],
scan_out[9:0]), 666 to 698 flops long, 4.2% from the mean, and chain k runs
from scan_in[k] to scan_out[k]. Chain 4 holds the 698 clk_pix flops, chain
1 passes from clk_core to hclk through one lockup latch
(sky130_fd_sc_hd__dlxtn), and the others hold clk_core flops only. The
chain order is written by the flow to build/flow/reports/scan_chains.rpt.
The flow balances clk_scan at the three clock muxes through a copy of its
trunk. In run y the extracted clk_scan arrivals spread from 4.738 to
5.117 ns at ss (section 3.1), and scan_in meets the tester's hold with
3.416 ns to spare (section 3.3).

5 Estimates
===========

The SRAM macro has a typical Liberty view only. At the slow and fast
corners its arcs (clk1 to dout1) are the typical view's delays derated by
10%, and its setup and hold checks keep the typical view's values with no
derate. Hold at the macro inputs carries 0.150 ns of uncertainty, 0.100 ns
more than elsewhere, in place of fast-corner data. Every figure on a path
through a macro is therefore an estimate. In these notes the macro clock pin
column of section 3.1 and the macro power behind the drop of section 2 are
estimates. The port figures of section 3.3 run between ports and flops and
do not pass through a macro.

6 Hand-off views
================

make views builds the views from the final database, and each timing view
of a corner in a session of its own. The views are listed in the following
table.

=============================================  ==============================================================
File                                           Content
=============================================  ==============================================================
gdr.gds                                        Layout, the final stage's stream
gdr.lef                                        Abstract with signal pins, supply pins and obstructions
gdr.v                                          Netlist without supply pins or fill and tap cells
gdr_pg.v                                       Netlist with supply pins and every cell
gdr_ss.lib, gdr_tt.lib, gdr_ff.lib             Timing model of each corner, with VDD and VSS as pg_pins
gdr_ss.spef, gdr_tt.spef, gdr_ff.spef          Parasitics of each corner
gdr_func.sdc, gdr_shift.sdc, gdr_capture.sdc   Constraints of each mode as read on the layout, with the port
                                               budgets referenced to a register clock pin
=============================================  ==============================================================

Each Liberty view carries the arcs of every mode, to clk_core, clk_pix and
hclk and to clk_scan, written with scan_mode and scan_en free and without
port drivers, derates or uncertainty. A parent selects one set by the
clocks that its mode defines, as the SDC views do, and applies its own
derates.

Outputs that drive nothing (clock-tree dummy loads, the unused output of
each tie cell and the macros' dout0 pins) carry a net of their own, named
after the instance and pin with the suffix _open, in both netlists and the
SPEF. Nets without a wire, which include unread input ports, get a D_NET of
zero capacitance, so that a reader finds every driver annotated.

make views-check reads every view back in fresh sessions, the abstract and
the netlist with supply pins in OpenROAD, and the Liberty, SDC, netlist and
SPEF views in OpenSTA. It fails on a missing view or section, a pin that is
not in every view, on its edge and accounted for, a driver without
parasitics, an SDC warning, and on a Liberty figure more than 20 ps from
flat timing. With SIGNOFF_REPORT set, it also holds the worst slack of each
mode and corner to within 50 ps of sign-off's. On run g every item passed,
and the slack matched sign-off's to within 35 ps. On run m (release 1.0)
it was run without SIGNOFF_REPORT, since the sign-off report was not yet
written, so slack was not compared with sign-off; every item passed but
one: the abstract's obstructions cover 0.983 of the outline on nwell to
met4 (0.99 required). write_abstract_lef drew each layer's obstruction
over the extent of the block's shapes, which stops at the outermost
rails, 10.64 um inside the north and south edges; with release 1.0's
abstract the parent must keep its routing out of those bands on met1 to
met4. The abstract script now obstructs the whole outline, and on run o
(commit b59a65b, not a release) every item of the views check passed,
with a cover of 1.000 on nwell to met4 and 0.998 on met5. On run y (the
signed-off database of release 1.2) make views-check ran with
SIGNOFF_REPORT set to its sign-off report: all 112 items passed, the
cover is 1.000 on nwell to met4 and 0.998 on met5, the Liberty figures
match flat timing to within 2 ps, and the worst slack of each mode and
corner to within 19 ps of sign-off's (setup in func at ss, where the SDC
view counts the DMA budget from the register nearest the mean arrival at
tt). The tables of sections 1, 3.1 and 3.3 are copied from the figures
at the end of run y's report.

7 What the SoC must guarantee
=============================

The SoC must meet the following conditions.

- Feed VDD and VSS at the strap ends of both the west and east edges, and
  keep its own drop up to the block's pins within 2.5%.
- Route no signal over the block, and no met5 except to the strap ends.
- Deliver clk_core, clk_pix and hclk at the periods of section 8 of the
  specification, mutually asynchronous, and balance its neighbours against
  the insertion delays of section 3.1.
- Meet every budget of section 2.2 of the interface description at the
  pins, counted from the clock at the pin or from the mean arrival as
  section 3.3 gives.
- Hold each reset low for 100 ns, and release hresetn synchronously to
  hclk.
- Hold scan_mode static in each mode, and hold the three reset ports high
  during shift.
