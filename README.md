# gdr: range-gated depth reconstructor

gdr is the depth block of a range-gated camera SoC. It buffers a sensor
row group of twelve gated slices in eight SRAM macros, fits each pixel's
slice profile with a Gaussian pulse in four fit lanes, fits the residual
again for a second return behind fog or foliage, and sends one 64-bit
depth record per pixel to the frame-buffer DMA. It is one flat block in
sky130hd (sky130_fd_sc_hd and eight sky130_sram_2kbyte_1rw1r_32x512_8),
specified at about 36,000 cells, with three asynchronous clocks (core 83.3
MHz, pixel 60 MHz, AHB-Lite 50 MHz) and two scan modes. Its own Yosys and
OpenROAD Tcl flow, one script a stage, is driven by make.

![Routed layout of run 2026-12-27-aa, release 1.3: the eight SRAM macros centred in two rows, the four lanes east of them, the output packer and registers at the east edge](runs/2026-12-27-aa-route.png)

Release 1.3 is the routed database of run 2026-12-27-aa, and it is signed
off: the sign-off command passed on its final database (SIGNOFF PASS, 29
checks passed), so did its release bars (SIGNOFF PASS, 30 passed, record 16 of 16), and every one of the
project's own checks passes, the clock report included, which meets
insertion delay and skew in every mode at ss, tt and ff, and the antenna
check of the GDS. Its record is `runs/2026-12-27-aa-antenna.rst`.
Release 1.2 (run y) breaks the antenna rule in its GDS on four nets that
check_antennas passed (Closed and open, below).

## Targets and results

The following table sets the specification's targets against the measured
figures. The figures come from run aa's sign-off and own checks: its
stages to the capture round at commit f10337a, its antenna stage and
later ones, the sign-off and the own checks at 5567c15 (record, section
5), unless a row names another source.
Figures on a path through a macro rest on its typical-only view and are
estimates (integration notes, section 5).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup +0.050 ns at ss (dma_ready to u_out_pack.dma_data[0]_reg), +2.125 tt, +2.961 ff | sign-off slack |
| Pixel and bus clocks | 16.666 ns, 20.0 ns | met at ss, tt and ff (slack 72 of 72 items) | sign-off slack |
| Scan modes | 40.0 ns | setup +15.966 ns at ss; hold +0.460 ss (estimate, at a macro din0 pin), +0.177 tt, +0.056 ff | sign-off slack |
| Hold in func | no violation | +0.413 ns ss, +0.160 tt, +0.049 ff | sign-off slack |
| Hold at the macro inputs | no violation, with 0.150 ns of uncertainty | +0.460 ns ss, +0.195 tt, +0.084 ff (estimates) | own macro pin report |
| Port budgets and port skew | the specification's budgets | met in every mode and corner; least margin DMA input setup +0.050 ns at ss; port skew 0.221 ns | sign-off slack and clocks |
| Clock slew, uncertainty | 150 ps; setup 3% of the period, hold 50 ps | 126.9 ps at tt (clocks 21 of 21 items); sdc 32 of 32 items | sign-off |
| Skew | 0.6 ns in each domain | clk_core 0.379 ns ss, 0.229 tt, 0.167 ff; clk_pix 0.237, 0.144, 0.102; hclk 0.021, 0.013, 0.011; clk_scan in shift and capture 0.379, 0.241, 0.186 | own clock report on the view SPEF |
| Insertion delay | 3.5 ns on clk_core and clk_pix | at ss clk_core 2.961 to 3.340 ns, clk_pix 2.905 to 3.142 ns; tt within 1.89 ns, ff within 1.29 ns | own clock report on the view SPEF |
| Hold buffers | under 8% of cell area | 157 buffers, 1,492.7 um2, 0.276% | own hold report |
| Starting utilization | 45% (44 to 46%) | 44.93% | own utilization check |
| Die area | 5,950,000 to 6,250,000 um2 | 6,100,233 um2 (4,939.94 x 1,234.88 um) | sign-off goals |
| Routing | no overflow, violation, open or short | global route 0 overflow (12.20% of capacity); router 0 in every stage; routing 6 of 6 | route stage; sign-off |
| Antenna | the technology LEF's rules | antenna 1 of 1 (check_antennas, the diode without gate area); 0 nets over a limit on the GDS with the macros' and cells' layouts; every signal input has a gate area (macro inputs 0.06 um2) | sign-off; own GDS antenna check and LEF gate-area check |
| DRC, LVS | clean | drc 3 of 3 with no marker; lvs 10 of 10 | sign-off |
| Electrical | slew, capacitance, fanout | no pin over a limit in any mode or corner (28 of 28 items) | sign-off |
| Static IR drop | 3% per rail | 0.544% (9.79 mV) at 131.57 mW (estimate: macro power from the typical view) | sign-off ir and power |
| Scan chains, four-state | ten chains within 10%; no unknown control output after reset | chain check passes on the final database, flush and four-state check on the final netlist | own checks |
| Cells | about 36,000 (ceiling 72,000) | 31,990 synthesized; size 2 of 2 | sign-off |
| Throughput | rowgroup_cycles at most 4,266 | 4,170 | sign-off bench |
| Testbench | every run passes | bench 18 of 18, gatesim 24 of 24; frame_after_reset and the random synchronizer runs pass | sign-off; `make sync-random` in the CI rehearsal at 83a6e18; frame_after_reset (BENCH PASS, seeds 1 to 3) in that rehearsal's random-synchronizer build |
| Coverage | 90% of lines and branches | 100% of 1,434 lines and 911 branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (survivor 94 kept with its reason) | sign-off mutants |
| Fit accuracy | within 1/32 slice of a floating-point fit | worst 0.0272 slice over 46,239 returns | `python3 model/check_accuracy.py` at 31e41a1 |

## Closed and open

Closed on run aa: every check of the sign-off command, and every one of
the project's own checks: the clock report (insertion delay and skew at
ss, tt and ff in every mode, with the clock sense items), the macro pin
report, the hold report, the GDS antenna check, the LEF gate-area check,
the starting utilization, the chain check, the flush and the four-state
check. signoff/pending lists nothing. The views check passed on run aa's
views (112 of 112 items, slack within 11 ps of sign-off's).

Antenna: a GDS measurement of a build of commit f10337a (release 1.2's
flow) found four nets over the antenna rule on met4 (net407 at
u_out_pack.store[4][37]_reg/SCD, 4,743 against 3,308, and three D pins
of u_lb_write.sram_wdata registers) that check_antennas, in the flow and
in sign-off, passed. The kit's LEF gives the diode cell's pin its
diffusion area as gate area too, so every diode on a net divided the
ratio that check_antennas computed; in the layout a diode has no gate.
Release 1.3's antenna stage takes that gate area out of the database's
diode model (so sign-off's check_antennas reads it too), measures the
streamed GDS with the macros' and cells' layouts (`scripts/antenna_gds.py`,
which found the same four nets with the same limits), and buffers beside
every gate over a limit in either; it splits a net that the new buffer's
input takes over the slew limit. On run aa it buffered 34 nets and split
one, and the final GDS has no net over a limit. The cell LEF needs no
copy: every signal input of sky130_fd_sc_hd states a gate area. The
macro's inputs get 0.06 um2 in the routing stage's copy of its LEF,
which signoff/gdr.toml now names under [[macro]].

The layout holds these changes against release 1.2:

* the antenna stage as above (fe7ecea, 0ce3ccf, 5567c15). Run aa built
  every stage once, from synthesis on a clean clone: the stages to the
  capture round at f10337a, the antenna stage onward at 5567c15, where
  make found the inputs of every earlier stage unchanged and rebuilt
  only the antenna stage onward.

Open:

* The routing stage and the ECO rounds still judge antennas with the
  kit's diode model, which overstates what a diode does; they add diodes
  (2,042 in routing, 40 in the slew round) that the antenna stage's
  buffers then make partly needless, and the antenna stage is the first to
  see the true ratios. Moving the model's correction to the floorplan
  stage changes every stage and was not run.
* The GDS antenna check reads the top cell's nets and leaves nets wholly
  inside a macro or cell to the kit; it has been compared with
  check_antennas on three small layouts and on run aa's databases, not
  with another GDS antenna checker.
* The integration notes' estimate of the port driver's delay (about
  0.04 ns at ss) names no run and was not measured again.

Known limits of the design as built are described in the description of
the reference model, section 7 (range error beyond the specified sigma),
the specification, section 4.4 (edge peaks), and the interface
description, section 6.2 (merged protocol-error events).

## Releases

The releases are listed in the following table. Their full items, the
changes between them and the RTL freeze are described in
`runs/releases.rst`.

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0, run m | 400ea63 | SIGNOFF OPEN (26 passed, drc and electrical open), release bars fail | first release, every stage built on a clean clone |
| 1.1, run r | 12be098 (sign-off), flow scripts of 444ebf2 | SIGNOFF PASS (28 passed), release bars pass (29), own clock report open at ss | fill beside and2_0 and conb_1, electrical repair in the ECO, the slew round, an abstract over the whole outline; run m's placement, trees and routing kept |
| 1.2, run y | 39394f8 (antenna stage onward), 4a7272b (slew to capture round), e3f7b6b (synthesis to func round) | SIGNOFF PASS (29 passed), release bars pass (30, record 16 of 16), own checks pass | inverter clock spines and the clock steps; lost frame start after a reset kept; 0.150 ns hold uncertainty at the macro inputs; pins on met3; setup repair in the slew round; antenna stage |
| 1.3, run aa | 5567c15 (antenna stage onward), f10337a (synthesis to capture round) | SIGNOFF PASS (29 passed), release bars pass (30, record 16 of 16), own checks pass | antenna stage judged on the GDS and without the diode's gate area; release 1.2 breaks the antenna rule in its GDS on four nets |

Release 1.1 is rebuilt by `make signoff SIGNOFF_ARGS=--record` at commit
12be098, whose flow, Makefile, constraints and RTL are those of 444ebf2
and are left unchanged by later commits. Run r reused run m's stages up
to routing and run o's func ECO (b59a65b), since make found their inputs
unchanged. A fresh clone at 7c09472 rebuilt the slew round to the final
stage byte for byte (record, section 8), but no earlier stage has been
rebuilt at 444ebf2.

## Trial scripts

The scripts in `scripts/trials/` are outside the flow's build and CI. Each
was run on the build folder of the commit that the following table names,
and its record gives the inputs. None is needed by the present layout.

| Script | What it does | Run at | Record |
|---|---|---|---|
| `antenna_gds_probe.tcl` | check_antennas and the GDS antenna check on one stage database | cdee976 on run aa's routed database (7_route) | `runs/2026-12-27-aa-antenna.rst`, section 2 |
| `clean_routes_test.tcl` | the ECO's route cleanup on a database with router violations | d2946bb on run s's database (f69afee) | `runs/2026-12-25-t-release.rst`, section 6 |
| `eco_electrical_margin.tcl` | pins over slew and capacitance at ss after each electrical step, unrouted | 400ea63 (run m's func ECO database) | `runs/2026-12-24-n-closure.rst`, section 2 |
| `eco_electrical_trial.tcl` | pins over slew and capacitance on an ECO pass database, before and after upsizing | bfc068c (run k) | `runs/2026-12-23-k-release.rst`, sections 6 and 9 |
| `gds_digest.py` | digest of a GDS stream without its dates | 444ebf2 and 7c09472 (run r and its rebuild) | `runs/2026-12-24-p-slew.rst`, section 8 |
| `plant_clock_sense.tcl` | one inverting tap or copy stage made a buffer, for the sense check | a342303 (run s's tree stage) | `runs/2026-12-25-s-spines.rst`, section 2 |
| `preroute_slew.tcl` | routed pins over 0.45 ns at ss against their placement estimate | f69afee (run s) | `runs/2026-12-25-t-release.rst`, section 4 |
| `router_stop.tcl` | the slew round's first detailed route, saved and routed in a new session | d2946bb on run s's func ECO database | `runs/2026-12-25-t-release.rst`, section 8 |
| `slew_nets.tcl` | nets over the slew limit at ss with driver, loads and reach | b59a65b (run o) | `runs/2026-12-24-p-slew.rst`, section 1 |
| `spine_stage_delay.py` | modelled spine stage delay and slew at ss | no build folder (kit Liberty only) | `runs/2026-12-25-spine-trial.rst`, sections 1 to 3 |
| `spine_stages.tcl` | clock arrival at ss at every spine, tap and root stage | bfc068c (run k's tree stage) | `runs/2026-12-23-k-release.rst`, section 5 |
| `tree_picture.tcl` | flight lines of the clock trees for a picture | f69afee (run s) | `runs/2026-12-25-s-spines.rst`, section 3 |
| `worst_paths.py` | worst path of each mode, corner and check in a sign-off folder | 4f98cc3 (run w) | `runs/2026-12-26-w-trial.rst`, section 5 |

## Tools

The project needs these tools on PATH: `signoff` (the project's sign-off
command, configured in `signoff/gdr.toml`), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The
kit is sky130A under `$PDK_ROOT`, used in place. Only a sign-off run that
ends SIGNOFF PASS is signed off, and the design is signed off when such a
run of `make signoff` also passes the project's own checks.

## Building and testing

The test command is `make ci`. It runs `scripts/ci.sh`, which ends with a
line `ci: N passed, M failed`: the model checks, the unit benches,
`signoff run signoff/gdr.toml --only lock,design,bench,coverage,mutants`,
the GDS antenna check on a layout that breaks the rule and one that does
not (`tests/antenna_gds/run_cases.py`), the flow through placement,
`signoff run --early` on the placed database, the floorplan, chain, flush
and four-state checks and `make sync-random`.
`.ci/run` installs the Debian packages that the checks use (make, python3,
python3-numpy, git, coreutils) where they are missing, and calls `make ci`.
The last CI rehearsal, at commit 2c1ec1e (release 1.3) on a clean clone
with an empty HOME and no PYTHON_EXE, on an otherwise idle machine,
passed (`ci: 15 passed, 0 failed`) in about 14 minutes. Later commits
change only documents and records.

The main make targets are listed in the following table. A stage reruns
only when its inputs change, and `build/` is never committed.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `repair`, `route`, `eco`, `final` | one flow stage each, a checkpoint in `build/flow/`; `eco` holds the clock steps in func and shift, the repair rounds on extracted parasitics with the slew round and the antenna stage, `final` the fill, netlist, DEF and GDS |
| `make views`, `views-check` | hand-off views in `build/flow/views/` (LEF, Liberty and SPEF per corner, SDC per mode, netlists), read back and compared |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/gdr.toml` and `scripts/own_checks.sh` (`SIGNOFF_ARGS=--record` for a closing run) |
| `make own-checks` | chain check, flush, four-state check, clock report, macro pin report, hold report, antenna ratios on the GDS, utilization |
| `make ci`, `units`, `sync-random` | every check of a landing; the unit benches alone; the crossing and reset runs with a random synchronizer model |
