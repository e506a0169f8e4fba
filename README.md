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

![Routed layout of run 2026-12-24-r, release 1.1: the eight SRAM macros centred in two rows, the four lanes east of them, the output packer and registers at the east edge](runs/2026-12-24-r-route.png)

Release 1.1 is the routed database of run 2026-12-24-r. The sign-off
command passed on it (SIGNOFF PASS, 28 checks passed), and so did its
release bars. The design is not signed off as a whole, because the
project's own clock report is open at ss, where insertion delay and skew
exceed their targets.

## Targets and results

The following table sets the specification's targets against the measured
figures. The figures come from run 2026-12-24-r, whose sign-off ran at
commit 12be098 with the flow scripts of commit 444ebf2, unless a row names
another run. Its record is `runs/2026-12-24-p-slew.rst`, sections 6 and 7.

| Target | Specification | Measured | Source, run and commit |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup +0.287 ns at ss, +2.249 tt, +3.095 ff (estimates, paths through the macros among them) | sign-off slack, r, 12be098 |
| Pixel and bus clocks | 16.666 ns, 20.0 ns | met at ss, tt and ff (slack 72 of 72 items) | sign-off slack, r, 12be098 |
| Scan modes | 40.0 ns | setup +14.491 ns at ss, hold +0.355 ss (estimate, at a macro din0 pin), +0.139 tt, +0.032 ff | sign-off slack, r, 12be098 |
| Hold in func | no violation | +0.355 ns ss (estimate, at a macro din0 pin), +0.125 tt, +0.035 ff; hold at the macro inputs was checked with the block's 50 ps only | sign-off slack, r, 12be098 |
| Port budgets and port skew | the specification's budgets | met in every mode and corner; least margins DMA input setup 0.281 ns, DMA output hold 0.102 ns, AHB input hold 0.035 ns; port skew at ss clk_core 0.186 ns, clk_pix 0.250, hclk 0.012 | sign-off slack and clocks, views check, r, 12be098 |
| Clock slew, uncertainty | 150 ps; setup 3% of the period, hold 50 ps | 124 ps (clocks 21 of 21 items); sdc 32 of 32 items. Run w: 202 ps at tt at nine registers of one leaf (clocks 18 of 21), the leaf repair of 72f0390 not yet signed off | sign-off, r, 12be098; sign-off timing group, w, 4f98cc3 |
| Skew | 0.6 ns in each domain | release 1.1: clk_core 0.763 ns ss, 0.379 tt, 0.258 ff; clk_pix 0.803, 0.436, 0.300; hclk 0.024; clk_scan in shift 1.620 ss, 0.881 tt, 0.578 ff; open at ss (and tt for clk_scan). Run w (trial, inverter spines, not signed off): clk_core 0.335 ns ss, 0.204 tt, 0.150 ff; clk_pix 0.217, 0.135, 0.090; hclk 0.026; clk_scan in shift and capture 0.392, 0.259, 0.192 | own clock report on the view SPEF: r, 12be098; w, 4f98cc3 on run s's func ECO database |
| Insertion delay | 3.5 ns on clk_core and clk_pix | release 1.1: at ss clk_core 3.321 to 4.084 ns, clk_pix 3.303 to 4.106 ns; tt within 2.30 ns, ff within 1.55 ns; open at ss. Run w: at ss clk_core 2.958 to 3.293 ns, clk_pix 2.921 to 3.138 ns; tt within 1.88 ns, ff within 1.29 ns | as for skew |
| Hold buffers | under 8% of cell area | 197 buffers, 1,933.1 um2, 0.357% | own hold report, r, 12be098 |
| Starting utilization | 45% (44 to 46%) | 44.94% | own utilization check, r, 12be098 (run m's floorplan) |
| Die area | 5,950,000 to 6,250,000 um2 | 6,100,233 um2 (4,939.94 x 1,234.88 um) | sign-off goals, r, 12be098 |
| Routing | no overflow, violation, open or short | global route 0 overflow (12.01% of capacity); router 0; routing 6 of 6, antenna 1 of 1 | global route of run m, 400ea63 (run r keeps its routing); sign-off, r, 12be098 |
| DRC, LVS | clean | drc 3 of 3 with no marker; lvs 10 of 10 | sign-off, r, 12be098 |
| Electrical | slew, capacitance, fanout | no pin over a limit in any mode or corner (28 of 28 items) | sign-off, r, 12be098 |
| Static IR drop | 3% per rail | 0.547% (9.85 mV) on VDD, 0.536% on VSS, at 131.69 mW (estimate: macro power from the typical view) | sign-off ir and power, r, 12be098 |
| Scan chains, four-state | ten chains within 10%; no unknown control output after reset | chain check passes on the final database, flush and four-state check on the final netlist | own checks, r, 12be098 |
| Cells | about 36,000 (ceiling 72,000) | 31,973 synthesized; size 2 of 2 | sign-off, r, 12be098 |
| Throughput | rowgroup_cycles at most 4,266 | 4,170 | sign-off bench, r, 12be098 |
| Testbench | every run passes | bench 18 of 18, gatesim 24 of 24; 35 of 35 runs with the random synchronizer model | sign-off, r, 12be098; `make sync-random` in the CI rehearsal at 8d7e449 |
| Coverage | 90% of lines and branches | 100% of 1,432 lines and 909 branches | sign-off coverage, r, 12be098 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 in control (survivor 94 kept with its reason) | sign-off mutants, r, 12be098 |
| Fit accuracy | within 1/32 slice of a floating-point fit | worst 0.0272 slice over 46,239 returns | `python3 model/check_accuracy.py` at 31e41a1 |

## Closed and open

Release 1.1 (run r) passes every check of the sign-off command. Of the
project's own checks on it five pass, and the clock report is open at ss,
where insertion delay and skew exceed their targets (listed in
`signoff/pending` with the table's figures); tt and ff meet both targets
on clk_core and clk_pix. Release 1.1 is a layout of the RTL before commit
4a7e9bd, so it still loses a frame whose first row group is cut before its
second beat after a reset. Release 1.2 changes the following, up to
commit 4a7272b:

* the line-buffer writer keeps a lost frame start while it waits for a
  frame after a reset (4a7e9bd); the protocol run of the testbench checks
  it after rst_pix_n and after rst_core_n (891d291);
* hold at the macro inputs carries 0.150 ns of clock uncertainty, 0.100 ns
  above the rest, because the macro has a typical view only (e3f7b6b; the
  pins' setup figure is 0.600 ns in func from 963fad7), and the macro pin
  report gives setup and hold at every macro input in each mode and
  corner (92d21aa);
* signal pins are held to met3 (PIN_LAYERS);
* each pass of the slew round repairs setup as well (4a7272b);
* the clock trees are built on spines of clkinv_16 repeaters and balanced
  on the routed extraction, which met every clock target at ss, tt and ff
  in the trial runs s and w (`runs/2026-12-26-w-trial.rst`).

Run y builds release 1.2 from synthesis on a clean clone of e3f7b6b
(`runs/2026-12-26-y-release.rst`). Its slew round lost setup at ss on the
DMA input budget path (-0.053 ns), so the slew round now repairs setup in
each pass (4a7272b), and run y was built again from its func round's
database at that commit: the slew round ended with setup +0.042 ns at ss,
hold +0.049 ns at ff, no pin over slew and router 0. Its later stages and
sign-off are not finished, and release 1.1 stays the signed-off release
until they are.

Every figure on a path through a macro rests on the macro's typical-only
view and is an estimate (integration notes, section 5). In the table above
these are the setup and hold slacks of the core clock, the scan modes and
func, and the power behind the IR drop. The port budgets run between ports
and flops and do not pass through a macro.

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
| 1.2 | y: stages to the func round at e3f7b6b, slew round onward at 4a7272b | being built; earlier builds t (8c3db8b), u (d2946bb), v (4f98cc3) and x (265cc4d) did not finish (`runs/runs.rst`) | inverter clock spines and the clock steps; lost frame start after a reset kept; 0.150 ns hold uncertainty at the macro inputs; pins on met3; setup repair in the slew round |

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
the flow through placement, `signoff run --early` on the placed database,
the floorplan, chain, flush and four-state checks and `make sync-random`.
`.ci/run` installs the Debian packages that the checks use (make, python3,
python3-numpy, git, coreutils) where they are missing, and calls `make ci`.
The last CI rehearsal, at commit cc82f76 on a clean clone with an empty
HOME, at low priority beside a 12-thread and a 4-thread flow run, passed
(`ci: 13 passed, 0 failed`) in about 20 minutes. Later commits change
only documents and records.

The main make targets are listed in the following table. A stage reruns
only when its inputs change, and `build/` is never committed.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`, `repair`, `route`, `eco`, `final` | one flow stage each, a checkpoint in `build/flow/`; `eco` holds the clock steps in func and shift and the repair rounds on extracted parasitics with the slew round, `final` the fill, netlist, DEF and GDS |
| `make views`, `views-check` | hand-off views in `build/flow/views/` (LEF, Liberty and SPEF per corner, SDC per mode, netlists), read back and compared |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/gdr.toml` and `scripts/own_checks.sh` (`SIGNOFF_ARGS=--record` for a closing run) |
| `make own-checks` | chain check, flush, four-state check, clock report, hold report, utilization |
| `make ci`, `units`, `sync-random` | every check of a landing; the unit benches alone; the crossing and reset runs with a random synchronizer model |
