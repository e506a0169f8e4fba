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

ECO_FIGURES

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

SIGNOFF_SECTION

9 Not run or not checked
========================

NOT_RUN
