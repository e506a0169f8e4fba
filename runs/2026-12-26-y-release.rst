==============================================================
 2026-12-26-y-release.rst | run y, release 1.2 build
==============================================================

1 Build
=======

Run y builds release 1.2 from synthesis with `make signoff
SIGNOFF_ARGS=--record THREADS=12` on a clean clone of commit e3f7b6b
beside the locked limits, with its build folder linked to an empty folder
under /var/cache. No stage was taken from another run. Against release
1.1 the build has three changes of RTL, constraints and settings:

* the line-buffer writer counts a row group that carries the frame start
  and is lost before it takes a bank as lost while it waits for a frame
  after a reset, owes its frame-start and dropped flags to the next done,
  and ends the wait (4a7e9bd);
* the macro clock pins carry 0.150 ns of hold uncertainty, 0.100 ns above
  the rest, and repeat their clock's setup uncertainty (e3f7b6b);
* PIN_LAYERS is met3.

It also has every flow change since release 1.1: spines of clkinv_16
repeaters, the clock steps in func and shift, the route cleanup and the
new-session route after a router stop, and the clock-leaf driver copies of
the slew round.

2 Stages
========

The stage times at 12 threads and the main figures of each stage are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Stage
     - Time (s)
     - Figures
   * - synth
     - 35
     - 31,990 cells and 8 macros (release 1.1: 31,973)
   * - floorplan
     - 10
     - die 4,939.94 x 1,234.88 um, 44.93% starting utilization
   * - place
     - 330
     - 39,126 cells without taps
   * - cts
     - 154
     -
   * - repair func, shift, capture
     - 71, 59, 43
     - func: 129 hold buffers; setup at ss on estimates -0.06 ns on clk_core
   * - route
     - 1,636
     - global route 0 overflow (12.20% of capacity), setup WNS -0.133 ns at
       ss and hold WNS -0.020 ns at ff on the global route, 2,042 diodes,
       router 0 violations, 0 unrouted nets
   * - clock step in func, in shift
     - 988, 781
     - func: latest sink below each head at ss spread 0.539 -> 0.214 ns on
       clk_core and 0.630 -> 0.216 ns on clk_pix in three passes (58 delay
       stages changed), 133 nets routed again, router 0; shift: 12 nets
       routed again, router 0
   * - func ECO round
     - 4,718
     - three passes, router 0; 21 nets over the antenna rules after it
       (diodes in the final stage)

The worst slack of each ECO round on its own extraction is listed in the
following table (ns).

===========================  ========  ========  ========  =======  =======  =======
Round                        setup ss  setup tt  setup ff  hold ss  hold tt  hold ff
===========================  ========  ========  ========  =======  =======  =======
clock step in func, before   +0.120    +2.207    +3.045    -0.002   +0.143   +0.045
clock step in func, after    -0.095    +2.087    +2.963    -0.212   +0.154   +0.031
clock step in shift, before  +15.629   +17.225   +17.841   +0.346   +0.146   +0.063
clock step in shift, after   +16.008   +17.437   +17.865   +0.466   +0.149   +0.036
func round, after            +0.095    +2.133    +3.007    +0.414   +0.160   +0.054
===========================  ========  ========  ========  =======  =======  =======

The clock step in func leaves hold at ss negative on 28 pixel-port inputs
(pix_slice and pix_data, -0.212 ns), whose capture registers' clock the
step delays. The func round repairs them with 28 hold buffers.

3 Slew round
============

The slew round of e3f7b6b took pins over slew at ss from 117 to 22, 49
and 0 in three passes and routed each pass without a router stop
(2,388 s in four passes, the fourth for antennas, two clock-leaf drivers copied, no clock net over 0.150 ns at tt
after pass 1). Setup at ss fell from +0.094 to -0.047 ns in pass 1 and to
-0.053 ns after pass 3, and the round has no setup repair, so the loss
would have reached sign-off. The path is the DMA input budget (dma_ready
to u_out_pack.dma_data[0]_reg, input delay 7.2 ns after the mean clock
arrival), whose capture clock arrives 0.436 ns before the mean. The
pass added a buf_8 (eco_slew_8199) into the dma_ready tree ahead of its
chain of clkbuf_4 wire buffers:

::

   10.508 v dma_ready (in)
   11.597 v u_out_pack._41349_/Y (sky130_fd_sc_hd__nor2_8)
   11.884 v eco_slew_8199/X (sky130_fd_sc_hd__buf_8)
   13.344 v wire2949/X (sky130_fd_sc_hd__clkbuf_4)
   13.829 v u_out_pack.dma_data[0]_reg/D (sky130_fd_sc_hd__sdfrtp_2)
   13.785   data required time
   -0.044   slack (VIOLATED)

Commit 4a7272b makes each pass of the slew round repair setup ahead of
hold (the func round's repair_setup) and continues the round while setup
at ss is negative, up to six passes. The shift round of e3f7b6b was
stopped, and the slew round and every later stage were built again at
4a7272b from the func round's database (`make -o
build/flow/7_1_eco_func.odb signoff SIGNOFF_ARGS=--record`), with the
constraints of 963fad7 (0.600 ns setup uncertainty at the macro clock
pins in func, where the stages before the slew round had 0.500 and
0.360 ns).

The slew round at 4a7272b followed the first to pass 1 (setup -0.047 ns
at ss, 22 pins over slew). Pass 2 repaired the two setup endpoints and
took setup to +0.043 ns, and pass 3 left no pin over slew. Passes 4 to 6
ran for one net that the antenna check still reports after its diodes.
The round ended with setup +0.042 ns at ss and hold +0.049 ns at ff on
its own extraction, no pin over slew or capacitance at ss, no clock net
over 0.150 ns at tt (two leaf drivers copied), 626 buffers, 205 drivers
upsized, 40 diodes, 1,660 nets routed again and router 0, in 2,403 s with
no router stop.
