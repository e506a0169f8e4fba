==============================================================
 2026-12-26-w-trial.rst | run w, the slew round's new sessions
==============================================================

Run w is a trial of commit 4f98cc3, whose slew round continues in a new
session when its detailed route stops on a pin without an access point
(run t's record, sections 8 and 9). It is not a release: it takes run
s's func ECO database (7_1_eco_func.odb
c598506a119e8958e74f3684e9bbc5de, the database that runs t and u also
built at their own commits) and builds the slew, shift and capture
rounds, the final stage and the views on it in a clone of 4f98cc3 at 7
threads (`make -o build/flow/7_1_eco_func.odb`, the other inputs
content-equal), beside run v at 8 threads. The macro's antenna LEF of
the routing stage was copied from run s's build, equal to run v's.
Run v builds release 1.2 from synthesis at the same commit, and its
databases up to routing equal those of runs s, t and u (5_place.odb
1e086581..., 6_cts.odb 5a4217ac..., 7_route.odb 55d6f478...), so
run w shows what run v's slew round and later stages should give.

1 Slew round
============

The first session repaired 210 slow nets (341 chain buffers, 78
upsized drivers, 42 gates rebuilt in two cells) and its route stopped
in its second optimization iteration on
u_lb_read.queue_frame_start[1]_reg/RESET_B, as in runs s, t and u. The
second session, from the database saved before that route with the
stopped net unrouted, stopped on u_lb_read.macro_read[4]_reg/RESET_B
(as trial e2). The third, with both nets unrouted, routed the pass:
4,849, 1,468, 1,257, 273, 154, 84, 52, 45, 29, 29, 3, 3 and 0
violations in its iterations. Passes 2 and 3 routed without a stop.

.. code-block:: text

   session  status  elapsed (s)
   1        75        657
   2        75        561
   3         0      2,969      (pass 1's route, passes 2 and 3, reports)

   pins over at ss   before 113   pass 1  34   pass 2   3   pass 3   0
   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.078     2.173     3.042     0.374     0.148     0.030
   after (func)                 0.207     2.239     3.087     0.369     0.144     0.064
   buffers 535, drivers upsized 185, diodes 35, cells added 570,
   nets routed again 1,348, pins over capacitance 0, antenna nets 0,
   router violations 0

Setup at ss rose from +0.078 to +0.207 ns on the round's extraction;
which path holds it after the round was not read from the round's
reports (the sign-off figures below give the worst paths). Hold at ff is
+0.064 ns.

2 Shift and capture rounds
==========================

Neither round changed a cell: in shift setup +15.918 ns at ss and hold
+0.470 ss, +0.184 tt, +0.058 ff after the round; in capture +15.919 and
hold +0.058 ns at ff. No pin is over slew or capacitance and the router
reports no violation (544 s and 530 s).

3 Final stage and views
=======================

The final stage swapped 447 decap cells beside and2_0 and conb_1 for
fill and wrote the DEF and GDS with 424,285 vias each (107 s); the views
gave 866 open outputs their nets. The layout picture is
2026-12-26-w-route.png.

.. image:: 2026-12-26-w-route.png
   :alt: Routed layout of run w: the eight SRAM macros in two rows, the lanes and the output packer east of them

4 Clock report on the view SPEF
===============================

The project's clock report (scripts/clock_report.tcl through
scripts/own_checks.sh, one corner a session) on the final database and
the views' SPEF of each corner passes every item in every mode and
corner: sense, insertion and skew. Its figures on nominal arrivals:

.. code-block:: text

   func      clk_core             clk_pix              hclk
             insertion    skew    insertion    skew    skew
   ss        2.958-3.293  0.335   2.921-3.138  0.217   0.026
   tt        1.676-1.880  0.204   1.666-1.801  0.135   0.017
   ff        1.136-1.286  0.150   1.143-1.233  0.090   0.011

   shift     clk_scan skew   trees: clk_core  clk_pix  hclk   spread
   ss        0.392                  0.336     0.218    0.026  0.082
   tt        0.259                  0.203     0.135    0.016  0.056
   ff        0.192                  0.150     0.090    0.012  0.042
   capture   as shift at each corner (ss 0.392)

Against release 1.1 (run r) at ss: clk_core 3.321 to 4.084 ns (skew
0.763), clk_pix 3.303 to 4.106 ns (skew 0.803), clk_scan 1.620 ns in
shift. Every clock target of the specification (insertion within
3.5 ns, skew within 0.6 ns) is met at ss, tt and ff on this database's
view SPEF. The figures lie within 0.01 ns of run s's on the func
round's extraction (run s's record, section 4), since the slew round
and the later rounds left the tree nets alone.

The first pass of the own checks in this clone also failed the hold
report, the start utilization and the scan flush, since the clone
lacked the earlier stages' databases and the scan stage's chain report;
those were copied from run v's build (content-equal to run s's: the
floorplan, placement, tree, repair and routing databases) and from run
s's (the two clock steps, whose checksums runs t and u share), and the
own checks were run again: scan chains, scan flush, four-state check,
hold report (131 hold buffers, 1,229.9 um2, 0.228% of the standard-cell
area) and start utilization (44.94%) pass. The clock report passes
every item and is reported failed only because clock_tree is still
listed in signoff/pending, as the own checks do for a row that no
longer fails.

5 Sign-off groups timing, layout and decks
==========================================

`signoff run signoff/gdr.toml --only timing,layout,decks -j 5` on the
clone's build (the function and logic groups, lock and project checks
were left out, so the verdict is partial; the clone does not sit beside
the locked limits). Every check passed but clocks:

.. code-block:: text

   PASS  antenna 1/1, placement 4/4, electrical 28/28, parasitics 3/3,
         slack 72/72, corners 15/15, routing 6/6, grid 7/7, power 6/6,
         macros 7/7, constrained 26/26, exceptions 3/3, sdc 32/32,
         ir 2/2, lvs 10/10
   FAIL  clocks 18 of 21 items passed
         fail slew/func/tt_025C_1v80: 202.24 ps (at most 150),
              lane[1].u_fit_lane.phase[4]_reg/CLK; 9 of 6700 pins over
         (the same in shift and capture)

The nine pins are the registers of one leaf net of clk_core,
clknet_1_1__leaf_core_clock_tap_11_net: a clkbuf_16 at (4291, 726) um
that the tree stage put below tap 11, driving ten registers of the read
path, the configuration receiver and lane 1 spread from x 4,065 to
4,494 um and y 675 to 892 um. Its sibling leaf below the same tap
reaches 146 ps. Release 1.1's trees passed this item at 124 ps; the
tree stage of the inverter spines checks its spine stages at ss but not
the leaves at tt.

Worst path of each mode and corner in sign-off's reports
(scripts/trials/worst_paths.py):

.. code-block:: text

   mode     corner check     slack   path
   func     ss     setup    +0.095   dma_ready -> u_out_pack.dma_data[5]_reg
   func     ss     hold     +0.373   ahb_haddr[4] -> u_regs.write_index[2]_reg
   func     tt     setup    +2.167   dma_ready -> u_out_pack.dma_data[2]_reg
   func     tt     hold     +0.147   ahb_hwdata[1] -> u_regs.irq_enable[1]_reg
   func     ff     setup    +3.036   dma_ready -> u_out_pack.dma_data[2]_reg
   func     ff     hold     +0.024   u_out_pack.dma_data[30]_reg -> dma_data[30]
   shift    ss     setup   +15.919   scan_lockup_0_0 -> bus_ready_reg
   shift    ff     hold     +0.058   core_ready_reg -> u_regs.u_parity_error_sync.u_ready_sync.meta_reg
   capture  as shift

Setup at ss is +0.095 ns on sign-off's extraction (+0.207 on the
round's own); release 1.1 signed off at +0.287 ns.

6 Copies of clock-leaf drivers
==============================

Commit 72f0390 lets the slew round read the slew at tt of every register
clock pin (from the pin's vertices at the tt scene; a -clock_path
transition limit in report_check_types did not reach those pins) and,
for a net over SLEW_ECO_CLOCK_LIMIT (0.150 ns) less the round's 10%
margin, add a copy of its driver on the same input net, driving the
half of the loads farther from the driver from their centre. The
slew round at that commit was run on run w's slew database (the stage
alone in a folder of its own, 5 threads): it found the two leaves below
tap 11 over 0.135 ns at tt on its extraction (0.202 and 0.146 ns),
copied their drivers in its first pass and the longer leaf's driver
again in its second (6, 5 and 2 loads moved), and ended with no clock
net over the limit, no pin over slew at ss, no router violation, setup
+0.105 ns at ss and hold +0.033 ns at ff. The clock report and sign-off
were not run on that database.

7 Runs v and x
==============

Run v, the build of release 1.2 at 4f98cc3 (/work clone beside the
locked limits, 8 threads), had built its stages to routing byte for
byte those of runs s, t and u (5_place.odb 1e086581..., 6_cts.odb
5a4217ac..., 6_3_capture.odb 73e369ba..., 7_route.odb 55d6f478...)
when run w's sign-off showed that its clocks check would fail, and it
was stopped in its clock step by its own process group. Run x builds
release 1.2 by the same command at 14 threads, from synthesis on a
clean clone beside the locked limits, at commit 265cc4d: 72f0390 with
up to eight new sessions after router stops in place of four (a first
start at 72f0390 was stopped two minutes in for that change).

8 Trial w2: the leaf copies to a final database
===============================================

The slew database with the three copies of section 6 was taken through
the shift and capture rounds, the final stage and the views in a clone
of f97f1a2 (flow of 72f0390; `make views -o
build/flow/7_1_eco_slew.odb`, 4 threads), then the own checks and
`signoff run --only timing -j 3`. Neither round changed a cell (hold at
ff +0.058 ns in shift). Sign-off's timing group passes every check:
clocks 21 of 21 (slew at registers' clock pins 118 ps at tt, against
150), slack 72 of 72, electrical 28 of 28, corners, parasitics, sdc,
constrained, exceptions. The layout, deck, function and logic groups
were not run on it. Worst paths as in section 5 within 3 ps but for hold
at ff, +0.038 ns (u_out_pack.dma_data[0]_reg -> dma_data[0]); setup at
ss +0.093 ns.

The own checks pass, the clock report with every item at every mode
and corner (again reported failed only as still listed in
signoff/pending); its figures equal section 4's within 1 ps but for
clk_core at tt (skew 0.203 ns, 1.677 to 1.880 ns) and ff (0.151 ns,
1.136 to 1.287 ns) and clk_pix at tt (0.136 ns). Hold buffers 0.248%
of the standard-cell area.

9 Trial w3: run x's slew round ahead of it
==========================================

The slew round of 265cc4d was started on run s's func ECO database
(7_1_eco_func.odb c598506a..., the database that runs t and u built and
run x is to build) in a clone of its own at 4 threads, beside run x.
Its first pass copied the drivers of both leaves below tap 11 and
stopped on the same two reset pins as run w's
(u_lb_read.queue_frame_start[1]_reg/RESET_B, then
u_lb_read.macro_read[4]_reg/RESET_B; sessions of 1,060 s and 901 s);
the third session routed the pass from 4,997 violations to none in 12
iterations, with setup +0.208 ns at ss, hold +0.063 ns at ff, 42 pins
over slew at ss and one clock net over the limit at tt left. The second
pass copied that net's driver again and left 3 pins over slew at ss and
no clock net over the limit at tt (setup +0.210 ns, hold +0.064 ns). The
third pass left no pin over slew at ss and no clock net over the limit,
and the round ended with no router violation after 1,060 + 901 +
4,137 s: 546 buffers, three driver copies, the same stops and restarts
as run x's round should meet.

Run x's stages to routing are byte for byte those of runs s, t, u and v
(5_place.odb 1e086581..., 6_cts.odb 5a4217ac..., 7_route.odb
55d6f478...; placement 1,151 s, routing 2,982 s at 14 threads beside the
trials and a CI rehearsal), and it was in its clock step in func when
this was written.
