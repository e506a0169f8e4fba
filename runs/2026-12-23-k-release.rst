==============================================================
 2026-12-23-k-release.rst | runs k, l and m, and release 1.0
==============================================================

Runs k, l and m are whole runs of `make signoff SIGNOFF_ARGS=--record`,
each on a clean clone of main under /var/cache with its own build folder,
at eight threads. Run k was stopped in its ECO stage and run l at its
tree stage, once each had shown what it was run to show. Run m is the
release run. Every figure below is read from the named run's logs and
reports; figures that a run did not reach are marked so.

1 Changes since run j
=====================

========  ==========================================================================
Commit    Change
========  ==========================================================================
bfc068c   and2_0 padded beside conb_1 at every legalization (all 12 npc.2 markers
          of runs i and j stood at and2_0); each synchronizer's first stage set
          beside its second stage after global placement; the chain check passes
          antenna diodes; the ECO's func round runs up to two further passes, each
          on the extraction of the pass before, with electrical repair first
bc1c285   One tie cell for each load before global placement (repair_tie_fanout)
400ea63   pix_ready_reg fenced west with the other pixel-clock units
========  ==========================================================================

2 Run k (commit bfc068c)
========================

Placement joined 29 synchronizer stage pairs. The tree stage gave the
following figures (placement parasitics with the calibrated wire).

.. code-block:: text

   clock      corner    sinks   min (ns)   max (ns)  skew (ns)  buffers
   clk_core   ss         5868      4.128      4.893      0.765      671
   clk_core   ff         5868      1.502      1.810      0.308      671
   clk_pix    ss          706      4.196      5.200      1.004      300
   clk_pix    ff          706      1.539      1.897      0.359      300
   clk_core   ss   max  u_lb_read.staged[0][25]_reg/CLK
   clk_pix    ss   max  pix_ready_reg/CLK

Both trees came out about 0.4 ns later than run i's (clk_core 3.738 to
4.435 ns, clk_pix 3.920 to 4.559 ns). The latest clk_pix head before
padding was pix_clock_tap_25 at 4.800 ns, a tap at (3,932, 699) um that
served 24 write staging flops in the north channel and pix_ready_reg,
which placement had put at (3,931.6, 701.8) um, at the east end of the
center band, 3.9 mm from the clk_pix mux. The padding then brought every
clk_pix head to it. pix_ready_reg is the pixel domain's ready flag at the
top level; it is read only by synchronizers in clk_core and hclk, and its
D input was tied by a conb_1 that also tied core_ready_reg and
bus_ready_reg at the east edge.

Global routing had no overflow, and detailed routing ended with no
violation after 72 minutes (two runs and CI shared the machine). Setup at
global route was -1.296 ns at ss (run i: -0.22 ns), and the ECO's
extraction before its first pass gave -1.166 ns, on the output packer's
dma_data registers. The first pass repaired it to +0.027 ns by sizing
(39 cells) before rerouting. Its further passes read:

.. code-block:: text

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)               -1.166     1.585     2.626     0.311     0.113     0.034
   pass 2 (func)               -0.247     2.025     2.922     0.327     0.112     0.034
   pins over slew or capacitance               481
   pass 3 (func)               -0.128     2.073     2.935     0.331     0.111     0.034
   pins over slew or capacitance               413

Run k was stopped there, since run m (section 4) had a better tree and
routed with -0.159 ns at global route; its pass-2 database served the
electrical analysis of section 6.

3 Run l (commit bc1c285)
========================

With one tie cell a load, placement put pix_ready_reg at (3,358.5,
688.2) um, still 3.3 mm down the clk_pix spine: its only loads are the
clk_core and hclk synchronizers in the east. Run l was stopped in its tree
stage, and the flag was fenced west (commit 400ea63).

4 Run m (commit 400ea63)
========================

The floorplan fenced 371 cells west, placement joined 29 synchronizer
stage pairs and made 68 tie cells, one a load. The tree stage gave the
following figures.

.. code-block:: text

   clock      corner    sinks   min (ns)   max (ns)  skew (ns)  buffers
   clk_core   ss         5868      3.824      4.476      0.652      679
   clk_core   ff         5868      1.399      1.660      0.261      679
   clk_pix    ss          706      3.926      4.600      0.674      265
   clk_pix    ff          706      1.434      1.706      0.272      265
   hclk       ss          142      3.667      4.081      0.414       30
   hclk       ff          142      1.371      1.528      0.157       30

The repair stage left setup at ss at -0.06 ns on clk_core and hold at
+0.05 ns at ff in func, with 176 hold buffers. Global routing had no
overflow, with 12.01% of the capacity used; setup at global route was
-0.159 ns at ss (TNS -0.437 ns) and hold +0.040 ns at ff. The routing
stage placed 1,534 diodes (farthest 131.4 um from its gate), and detailed
routing ended with no violation after 63 minutes, leaving 27 nets over
the antenna rule for the ECO.

The ECO stage took 62 minutes for func, 22 for shift and 12 for
capture. Its summary lines (extracted parasitics, every corner):

.. code-block:: text

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.192     2.278     3.101     0.373     0.126     0.037
   pass 2 (func)                0.292     2.277     3.101     0.372     0.125     0.036
   pins over slew or capacitance               489
   pass 3 (func)                0.291     2.277     3.101     0.372     0.125     0.036
   pins over slew or capacitance               411
   after (func)                 0.291     2.277     3.101     0.372     0.125     0.036
   before (shift)              14.722    17.566    17.845     0.316     0.083     0.000
   after (shift)               14.718    17.568    17.845     0.412     0.143     0.034
   before (capture)            14.718    17.568    17.845     0.412     0.143     0.034
   after (capture)             14.719    17.567    17.845     0.413     0.144     0.034

   func: 110 cells added, 207 resized, 744 nets routed again, 37 diodes
   (27 nets over the antenna rule before, 4 after two antenna rounds),
   402 pins over slew or capacitance after it, router DRC 0
   shift: 6 cells added, 7 nets routed again, 5 diodes, 0 nets over the
   antenna rule; capture: nothing to do

Setup and hold held in every pass, but the further passes did not bring
the pins over the electrical limits down (489, 411, then 402): their
repair_design judges on its own estimate (section 6). The final stage
added 245,785 decap and 17,989 fill cells beside 48,482 taps and 1,576
diodes, and streamed 417,764 vias to both the DEF and the GDS.

.. image:: 2026-12-23-m-place.png

.. image:: 2026-12-23-m-route.png


5 Insertion delay: what limits it
=================================

The spine stages of run k's tree were timed at ss on the placement
parasitics with the calibrated wire (scripts/trials/spine_stages.tcl on
run k's 6_cts.odb). A
clkbuf_16 chain stage that drives about 1.05 mm of met3 (0.238 pF of
wire and three taps or stages, 0.26 pF in all) takes 0.43 to 0.82 ns from
input to output, and the wire after it about 0.04 ns, so the spine costs
about 0.64 ns a millimetre at ss. clk_pix reaches its chain heads at
0.62 ns (port buffer, mux and root) and the east end of the macro block,
3.2 mm on, at 3.2 to 3.5 ns; a tap and a local tree of two stages add
0.6 to 0.9 ns. clk_core's west macro column is 3.9 mm from its port. At
this cost a spine alone takes the far sinks to about 3.5 ns at ss, so
the 3.5 ns insertion target is out of reach at ss with clkbuf_16 chains
on met3 at the extracted 0.23 pF/mm; tt and ff meet it. Shorter stages
do not help, since a stage's own delay falls more slowly than its load.

6 Electrical repair in the ECO
==============================

The pins over the slew limit at ss on run k's pass-2 database (extracted)
were read with report_check_types. The worst, wire6369/A at 4.063 ns, is
the input of a net driven by wire7525, a clkbuf_1 that the first pass's
electrical repair put in the center band at (2,119.7, 690.9) um.
The ECO session reads the extraction but never makes an estimate, so the
resizer sizes and buffers the nets that it changes on wire-load models
(EST-0027 in the log), which see no wire.

scripts/trials/eco_electrical_trial.tcl makes the placement estimate
first and reads the extraction over it. On run k's pass-2 database the
extracted counts were then unchanged: 412 pins over the slew limit and 1
over capacitance at ss, the pass-3 line above. Its worst setup slack at
ss, -0.081 ns, differs from that line's -0.128 ns, and the difference
was not traced. Upsizing the driver of each pin over the limit by one
size a round, on the extracted wires (every clkbuf, delay cell and
macro left alone, so wire7525's 4.063 ns stayed), took the pins over from 413 to 270 in three rounds (75, 13 and 1
drivers) with setup unchanged. The 270 left were not broken down. With
TRIAL_STEP=repair_design the resizer's repair stopped on RSZ-0074 (a
global-route tree that reaches 1 of 4 pins), and a resizer call after
an upsizing stopped on EST-0104 (inconsistent parasitics state) in an
earlier session. Neither change is in the flow: both need a whole ECO
run, which this session did not have after run m's ECO had started.

7 Sign-off of run m
===================

`make signoff SIGNOFF_ARGS=--record` ran `signoff run signoff/gdr.toml -j 8
--record` on the final database, and `signoff run signoff/gdr.toml -j 6
--release` ran beside it on the same build with its own folder
(build/flow/signoff_release). Both were run from the clone, which has no
lock folder beside it, so lock is not applicable in both. The checks'
lines of the recorded run:

.. code-block:: text

   PASS  design 14/14, size 2/2, structure 7/7, equiv 6/6, crossings 8/8,
         placement 4/4, lvs 10/10, antenna 1/1, routing 6/6, grid 7/7,
         bench 18/18, parasitics 3/3, macros 7/7, slack 72/72, power 6/6,
         corners 15/15, coverage 3/3, exceptions 3/3, clocks 21/21,
         constrained 26/26, sdc 32/32, gatesim 24/24, ir 2/2, mutants 2/2
   OPEN  electrical   10 of 28 items passed
         slew/func/ss_100C_1v60: 396 pins over; worst wire5496/A 3.85 ns (at most 0.5)
         capacitance/func/ss_100C_1v60: 6 pins over; worst wire7625/X 210.9 fF (at most 81.49)
         (the same in shift; 22 and 14 pins over slew at tt and ff)
   OPEN  drc          3 of 4 items passed
         rule/npc.2: 18 markers
   N/A   rebuilt, lock, frozen

.. code-block:: text

   SIGNOFF OPEN gdr (not signed off): 26 passed; open: drc, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record
   N/A   record       14 figures were written to runs/signoff.csv, not compared

runs/signoff.csv holds the recorded figures: setup slack +0.288 ns, hold
slack +0.034 ns, 66,418 timed endpoints, power 131.066 mW, cell area
525,376 um2, core 5,968,190 um2, die 6,100,230 um2, 31,973 synthesized
cells, 2,198,730 um of wire and rowgroup_cycles 4,170.

The release run gave the same lines, with electrical and drc as FAIL,
since the release bars fail an open item: 

.. code-block:: text

   SIGNOFF FAIL gdr (not signed off): 27 passed; failed: drc, electrical;
     not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed

Slack from the sign-off reports (worst of each mode and corner, ns):

.. code-block:: text

   mode     corner   setup     hold
   func     ss       +0.288    +0.372
   func     tt       +2.277    +0.126
   func     ff       +3.097    +0.036
   shift    ss      +14.719    +0.413
   shift    tt      +17.567    +0.144
   shift    ff      +17.845    +0.034
   capture  (the same figures as shift)

Static drop 9.8 mV (0.54%) on VDD and 9.6 mV (0.53%) on VSS; total power
131.066 mW.

Every npc.2 marker stands where an and2_0 abuts a decap_12 (the cells at
each marker were listed from 8_final.odb). Padding and2_0 by a site at
every legalization kept logic cells off it, but the final stage fills
each gap widest cell first, and the padded gaps took decap_12, which
breaks the rule beside and2_0 as the logic cells did in runs i and j.

The make process that was to run the own checks after the sign-off was
ended during the sign-off by a process-kill command aimed at another
process; the sign-off process went on and finished. The own checks were
then run separately on the same build with scripts/own_checks.sh
(OWN_OUT=build/flow/own_early):

.. code-block:: text

   FAIL  scan_chains passes but is still listed in signoff/pending
   PASS  scan_flush
   PASS  xcheck
   OPEN  clock_tree (listed in signoff/pending)
   PASS  hold_buffers
   PASS  floorplan_utilization
   own checks: 4 passed, 1 open, 1 failed

   clock report, func, ss (view SPEF, nominal):
   FAIL  clk_core_skew          0.725 ns against 0.6 ns, 5867 sinks, estimate (macro pin)
   FAIL  clk_core_insertion     3.357 to 4.082 ns against 3.5 ns
   PASS  clk_pix_skew           0.580 ns against 0.6 ns, 706 sinks
   FAIL  clk_pix_insertion      3.526 to 4.106 ns against 3.5 ns
   FAIL  parasitics             855 drivers without parasitics in the SPEF
   clock report, shift, ss:
   FAIL  clk_scan_skew          1.345 ns against 0.6 ns, 6715 sinks
   tt and ff: skew and insertion pass for clk_core, clk_pix and hclk

   hold report: 197 hold buffers, 1,933.1 um2, 0.368% of 525,376 um2
   (193 func, 3 shift, 1 capture; 191 functional, 4 crossing, 2 scan link)
   starting utilization 44.94%

The chain check passes on the final database: the first stage of every
synchronizer now stands beside its second stage, and antenna diodes are
no load. It is counted as failed only because signoff/pending still
listed it at commit 400ea63; the row is removed since. The clock report's
855 drivers without parasitics, against none in the views check, were not
explained.

8 Views
=======

make views built every view from the final database, and make
views-check read them back (without SIGNOFF_REPORT, since the sign-off
report was not yet written, so slack was not compared with sign-off). Every
item passed but obstructions:

.. code-block:: text

   FAIL  obstructions   cover of the outline by layer: nwell 0.983 pwell 0.983 li1 0.983
                        met1 0.983 met2 0.983 met3 0.983 met4 0.983 met5 0.999
   PASS  spef_ss/tt/ff  0 drivers without parasitics
   PASS  insertion_clk_core_ss  model 3.320 to 4.045, flat 3.320 to 4.045 ns
   PASS  insertion_clk_pix_ss   model 3.490 to 4.070, flat 3.490 to 4.070 ns
   VIEWS CHECK FAIL (1)

The Liberty figures matched flat timing to within 2 ps, and every port
group met its budget in every mode (integration notes, section 3.3). The
obstruction cover below 0.99 leaves a band of 1.7% of the outline open
below met5; its cause was not traced.


9 Not run or not checked
========================

* The ECO's electrical fixes of section 6 (placement estimate before the
  extraction, driver upsizing on the extracted wires) were tried on run
  k's pass-2 database only, in scripts/trials/eco_electrical_trial.tcl,
  and are not in the flow.
* The npc.2 fix (decap cells kept off and2_0, or and2_0 barred) was not
  made or run.
* The views check ran without SIGNOFF_REPORT, so its slack was not
  compared with sign-off's; its obstruction item fails, and the cause was
  not traced.
* The own checks ran outside make signoff (section 7).
* A whole ECO or sign-off of the changes after commit 400ea63 was not
  run; those commits change documents, records, the open list and
  analysis scripts only.
