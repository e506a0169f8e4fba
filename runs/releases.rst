==============================================================
 releases.rst | gdr releases and the changes between them
==============================================================

1 Releases
==========

A release is the routed database of one run, with the commit that built
it and the hand-off views made from it. The releases are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 60

   * - Release
     - Run
     - Commit
     - Verdict
   * - 1.0
     - 2026-12-23-m
     - 400ea63
     - SIGNOFF OPEN (drc and electrical open), release bars SIGNOFF FAIL
   * - 1.1
     - 2026-12-24-r
     - 12be098 for the sign-off, flow scripts of 444ebf2
     - SIGNOFF PASS, release bars SIGNOFF PASS, own clock report open at ss
   * - 1.2
     - 2026-12-26-y
     - e3f7b6b, 4a7272b and 39394f8 by stage
     - SIGNOFF PASS, release bars SIGNOFF PASS, own checks pass
   * - 1.3
     - 2026-12-27-aa
     - f10337a to the capture round, 5567c15 from the antenna stage
     - SIGNOFF PASS, release bars SIGNOFF PASS, own checks pass

2 Release 1.0
=============

Release 1.0 is the routed database of run 2026-12-23-m, built by `make
signoff SIGNOFF_ARGS=--record` on a clean clone of main at commit 400ea63.
Its items are listed in the following table, and its record is
2026-12-23-k-release.rst (runs k, l and m).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Commit
     - 400ea63 (scripts and RTL); later commits up to the release change
       documents, records, the open list and analysis scripts only
   * - Build
     - `make signoff SIGNOFF_ARGS=--record` on a clean clone, eight threads
   * - Sign-off
     - SIGNOFF OPEN: 26 checks passed; open: drc, electrical; not
       applicable: lock, frozen, rebuilt, levels, faults, record
   * - Release bars
     - `signoff run signoff/gdr.toml --release`: SIGNOFF FAIL: 27 passed
       (record among them, against runs/signoff.csv); failed: drc,
       electrical, the open items, which the release bars fail; not
       applicable: lock, frozen, rebuilt, levels, faults
   * - Recorded figures
     - runs/signoff.csv at commit 400ea63, written by the run's --record
       (later re-recorded from runs o, q and r)
   * - Hand-off views
     - `make views` from the final database, read back by `make
       views-check`: every item passed but one, the abstract's
       obstructions covering 0.983 of the outline below met5 where 0.99
       is required
   * - Run record
     - 2026-12-23-k-release.rst, sections 4, 7 and 8

The own checks (chain check, flush, four-state check, clock report, hold
report, utilization) were to run after the sign-off in the same `make
signoff`. That make process was ended during the sign-off by a
process-kill command aimed at another process, so they were run
separately on the same build with scripts/own_checks.sh (record, section
7) and gave 4 passed, 1 open, 1 failed. The chain check passes on the
final database, but it is counted as failed because signoff/pending still
named it at commit 400ea63 (the row is gone since). The clock report is
open on insertion at ss and on clk_core and clk_scan skew, and it counted
855 drivers without parasitics in the view SPEF where the views check
counts none. Flush, four-state check, hold report and starting
utilization pass.

The abstract's obstructions stopped at the outermost rails, 10.64 um
inside the north and south edges. With release 1.0's abstract the parent
must keep its routing out of those bands on met1 to met4 (integration
notes, section 6).

3 Changes from release 1.0 to release 1.1
==========================================

The following changes came after the release 1.0 database. Release 1.1
has every one of them, the CI changes aside, which do not touch the flow.
Each figure names the run that made it.

* DRC. The final stage swaps each decap cell that abuts and2_0 or conb_1
  for fill cells (460 on run m's database). Run m's ECO database taken
  through the changed final stage gives a clean drc check (sign-off
  `--only drc`), so the drc row left signoff/pending.
* Electrical. The ECO makes a placement estimate before it reads the
  extraction, repairs slew and capacitance to a 10% margin in its first
  edit with scan_en and scan_mode freed from case analysis, splits each
  net still over the slew limit with a buffer at its midpoint, and
  upsizes drivers last. Run o (commit b59a65b) took the pins over a limit
  at ss from 396 (run m) to 282 after the first edit and 155 after the
  second. A first try at a 20% margin (run n) left a reroute that did not
  converge. Record: 2026-12-24-n-closure.rst.
* Slew round. A new stage, 7_1_eco_slew, between the func ECO and the
  shift and capture rounds, repairs each net over the slew limit at ss on
  its extracted wire by cause: a chain of buffers along the way the router
  takes round a macro row, the next size for a gate that has one,
  a21oi_2 of a22o_2 for a222oi_1 (which has one size only), and a small
  buffer beside any other driver. In run q (commit d1a2e3a) it took the
  pins over at ss from 138 to 2 in four passes, and run q's sign-off
  ended SIGNOFF OPEN with electrical alone open on those 2 pins (one
  o21ai_0 net, 0.663 ns). Since commit 7b4afb3 the round also upsizes a
  driver that an upsized load's added input capacitance would take over
  the limit. With it, run r (commit 444ebf2) ended its round with no pin
  over at ss after three passes. Record: 2026-12-24-p-slew.rst, sections
  2 to 7.
* Views. The abstract obstructs every layer over the whole outline, less
  each pin grown by a track pitch, where the tool's box had left the
  bands of section 2 open. On run
  o's final database `make views-check` passed every item, with a cover
  of 1.000 on nwell to met4. The clock report gives open outputs their
  view nets before it reads the view SPEF, and the 855 drivers without
  parasitics were those outputs.
* CI. The function sign-off, the unit benches and the random-resolution
  bench run beside the flow, and since commit 8d7e449 the early sign-off
  runs beside the checks after placement (section 7).

4 Release 1.1
=============

Release 1.1 is the routed database of run 2026-12-24-r. Its items are
listed in the following table, and its record is 2026-12-24-p-slew.rst
(runs p, q and r), sections 6 to 8.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Commit
     - 12be098 for the sign-off (`make signoff SIGNOFF_ARGS=--record`,
       eight threads). The flow scripts are those of commit 444ebf2, and
       later commits change documents, records, the open list, CI and
       analysis scripts only.
   * - Stages
     - Synthesis to routing from run m (commit 400ea63, every stage built
       on a clean clone), the func ECO from run o (commit b59a65b), and
       the slew round, shift and capture rounds, final stage and views
       built in run r. make found each reused stage's inputs unchanged by
       checksum.
   * - Rebuild
     - A fresh clone at commit 7c09472 rebuilt the slew round to the final
       stage from the func ECO database byte for byte (databases, DEF,
       netlist, and the GDS but for its record dates); record, section 8.
       The rebuild was not signed off on its own.
   * - Sign-off
     - SIGNOFF PASS: 28 passed (among them slack 72/72, electrical 28/28,
       clocks 21/21, drc 3/3, lvs 10/10, antenna, routing, ir, power,
       rtl, equiv, gatesim, bench, coverage, mutants); not applicable:
       lock, frozen, rebuilt, levels, faults, record. Lock is not
       applicable because the build clone had no lock folder beside it;
       `signoff run --only lock` on main passes.
   * - Worst slack
     - Setup +0.287 ns at ss (dma_ready to the output packer), +2.249 tt,
       +3.095 ff; hold +0.355 ss, +0.125 tt, +0.032 ff (shift, a
       synchronizer's first stage)
   * - Own checks
     - 5 passed, 1 open: chain check, flush, four-state check, hold report
       (197 buffers, 0.357% of cell area) and starting utilization
       (44.94%) pass; the clock report is open at ss
   * - Release bars
     - `signoff run signoff/gdr.toml --release` on the same database:
       SIGNOFF PASS: 29 passed, record among them (16 of 16 figures
       against runs/signoff.csv); not applicable: lock, frozen, rebuilt,
       levels, faults
   * - Recorded figures
     - runs/signoff.csv, written by the run's --record (commit 745de44)
   * - Hand-off views
     - `make views` from the final database; `make views-check` with the
       sign-off report passed all 112 items (abstract cover 1.000 on nwell
       to met4, Liberty within 3 ps of flat timing, slack within 8 ps of
       sign-off's). The integration notes are read from it.
   * - Run record
     - 2026-12-24-p-slew.rst, layout picture 2026-12-24-r-route.png

5 Release 1.2
=============

Release 1.2 is the routed database of run 2026-12-26-y. It builds the
clock spines of inverters and the clock steps after routing, and carries
the writer's mend for a frame start lost after a reset, 0.150 ns of hold
uncertainty at the macro inputs and signal pins held to met3. Its items
are listed in the following table, and its record is
2026-12-26-y-release.rst.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Commits
     - synthesis to the func ECO round at e3f7b6b, on a clean clone beside
       the locked limits; the slew, shift and capture rounds at 4a7272b;
       the antenna stage, final stage, views, sign-off and own checks at
       39394f8 (record, sections 1 to 5)
   * - Build
     - `make signoff SIGNOFF_ARGS=--record THREADS=12`, then `make -o
       build/flow/7_1_eco_func.odb` and `make -o
       build/flow/7_3_eco_capture.odb` with the same target after the two
       flow changes
   * - Sign-off
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, rebuilt,
       levels, faults, record
   * - Own checks
     - clock report at ss, tt and ff in every mode, macro pin report,
       chain check, flush, four-state check pass
   * - Recorded figures
     - runs/signoff.csv (setup +0.049 ns at ss, hold +0.048 ns at ff,
       131.54 mW, 31,990 cells)
   * - Release bars
     - `signoff run signoff/gdr.toml --release`: SIGNOFF PASS, 30 passed
       (record 16 of 16 against runs/signoff.csv); not applicable: frozen,
       rebuilt, levels, faults
   * - Run record
     - 2026-12-26-y-release.rst, layout picture 2026-12-26-y-route.png

Runs t, u, v and x, earlier builds of release 1.2, did not finish: t and u
failed in the slew round on a stopped route (record
2026-12-25-t-release.rst), v was stopped once trial w showed clock slew
over the limit at tt on one leaf, and x lost its build folder at a
session's end.

6 Release 1.3
=============

Release 1.3 is the routed database of run 2026-12-27-aa. It differs from
release 1.2 in its antenna stage, which takes the diode cell's gate area
out of the database's model, measures the streamed GDS with the macros'
and cells' layouts, and buffers beside every gate over a limit in either.
Release 1.2's GDS breaks the antenna rule on four nets that
check_antennas passed, and release 1.3 is its replacement. Its items are
listed in the following table, and its record is
2026-12-27-aa-antenna.rst.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Commits
     - synthesis to the capture round at f10337a, on a clean clone beside
       the locked limits; the antenna stage, final stage, views, sign-off
       and own checks at 5567c15, where make found every earlier stage's
       inputs unchanged (record, sections 1, 4 and 5)
   * - Build
     - `make route`, `make build/flow/7_3_eco_capture.odb`, then `make
       signoff SIGNOFF_ARGS=--record THREADS=12`, all at 12 threads
   * - Sign-off
     - SIGNOFF PASS: 29 checks passed; not applicable: frozen, rebuilt,
       levels, faults, record
   * - Own checks
     - 9 passed, 0 open, 0 failed: chain check, flush, four-state check,
       clock report at ss, tt and ff in every mode, macro pin report, hold
       report, GDS antenna check, LEF gate-area check, starting
       utilization
   * - Recorded figures
     - runs/signoff.csv (setup +0.050 ns at ss, hold +0.049 ns at ff,
       131.57 mW, 31,990 cells)
   * - Release bars
     - `signoff run signoff/gdr.toml --release -j 8` in the same clone
       after the own checks: SIGNOFF PASS, 30 passed (record 16 of 16
       against runs/signoff.csv); not applicable: frozen, rebuilt,
       levels, faults
   * - Run record
     - 2026-12-27-aa-antenna.rst, layout picture 2026-12-27-aa-route.png

7 RTL freeze
============

The RTL (rtl/) is frozen at commit 4a7e9bd, the line-buffer writer's mend
for a frame start lost while it waits for a frame after a reset. Releases
1.0 and 1.1 are built from the RTL of commit 38138c0 with the assertion
change of a38dfc6 (31,973 cells), release 1.2 from that of 4a7e9bd
(31,990 cells), and so is release 1.3. Coverage has been part of `make ci` since the first
freeze.

8 CI rehearsals
===============

The rehearsals of `make ci` are listed in the following table, with the
conditions that were noted for each.

.. list-table::
   :header-rows: 1
   :widths: 12 58 18 12

   * - Commit
     - Conditions
     - Result
     - Minutes
   * - 909c9ba
     - clean clone, empty HOME, low priority while run n used eight cores
     - ci: 13 passed, 0 failed
     - 31
   * - 1acbcb5
     - beside run q's slew round
     - ci: 13 passed, 0 failed
     - 29
   * - 8d7e449
     - clean clone, empty HOME, low priority beside run r's sign-off
       (placement 1,059 s, function sign-off 1,115 s)
     - ci: 13 passed, 0 failed
     - 22
   * - 027df45
     - clean clone, empty HOME, beside an eight-thread flow run
     - passed
     - 18
   * - e4529bc
     - clean clone, empty HOME, machine otherwise idle
     - ci: 13 passed, 0 failed
     - 20
   * - a342303
     - clean clone, empty HOME, low priority beside run s's eight-thread repair and routing
     - ci: 13 passed, 0 failed
     - 18
   * - 7e538cb
     - clean clone, empty HOME, lowest priority beside run s's fourteen-thread ECO rounds (placement 1,301 s)
     - ci: 13 passed, 0 failed
     - 38
   * - 8c3db8b
     - clean clone, empty HOME, lowest priority beside run t's fourteen-thread placement and routing (placement 1,023 s)
     - ci: 13 passed, 0 failed
     - 21
   * - 4289a4e
     - clean clone, empty HOME, lowest priority beside run u's fourteen-thread placement and run s's eight-thread slew round
     - ci: 13 passed, 0 failed
     - 24
   * - 4f98cc3
     - clean clone, empty HOME, lowest priority beside run v's eight-thread placement and tree stage and a seven-thread slew-round trial (placement 938 s)
     - ci: 13 passed, 0 failed
     - 19
   * - 265cc4d
     - clean clone, empty HOME, lowest priority beside run x's fourteen-thread placement and routing and two four-thread trials (placement 1,106 s)
     - ci: 13 passed, 0 failed
     - 22
   * - 891d291
     - clean clone, empty HOME, lowest priority beside run y's twelve-thread clock steps; the early sign-off failed sdc (a pin's setup uncertainty read as every clock's), mended by 963fad7
     - ci: 12 passed, 1 failed
     - 21
   * - c140fff
     - clean clone, empty HOME, lowest priority beside run y's func ECO round (placement 474 s)
     - ci: 13 passed, 0 failed
     - 21
   * - cc82f76
     - clean clone, empty HOME, lowest priority beside run y's shift round and run z's four-thread routing (placement 584 s)
     - ci: 13 passed, 0 failed
     - 20
   * - 39394f8
     - clean clone, empty HOME, lowest priority beside run y's sign-off and run z's four-thread ECO rounds
     - ci: 13 passed, 0 failed
     - 16
   * - fe7ecea
     - clean clone, empty HOME, lowest priority beside run aa's twelve-thread func round; adds the GDS antenna check's cases
     - ci: 14 passed, 0 failed
     - 15
   * - 83a6e18
     - clean clone, empty HOME, no PYTHON_EXE, lowest priority beside run aa's twelve-thread slew round; adds the LEF gate-area check
     - ci: 15 passed, 0 failed
     - 13
   * - 2c1ec1e
     - clean clone, empty HOME, no PYTHON_EXE, machine otherwise idle; release 1.3's commit
     - ci: 15 passed, 0 failed
     - 14

Since commit 8d7e449 the function sign-off starts first on five jobs, the
unit benches and the random-resolution bench run in the background on
two, and the early sign-off runs beside the checks after placement.
Placement, about 15 minutes, sets the time.
