==============================================================
 2026-12-25-t-release.rst | run t, the build of release 1.2
==============================================================

Run t builds release 1.2: the inverter clock spines and clock steps of
run s (2026-12-25-s-spines.rst), from synthesis to sign-off by one `make
signoff SIGNOFF_ARGS=--record THREADS=14` on a clean clone of main at
commit 8c3db8b. The clone sits where the locked limits are found, so
that sign-off's lock check compares them, and its build folder is a link
to an empty folder under /var/cache. No stage was taken from another
run.

1 What the commit holds
=======================

The flow is that of run s (flow code of f69afee and the tree and clock
step of the commits before it), with two changes that leave every
database the same:

* each ECO extraction runs its three corners as three sessions side by
  side, since the extractor works on one thread (in run s one session
  took 107 s for the three corners; the three sessions and the reading
  of their files take 85 s, and the SPEF files are those of one session
  but for their date line, compared on run s's last slew-round
  database);
* the run-time Liberty copies of the macro are written under a
  temporary name of each session's own before they are renamed, since
  the extraction sessions start together.

2 Stages up to routing
======================

Synthesis gave the netlist of run m in a new file (its header differs),
and placement, the tree stage and the repair rounds gave databases byte
for byte those of run s, which had reused run m's placement:

.. code-block:: text

   file               run t                             run s
   5_place.odb        1e086581c402449d78e3f735ec797f77  the same (run m's)
   6_cts.odb          5a4217ac2d07e9c70478d7fda0332ef2  the same
   6_3_capture.odb    73e369ba1bf02b9ca33f8796aca1efc9  the same

The tree stage's figures are therefore those of run s's record, section
1 (clk_core 2.929 to 3.563 ns and clk_pix 2.840 to 3.404 ns at ss on
estimates). Global routing ended with no overflow (12.33% of capacity)
and the 47 spine nets at twice the met3 spacing, no rule dropped;
detailed routing at 14 threads ended with no violation (3,318 s, beside
a trial at 4 threads), 22 nets breaking the antenna rule left to the ECO,
setup +0.039 ns at ss and hold -0.045 ns at ff on the global-route
estimate.

3 Clock steps
=============

The clock step in func (1,727 s, run s 2,396 s) and the clock step in
shift (1,238 s, run s 1,586 s) wrote databases byte for byte those of
run s (7_0_eco_clock.odb ffbb539df330c1ca672bb78be55efad9,
7_0_eco_scan.odb ca3f3dfa45b84e0b60126f585646dc61; the routed database
7_route.odb 55d6f4782b51bcc3d4c436f035a21a22 for both, run s's at 8
threads). Their figures are run s's (record, section 3): 49, 5 and 1
delay stages changed in func, the heads at ss within 0.208 ns (clk_core)
and 0.203 ns (clk_pix) before the third pass, and clk_scan 0.401 ns over
its 6,715 sinks in shift at ss on the step's extraction. The time saved
is the side-by-side extraction's.

4 Trial: electrical margin before routing
=========================================

Most of the func ECO round's time is detailed routing after its first
edit (in run s about 40 of the pass's 67 minutes, the router starting
from 12,459 violations), and most of that edit is electrical repair:
1,198 slew violations at the round's 10% margin, 945 cells resized and
254 buffers in 471 nets. scripts/trials/preroute_slew.tcl compared run
s's routed design (the func round's input, its ss extraction) with the
repair stage's placement estimate: of the 3,820 pins over 0.45 ns at ss
on the extraction, 548 are not in the repaired database (430 routing
diodes, 116 macro data inputs whose pins the script did not find, 2 ECO
diodes), and of the other 3,272 the estimate put 2,390 at 0.45 to
0.5 ns, 169 at 0.5 ns or more and 713 under 0.45 ns (a tenth of them
more than 1.85 times as slow routed). The repair before routing brings
pins to just under 0.5 ns on its estimate, which routes to the same
slew, and the ECO then repairs them again to its margin on routed
wires.

The repair stage takes the margin as a setting, REPAIR_ELECTRICAL_MARGIN
(commit 816f5ae; 0, the value of every release build). With 10 on run
t's tree-stage database, it found 2,094 slew violations, resized 1,769
cells and added 438 buffers in 771 nets (without a margin: 667, 505 and
131 buffers in 608 nets). Setup at ss on the estimate was +0.01 ns on
clk_core (+0.03 without), +4.71 on clk_pix (the same) and +3.93 on hclk
(+4.29), and hold the same within 0.02 ns. Its routing was stopped after two router iterations to give
the cores to run s's last rounds (section 5), so its effect on the ECO
is not measured, and the setting stays at 0.

5 Func round, and run s's slew round
====================================

Run t's func ECO round (5,655 s; run s 7,405 s) wrote run s's database
byte for byte (7_1_eco_func.odb c598506a119e8958e74f3684e9bbc5de), so
its figures are run s's (record, section 4): setup +0.078 ns at ss,
hold +0.374 ns at ss and +0.030 ns at ff, 113 pins over the slew limit
at ss, no router violation.

Since run t's stages equal run s's, run s's clone was taken on from its
func round while run t ran its own (`make views THREADS=8` at run s's
commit f69afee, whose flow differs from 8c3db8b only in the extraction
sessions and the layout of its code). Its slew round repaired the pins
over the slew limit at ss in four passes, as listed below (the round's
own extraction):

.. code-block:: text

   pins over at ss   before 113   pass 1  37   pass 2   5   pass 3   6   pass 4   0
   worst slack (ns)          setup ss  setup tt  setup ff   hold ss   hold tt   hold ff
   before (func)                0.078     2.173     3.042     0.374     0.148     0.030
   after (func)                 0.088     2.191     3.049     0.388     0.150     0.033
   buffers added 635, drivers upsized 308, diodes 46, nets routed again 1,957
   router DRC violations 1,467

The stage then failed on its router violations (`1467 router DRC
violations after the slew round`), and make deleted its database. The
first pass's detailed route went from 4,821 violations to 1,467 in its
first iteration and stopped in its second on DRT-1231 (pin
u_lb_read.queue_frame_start[1]_reg/RESET_B without an access point). The
flow's retry destroyed that pin's net's wire and routed again: the
second route started from 29,406 violations, reached 1,473 in its 13th
iteration and stayed there to its 64th. Each later pass ended at 1,470 to
1,467. The last pass's report holds 1,070 shorts, 394 metal spacing and
3 cut spacing violations, 1,259 of them on met1, over the whole die
with 557 in the output packer's rows, where the first pass rebuilt 42
a222oi_1 gates in two cells; the shorts lie between wires of nets that
the round did not change, beside its new cells.

Run t's slew round followed run s's log line for line, DRT-1231 and the
29,406 violations included, and was stopped 40 minutes in by its own
process group, so that its cores served the analysis of that failure.
Release 1.2 is not built.

6 Routing again what the router leaves, and run u
=================================================

The router's report of run s's last slew pass names 786 signal nets
(and the supply nets). With their wires destroyed and the nets routed
again by the incremental global route and the detailed router
(scripts/trials/clean_routes_test.tcl, 14 threads), the router went
from 3,718 violations to 988, 652, 119, 29, 1 and none in seven
iterations, in 469 s. The flow does this now after every ECO edit whose
detailed route ends with violations, up to two rounds (clean_routes in
flow/eco.tcl, ECO_CLEAN_ROUNDS, commit d2946bb). The test script shows
the procedure failing without the route's report option and on a
missing report, and then the clean result above.

Every ECO route of runs s and t before the slew round ended with no
violation, so the cleanup leaves those stages as they were. Run u, the
next build of release 1.2, was started by the same command on a clean
clone of d2946bb beside the locked limits. Run s's clone was taken to
d2946bb as well and its slew round started again from its func round's
database (make told to leave the earlier databases as built), to read
the new slew round ahead of run u. It met DRT-1231 on the same pin and
retried as before, and was stopped 45 minutes in, five iterations into
the retried route, since at 8 threads beside run u it would not have
reached the cleanup before the working session ended. The cleanup has
therefore run only in the trial script, not yet inside a flow stage.

7 Run u
=======

Run u's routed database and clock steps are byte for byte those of runs
s and t (7_route.odb 55d6f4782b51bcc3d4c436f035a21a22, 7_0_eco_clock.odb
ffbb539df330c1ca672bb78be55efad9, 7_0_eco_scan.odb
ca3f3dfa45b84e0b60126f585646dc61), since no route of those stages left
a violation for the cleanup. Run u was stopped by the end of a working
session in its func ECO round and resumed by the same command in the
same clone, which built that round again from its input (no stage from
another run). The round took 4,812 s at 14 threads and wrote run s's
database byte for byte (7_1_eco_func.odb
c598506a119e8958e74f3684e9bbc5de). Its slew round then repeated run s's: the first route
stopped on DRT-1231 at the same pin and iteration, the retry in the same
session started from 29,406 violations and held 1,467, and the new
cleanup of commit d2946bb routed the 786 nets of the router's report
again in two rounds, each of which ended at 1,467 again. Run s's clone,
taken on ahead of run u at d2946bb (make told to leave its databases up
to the func round as built), showed this first, and run u was stopped by
its own process group in its retried route. Release 1.2 is not built.

8 Why the router stops, and what it keeps
=========================================

The slew round's first pass was run again up to its first detailed
route, and the database that the route starts from written out
(scripts/trials/router_stop.tcl, step save; the trials below ran with
earlier forms of that script, each in a session of its own at 7
threads):

.. code-block:: text

   trial  start                                      route
   e1     that database                              4,821 -> 1,467, stops in iteration 2 on
                                                     u_lb_read.queue_frame_start[1]_reg/RESET_B (514 s)
   e2     net3705 (that pin's net) without wires     4,843 -> 1,483, stops in iteration 2 on
                                                     u_lb_read.macro_read[4]_reg/RESET_B (net3704)
   e3     as e1, -min_access_points 6                4,859 -> 1,638, stops in iteration 2 on the
                                                     pin of e1 (1,057 s)
   e4     as e1, -droute_end_iter 2                  stops in iteration 2 on the pin of e1
   e5     as e1, -droute_end_iter 1, then            1,467 after iteration 1; the cleanup's
          clean_routes in the same session           route 5,612 -> 2,540, stops in its
                                                     iteration 2 on the pin of e1

The stop is therefore the router's own on this database, not a state
of the session: a new session stops at the same pin and iteration. The
router raises DRT-1231 when none of a pin's access points lies inside
the box of the worker that is routing its net (FlexDRWorker, when it
builds the net's pins); both pins are reset inputs of the read path's
registers on nets that wire buffers of the repair stage drive, and
more access points a pin (e3) do not move the stop.

A stopped route also leaves the database without any signal wire: the
router takes every wire at its start and writes them back at its end.
In a database written after the stop (by the first form of the fix
below) none of the 41,588 signal nets had a wire, where the database
before the route had wires on 38,978 and none on the 2,610 that the
edit had changed. So the flow's retry in the same session routed the
whole design again from its guides: it began from 29,406 violations and
ended at 1,467, through 64 iterations and both rounds of the cleanup,
while a new session that loaded run s's last slew database and routed
the nets of its report again ended with none (section 6).

9 Routing in a new session, and run v
=====================================

Commit b21635a made the slew round leave a session whose router had
stopped, writing its database there; a trial of it on run s's func
database (the slew stage alone, in a clone of its own) stopped as
before, and the new session failed on its first step, the extraction,
since that database had no signal wire. Commit 4f98cc3 writes the
database before each route of the round instead. On a stop the round
writes its state with the stopped pins and ends with status 75, and the
make target starts a new session that loads the saved database and
the state, lets the stopped pins' nets lose their wires, and routes the
pass's nets again (flow/eco_slew.tcl, route_in_new_session, at most
SLEW_ECO_ROUTE_RESTARTS=4 new sessions). The other ECO stages keep
their retry in the same session; none of their routes stopped in runs
s, t and u, so their databases are unchanged.

Run v builds release 1.2 at 4f98cc3 by the same command at 8 threads.
The trial of that slew round, its later stages, its sign-off and run v's
end are recorded in 2026-12-26-w-trial.rst.

10 Not run
==========

The slew, shift and capture rounds, final stage, views, sign-off, own
checks and release bars of runs t and u did not run to an end, and
neither did run s's.
