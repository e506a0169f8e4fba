==============================================================
 2026-12-25-s-spines.rst | clock trees on inverter spines
==============================================================

Run s is the fourth attempt at the clock targets at ss (insertion within
3.5 ns on clk_core and clk_pix, skew within 0.6 ns in every domain). The
trees of runs g to r ran on spines of clkbuf_16, whose stage costs about
0.60 ns a millimetre of met3 at ss, so the sinks 3.2 to 3.9 mm from their
ports reached about 4.1 ns. A single clkinv_16 costs 0.36 ns a
millimetre on the same wire (spine-stage trial record, section 2). Run s
rebuilds the tree stage on spines of clkinv_16 and runs the flow from
there on the placement of run m, whose stages up to placement were
reused by checksum in a trial clone. It is not a release: release 1.2
must be built from synthesis at one commit.

1 Tree stage trials
===================

The tree stage was run eight times on run m's placed database (8
threads, estimates on the calibrated wire of run h), each after a fix
for what the one before showed. The causes and fixes are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Trial
     - Found
     - Fix
   * - 1
     - Taps of macro bins in the outer zones stood on the outer corridor and drove 470 um to the band-side clk1 pins (0.53 ns of slew, core_clock_tap_10 and tap_13)
     - Each load joins the corridor nearest to it
   * - 2, 3
     - The lane clock gates, off the band's corridor, loaded the near chain's second stage (7 loads, 0.468 pF, 0.50 ns of slew), and their latest sinks set clk_core at 3.9 ns: mux2_2 0.517 ns, root 0.305, two stages 0.818, a sense inverter 0.300, gate 0.298, local tree 1.33
     - The gates between the port and the macro block hang on stages of their own from the root, one a corridor, and the clock muxes are upsized to mux2_8
   * - 4
     - Balancing crept: a delay stage first on a loaded spine costs about 0.247 ns, not 0.22, so tap_14 with nine stages reached 3.687 ns against a target of 3.340, and the second pass raised every head to it
     - Later passes keep the first pass's target and take stages off a head that overshoots it; heads round to the nearest stage of 0.24 ns; three passes
   * - 5
     - clk_core's heads within 3.25 to 3.45 ns after the third pass
     - none
   * - 6, 7
     - hclk's pad of inverter stages lost its sinks (the mux output was taken as one of its own loads, and arrivals were read before the timer was updated)
     - Loads taken by direction, arrivals updated before each measurement
   * - 8
     - Final, figures below
     - none

The eighth trial's tree stage report is set against run r's in the
following table (ss and ff, arrivals with derates, placement estimates).

==========  ======  ====================  ====================
Clock       Corner  Run r (ns)            Run s (ns)
==========  ======  ====================  ====================
clk_core    ss      3.824 to 4.476        2.929 to 3.563
clk_core    ff      1.399 to 1.660        1.096 to 1.366
clk_pix     ss      3.926 to 4.600        2.840 to 3.404
clk_pix     ff      1.434 to 1.706        1.088 to 1.317
hclk        ss      3.667 to 4.081        3.104 to 3.458
hclk        ff      1.371 to 1.528        1.188 to 1.325
==========  ======  ====================  ====================

The slowest spine stage is pix_clock_spine_2_1_net at 0.433 ns of slew
at ss, under the stage's limit of 0.45 ns. hclk's pad took six stages;
its first layout (5,746 um) put hclk's latest sink at 3.868 ns, and two
trims of its length brought it to 4,452 um and 3.452 ns against the
target of 3.452 ns. The sense check found every pin of the four ports
with the clock's sense:

.. code-block:: text

   [flow] clock sense   6700 register, 16 macro and 4 gate clock pins, 6 mux inputs
                        from 4 ports, through 923 cells (67 inverting), 0 loads that drive nothing

In the shift repair, clk_scan's balance put one delay stage ahead of the
hclk mux and left the muxes' latest sinks at 6.119 (clk_core), 6.015
(clk_pix) and 6.213 ns (hclk) at ss.

2 Sense check on planted databases
==================================

The sense check (scripts/clock_sense.tcl, and the clock report's timing
item) was run at ss on the tree stage of commit a342303, unplanted and
with one defect planted by scripts/trials/plant_clock_sense.tcl. The tap
case turns the inverting tap core_clock_tap_5 (clkinv_4) into a clkbuf_4,
a tap on an inverted stage without its inverter. The copy case turns
scan_clock_copy_0 (clkinv_16) into a clkbuf_16, a trunk copy of the other
parity. The results are listed in the following table.

==========  =====  ==================  =======================
Database    Mode   clock_sense         clock_sense_structure
==========  =====  ==================  =======================
unplanted   func   PASS                PASS
unplanted   shift  PASS                PASS
tap         func   FAIL, 89 pins       FAIL, 89 pins
copy        shift  FAIL, 6016 pins     FAIL, 6016 pins
==========  =====  ==================  =======================

.. code-block:: text

   FAIL  clock_sense_structure  89 failures in the walk from the clock ports, first:
         u_lb_read.staged[1][89]_reg/CLK: reached inverted, via u_clk_core_mux.u_mux
         > core_clock_spine_root (clkinv_16) > core_clock_spine_1_near_0 (clkinv_16)
         > core_clock_spine_1_near_1 (clkinv_16) > clk_core_delay_50 > clk_core_delay_49
         > clk_core_delay_48 > core_clock_tap_5 > clkbuf_0_core_clock_tap_5_net > ...
   FAIL  clock_sense_structure  6016 failures in the walk from the clock ports, first:
         u_clk_core_mux.u_mux/A1: reached inverted, via input368 > scan_clock_spine_root (clkinv_16)
         > scan_clock_copy_0 > scan_clock_copy_1 (clkinv_16) > scan_clock_copy_2 (clkinv_16)
         > scan_clock_copy_3 (clkinv_16) > scan_clock_copy_sense_26566 (clkinv_4)

3 Routing and the clock step
============================

Global routing ended without overflow (12.33% of capacity) and without a
dropped rule on the 47 spine nets at twice the met3 spacing, and
detailed routing without a violation (3,106 s at 8 threads). 22 nets
broke the antenna rule, left to the ECO. The clock report on the routed
database, with the clock step's extraction at ss and before any of its
changes, gave the figures in the following table (nominal arrivals at
flops, latches and macro clock pins).

==========  =====  ======================  ==========  ===============
Clock       Mode   Insertion at ss (ns)    Skew (ns)   Target
==========  =====  ======================  ==========  ===============
clk_core    func   2.677 to 3.171          0.494       met
clk_pix     func   2.435 to 3.043          0.608       skew missed
hclk        func   not judged              0.024       met
clk_scan    shift  not judged              0.714       skew missed
==========  =====  ======================  ==========  ===============

In shift the trees split as follows: clk_core 4.489 to 4.983 ns, clk_pix
4.269 to 4.878 ns and hclk 4.652 to 4.675 ns, 0.308 ns between the
trees' latest sinks. The extracted wire put the heads further apart than
the tree stage's estimate: the latest sink below each clk_pix head
ranged from 2.565 to 3.196 ns, and below each clk_core head from 2.828
to 3.330 ns. The clock step's passes brought them together as listed in
the following table (latest sink below each head at ss, with derates).

=====  ==========  ======================  ==========  ================
Pass   Clock       Heads (ns)              Spread      Stages changed
=====  ==========  ======================  ==========  ================
1      clk_core    2.828 to 3.330          0.501       49 (both clocks)
1      clk_pix     2.565 to 3.196          0.631
2      clk_core    3.225 to 3.452          0.227       5
2      clk_pix     3.011 to 3.284          0.273
3      clk_core    3.205 to 3.413          0.208       1
3      clk_pix     3.081 to 3.284          0.203
=====  ==========  ======================  ==========  ================

The step's first run stopped in its report on a procedure that only the
repair rounds defined (electrical_count), after writing its database,
which make then deleted. The procedure was moved out of the branch
(f69afee) and the step was run again, from the routed database, at 14
threads.

After the clock step (82 cells added, 119 nets routed again, 28 diodes,
no router violation), the clock report on its database with its final
extraction gave the figures in the following table. Every clock target
is met at every corner on this extraction, which is the flow's own; the
hand-off figures are those of the final database's view SPEF.

==========  =====  ======================  ======  ======================  ======  ======================  ======
Clock       Mode   ss insertion (ns)       Skew    tt insertion (ns)       Skew    ff insertion (ns)       Skew
==========  =====  ======================  ======  ======================  ======  ======================  ======
clk_core    func   2.954 to 3.287          0.333   1.674 to 1.876          0.202   1.134 to 1.284          0.150
clk_pix     func   2.905 to 3.127          0.222   1.657 to 1.803          0.146   1.139 to 1.235          0.096
hclk        func   not judged              0.024   not judged              0.016   not judged              0.012
clk_scan    shift  not judged              0.443   not judged              0.205   not judged              0.150
==========  =====  ======================  ======  ======================  ======  ======================  ======

In shift at ss the trees' latest sinks were 5.098 ns (clk_core), 4.963 ns
(clk_pix) and 4.679 ns (hclk), 0.419 ns apart, against the budget of
0.2 ns between the trees; the clock step in shift follows. Setup at ss
was unchanged (+0.194 ns) and hold at ss fell from -0.022 to -0.236 ns,
which the func round repairs.

The clock step in shift put two delay stages ahead of the hclk mux's
clk_scan input and one ahead of the clk_pix mux's, and routed 11 nets
again. The clock report in shift at ss on its extraction then gave
clk_core 4.765 to 5.099 ns (skew 0.334), clk_pix 4.941 to 5.166 ns
(0.225) and hclk 5.063 to 5.090 ns (0.027), 0.076 ns between the trees'
latest sinks, and clk_scan 0.401 ns over all 6,715 sinks. Each tree is
within the 0.4 ns that its budget allows and the trees within 0.2 ns of
each other. Hold in shift rose from +0.302 to +0.488 ns at ss.

The trees of run s on the func round's database are drawn below
(scripts/trials/tree_picture.tcl, drawn by flow/image.py with its tree palette; flight lines from
each spine, copy, pad, gate and tap stage to its loads): clk_pix in red
from the west edge along both outer channels, clk_core in blue from the
east edge along the center band with the lane gates' own stages,
clk_scan in green with its copy out and back along the band, and hclk's
pad in orange along the north channel.

.. image:: 2026-12-25-s-tree.png
   :width: 100%

4 Func ECO round
================

The func round (14 threads) left the tree as built: no tree net was over
a limit that the round would have split, and no note of a tree net was
written. It added 471 cells, resized 979, split 122 slow nets and routed
3,960 nets again over two further passes, and ended with setup +0.078 ns
and hold +0.374 ns at ss, +0.030 ns at ff, 113 pins over the slew limit
(the slew round follows) and no router violation. The worst setup path
at ss is the DMA input budget of run r's worst path, from dma_ready to
u_out_pack.dma_data[5]_reg, whose capture clock arrives at 2.930 ns
against the tree's mean of 3.295 ns to which the SDC refers the port
delay; run r had +0.295 ns on it after its func round.

The clock report on the round's database with its final extraction gave
the figures in the following table. Every clock target is met at every
corner. The only failed item of each report is the parasitics item
(2,301 drivers without parasitics), since the flow's extraction leaves
netless open outputs out, which the view SPEF gives.

==========  =====  ======================  ======  ======================  ======  ======================  ======
Clock       Mode   ss insertion (ns)       Skew    tt insertion (ns)       Skew    ff insertion (ns)       Skew
==========  =====  ======================  ======  ======================  ======  ======================  ======
clk_core    func   2.957 to 3.291          0.334   1.676 to 1.879          0.203   1.136 to 1.286          0.150
clk_pix     func   2.913 to 3.136          0.223   1.661 to 1.797          0.136   1.141 to 1.230          0.089
hclk        func   not judged              0.025   not judged              0.016   not judged              0.012
clk_scan    shift  not judged              0.393   not judged              0.257   not judged              0.190
==========  =====  ======================  ======  ======================  ======  ======================  ======

In shift the trees' own skews are at most 0.335 ns (clk_core at ss),
and their latest sinks lie within 0.085 ns (ss), 0.054 ns (tt) and
0.041 ns (ff) of each other, within the budgets of 0.4 ns in a tree and
0.2 ns between trees. The sense items pass at every corner.

5 Not run
=========

The slew round's first pass took the pins over the slew limit at ss
from 113 to 37, with setup +0.079 ns at ss and hold +0.024 ns at ff on
its extraction, and its second pass was running when this record was
written. The shift and capture rounds, the final stage, the views, the
clock report on the final view SPEF, sign-off and the release bars were
not run.
Run s reuses run m's stages up to placement (by checksum) and ran at 8
threads up to routing and at 14 from the clock step, so it is a trial
and not release 1.2.
