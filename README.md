# gdr: range-gated depth reconstructor

gdr is the depth block of a range-gated camera SoC. It buffers one sensor
row group of twelve gated slices in eight SRAM macros, fits each pixel's
slice profile with a Gaussian pulse in four fit lanes, removes the fitted
return, fits the residual for a second return behind fog or foliage, and
sends one 64-bit depth record per pixel to the frame-buffer DMA. It is built
in sky130 (sky130_fd_sc_hd and eight sky130_sram_2kbyte_1rw1r_32x512_8) at
an 83.3 MHz core clock, with a 60 MHz pixel clock, a 50 MHz AHB-Lite clock
and two scan modes.

![Routed layout, run 2026-12-23-g: the eight SRAM macros in two rows along the strip, the lanes at both ends, the center band between the rows](runs/2026-12-23-g-route.png)

The design is **not signed off**. The RTL is frozen at commit 38138c0
(section "RTL freeze" below). The flow takes it through scan stitching,
clock spines, timing repair in every mode, routing with no global-route
overflow and no router violation, fill and GDS (run 2026-12-23-g). The
whole sign-off run on that GDS ended SIGNOFF FAIL, with antenna, drc,
slack, clocks, electrical and record failing. A second whole run with
`--record` wrote `runs/signoff.csv` and failed only on record, because the
open list still held a row for it; every other failure is on the open
list. The runs are recorded in `runs/2026-12-23-g-signoff.rst`, and their
misses are the next work.

## Targets

Every figure names the run that made it. The runs are recorded in
`runs/runs.rst`. Flow and sign-off figures come from run 2026-12-23-g,
built with the scripts of commit 8297218 and signed off with the
configuration of commit e04ab1b (`signoff run signoff/gdr.toml`, verdict
SIGNOFF FAIL, 24 checks passed). The testbench, coverage and mutant
figures come from the same sign-off run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 83.3 MHz (12.0 ns) | setup -1.908 ns at ss (dma_ready input budget), 71 of 18,907 endpoints; +0.14 ns before routing | sign-off, run g, open |
| Pixel and bus clocks | 16.666 ns, 20.0 ns | met at ss | sign-off, run g |
| Scan modes | 40.0 ns | setup met; hold -3.024 ns at ss between domains on clk_scan | sign-off, run g, open |
| Hold at ss, tt and ff | no violation, 50 ps uncertainty | func: -0.30 ns ss, -0.32 ns tt, -0.18 ns ff; shift and capture -3.02 ns ss | sign-off, run g, open |
| Uncertainty | setup 3% of period, hold 50 ps | sign-off sdc passes in every mode | sign-off, run g |
| Skew | 0.6 ns in each domain | extracted at ss: clk_core 1.756 ns, clk_pix 2.052 ns, hclk 0.035 ns, clk_scan 4.281 ns (0.228, 0.184, 0.016, 0.243 ns on placement parasitics) | own clock report, run g, open |
| Insertion delay | 3.5 ns on clk_core and clk_pix | extracted at ss: clk_core 3.924 to 5.680 ns, clk_pix 3.995 to 6.047 ns | own clock report, run g, open |
| Hold buffers | under 8% of cell area | 75 buffers, 713 um2, 0.15% (5 crossing, 70 functional) | own hold report, run g |
| Starting utilization | 45% | 17.3% (345,130 um2 of cells in 2,000,129 um2) | run g, shortfall |
| Global route | no overflow | 0 (met1 0.3, met2 0.35, met3 0.05, met4 0.1 held back) | run g |
| Routing | no violation, no open or short | router 0; sign-off routing passes; 68 nets over the antenna rule | sign-off, run g, open |
| DRC, LVS | clean | DRC 23 npc.2 markers at conb_1 cells; LVS passes | sign-off, run g, open |
| Static IR drop | 3% per rail | 0.47% (8.5 mV) per rail at 127.7 mW, fed at the met5 strap ends | sign-off, run g |
| Scan chains | ten, within 10% | ten chains of 666 to 698 flops (4.2%), one lockup latch; chain check and flush pass on the final netlist | own checks, run g |
| Cells | about 36,000 (ceiling 72,000) | 31,973 synthesized, 41,784 placed without tap, fill and decap | sign-off, run g |
| Throughput | rowgroup_cycles at most 4,266 | 4,170 | sign-off bench, run g |
| Testbench | every run passes | 12 of 12 runs on RTL; gatesim passes on both netlists | sign-off, run g |
| Coverage | 90% of lines and branches | 100% of 1,432 lines and 909 branches | sign-off, run g |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30) and 95% (19 of 20) | sign-off, run g |
| Four-state check | no unknown control output after reset | passes on the synthesized and the final netlist | own checks, run g |
| Fit accuracy | within 1/32 slice of a floating-point fit | worst 0.0272 slice over 46,239 returns | `model/check_accuracy.py` |

## Open items

The open items are listed in `signoff/pending`. In short:

* The clock trees were balanced on placement parasitics, which put the
  latest clk_core sink at 3.36 ns at ss. Extracted, the sinks reach 5.68
  ns, skew and port skew miss in every fast domain, and the setup, hold
  and port-skew misses of the sign-off run follow from it (run record,
  section 7).
* scan_en's trunk is unbuffered (24 ns slew at ss), the clock spines
  overload their buffers, and the SRAM read outputs drive long wires.
* 68 nets break the antenna rule and 23 npc.2 markers stand at conb_1
  cells.
* Starting utilization is 17.3% against the 45% target. The 4:1 strip must
  hold two rows of four macros of 683 x 417 um with the bands that their
  buses need, which sets its core at 1,036 um high and 4,212 um long, while
  the standard cells of four lanes fill only 345,130 um2 of the 2,000,129
  um2 left free. A 45% start needs 766,956 um2 left free, so a core of
  about 3,132,000 um2 with the macros and keep-outs (2,365,000 um2). At 4:1
  that core is 885 um high, less than the 973 um that two macro rows with
  the first band widths need.
* The west lanes' results are not registered at each macro column on
  their way east. Global routing met no overflow only with less capacity
  held back on met1 and met3 than the probe uses.

## RTL freeze

The RTL (`rtl/`) is frozen at commit 38138c0, the last commit that changed
it. Coverage has been part of `make ci` since the freeze. Later changes to
the design are made as ECOs on the routed database.

## Building and testing

The test command is `make ci` (it runs `scripts/ci.sh`, which ends with a
line `ci: N passed, M failed`). It runs the reference model's checks, the
unit benches, `signoff run signoff/gdr.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the
scan stitching, `signoff run --early` on the placed database, the
floorplan check, the chain check, the scan flush on the placed netlist and
the four-state check on the synthesized netlist. `.ci/run` installs the
Debian packages it needs and calls it.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | One flow stage each, a checkpoint in `build/flow/` |
| `make cts`, `repair` | Clock spines and local trees; timing repair in func, shift and capture |
| `make route`, `final` | Global and detailed routing with antenna repair; fill, netlist, DEF, GDS |
| `make views` | Hand-off views in `build/flow/views/`: abstract LEF, Liberty and SPEF per corner, SDC per mode |
| `make signoff` | Everything above from a clean checkout, then `signoff run signoff/gdr.toml` and `scripts/own_checks.sh` |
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
| `scripts/` | CI and the project's own checks |
