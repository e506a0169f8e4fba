==============================================================
 2026-12-24-p-slew.rst | runs p, q and r, the slew round
==============================================================

Runs p, q and r rebuild run o's design from the new slew round on. Each is
a clone of main under /var/cache with run o's build folder copied in up
to its func ECO database (7_1_eco_func.odb and the stamps of every stage
before it); make found the inputs of every stage up to the func ECO
unchanged by checksum, so those stages are run o's (and before the ECO,
run m's). Every figure below is read from the named run's logs and
reports, or from sign-off's report of run o where it says so.

1 What was left in run o
========================

Run o's sign-off found 147 pins over the 0.5 ns slew limit at ss in
every mode (max_slew.rpt of func at ss). They were read on run o's final
database with sign-off's own ss extraction
(scripts/trials/slew_nets.tcl, an analysis script): 147 pins on 58 nets,
in three groups.

* 33 wire-buffer stages of the write bus, driven by buf_8, buf_12 or
  clkbuf_8 into
  0.17 to 0.25 pF, 0.50 to 0.72 ns at the far end. Their driver and
  loads lie about 440 um apart, on the two sides of a macro row. The
  macros bar every routing layer, so the router goes round through the
  nearest channel between the macro columns. net5628, for one, runs
  333 um along the centre band on met3, 442 um up the channel at
  x = 2,496 um on met4 and 333 um back on met3 to the staging flops:
  about 1.1 mm, with 2.1 kohm and 0.24 pF in the ss extraction. The
  routing stage's repair_design and the func ECO's midpoint split put
  their buffers on the two sides of the macro, where the legalizer can
  place them, so the long way round stayed unbuffered.
* 12 a222oi_1 gates (in u_out_pack, u_regs and two lanes), which come in
  one size only, driving the 7 to 13 fF input of a wire buffer or split
  buffer a few um away: 0.53 to 0.86 ns. The cell's own table at ss
  gives 0.42 ns at 3.3 fF and 0.67 ns at 8.4 fF, whatever the input
  slew.
* 3 scan_en leaf nets (buf_16 into ten or eleven SCE pins over about
  580 um, 0.6 to 0.69 ns), 8 write staging flops driving a macro input
  through 25 to 70 fF, up to 257 um away (0.50 to 0.56 ns; seven at
  their largest size),
  and one mux2i_4 and one buf_2 in the lanes and the write path.

2 The slew round
================

flow/eco_slew.tcl is a new stage, 7_1_eco_slew, between the func ECO and
the shift and capture rounds, which then repair hold on its wires. It
runs the func ECO script up to its repair section (loading, extraction
of every corner in a session of its own, constraints and the edit
procedures), then passes of: hold repair on the extraction, the pins
over 90% of the limit at ss read with scan_en and scan_mode free of
their case analysis, a repair of each such net by its cause, diodes at
the gates over the antenna rule, legalization of the new and changed
cells, reroute of the changed nets and a new extraction. It stops when
no pin is over the limit and no net breaks the antenna rule, or after
four passes.

* A net whose loads lie more than a segment (200 um) from the driver
  gets a chain of buf_8, one every segment along the way to the centre
  of the loads. The way is an L when one stays clear of the macros, and
  else the shortest way through a channel between the macro columns
  (or beside the outer ones). Loads spread over more than a segment
  are cut in two along their longer side, each half with its own chain.
* A short net behind a driver with a larger size gets that size.
* An a222oi_1 driver is rebuilt as a21oi_2(C1, C2, a22o_2(A1, A2, B1,
  B2)), the same function with a sized output stage.
* Any other short net behind a driver without a larger size gets a
  buf_2 (buf_8 above 25 fF) beside the driver.

3 Run p: first attempts
=======================

Three attempts of the round were stopped after one or two passes, each
for a cause read off its pass database:

* insert_buffer takes -buffer_name as a prefix and adds its own number,
  so the first chain code, which looked up the buffer by the given name,
  put only the last buffer of each chain in. 138 pins over at the
  start, 100 after the first pass. The same naming explains why run o's
  func ECO's split buffers were named eco_split_07824 and onward.
* A buffer before a single load pin is placed beside that load whatever
  -location says. The chains were then moved to their places after the
  insertion, but the resizer legalized the whole placement at the next
  insertion after each move, about two minutes each time. The moves now
  come after every insertion and upsizing of the edit.
* With the buffers moved along the straight line from driver to loads,
  the first pass left 158 pins over: the straight line crosses the
  macro, and the legalizer pushed those buffers back to the macro's
  sides (149.8 um for eco_slew_8129 in a legalization of that one cell).
  This is what showed the way round of section 1. The buffer put beside
  fourteen a222oi_1 gates was legalized 7 to 26 um away, and they stayed
  at 0.50 to 0.72 ns.

4 Run q (commit d1a2e3a)
========================

Run q ran `make views` on a clone of commit d1a2e3a with run o's build
folder up to 7_1_eco_func.odb copied in (stamps unchanged by checksum),
at eight threads. The slew round took 83 minutes (4,993 s). Its passes
(the pins over the limit at ss on the pass's own extraction, and the
repairs of the edit that follows each count):

.. code-block:: text

   pins over at ss   before 138   pass 1  34   pass 2  11   pass 3  13   pass 4   2
   edit              slow nets    chain buffers  upsized  small buffer  a222oi_1 rebuilt
   1                 233          346            97       15            36
   2                 56           93             28       2             3
   3                 18           18             11       0             1
   4                 8            0              5        0             1

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.294     2.248     3.100     0.356     0.122     0.034
   after (func)                 0.296     2.252     3.100     0.355     0.125     0.035

   buffers added                               556
   drivers upsized or rebuilt                  182
   diodes added                                 29
   nets routed again                         1,450
   pins over slew at ss, after                   2
   pins over capacitance, after                  0
   nets breaking antenna rules                   0
   router DRC violations                         0

Of the 108 chains (reports/7_1_eco_slew_edits.rpt), 98 went round a
macro through a channel and 10 ran direct. The first edit's legalization
moved 440 new and changed cells (max displacement 48.5 um); its reroute
started from 5,469 violations and reached none. The two slow nets left
alone in every pass are clock spine nets (pix_clock_spine_2_2 and
core_clock_spine_0_1) between 0.45 and 0.5 ns, which the round leaves to
the tree; neither is over the limit.

What is left is one net: lane[0].u_fit_lane._20915_, an o21ai_0 driving
11.1 fF at 0.663 ns, whose load _20916_ the fourth edit upsized. Each
upsizing raises the input capacitance that the gate's own drivers see,
so every pass found a few gates one level up over the limit (11 pins
after pass 2, 13 after pass 3 on new nets, 2 after pass 4). Run q's round
upsized a cell without looking at its drivers. Since commit 7b4afb3 the
round scales each driver's slew by its net's capacitance with the
upsized gate's added input capacitance over that without, and a driver
that would go over the repair limit takes its next size in the same
edit. Tried on run q's pass-3 database and its extraction, without
routing, the third edit would have taken two o21ai_0 drivers one size
up, lane[0].u_fit_lane._20915_ among them (0.263 ns scaled to 0.472 ns;
the fourth pass measured it at 0.663 ns after its load was upsized).
This change was not in run q and has not run through a whole round.

The shift round repaired hold at ff from -0.003 to +0.033 ns with one
buffer (two nets routed again) and left setup at ss in shift at
+14.542 ns; the capture round had nothing to do (hold +0.355 ss, +0.130
tt, +0.033 ff). Both counted the same 2 pins over the slew limit at ss.
The final stage swapped 455 decap cells beside and2_0 and conb_1 for
fill and placed 244,412 decap and 19,847 fill cells beside 48,482 taps
and 1,619 diodes; 424,490 vias went to both the DEF and the GDS.

.. image:: 2026-12-24-q-route.png

5 Sign-off of run q
===================

`make signoff SIGNOFF_ARGS=--record` on run q's clone (commit d1a2e3a)
ran the sign-off on run q's final database (no lock folder beside the
clone, so lock is not applicable), then the own checks:

.. code-block:: text

   OPEN  electrical   25 of 28 items passed
         slew/func/ss_100C_1v60: 2 pins over; worst lane[0].u_fit_lane._20915_/Y 0.6631 ns (at most 0.5),
         lane[0].u_fit_lane._20916_/B2 0.6631 ns (the same in shift and capture; tt and ff pass,
         capacitance and fanout pass at every corner)
   PASS  drc 3/3 (4115 s), lvs 10/10, ir 2/2, rtl 6/6 (4280 s), slack 72/72, corners 15/15,
         clocks 21/21, antenna 1/1, routing 6/6, power 6/6, equiv 6/6, crossings 8/8,
         placement 4/4, parasitics 3/3, grid 7/7, macros 7/7, sdc 32/32, constrained 26/26,
         exceptions 3/3, bench 18/18, gatesim 24/24, coverage 3/3, mutants 2/2,
         structure 7/7, size 2/2, design 14/14
   SIGNOFF OPEN gdr (not signed off): 27 passed; open: electrical;
     not applicable: lock, frozen, rebuilt, levels, faults, record

   own checks: 5 passed, 1 open, 0 failed
   OPEN  clock_tree: clk_core 3.314 to 4.084 ns (skew 0.770 ns), clk_pix 3.303 to
         4.107 ns (skew 0.804 ns) at ss in func
   hold report: 197 hold buffers, 1,933.1 um2, 0.357% of standard-cell area

Worst slack (sign-off, ns): setup +0.290 at ss in func, +2.250 tt, +3.096
ff; +14.542 at ss in shift and capture; hold +0.355 ss, +0.125 tt, +0.035
ff in func and +0.033 ff in shift and capture. Power 131.7 mW, static
drop 0.547% (9.8 mV), cell area 540,770 um2 (43,589 placed cells),
utilisation 48.22%, clock slew 124 ps. runs/signoff.csv was re-recorded
from this run.

Sign-off's extraction finds the same one net as the round's own. make
views-check on run q's final database passed (VIEWS CHECK PASS).

Before and after by class (sign-off):

.. code-block:: text

   class                     run m (release 1.0)        run o                      run q
   drc                       18 npc.2                   0                          0
   slew at ss                396 pins, worst 3.85 ns    147 pins, worst 0.864 ns   2 pins, worst 0.663 ns
   slew at tt / ff           22 / 14 pins               2 / 0 pins                 0 / 0 pins
   capacitance               6 drivers                  0                          0
   setup ss / hold ff        +0.288 / +0.034 ns         +0.291 / +0.034 ns         +0.290 / +0.033 ns
   cell area                 525,376 um2                532,842 um2                540,770 um2

6 Run r (commit 444ebf2, the slew round with the upsizing lookahead)
====================================================================

Run r was started on run o's func ECO database the same way (`make views`
on a clone of commit 444ebf2), with the lookahead of section 4. Its slew
round took 87 minutes (5,202 s) and ended with no pin over the limit:

.. code-block:: text

   pins over at ss   before 138   pass 1  38   pass 2   4   pass 3   0
   edit              slow nets    chain buffers  a222oi_1 rebuilt  drivers ahead upsized
   1                 233          346            36                26
   2                 45           93             1                 7
   3                 15           22             2                 2

   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.294     2.248     3.100     0.356     0.122     0.034
   after (func)                 0.288     2.249     3.098     0.355     0.124     0.035

   buffers added                               556
   drivers upsized or rebuilt                  196
   diodes added                                 32
   nets routed again                         1,457
   pins over slew at ss, after                   0
   pins over capacitance, after                  0
   nets breaking antenna rules                   0
   router DRC violations                         0

These are the round's own extraction.

The shift round repaired hold at ff from -0.003 to +0.032 ns with one
buffer (two nets routed again, 830 s). The capture round was stopped
part-way by the end of a working session and run again from the shift
round's database by `make views` (990 s): it had nothing to repair
(setup +14.491 ns at ss, hold +0.355 ss, +0.139 tt, +0.032 ff). Both
counted no pin over the slew or capacitance limit. The final stage
(172 s) swapped 456 decap cells beside and2_0 and conb_1 for fill and
placed 244,409 decap and 19,850 fill cells beside 48,482 taps and 1,622
diodes; 424,482 vias went to both the DEF and the GDS. Views were built
by the same `make views`.

.. image:: 2026-12-24-r-route.png

7 Sign-off of run r
===================

First `signoff run signoff/gdr.toml --only electrical` on run r's
views, with the gdr:electrical row still in the open list:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 244 s
         fail pending/*: nothing fails under the pending row gdr:electrical: remove the row

The row was removed (commit 12be098), and `make signoff
SIGNOFF_ARGS=--record` ran on run r's clone at that commit (no lock
folder beside the clone, so lock is not applicable; on main,
`signoff run --only lock` compares the lock):

.. code-block:: text

   PASS  electrical 28/28 (1308 s), slack 72/72, corners 15/15, clocks 21/21,
         drc 3/3 (3874 s), lvs 10/10, rtl 6/6 (4221 s), antenna 1/1, routing 6/6,
         ir 2/2, power 6/6, equiv 6/6, gatesim 24/24, crossings 8/8, placement 4/4,
         parasitics 3/3, grid 7/7, macros 7/7, sdc 32/32, constrained 26/26,
         exceptions 3/3, bench 18/18, coverage 3/3, mutants 2/2, structure 7/7,
         size 2/2, design 14/14, goals 3/3
   N/A   levels, faults, record (14 figures written to runs/signoff.csv)
   SIGNOFF PASS gdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (sign-off's report): power 131.69 mW (macros 71.83, clock
25.45), static drop 0.547% (9.85 mV), cell area 540,896 um2 (43,594
placed cells), utilisation 48.22%, wire 2,210,544 um, router violations
0, drc 0, clock slew 124 ps, setup +0.287 ns, hold +0.032 ns.
runs/signoff.csv was re-recorded from this run (commit 745de44).

The own checks ran after the sign-off in the same make
(scripts/own_checks.sh on run r's build):

.. code-block:: text

   PASS  scan_chains, scan_flush, xcheck
   OPEN  clock_tree (listed in signoff/pending)
         func ss:  clk_core 3.321 to 4.084 ns (skew 0.763), clk_pix 3.303 to 4.106 ns (skew 0.803),
                   hclk skew 0.024; insertion and skew over 3.5 and 0.6 ns
         func tt:  clk_core 1.895 to 2.274 (0.379), clk_pix 1.860 to 2.296 (0.436)  CLOCK REPORT PASS
         func ff:  clk_core 1.269 to 1.527 (0.258), clk_pix 1.250 to 1.550 (0.300)  CLOCK REPORT PASS
         shift:    clk_scan skew 1.620 ss, 0.881 tt, 0.578 ff (6,715 sinks)
         0 drivers without parasitics in each view SPEF
   PASS  hold_buffers: 197 buffers, 1,933.1 um2, 0.357% of 540,896 um2 (193 func, 3 shift,
         1 capture; 191 functional, 4 crossing, 2 scan link, 0 macro pin)
   PASS  floorplan_utilization: 44.94% at the start (band 44 to 46%), density outside the
         macros 9.6%, east zone 26.0%
   own checks: 5 passed, 1 open, 0 failed

The release bars, `signoff run signoff/gdr.toml --release` on the same
database after the --record run (its own output folder):

.. code-block:: text

   PASS  drc 3/3 (4299 s), rtl 6/6 (4500 s), electrical 28/28, slack 72/72, ... (as above)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The database is release 1.1.

`make views-check SIGNOFF_REPORT=build/flow/signoff/report.json` on run
r's views (excerpt of views_check/views_check.rpt):

.. code-block:: text

   PASS  obstructions            cover of the outline by layer: nwell 1.000 ... met4 1.000 met5 0.998
   PASS  signoff_setup_func_ff   views 3.103 (u_out_pack.dma_data[2]_reg/D), sign-off 3.095, off by 0.008 ns
   PASS  signoff_hold_shift_ff   views 0.032 (u_regs.u_parity_error_sync.u_ready_sync.meta_reg/D), sign-off 0.032
   ... 112 items passed, none failed; Liberty figures within 3 ps of flat timing
   VIEWS CHECK PASS

Worst path of each mode and corner (sign-off's setup.rpt and hold.rpt,
least slack over the path groups, ns):

.. code-block:: text

   mode     corner  check   slack    path
   func     ss      setup   +0.287   dma_ready -> u_out_pack.dma_data[1]_reg
   func     ss      hold    +0.355   u_lb_write.sram_wdata[64]_reg -> stripe[2].u_sram.u_macro
   func     tt      setup   +2.249   dma_ready -> u_out_pack.dma_data[2]_reg
   func     tt      hold    +0.125   ahb_htrans[1] -> u_regs.write_phase_reg
   func     ff      setup   +3.095   dma_ready -> u_out_pack.dma_data[2]_reg
   func     ff      hold    +0.035   ahb_htrans[1] -> u_regs.write_phase_reg
   shift    ss      setup  +14.491   u_lb_write.bus_data[3][0]_reg -> scan_out[5]
   shift    ss      hold    +0.355   u_lb_write.sram_wdata[64]_reg -> stripe[2].u_sram.u_macro
   shift    tt      setup  +17.567   scan_lockup_0_0 -> bus_ready_reg
   shift    tt      hold    +0.139   u_lb_write.sram_wdata[89]_reg -> u_lb_write.sram_wdata[90]_reg
   shift    ff      setup  +17.844   stripe[6].u_sram.u_macro -> u_lb_read.staged[1][86]_reg
   shift    ff      hold    +0.032   core_ready_reg -> u_regs.u_parity_error_sync.u_ready_sync.meta_reg
   capture  (the same paths and slacks as shift at every corner)

Before and after by class (sign-off), from run g, where the closure
began, to run r:

.. code-block:: text

   class         run g                      run m (release 1.0)       run q                  run r
   antenna       68 nets                    0                         0                      0
   drc           23 npc.2                   18 npc.2                  0                      0
   setup ss      -1.908 ns (71 endpoints)   +0.288 ns                 +0.290 ns              +0.287 ns
   hold          -3.024 ns ss shift,        +0.034 ns ff              +0.033 ns ff           +0.032 ns ff
                 -0.320 ns tt func
   port skew     clk_core 0.777 ns,         pass                      pass                   pass
                 clk_scan 2.873 ns
   slew at ss    24,410 pins, 24.29 ns      396 pins, 3.85 ns         2 pins, 0.663 ns       0
   capacitance   31 pins ss, 21 tt          6 drivers                 0                      0
   verdict       SIGNOFF FAIL               SIGNOFF OPEN              SIGNOFF OPEN           SIGNOFF PASS

8 Rebuild of run r's stages at a later commit
=============================================

To see that release 1.1 rebuilds from committed files, a fresh clone of
main at commit 7c09472 (no change to flow, Makefile, constraints or RTL
since 444ebf2) took run r's stages up to the func ECO (7_1_eco_func.odb
and the stamps before it; make found their inputs unchanged by
checksum) and ran `make final THREADS=8`: the slew round (4,684 s, the
same counts: 138 -> 38 -> 4 -> 0 pins over at ss, 556 buffers, 196
upsized or rebuilt, 32 diodes), the shift (880 s) and capture (939 s)
rounds and the final stage (164 s). Every database and the netlist and
DEF are byte for byte those of run r; the GDS differs only in the dates
of its library and structure records
(scripts/trials/gds_digest.py, an analysis script that leaves those
dates out; it fails on a stream cut short):

.. code-block:: text

   file                  run r                             rebuild
   7_1_eco_slew.odb      022629f7c2545f854fb503a84b617f1b   the same
   7_2_eco_shift.odb     5e89831dd5b45c6108628d898fe58ec9   the same
   7_3_eco_capture.odb   f3d9542de37a530f965c53665ac4380b   the same
   8_final.odb           06830e9edc206aa8830ab49d7b64356a   the same
   8_final.def           61676ebdf0585acc0866e7d78947f594   the same
   8_final.v             9af371cb835edcb803f28c363b89b89f   the same
   8_final.gds           67ed802b... / ce176be2... (md5 of the files)
   gds_digest.py         ef6946e9fc685ca7b22ccc0ccb844fee, 9,023,043 records, 411 dated, for both
                         (run q's GDS: 18cf6b909d3c4f592dbc1da76fb27828, 9,018,062 records)

The rebuild was not signed off on its own; with the same database bytes
its sign-off would read the same layout and netlist.

9 Not run or not checked
========================

* Runs q and r reuse run o's func ECO database and, before the ECO, run
  m's stages, built on clean clones at commits b59a65b and 400ea63; make
  found their inputs unchanged by checksum. No stage before the slew
  round was rebuilt at commit d1a2e3a.
* The release bars (`signoff run --release`) were not run on run q;
  they passed on run r.
* The a222oi_1 rebuild changes the netlist after synthesis. Run q's
  sign-off passed equiv, gatesim and lvs, and the own four-state check
  and scan flush passed on its final netlist; which netlist sign-off's
  equiv reads was not looked up.
* Incremental global route wrote another congestion report under a
  garbled name (7_1_eco_slew_pass2) into run q's working directory.
