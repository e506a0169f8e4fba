=================================================================
 2026-12-23-g-signoff.rst | first pass from RTL to GDS and sign-off
=================================================================

1 Run
=====

Run g is the first run of the whole flow: the netlist of run e (31,973
cells, N_LANES = 4) on the same outline, with the clock muxes held at
their ports, scan chains stitched after global placement, clock spines
and measured balancing, timing repair by mode, routing, fill, GDS and a
whole sign-off run. Every stage ran with eight threads in build/flow.

.. image:: 2026-12-23-g-place.png

2 Placement and scan chains
===========================

The placement differs from run e only by the stitching and by the clock
muxes, which the floorplan now holds FIRM beside their ports. The chains
are listed in the floorplan document, section 8: 666 to 698 flops, 4.2%
from the mean, one lockup latch, 155.7 mm of link wire. The chain check
and the flush simulation pass on the placed design.

.. code-block:: text

   cells (without taps)                      35689
   setup WNS (ss_100C_1v60)                  0.273 ns
   hold WNS (ff_n40C_1v95)                  -0.294 ns
   global-route usage and overflow    Total  1368415  396636  28.99%  2 / 1 / 13

The probe used met1 0.45, met2 0.35, met3 0.1 and met4 0.1 of capacity
held back. With run e's 0.6, 0.45, 0.2 and 0.15 the same kind of probe had
overflowed by 3,872.

3 Clock trees
=============

The stock tree of run f had pulled each clock mux to the middle of the
strip, so the clock port drove 2 mm of wire (0.63 ns at ss), the mux drove
a root buffer 2 mm away (1.31 ns), and the tree balanced its macro and
register trees with chains of up to nine delay buffers. Run g holds the
muxes at their ports and builds a spine for each long domain, as the
floorplan document describes in section 6. A first trial with a spine
buffer every 1,000 um took four stages along the strip, each loaded by
0.14 to 0.28 pF of taps and stubs at 0.40 to 0.56 ns, and the latest lane
flop sat at 4.00 ns. Taps placed on the spine, spine buffers every 2,000
um and padding that never overshoots the latest head brought the figures
of the following table, from scripts/clock_report.tcl with nominal
arrivals and placement parasitics after repair.

==========  ======  ===============  ==========
Clock       Corner  Insertion (ns)   Skew (ns)
==========  ======  ===============  ==========
clk_core    ss      3.133 to 3.361   0.228
clk_core    ff      1.189 to 1.315   0.126
clk_pix     ss      3.069 to 3.253   0.184
clk_pix     ff      1.173 to 1.255   0.082
hclk        ss      not judged       0.016
clk_scan    ss      not judged       0.243
clk_scan    ff      not judged       0.288
==========  ======  ===============  ==========

4 Timing repair
===============

Repair ran in one session a mode. In func, repair_design, setup repair to
a margin of 0.1 ns and hold repair to 0.05 ns added 80 cells, 70 of them
hold buffers. In shift, 18 delay stages ahead of the clk_scan inputs of
the hclk and clk_core muxes brought the three domains together, and hold
repair added 5 buffers. Capture needed none. The hold report assigns 5
buffers to crossings and 70 to functional paths, 713 um2 or 0.15% of the
cell area. The slack after repair, with placement parasitics:

.. code-block:: text

   path group         setup ss      hold ss      hold ff
   clk_core               0.14         0.45         0.06
   clk_pix                7.16         0.38         0.13
   hclk                   5.28         0.40         0.10
   clk_scan              16.35         0.33         0.06

5 Routing
=========

The first global route, with the probe's capacity settings and ten
congestion iterations, overflowed by 71 edges in the band over the first
macro column, where the results of the two west lanes, the write bus and
the read collection run side by side, and at the read pins of the south
row there. Timing-driven global routing re-timed the design inside every
maze-routing pass and had not finished after 28 minutes, so it is off.
With met1 0.3 and met3 0.05 held back and thirty iterations, global routing
ended without overflow. Antenna repair put in 3,813 diodes and 374
jumpers in its first round.

One detailed route of 42 minutes ended with no violation but was lost.
OpenROAD reads its script as it runs, the script changed during the run,
and the session stopped before writing the database. A second attempt ran
one antenna repair on the routed wires and routed again, but that route
restarted at 11,840 violations and still had 796 after 50 minutes, and
was stopped. The stage then ran once more, from a copy of the scripts at
commit 8297218, with no repair after the detailed route. It took 39
minutes and 4.3 GB:

.. code-block:: text

   global-route usage and overflow    Total  1472415  389700  26.47%  0 / 0 / 0
   setup WNS at global route (ss)           -0.090 ns
   setup TNS at global route (ss)           -0.268 ns
   hold WNS at global route (ff)             0.060 ns
   diodes                                     4757
   farthest diode from its gate              221.8 um
   router DRC violations                         0
   nets breaking antenna rules                  68
   unrouted signal nets                          0

The routing stage removes the non-default rule of 74 clock nets before
global routing. With the rules kept, the router dropped them one net at a
time and restarted its extra iterations for each, and a reroute after an
antenna repair crashed with GRT-0183 (heap underflow). Diodes for the SRAM
inputs stand up to 222 um from their pins, because the keep-outs and the
write staging leave no room nearer.

6 Final stage and GDS
=====================

The final stage took 32 s. It adds 121,785 decap and 17,262 fill cells,
writes the database, the DEF and a netlist without tap and fill cells,
and streams the GDS with KLayout from the kit's cell and macro GDS. Every
one of the 380,506 vias of the DEF is in the GDS, counted by via name.

.. image:: 2026-12-23-g-route.png

7 Sign-off
==========

The whole sign-off run (signoff run signoff/gdr.toml -j 8) read the
final database and GDS of section 6, took 28 minutes and ended with
SIGNOFF FAIL: 24 checks passed, and antenna, drc, slack, clocks,
electrical and record failed. The checks that passed include bench,
coverage, mutants, gatesim (both netlists, four starts), equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, lvs,
corners, parasitics, sdc, constrained and exceptions. The static drop is
8.5 mV (0.47%) on each rail with the met5 strap ends at the west and east
edges as the only feeds, and the power 127.7 mW, of which 71.8 mW is the
macros'. The failures, each now a row of the open list:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.9084 ns, dma_ready to u_out_pack.dma_data[2]_reg/D; 71 of 18907 endpoints miss
   fail hold/func/ss_100C_1v60: -0.30039 ns, pix_data[9] to u_pix_capture.beat_data[9]_reg/D
   fail hold/func/tt_025C_1v80: -0.32004 ns, u_lb_write.bus_data[2][24]_reg/Q to u_lb_write.sram_wdata[216]_reg/D
   fail output_hold/func/ff_n40C_1v95: -0.18287 ns, u_out_pack.dma_data[4]_reg/Q to dma_data[4]
   fail hold/shift/ss_100C_1v60: -3.0236 ns, u_regs.u_pix_cfg_tx.request_reg/Q to u_pix_cfg_rx.u_request_sync.u_toggle_sync.meta_reg/D
   fail port_skew/func/ss_100C_1v60/clk_core: 0.77691 ns (at most 0.5)
   fail port_skew/shift/ss_100C_1v60/clk_scan: 2.8731 ns (at most 1.2)
   fail slew/func/ss_100C_1v60: 24410 pins over; worst scan_en_leaf_buffer_5656/A 24.29 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 31 pins over; worst pix_clock_spine_1/X 1218 fF (at most 1017)
   fail capacitance/func/tt_025C_1v80: 21 pins over; worst stripe[2].u_sram.u_macro/dout1[15] 119.1 fF (at most 27.56)
   fail nets: 68 nets break an antenna rule
   fail rule/npc.2: 23 markers

The main cause is the clock trees. They were balanced on placement
parasitics from the technology LEF's met3 values, which put the latest
clk_core sink at 3.36 ns at ss. The extracted design puts the clk_core
sinks at 3.92 to 5.68 ns and clk_pix at 4.00 to 6.05 ns, so the spines and
taps that the balancing saw as equal are not, and the port budgets, which
count from the mean arrival, and the clk_scan balance across the domains
are off with them. The project's clock report on the extracted views:

==========  ======  ===============  ==========
Clock       Corner  Insertion (ns)   Skew (ns)
==========  ======  ===============  ==========
clk_core    ss      3.924 to 5.680   1.756
clk_core    tt      2.120 to 3.195   1.075
clk_core    ff      1.387 to 2.040   0.653
clk_pix     ss      3.995 to 6.047   2.052
clk_pix     tt      2.166 to 3.437   1.271
clk_pix     ff      1.408 to 2.149   0.741
clk_scan    ss      not judged       4.281
==========  ======  ===============  ==========

scan_en's trunk was never buffered, because the func constraints hold
scan_en constant and repair skips a constant net. The SRAM read outputs
drive the wire to the read collection in the band unbuffered.

The project's own checks (scripts/own_checks.sh) on the final design:
the chain check, the flush on the final netlist and the four-state check
on the final netlist pass, and the hold report counts 75 hold buffers
(5 on crossings, 70 on functional paths), 713 um2 or 0.15% of the cell
area. The clock report fails as above, and the starting utilization
stays at 17.3%.

The wire capacitance of the spine nets shows the size of the error. The
flow estimates it from the technology LEF's met3 values; the extraction
at ss gives 2.5 to 3.2 times as much, as the following table lists
(report_net on the final database, estimate against the view SPEF of the
ss corner).

=======================  ============  ============  =====
Net                      Estimate      Extracted     Ratio
=======================  ============  ============  =====
core_clock_spine_0_net   0.262 pF      0.850 pF      3.2
core_clock_spine_1_net   0.220 pF      0.601 pF      2.7
pix_clock_spine_1_net    0.435 pF      1.102 pF      2.5
=======================  ============  ============  =====

A second whole run, with --record, wrote the main figures to
runs/signoff.csv (the command's own output, committed as written) and
gave the same results, with antenna, drc, slack, clocks and electrical
open and record failing only because the open list still held its row,
which is now removed:

.. code-block:: text

   SIGNOFF FAIL gdr (not signed off): 24 passed; failed: record; open: antenna, drc, slack, clocks, electrical

8 Next
======

The next pass calibrates the flow's wire RC to the extraction, so that
the spines are balanced on figures that hold after routing, or balances
them on extracted parasitics after a trial route. It frees scan_en and
scan_mode in the repair's constraints so that their nets are buffered,
puts buffers at the SRAM read outputs, shortens the spine segments to
stay under the buffers' capacitance limit, and pads conb_1 at every
legalization. The remaining hold misses are then an ECO on the routed
database.

One slip is recorded here. While sign-off ran, a make of the views with
a different thread count found every stamp changed and began the flow
again: it rewrote 1_synth.v, 2_floorplan.odb, 3_pdn.odb and 4_scan.odb
and deleted 5_place.odb before it was stopped. The stages from 6_cts.odb
on, the GDS and the views were untouched. The sign-off equiv check had
finished before the rewrite. The new 1_synth.v holds the same 31,973
cells in another order of its assign statements, and the rtl and gatesim
checks, which read it afterwards, passed.

9 Trial of the next pass
========================

A trial of those changes ran at the end of the session in a build folder
of its own and was not kept: the estimates' wire capacitance scaled by
2.8, scan_en and scan_mode freed from case analysis for buffer_ports and
repair, conb_1 padded at every legalization, spine segments of 1,000 um,
and the write staging flops legalized after repair, since repair upsized
them in place and they then overlapped the taps (DPL-0033, 256 cells).
Placement passed with 40,460 cells (35,689 in run g), setup -0.268 ns at
ss and hold -0.313 ns at ff with ideal clocks. Timing repair after the
tree then stopped, because a link buffer that the stitching sets
dont_touch stood on a net that repair had to buffer:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_link_4_15/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net sram_wdata\[95\]

The stitching's dont_touch on its link buffers was meant to keep repair
from resizing the FIRM staging flops in place, which the legalization
after repair now handles, so it can go. None of the trial's changes is in
the committed flow.
