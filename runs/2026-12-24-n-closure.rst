==============================================================
 2026-12-24-n-closure.rst | runs n and o, electrical and drc closure
==============================================================

Runs n and o rebuild run m's design from its ECO stage on: each is a
clone of main under /var/cache with run m's build folder copied in up to
the routed database (7_route.odb and the stamps of every stage before
it). make found the inputs of every stage up to routing unchanged by
checksum and rebuilt from the ECO stage on, at eight threads. Every
figure below is read from the named run's logs and reports, or from
sign-off's report of run m where it says so.

1 Causes in run m
=================

1.1 Electrical
--------------

Run m's sign-off found 396 pins over the slew limit at ss and 6 drivers
over their capacitance limit. The extraction of run m's func ECO
database, read over a placement estimate, gave the same counts. The
pins fall into three groups:

* Eight clkbuf_1 wire buffers (wire7619 to wire7630) that the ECO's last
  pass put on long nets. Its session read the extraction but made no
  estimate, so the resizer sized them on wire-load models (EST-0027) and
  saw no wire. They drove up to 210.9 fF with 3.85 ns of slew at ss.
* Write-bus and write staging nets driven by buf_8 and buf_12 wire
  buffers, up to 0.92 ns at the far end, each loaded with up to eleven of
  the routing stage's diodes. repair_design judged them on its own
  estimate, below the extraction, and left them (run m's ECO: 153 found,
  4 buffers inserted).
* scan_en leaf nets, up to 0.77 ns at the SCE pins. scan_en is held
  constant by case analysis in every mode, and repair_design leaves a
  constant net alone.

Three pins stood on a clk_pix spine net: pix_clock_spine_0_3, a clkbuf_16,
drives 1.05 mm of wire (0.219 pF) to four delay stages, with 0.547 ns at
ss at the farthest.

1.2 DRC
-------

Every one of run m's 18 npc.2 markers is an and2_0 beside a decap_12
that the final stage put into the site that and2_0's padding keeps free.
The final stage now swaps each decap cell that abuts a cell of
NPC_PADDED_CELLS for fill cells of its width (460 on run m's database).
Run m's ECO database taken through the changed final stage gave a clean
drc check:

.. code-block:: text

   signoff run signoff/gdr.toml --only drc -D flow=<run m's ECO database, new final stage>
   FAIL  drc          3 of 4 items passed, 3268 s
         fail pending/*: nothing fails under the pending row gdr:drc: remove the row

The row was removed from signoff/pending.

2 ECO changes
=============

The ECO's electrical repair was rewritten (flow/eco.tcl):

* The placement estimate is made before the extraction is read, so that
  nets that the resizer changes are estimated from placement.
* The first edit repairs slew and capacitance with repair_design to a
  margin, with scan_en and scan_mode freed from case analysis for it.
* A net still over the slew limit gets a buffer halfway between its
  driver and the loads over the limit (a clkbuf_16 on a clock net).
* Drivers of pins still over a limit are upsized by a size a round.
* The antenna diodes and the upsizing come last in an edit: a database
  edit ahead of a resizer command stops the resizer on EST-0104 once an
  estimate exists (section 3).

scripts/trials/eco_electrical_margin.tcl runs these steps on one database
without routing. On run m's func ECO database, at a 20% margin:

.. code-block:: text

   extracted                       396 slew      6 capacitance   setup ss   0.317
   after repair_design              74 slew      0 capacitance   setup ss   0.311
   after the midpoint split          0 slew      0 capacitance   setup ss   0.311
   after upsizing                    0 slew      0 capacitance   setup ss   0.311

repair_design then resized 3,082 cells and buffered 700 nets, and split
30. At a 10% margin it resized 782 cells and put 200 buffers on 328 nets
(without scan_en freed; the counts after it were not taken with the
split). Counts after a step rest on the estimate for the nets that it
changed; only a routed and extracted database settles them.

3 First attempt of run n: EST-0104
==================================

The first attempt (commit 909c9ba) placed the antenna diodes before the
repairs, as run m's ECO did, and stopped at once:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   [flow] electrical repair stopped (EST-0104)
   Error: eco.tcl, 464 EST-0104

Trials on run m's routed database, each in a session of its own, showed
that repair_design and repair_timing work after the estimate, the
extraction and global_route -start_incremental, and fail with EST-0104
after any database edit (one diode added by odb) until the estimate is
made again. The diodes were moved to the end of the edit (commit 8ed641b).

4 Run n (commit 8ed641b, ECO at a 20% margin)
=============================================

The first edit's repair_design found 3,760 slew violations against the
margin, resized 3,214 cells and put 1,211 buffers on 814 nets; the split
took one more net. Detailed routing of the changed nets started from
24,314 violations and came down slowly:

.. code-block:: text

   iteration     0       1      2      3      4     5  ...   17  ...  25    35
   violations 24,314  11,463  9,831  2,678  1,210  893 ...  477  ...  16     8

After 36 iterations and 2 hours 20 minutes eight violations (met1 and
met2 spacing and shorts) were left, and each stubborn-tile iteration took
minutes. The run was stopped there: its further passes would have
repaired to the same margin again on the new extraction, and no time was
left for them in this session. The margin of the first edit went down
to 10%, and the further passes repair without one (commit b59a65b).

5 Run o (commit b59a65b, ECO at a 10% margin)
=============================================

The first edit's repair_design found 1,221 slew violations against the
margin, resized 962 cells and put 250 buffers on 472 nets; the split
took 18 nets, and no driver needed upsizing. Detailed routing started
from 12,384 violations.
It converged to no violation at iteration 16, after 58 minutes. The
routing stage had left 21 nets over the antenna rule; two antenna rounds
left 2. The further passes read (extracted, every corner):

.. code-block:: text

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.192     2.278     3.101     0.373     0.126     0.037
   pass 2 (func)                0.297     2.269     3.101     0.353     0.125     0.036
   pins over slew or capacitance               282
   pass 3 (func)                0.295     2.249     3.100     0.353     0.120     0.033
   pins over slew or capacitance               155

The second edit's repair_design (no margin) found 110 nets, resized 23
cells and put 20 buffers on 107 nets, and 66 nets were split; the third
found 60, resized 12, put 22 buffers on 61 nets and split 27. The pins
still over after the second edit (pass-2 database, extracted at ss):

.. code-block:: text

   eco_split_07905/A                       0.500    0.909   -0.409 (VIOLATED)
   u_out_pack._42303_/Y                    0.500    0.909   -0.409 (VIOLATED)
   eco_split_07886/A                       0.500    0.846   -0.346 (VIOLATED)
   lane[0].u_fit_lane._20309_/Y            0.500    0.846   -0.346 (VIOLATED)
   ANTENNA_951/DIODE                       0.500    0.699   -0.199 (VIOLATED)
   u_lb_write.sram_wdata[109]_reg/D        0.500    0.699   -0.199 (VIOLATED)
   u_lb_read.staged[1][47]_reg/SCE         0.500    0.629   -0.129 (VIOLATED)

They fall into three groups. A split buffer halves the wire but leaves
a weak gate (a single-size cell such as u_out_pack._42303_, which has no
larger size to take) driving the first half, so the split does not help
there; a buffer next to the driver would. The write-bus nets with the
routing stage's diodes stay near 0.7 ns at their far ends. The scan_en
leaf nets stay at 0.63 ns: the leaf buffers are already the largest, and
their own inputs are slow.

The func ECO took 130 minutes. Its summary:

.. code-block:: text

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.192     2.278     3.101     0.373     0.126     0.037
   after (func)                 0.294     2.248     3.100     0.356     0.122     0.034

   cells added                                 459
   cells resized                               997
   nets routed again                          3936
   antenna nets before the round                27
   diodes added                                 56
   nets breaking antenna rules                  24
   slow nets split                             111
   drivers upsized                               0
   pins over slew or capacitance               138
   router DRC violations                         0

The third edit's reroute needed 14 iterations to reach no violation. The
24 nets over the antenna rule after the last pass are left to the shift
round, whose first edit places diodes on the nets that its own check
finds.

The shift round found the 24 nets over the antenna rule and placed 26
diodes, after which none was left; it repaired hold at ff from -0.000 to
+0.034 ns, and setup at ss in shift stayed at +14.634 ns. The capture
round had nothing to do. Its diodes brought the pins over slew or
capacitance at ss to 147. The final stage swapped 460 decap cells beside
and2_0 and conb_1 for fill, and placed 244,940 decap and 19,728 fill
cells beside 48,482 taps and 1,616 diodes; 421,279 vias went to both the
DEF and the GDS.

.. image:: 2026-12-24-o-route.png

6 Sign-off of run o
===================

`make signoff SIGNOFF_ARGS=--record` ran the sign-off on run o's final
database from its clone (no lock folder beside it, so lock is not
applicable), then the own checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3881 s
   OPEN  electrical   22 of 28 items passed
         slew/func/ss_100C_1v60: 147 pins over; worst eco_split_07955/A 0.8642 ns (at most 0.5)
         slew/func/tt_025C_1v80: 2 pins over; worst eco_split_07955/A 0.5208 ns
         (the same in shift and capture; none at ff; capacitance passes at every corner)
   PASS  slack 72/72, clocks 21/21, antenna 1/1, routing 6/6, lvs 10/10, ir 2/2,
         power 6/6, bench 18/18, gatesim 24/24, coverage 3/3, mutants 2/2, rtl 6/6
   SIGNOFF OPEN gdr (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

   own checks: 5 passed, 1 open, 0 failed
   OPEN  clock_tree: clk_core 3.351 to 4.085 ns (skew 0.734), clk_pix 3.302 to
         4.106 ns (skew 0.804), clk_scan skew 1.617 ns in shift at ss
   hold report: 197 hold buffers, 1,933.1 um2, 0.363% of cell area

Worst slack (sign-off, ns): setup +0.291 at ss in func (dma_ready to
u_out_pack.dma_data[1]_reg), +2.248 tt, +3.096 ff; hold +0.348 ss, +0.124
tt, +0.036 ff in func and +0.034 ff in shift and capture. Power 131.3 mW,
static drop 0.545% (9.8 mV), cell area 532,842 um2, utilisation 48.09%.
runs/signoff.csv was re-recorded from this run. make views-check passed
every item (section 5 of the integration notes' views check).

Before and after by class (sign-off):

.. code-block:: text

   class                     run m (release 1.0)        run o
   drc                       18 npc.2                   0
   slew at ss                396 pins, worst 3.85 ns    147 pins, worst 0.864 ns
   slew at tt / ff           22 / 14 pins               2 / 0 pins
   capacitance               6 drivers                  0
   setup ss / hold ff        +0.288 / +0.034 ns         +0.291 / +0.034 ns
   clk_pix skew at ss (own)  0.580 ns                   0.804 ns

The clk_pix skew got worse: the midpoint split of pix_clock_spine_0_3's
net took load off that stage, so its nearer sinks came earlier. A clock
net split needs the tree's balance rechecked; the ECO does not do that.

7 Not run or not checked
========================

* Run o reuses run m's stages up to routing, built at commit 400ea63 on a
  clean clone; make found their inputs unchanged by checksum. No stage
  before the ECO was rebuilt at commit b59a65b.
* The release bars (`signoff run --release`) were not run on run o.
* Run o is not a release; release 1.0 (run m) stays the released database.
