==============================================================
 runs.rst | table of flow runs
==============================================================

1 Runs
======

Each run of the flow that decided something is listed in the following
table, failed runs too. Slack is the worst setup slack at ss_100C_1v60 over
the three modes with ideal clocks and placement parasitics, and hold is the
worst at ff_n40C_1v95, up to run f. Run g gives them with propagated
clocks and global-route parasitics, and its record gives the sign-off
figures. Routing, DRC and area columns stay empty until a
run reaches them. The choice of N_LANES from the cell counts is recorded in
2026-12-22-lanes.rst, and a timing model of clock spine stages for a
fourth clock attempt in 2026-12-25-spine-trial.rst (not a flow run).

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 10 10 10 14

   * - Run
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Record
   * - 2026-12-22-a
     - placement, stopped
     - 65,343 synthesized
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 2026-12-22-a-synthesis.rst
   * - 2026-12-22-b
     - placement, stopped
     - 33,193 synthesized
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 2026-12-22-b-repair.rst
   * - 2026-12-22-c
     - placement
     - 35,384 placed
     - -2.50
     - not recorded
     - -0.01
     - not run
     - not reached
     - 2026-12-22-d-place.rst
   * - 2026-12-22-d
     - placement
     - 35,385 placed
     - +0.40
     - 0.00
     - -0.01
     - 79,615
     - not reached
     - 2026-12-22-d-place.rst
   * - 2026-12-22-e
     - placement
     - 35,550 placed
     - +0.62
     - 0.00
     - -0.13
     - 3,872
     - not reached
     - 2026-12-22-e-place.rst
   * - 2026-12-22-f
     - clock tree trial
     - 36,390 with tree
     - +0.24 func only
     - 0.00 func only
     - -0.19 func only
     - not run
     - not reached
     - 2026-12-22-f-cts.rst
   * - 2026-12-23-g
     - routed, GDS, sign-off (FAIL)
     - 41,784 placed (473,940 um2)
     - -1.91 signed off (-0.09 at global route)
     - not recorded (-0.27 at global route)
     - -3.02 signed off, shift (+0.06 at global route)
     - 0
     - 23 (npc.2)
     - 2026-12-23-g-signoff.rst
   * - 2026-12-23-h
     - routed, ECO trial (func, shift)
     - 39,056 placed
     - +0.009 after ECO (-0.936 extracted before, -1.15 at global route)
     - not recorded
     - +0.306 after shift ECO (-0.242 extracted before)
     - 0
     - router 0
     - 2026-12-23-i-closure.rst
   * - 2026-12-23-i
     - GDS, ECO, sign-off (FAIL)
     - 43,137 placed (524,424 um2)
     - +0.213 signed off (-0.22 at global route)
     - 0 signed off
     - +0.037 signed off, ff
     - 0
     - 12 (npc.2)
     - 2026-12-23-i-closure.rst
   * - 2026-12-23-j
     - ECO again, GDS, sign-off (FAIL, electrical)
     - 42,970 placed (525,026 um2)
     - +0.062 signed off
     - 0 signed off
     - +0.037 signed off, ff
     - 0
     - 12 (npc.2)
     - 2026-12-23-i-closure.rst
   * - 2026-12-23-k
     - routed, ECO func pass 3, stopped
     - not recorded
     - -0.128 extracted, pass 3 (-1.30 at global route)
     - not recorded
     - +0.034 extracted, ff
     - 0
     - router 0
     - 2026-12-23-k-release.rst
   * - 2026-12-23-l
     - tree stage, stopped
     - not recorded
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 2026-12-23-k-release.rst
   * - 2026-12-23-m
     - GDS, ECO, sign-off (OPEN, electrical and drc), release run
     - 31,973 synthesized (525,376 um2 of cells at sign-off)
     - +0.288 signed off (-0.16 at global route)
     - 0 signed off
     - +0.034 signed off, ff
     - 0
     - 18 (npc.2)
     - 2026-12-23-k-release.rst
   * - 2026-12-24-n
     - ECO from run m's routed database (20% margin), stopped in its first reroute
     - 31,973 synthesized; 3,214 resized and 1,211 buffers in the first edit
     - +0.192 at the ECO's start (extracted)
     - not recorded
     - +0.037 at the ECO's start, ff
     - 0 (run m's routing)
     - router 8 after 36 iterations
     - 2026-12-24-n-closure.rst
   * - 2026-12-24-o
     - ECO from run m's routed database (10% margin), GDS, sign-off (OPEN, electrical)
     - 31,973 synthesized (532,842 um2 of cells at sign-off)
     - +0.291 signed off
     - 0 signed off
     - +0.034 signed off, ff
     - 0 (run m's routing)
     - 0 (router and sign-off drc)
     - 2026-12-24-n-closure.rst
   * - 2026-12-24-p
     - slew round from run o's func ECO database, stopped three times in its first passes
     - 31,973 synthesized; 138 to 100, then 158 pins over at ss after a first pass
     - +0.301 at ss (own extraction)
     - not recorded
     - +0.035 at ff (own extraction)
     - 0 (run m's routing)
     - router 0 after each pass
     - 2026-12-24-p-slew.rst
   * - 2026-12-24-q
     - slew round from run o's func ECO database, shift and capture rounds, GDS, sign-off
     - 31,973 synthesized; 556 buffers and 182 upsized or rebuilt cells in the slew round
     - +0.296 at ss after the slew round (own extraction)
     - 0 (own extraction)
     - +0.035 at ff after the slew round (own extraction)
     - 0 (run m's routing)
     - router 0
     - 2026-12-24-p-slew.rst
   * - 2026-12-24-r
     - slew round with the upsizing lookahead from run o's func ECO database, shift and capture rounds, GDS, views, sign-off (PASS)
     - 31,973 synthesized (540,896 um2 of cells at sign-off); 556 buffers and 196 upsized or rebuilt cells in the slew round
     - +0.287 signed off
     - 0 signed off
     - +0.032 signed off, ff
     - 0 (run m's routing)
     - 0 (router and sign-off drc)
     - 2026-12-24-p-slew.rst
   * - 2026-12-25-s
     - inverter spines and clock steps on run m's placement (trial): tree stage, repair, route, clock steps in func and shift, func ECO round
     - 31,973 synthesized; 82 cells in the clock step, 471 added and 979 resized in the func round
     - +0.078 at ss after the func round (own extraction)
     - 0 (own extraction)
     - +0.030 at ff after the func round (own extraction)
     - 0 (12.33% of capacity)
     - router 0
     - 2026-12-25-s-spines.rst
   * - 2026-12-25-t
     - release 1.2 build on a clean clone at 8c3db8b from synthesis: stages to the func ECO round byte for byte run s's; stopped in the slew round (run s's slew round on the same input failed on 1,467 router violations)
     - 31,973 synthesized
     - +0.078 at ss after the func round (own extraction, run s's figures)
     - 0 (own extraction)
     - +0.030 at ff after the func round (own extraction)
     - 0 (12.33% of capacity)
     - router 0 after the func round; 1,467 after run s's slew round
     - 2026-12-25-t-release.rst
   * - 2026-12-25-u
     - release 1.2 build on a clean clone at d2946bb from synthesis (the ECO routes again the nets of violations that its routes leave): stages to the func ECO round byte for byte run s's; slew round failed as run s's (DRT-1231, then 1,467 violations through both cleanup rounds), stopped
     - 31,973 synthesized
     - +0.078 at ss after the func round (own extraction, run s's figures)
     - 0 (own extraction)
     - +0.030 at ff after the func round (own extraction)
     - 0 (12.33% of capacity)
     - router 0 after the func round; 1,467 in the slew round
     - 2026-12-25-t-release.rst
   * - 2026-12-26-v
     - release 1.2 build on a clean clone at 4f98cc3 from synthesis (a slew-round route that stops continues in a new session): stages to routing byte for byte run s's; stopped in its clock step once run w showed its clocks check would fail
     - 31,973 synthesized
     -
     -
     -
     - 0 (run s's routing, byte for byte)
     - router 0
     - 2026-12-26-w-trial.rst
   * - 2026-12-26-w
     - trial of 4f98cc3 on run s's func ECO database: slew round (two router stops, three sessions), shift and capture rounds, final, views, own checks, sign-off groups timing, layout and decks
     - 31,973 synthesized; 535 buffers, 185 upsized, 35 diodes in the slew round
     - +0.095 at ss in sign-off's timing group (run partial)
     - 0
     - +0.024 at ff in sign-off's timing group
     - 0 (run s's routing)
     - 0 (router, sign-off drc)
     - 2026-12-26-w-trial.rst
   * - 2026-12-26-x
     - release 1.2 build on a clean clone at 265cc4d from synthesis (clock-leaf drivers copied in the slew round): stages to routing byte for byte run s's; in its clock step at the session's end, and its build folder was not kept, so it did not finish
     - 31,973 synthesized
     -
     -
     -
     - 0 (run s's routing, byte for byte)
     - router 0
     - 2026-12-26-w-trial.rst
   * - 2026-12-26-y
     - release 1.2: synthesis to the func round at e3f7b6b on a clean clone (writer keeps a lost frame start after a reset, 0.150 ns hold uncertainty at the macro inputs, pins on met3), slew to capture round at 4a7272b (setup repair in the slew round), antenna stage onward at 39394f8; 12 threads; SIGNOFF PASS (29) and own checks
     - 31,990 synthesized; 626 buffers and 205 upsized in the slew round; 1 antenna buffer
     - +0.049 at ss (sign-off)
     - 0
     - +0.048 at ff (sign-off)
     - 0 (12.20% of capacity)
     - 0 (router in every stage, sign-off drc)
     - 2026-12-26-y-release.rst
   * - 2026-12-26-z
     - build of 39394f8 from synthesis on a clean clone at 4 threads; in its slew round at a session's end, and lost with the machine, so it did not finish
     - 31,990 synthesized
     -
     -
     -
     -
     -
     - (none)
   * - 2026-12-27-aa
     - release 1.3: synthesis to the capture round at f10337a on a clean clone, antenna stage onward at 5567c15 (diode without gate area, GDS antenna check, buffers beside gates, split of a net over slew); 12 threads; SIGNOFF PASS (29) and own checks 9 of 9. Two earlier forms of its antenna stage (fe7ecea, 0ce3ccf) were stopped: sign-off electrical 25 of 28, then no convergence on slew
     - 31,990 synthesized; 34 antenna buffers and 1 split in the antenna stage
     - +0.050 at ss (sign-off)
     - 0
     - +0.049 at ff (sign-off)
     - 0 (12.20% of capacity)
     - 0 (router in every stage, sign-off drc)
     - 2026-12-27-aa-antenna.rst
