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
