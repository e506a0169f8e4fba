# gdr: range-gated depth reconstructor

gdr is the depth block of a range-gated camera SoC. It buffers one sensor
row group of twelve gated slices in eight SRAM macros, fits each pixel's
slice profile with a Gaussian pulse in four fit lanes, removes the fitted
return, fits the residual for a second return behind fog or foliage, and
sends one 64-bit depth record per pixel to the frame-buffer DMA. It is built
in sky130 (sky130_fd_sc_hd and eight sky130_sram_2kbyte_1rw1r_32x512_8) at
an 83.3 MHz core clock, with a 60 MHz pixel clock, a 50 MHz AHB-Lite clock
and two scan modes.

![Placed layout, run 2026-12-22-e: lanes in blue and green, line-buffer read in brown, write staging in orange along the outer edges, output packer in pink, macros in grey](runs/2026-12-22-e-place.png)

The design is **not signed off**. The RTL, testbench, reference model,
constraints and flow reach a placed database on the designed floorplan,
with setup met at ss in all three modes. Scan stitching, clock trees,
routing, GDS and the whole sign-off run are the next work, so every target
that needs them is open.

## Targets

Every figure names the run that made it. The runs are recorded in
`runs/runs.rst`. The flow figures below come from run 2026-12-22-e at commit
a1949e9, and the testbench and mutant figures from commit a47c97c.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | placed setup slack +0.62 ns at ss, func, ideal clocks | run 2026-12-22-e |
| Pixel and bus clocks | 16.666 ns, 20.0 ns | +7.24 ns and +5.40 ns | run 2026-12-22-e |
| Scan modes | 40.0 ns | shift +17.36 ns, capture +14.84 ns | run 2026-12-22-e |
| Hold at ss, tt and ff | no violation, 50 ps uncertainty | ff -0.13 ns before clock trees; not yet repaired | run 2026-12-22-e, open |
| Uncertainty | setup 3% of period, hold 50 ps | in the SDC of every mode; early sign-off passes sdc | run 2026-12-22-d |
| Skew, insertion delay | 0.6 ns, 3.5 ns | stock tree trial at ss: clk_core 4.66 ns and 0.81 ns (missed), clk_pix 3.47 ns and 0.49 ns | run 2026-12-22-f, open |
| Hold buffers | under 8% of cell area | no hold repair yet | open |
| Starting utilization | 45% | 17.3% (345,130 um2 of cells in 2,000,129 um2) | run 2026-12-22-e, shortfall |
| Zone density at start | 50% or less | west 25.8%, east 25.9%, lane regions 49.5 to 50.3% | run 2026-12-22-e |
| Global route after placement | no overflow | 3,872 overflow, most of it over the macros | run 2026-12-22-e, open |
| Static IR drop | 3% per rail | not run | open |
| Scan chains | ten, within 10% | 6,699 scan flops, unstitched | run 2026-12-22-e, open |
| Cells | about 36,000 (ceiling 72,000) | 31,973 synthesized, 35,550 placed without taps, N_LANES = 4 | run 2026-12-22-e |
| Throughput | rowgroup_cycles at most 4,266 | 4,170 | testbench workload run |
| Testbench | every run passes | 12 of 12 runs pass | `signoff --only lock,design,bench` |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30) and 95% (19 of 20) | `signoff --only mutants` |
| Fit accuracy | within 1/32 slice of a floating-point fit | worst 0.0272 slice over 46,239 returns | `model/check_accuracy.py` |


## Open items

The open items are listed in `signoff/pending`. In short:

* Scan chains are not stitched, so the scan shift simulation (review
  finding R6) has not run.
* No clock tree in the flow yet. A trial with the stock tree builder (run
  2026-12-22-f) missed both limits on clk_core at ss, with the macros' clk1
  pins latest, so the clk_core trunk must be built by hand.
* No routing, GDS, IR drop, DRC or LVS yet, so hold at every corner, the
  hold-buffer budget and IR drop are not measured.
* Starting utilization is 17.3% against the 45% target. The 4:1 strip must
  hold two rows of four macros of 683 x 417 um with the bands that their
  buses need, which sets its core at 1,036 um high and 4,212 um long, while
  the standard cells of four lanes fill only 345,130 um2 of the 2,000,129
  um2 left free. A 45% start needs 766,956 um2 left free, so a core of
  about 3,132,000 um2 with the macros and keep-outs (2,365,000 um2). At 4:1
  that core is 885 um high, less than the 973 um that two macro rows with
  the first band widths need.
* The global route after placement still overflows (3,872, down from
  79,615 in run d), mostly over the macros, so review finding R9 stays
  open. The west lanes' results are not registered at each macro column
  on their way east.
* Units other than the lanes and the write staging are not held to their
  zones yet. The pixel capture sits in the west end of the center band
  instead of the west zone.


## Building and testing

The test command is `make ci` (it runs `scripts/ci.sh`, which ends with a
line `ci: N passed, M failed`). It runs the reference model's checks, the
unit benches, `signoff run signoff/gdr.toml --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database
and the floorplan check. `.ci/run` installs the Debian packages it needs and
calls it.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | One flow stage each, a checkpoint in `build/flow/` |
| `make report-modes` | Placed setup and hold slack of func, shift and capture |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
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
| `tb/` | Top-level testbench and its open items |
| `tests/` | Unit benches and generated test inputs (`tests/cases/`) |
| `model/` | Bit-exact reference model, floating-point fit and their checks |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, line buffer, fit schedule, floorplan, constraints, verification, design review |
| `runs/` | Run table and records |
| `scripts/` | CI and the project's own checks |
