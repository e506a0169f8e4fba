# gdr: range-gated depth reconstructor

gdr is the depth block of a range-gated camera SoC. It buffers one sensor
row group of twelve gated slices in eight SRAM macros, fits each pixel's
slice profile with a Gaussian pulse in four fit lanes, removes the fitted
return, fits the residual for a second return behind fog or foliage, and
sends one 64-bit depth record per pixel to the frame-buffer DMA. It is built
in sky130 (sky130_fd_sc_hd and eight sky130_sram_2kbyte_1rw1r_32x512_8) at
an 83.3 MHz core clock, with a 60 MHz pixel clock, a 50 MHz AHB-Lite clock
and two scan modes.

![Routed layout of run 2026-12-24-r, the signed-off database: the eight SRAM macros centred in two rows, the four lanes east of them, the output packer and registers at the east edge](runs/2026-12-24-r-route.png)

**The sign-off passes.** Release 1.1 is the routed database of run
2026-12-24-r. It passed
`signoff run signoff/gdr.toml` with SIGNOFF PASS: 28 checks passed, none
failed or open; not applicable: lock (the build clone had no lock folder
beside it; `signoff run --only lock` on main passes), frozen, rebuilt,
levels, faults and record (the run wrote `runs/signoff.csv`). The
project's own checks passed but one: the clock report is open at ss,
where insertion delay and skew exceed their targets (section "Open
items"); tt and ff meet them. Every figure of this README names its run;
the run record is `runs/2026-12-24-p-slew.rst`, sections 6 and 7.

## Release 1.1 (run 2026-12-24-r)

| Item | Value |
|---|---|
| Commit | 12be098 for the sign-off (`make signoff SIGNOFF_ARGS=--record`, eight threads); the flow scripts are those of commit 444ebf2, and later commits change documents, records, the open list and CI only |
| Stages | synthesis to routing from run m (commit 400ea63, every stage built on a clean clone), the func ECO from run o (commit b59a65b), the slew round, shift and capture rounds, final stage and views built in run r; make found each reused stage's inputs unchanged by checksum. A fresh clone at commit 7c09472 rebuilt the slew round to the final stage from the func ECO database byte for byte (databases, DEF, netlist; the GDS but for its record dates): record, section 8 |
| Sign-off | SIGNOFF PASS: 28 passed (among them slack 72/72, electrical 28/28, clocks 21/21, drc 3/3, lvs 10/10, antenna, routing, ir, power, rtl, equiv, gatesim, bench, coverage, mutants); not applicable: lock, frozen, rebuilt, levels, faults, record |
| Worst slack | setup +0.287 ns at ss (dma_ready to the output packer), +2.249 tt, +3.095 ff; hold +0.355 ss, +0.125 tt, +0.032 ff (shift, a synchronizer's first stage) |
| Own checks | 5 passed, 1 open: chain check, flush, four-state check, hold report (197 buffers, 0.357% of cell area), starting utilization (44.94%) pass; clock report open at ss |
| Release bars | `signoff run signoff/gdr.toml --release` on the same database: SIGNOFF PASS: 29 passed, record among them (16 of 16 figures against `runs/signoff.csv`); not applicable: lock, frozen, rebuilt, levels, faults |
| Recorded figures | `runs/signoff.csv`, written by the run's `--record` (commit 745de44) |
| Hand-off views | `make views` from the final database; `make views-check` with the sign-off report passed all 112 items (abstract cover 1.000 on nwell to met4, Liberty within 3 ps of flat timing, slack within 8 ps of sign-off's); integration notes (`doc/integration.rst`) read from it |
| Run record | `runs/2026-12-24-p-slew.rst` (runs p, q and r), layout picture `runs/2026-12-24-r-route.png` |

## Release 1.0

Release 1.0 is the routed database of run 2026-12-23-m, built by `make
signoff SIGNOFF_ARGS=--record` on a clean clone of main at commit
400ea63. Its sign-off ended SIGNOFF OPEN (26 checks passed; open: drc,
electrical). Release 1.1 (run r) closed both on a database that keeps run
m's placement and routing.

| Item | Value |
|---|---|
| Commit of the release database | 400ea63 (scripts and RTL; later commits change documents, records, the open list and analysis scripts only) |
| Build | `make signoff SIGNOFF_ARGS=--record` on a clean clone, eight threads, run 2026-12-23-m |
| Sign-off | SIGNOFF OPEN: 26 checks passed; open: drc, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record |
| Release bars | `signoff run signoff/gdr.toml --release`: SIGNOFF FAIL: 27 passed (record among them, against runs/signoff.csv); failed: drc, electrical (the open items, which the release bars fail); not applicable: lock, frozen, rebuilt, levels, faults |
| Recorded figures | `runs/signoff.csv` at commit 400ea63, written by the run's `--record` (later re-recorded from runs o, q and r) |
| Hand-off views | `make views` from the final database; read back by `make views-check` (every item passed but one: the abstract's obstructions cover 0.983 of the outline below met5, 0.99 required; the abstract script was mended after the release, section "Since release 1.0") |
| Run record | `runs/2026-12-23-k-release.rst` (runs k, l and m) |

The release run's own checks (chain check, flush, four-state check, clock
report, hold report, utilization) were to run after the sign-off in the
same `make signoff`; that make process was ended during the sign-off by a
process-kill command aimed at another process, so they were run
separately on the same build with `scripts/own_checks.sh` (run record,
section 7): own checks: 4 passed, 1 open, 1 failed. The chain check passes on the final database but is counted as failed because signoff/pending still named it at commit 400ea63 (the row is gone since); the clock report is open (insertion at ss and clk_core and clk_scan skew, listed in signoff/pending), and it counts 855 drivers without parasitics in the view SPEF where the views check counts none; flush, four-state check, hold report and starting utilization pass.

## Since release 1.0

These changes came after the release database and are not in it; the
signed-off database of run r has every one of them but the CI changes,
which do not touch the flow. The figures name the run or trial that made
them.

* DRC: the final stage swaps each decap cell that abuts and2_0 or conb_1
  for fill cells (460 on run m's database). Run m's ECO database taken
  through the changed final stage gives a clean drc check (sign-off
  `--only drc`), so the drc row left `signoff/pending`.
* Electrical: the ECO makes a placement estimate before it reads the
  extraction, repairs slew and capacitance to a 10% margin in its first
  edit with scan_en and scan_mode freed from case analysis, splits each
  net still over the slew limit with a buffer at its midpoint, and
  upsizes drivers last. Run o (commit b59a65b) took the pins over a
  limit at ss from 396 (run m) to 282 after the first edit and 155 after
  the second; a first try at a 20% margin (run n) left a reroute that did
  not converge in this session. See `runs/2026-12-24-n-closure.rst`.
* Slew round: a new stage, 7_1_eco_slew, between the func ECO and the
  shift and capture rounds, repairs each net over the slew limit at ss
  on its extracted wire by cause: a chain of buffers along the way the
  router takes round a macro row (the write bus's 440 um stages ran
  about 1.1 mm through the channels between the macro columns), the
  next size for a gate that has one, a21oi_2 of a22o_2 for a222oi_1
  (which has one size only), and a small buffer beside any other driver.
  In run q (commit d1a2e3a, on run o's func ECO database) it took the
  pins over at ss from 138 to 2 in four passes (one o21ai_0 net whose
  load the last pass upsized), with setup +0.296 ns at ss and hold
  +0.035 ns at ff on its own extraction. Run q's sign-off
  (`make signoff SIGNOFF_ARGS=--record` on its clone) found the same: 2
  pins over at ss in each mode, none at tt or ff, none over capacitance.
  See `runs/2026-12-24-p-slew.rst` and the paragraph on run q below.
* Views: the abstract obstructs every layer over the whole outline less
  each pin grown by a track pitch (the tool's box stopped at the
  outermost rails and left 10.64 um bands open north and south). On run
  o's final database `make views-check` passed every item, with a cover
  of 1.000 on nwell to met4. The clock
  report gives open outputs their view nets before it reads the view
  SPEF; the 855 drivers without parasitics were those outputs.
* CI: the function sign-off and the random-resolution bench run beside
  each other as well as beside the flow. A rehearsal at commit 909c9ba
  on a clean clone with an empty HOME passed (`ci: 13 passed, 0 failed`)
  in 31 minutes, at low priority while run n used eight cores; one at
  commit 1acbcb5 passed as well (`ci: 13 passed, 0 failed`) in 29 minutes
  beside run q's slew round. Since commit 8d7e449 the function sign-off
  starts first on five jobs, the unit benches and the random-resolution
  bench run in the background on two, and the early sign-off runs beside
  the checks after placement; a rehearsal of that commit on a clean
  clone with an empty HOME passed (`ci: 13 passed, 0 failed`) in 22
  minutes, at low priority beside run r's sign-off (placement 1,059 s,
  function sign-off 1,115 s).

Run q's sign-off (`make signoff SIGNOFF_ARGS=--record`, run 2026-12-24-q
at commit d1a2e3a, stages up to the func ECO reused from run o and, before
the ECO, from run m) ended SIGNOFF OPEN with 27 checks passed and only
electrical open: 2 pins on one net over the slew limit at ss (0.663 ns),
none at tt or ff, none over capacitance; drc, lvs, ir, slack, clocks,
antenna and routing pass. Setup +0.290 ns at ss, hold +0.033 ns at ff;
own checks 5 passed, 1 open (clock report: clk_core 3.314 to 4.084 ns
with 0.770 ns of skew, clk_pix 3.303 to 4.107 ns with 0.804 ns, at ss);
make views-check passed. Run o (commit b59a65b) had ended the same way
with 147 pins over at ss. Since commit 7b4afb3 the slew round also
upsizes a driver that an upsized load's added input capacitance would
take over the limit; with it, run r (commit 444ebf2, again on run o's
func ECO database) ended its round with no pin over at ss in three
passes, and its sign-off passed (section "Release 1.1").
`runs/signoff.csv` holds run r's figures.

## Targets

Every figure names the run that made it. The runs are recorded in
`runs/runs.rst`; run r in `runs/2026-12-24-p-slew.rst`. Flow and
sign-off figures come from run 2026-12-24-r (sign-off at commit 12be098,
flow scripts of commit 444ebf2), unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup +0.287 ns at ss, +2.249 tt, +3.095 ff | sign-off slack, run r |
| Pixel and bus clocks | 16.666 ns, 20.0 ns | met at ss, tt and ff (slack passes, 72 of 72 items) | sign-off slack, run r |
| Scan modes | 40.0 ns | setup +14.491 ns at ss; hold +0.355 ss, +0.139 tt, +0.032 ff | sign-off slack, run r |
| Hold at ss, tt and ff | no violation, 50 ps uncertainty | func +0.355 ns ss, +0.125 ns tt, +0.035 ns ff | sign-off slack, run r |
| Port budgets and port skew | the specification's budgets | met in every mode and corner; least margins DMA input setup 0.281 ns, DMA output hold 0.102 ns, AHB input hold 0.035 ns; port skew at ss clk_core 0.186 ns, clk_pix 0.250, hclk 0.012 | sign-off slack and clocks; views check, run r |
| Clock slew | 150 ps | 124 ps (clocks passes, 21 of 21 items) | sign-off, run r |
| Uncertainty | setup 3% of period, hold 50 ps | sdc passes in every mode (32 of 32 items) | sign-off, run r |
| Skew | 0.6 ns in each domain | view SPEF: clk_core 0.763 ns ss, 0.379 tt, 0.258 ff; clk_pix 0.803, 0.436, 0.300; hclk 0.024; clk_scan 1.620 ns ss, 0.881 tt, 0.578 ff in shift | own clock report, run r, open at ss (and tt for clk_scan); best at ss: clk_pix 0.580 ns (run m), clk_core 0.684 ns (run i) |
| Insertion delay | 3.5 ns on clk_core and clk_pix | view SPEF at ss: clk_core 3.321 to 4.084 ns, clk_pix 3.303 to 4.106 ns (the views check, from the pin without the port driver, gives 3.284 to 4.047 and 3.267 to 4.070); tt within 2.30 ns, ff within 1.55 ns | own clock report and views check, run r, open at ss |
| Hold buffers | under 8% of cell area | 197 buffers, 1,933.1 um2, 0.357% (193 func, 3 shift, 1 capture; 191 functional, 4 crossing, 2 scan link, 0 macro pin) | own hold report, run r |
| Starting utilization | 45% (44 to 46%) | 44.94% (cells, taps and macros over the core) | own utilization check, run r (run m's floorplan) |
| Die area | 5,950,000 to 6,250,000 um2 | 6,100,233 um2 (4,939.94 x 1,234.88 um); goals pass | sign-off goals, run r |
| Global route | no overflow | 0 (12.01% of capacity used) | run m (run r keeps its routing) |
| Routing | no violation, no open or short | router 0; sign-off routing (6 of 6) and antenna (1 of 1) pass | sign-off, run r |
| DRC, LVS | clean | drc passes (3 of 3, no marker); LVS passes (10 of 10) | sign-off, run r |
| Electrical | slew, capacitance, fanout | passes (28 of 28 items): no pin over the slew or capacitance limit in any mode or corner | sign-off, run r |
| Static IR drop | 3% per rail | 0.547% (9.85 mV) on VDD, 0.536% on VSS, at 131.69 mW | sign-off ir and power, run r |
| Scan chains | ten, within 10% | the chain check passes on the final database; the flush passes on the final netlist | own checks, run r |
| Cells | about 36,000 (ceiling 72,000) | 31,973 synthesized (31,927 logic cells); size passes (2 of 2) | sign-off, run r |
| Throughput | rowgroup_cycles at most 4,266 | 4,170 | sign-off bench (18 of 18 items), run r |
| Testbench | every run passes | bench passes (18 of 18 items); gatesim passes (24 of 24); 35 of 35 runs with the random synchronizer model | sign-off, run r; `make sync-random` in the CI rehearsal at 8d7e449 |
| Coverage | 90% of lines and branches | 100% of 1,432 lines and 909 branches (coverage passes, 3 of 3) | sign-off, run r |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30; 19 of 20 in control; one control survivor (94), kept with its reason | sign-off, run r |
| Four-state check | no unknown control output after reset | passes | own checks, run r |
| Fit accuracy | within 1/32 slice of a floating-point fit | worst 0.0272 slice over 46,239 returns | `model/check_accuracy.py` |

## Open items

The open items are listed in `signoff/pending`. The sign-off command has
none open; the project's own clock report has one:

* Clock insertion delay and skew at ss (own clock report, view SPEF, run
  r): clk_core 3.321 to 4.084 ns with 0.763 ns of skew and clk_pix 3.303
  to 4.106 ns with 0.803 ns, against 3.5 ns and 0.6 ns; tt and ff meet
  both. clk_scan spreads over 1.620 ns at ss and 0.881 ns at tt in shift
  (0.578 ns at ff); sign-off's clocks check (port skew, clock slew)
  passes and shift and capture hold is met at every corner. Three
  attempts missed the ss targets (run g's band spine, run h's corridor
  chains, runs i to m's chains with the pixel units fenced west); the
  best figures are clk_pix 0.580 ns of skew (run m) and clk_core 0.684
  ns (run i). What limits them: a clkbuf_16 chain stage costs about 0.64
  ns a millimetre at ss on met3 at the extracted capacitance, so a spine
  alone takes the far sinks, 3.2 to 3.9 mm from their ports, to about
  3.5 ns (record `runs/2026-12-23-k-release.rst`, section 5). The ECO
  rounds after run m split a clk_pix spine stage over the slew limit
  without rebalancing, which took clk_pix's skew from 0.580 to 0.80 ns.
  A timing model of the spine alone (`runs/2026-12-25-spine-trial.rst`)
  finds that met3's resistance holds a stage to about 1.25 mm by the
  0.5 ns slew limit, and that met5 stages of 1.5 to 2 mm with two
  paralleled clkbuf_16 would cost 0.27 to 0.31 ns a millimetre, about
  1 ns less to the far sinks; that fourth attempt was not built.
* Release 1.0's views check fails one item (its abstract's obstructions
  cover 0.983 of the outline on nwell to met4, 0.99 required), and the
  integration notes tell the parent to keep its routing out of the
  outline on met1 to met4 for that abstract. The abstract script is
  mended; run r's views check passes every item (make views-check with
  the sign-off report, slack within 8 ps of sign-off's).

## Known weaknesses

These stay in the design as built. Each was found by a model sweep or
follows from the fit rules, and is listed with its figure.

* Range accuracy beyond the specified pulse width: within the specified
  sigma of 0.6 to 2.8 slices the worst range error is 0.0272 slice over
  46,239 returns and 0.0279 over 300,000 random ones (limit 1/32 =
  0.03125). A sweep of 40,000 random returns per band found 0.0340 slice
  for sigma 2.8 to 3.0 and 0.0467 for 3.2 to 3.5, over the limit
  (`model/check_accuracy.py`; description of the reference model,
  section 7).
* An edge peak with D <= 0 (peak index 0 or 11 beside a sample that does
  not fall) is reported at the neighbouring slice: the fit index is
  clamped to 1 or 10 and d = 0, so the range is 4,096 or 40,960 with the
  edge flag set (specification, section 4.4, steps 2 to 4).
* Protocol-error events that arrive while one waits in the pixel-clock
  event sender are merged: PROTO_ERR sets STATUS only and has no counter,
  so a burst of protocol errors shows as one (interface description,
  section 6.2).

## RTL freeze

The RTL (`rtl/`) is frozen at commit 38138c0. One later commit changes
only the start-spacing assertion of gdr_fit_lane, which now waits for the
reset: from a start with every register at one it fired before reset
acted. Synthesis of the changed RTL gives the same 31,973 cells, and
release 1.0 is built from the RTL with that change. Coverage has been part
of `make ci` since the freeze. Later changes to the design are made as
ECOs on the routed database.


## Building and testing

The test command is `make ci` (it runs `scripts/ci.sh`, which ends with a
line `ci: N passed, M failed`). It runs the reference model's checks, the
unit benches, `signoff run signoff/gdr.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
scan stitching, `signoff run --early` on the placed database, the
floorplan check, the chain check, the scan flush on the placed netlist,
the four-state check on the synthesized netlist and `make sync-random`. The
function sign-off, the unit benches and the random synchronizer runs go
beside the flow, and the early sign-off beside the checks after
placement. A rehearsal at commit 8d7e449 on a clean clone with an empty
HOME passed (`ci: 13 passed, 0 failed`) in 22 minutes at low priority
while a sign-off run shared the machine, one at commit 027df45 in 18
minutes beside an eight-thread flow run, and one at commit e4529bc in 20
minutes with the machine to itself; placement (about 15 minutes) sets
the time. `.ci/run` installs the Debian packages it needs and calls it.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | One flow stage each, a checkpoint in `build/flow/` |
| `make cts`, `repair` | Clock spines and local trees; timing repair in func, shift and capture |
| `make route`, `eco`, `final` | Global and detailed routing with antenna repair; timing and antenna ECO on extracted parasitics, one round a mode, with a slew round on the func round's extracted wires before shift and capture; fill, netlist, DEF, GDS |
| `make views`, `views-check` | Hand-off views in `build/flow/views/`: abstract LEF, Liberty and SPEF per corner, SDC per mode, netlists with and without supplies; each read back in a session of its own and compared |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/gdr.toml` and `scripts/own_checks.sh` (`SIGNOFF_ARGS=--record` for a closing run) |
| `make sync-random` | Crossing and reset runs of the testbench with a synchronizer model that resolves at random, five seeds |
| `make own-checks` | Chain check, flush, four-state check, clock report per mode and corner, hold report, utilization |
| `make report-modes` | Placed setup and hold slack of func, shift and capture |
| `make check-floorplan`, `check-chains`, `scan-flush`, `xcheck` | The floorplan, chain, flush and four-state checks of CI |
| `make units` | Unit benches of the fit lane and of the registers and crossings |
| `make ci` | Every check of a landing |

A stage reruns only when the content of its inputs changes. `build/` is
never committed.

## Tools

The project needs these tools on PATH: `signoff` (the project's sign-off
command, configured in `signoff/gdr.toml`), Yosys with read_slang, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The kit is
sky130A under `$PDK_ROOT`, used in place.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, the flush and four-state benches and their macro models |
| `tests/` | Unit benches and generated test inputs (`tests/cases/`) |
| `model/` | Bit-exact reference model, floating-point fit and their checks |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, line buffer, fit schedule, floorplan, constraints, verification, integration, design review |
| `runs/` | Run table and records |
| `scripts/` | CI and the project's own checks; `scripts/trials/`, analysis scripts that run records cite |
