==============================================================
 floorplan.rst | gdr outline, macros, zones, grid and pins
==============================================================

1 Outline
=========

The gdr block is a strip with an aspect ratio of 4:1, long axis east-west.
Its height is set by two rows of four line-buffer macros
(sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 um by 416.54 um) and the bands
around them, and its width follows from the aspect ratio. The floorplan
script reads the macro size from the macro's LEF master and the band widths
from the flow settings, and computes the outline in the following order.

1. The core starts 10.12 um (22 sites) from the west die edge and 10.88 um
   (4 rows) from the south die edge, and ends as far from the north and east
   edges.
2. The south macro row stands one outer channel above the core edge. The top
   edge of every macro is then raised to the next height that lies 0.8 um
   above a multiple of 6.9 um, where the macro's top pins meet free tracks.
3. The north macro row stands one center band above the south row, with the
   same rule for its top edge.
4. The core ends one outer channel above the north row, rounded up to whole
   rows of 2.72 um.
5. The die width is four times the die height, rounded to the 0.46 um site.
6. The two zones take the width that the macro block leaves, each in
   proportion to its standard-cell area, so both start at the same density.
   If a zone would exceed 50% density, the bands grow in steps of 6.9 um and
   the outline is computed again. With the present netlist no step is needed.

The first widths and the resulting figures of the run recorded in section 9
are given in the following table.

==========================  =============  ====================================
Item                        Setting        Result
==========================  =============  ====================================
Outer channel               30.0 um        35.68 um south, 30.38 um north
Center band                 130.0 um       135.46 um
Vertical channel            60.0 um        60.26 um (site pitch)
Keep-out around a macro     5.0 um         rows cut and hard blockage
South row, bottom and top                  46.56 um and 463.10 um
North row, bottom and top                  598.56 um and 1,015.10 um
Core                                       4,212.22 um by 1,036.32 um
Die                                        4,232.46 um by 1,058.08 um
West zone                                  542.40 um wide
East zone                                  746.64 um wide
==========================  =============  ====================================

2 Band widths
=============

The macros obstruct met1 to met4 over their whole area, and signals may use
only met1 to met4, so every wire between the macros runs in a band. The band
widths are set from the nets that cross them, counted in the RTL, against the
tracks that global routing leaves after its capacity adjustment (met1 0.6,
met2 0.45, met3 0.2, met4 0.15 held back). Horizontal bands get about 2.35
usable tracks per micron (met3 at 0.68 um and met1 at 0.34 um), and vertical
channels about 2.1 (met2 at 0.46 um and met4 at 0.92 um, less the met4
straps).

The nets at the busiest cut of each band are listed in the following table.

==================  ============================================  ======  ========  =========
Band                Nets crossing                                 Nets    Needed    Set
==================  ============================================  ======  ========  =========
Center band         read request bus 14, collection bus 33,       279     119 um    130 um
                    issue to the west lanes 46, results of the
                    west lanes 130, write bus 46, crossings 10
Vertical channel    write bus to the outer row 46, port-0         about   about     60 um
                    controls 10, port-1 addresses and select 20   80      38 um
                    and met4 straps
Outer channel       write staging registers (3 rows) and their    42      18 um     30 um
                    pins
==================  ============================================  ======  ========  =========

The first placement used the plan's first widths (center band 60 um,
vertical channels 45 um). Its global route overflowed by 79,799 GCell edges,
most of them over the macros, where the router had pushed the routes that
found no room in the bands (section 9). The results of the west lanes are
the largest item in the center band, since the packer merges the lane results
only in the east zone. Merging the west lanes' results in the west zone
would halve that item.

3 Zones and lane regions
========================

The west zone holds pixel capture, the head of the write bus and lanes 0 to
ceil(N_LANES/2)-1. The east zone holds the other lanes, the output packer,
the registers, the read issue logic and the test logic, next to their pins.
Each lane has an exclusive placement region against the macro side of its
zone, one south and one north of the center band's mouth, which stays open
for the read collection bus and the results. A region is sized for 50%
density of its lane's cells, and its edges lie on row edges.

The write staging registers of each macro (32 data, 9 address and the
enable) are placed by the floorplan script in the outer channel under the pins
that they drive, in pin order, and held fixed. Left to the placer they stood
in the center band, and their nets crossed the macros.

Soft blockages of 15 um cover both ends of every vertical channel, so that
logic does not fill the channel mouths.

4 Macros
========

Stripes 0 to 3 stand west to east in the south row in orientation R0, and
stripes 4 to 7 in the north row in orientation MX, each above the stripe of
the south row with the same column. Port 0's data pins (din0, wmask0) then
face the outer channels and port 1's data pins (dout1, clk1) the center band.
The script finds each macro by its master and by its instance name
stripe[k].u_sram.u_macro, and places it FIRM.

5 Pins
======

Signal pins are on met3 on the west and east edges only, at a pitch of four
met3 tracks, in groups centred at a fraction of the die height. The north and
south edges have no pins. The groups are listed in the following table.

===========  ==========  =============================================================
Edge         Centre      Ports, south to north
===========  ==========  =============================================================
West         0.50        pix_sof, pix_sor, pix_slice, pix_data, pix_valid, clk_pix,
                         rst_pix_n
East         0.50        dma_data, dma_valid, dma_ready, clk_core, rst_core_n
East         0.78        hclk, hresetn, ahb_hsel, ahb_hwrite, ahb_hready,
                         ahb_hreadyout, ahb_hresp, ahb_irq, ahb_htrans, ahb_hsize,
                         ahb_haddr, ahb_hwdata, ahb_hrdata
East         0.22        clk_scan, scan_mode, scan_en, scan_in, scan_out
===========  ==========  =============================================================

Each functional clock enters through its clock mux, which the floorplan
places FIRM in the first free site beside the clock's port: u_clk_pix_mux
at the west edge, u_clk_core_mux and u_hclk_mux at the east edge. Left to
the placer and the stock tree builder, the muxes sat in the middle of the
strip and each clock port drove 2 mm of wire (0.63 ns at ss).

6 Clock trees
=============

clk_core and clk_pix reach from one end of the strip to the other, so each
gets a spine of clkbuf_16 along the middle of the center band, from its
mux to the far end, with a spine buffer at least every 2,000 um. The sinks
of each domain are binned by 500 um of x, by row zone (south channel and
macro row, center band, north row and channel) and by kind (register or
macro clock pin), and each bin gets a tap buffer on the spine. The lane
clock gates hang on the spine directly, one stage ahead of the taps,
since a gate is itself a stage. The tree builder then makes only the local
tree below each tap and each gate. clk_scan gets a spine of its own from
its east port to the three clock muxes, which hang on it directly. hclk
stays within the east zone and gets a stock tree below its mux.

Balancing is measured, not estimated. At ss with placement parasitics,
the latest register or macro clock pin below each tap or gate is found,
and delay stages (clkbuf_16, about 0.22 ns each) are put ahead of each
head until its latest sink is within a stage of the domain's latest head.
A stage is added only where it overshoots by less than a tenth of a stage,
so padding never raises the insertion delay. Two passes are made. In
shift mode the same is done for clk_scan at the three muxes, which brings
the three domains to one insertion delay in the scan modes. The figures
of run g before routing are listed in the following table, from
scripts/clock_report.tcl with nominal arrivals at ss.

==========  ===========  ===============  ===========  =================
Clock       Sinks        Insertion (ns)   Skew (ns)    Delay stages
==========  ===========  ===============  ===========  =================
clk_core    5,867        3.133 to 3.361   0.228        153
clk_pix     706          3.069 to 3.253   0.184        79
clk_scan    6,715        not judged       0.243        18
hclk        142          not judged       0.016        none
==========  ===========  ===============  ===========  =================

7 Power grid
============

The grid has met1 rails under the rows, met4 straps upright and met5 straps
along the strip. The met5 straps cross the macros and join the macros'
upright met4 vccd1 and vssd1 pins by vias. The block's supply pins are the
ends of the met5 straps at the west and east die edges, 3.2 um long, where
the surrounding grid feeds them. The grid is given in the following table.

=======  ===========  ========  =========  ======================================
Layer    Direction    Width     Pitch      Connects
=======  ===========  ========  =========  ======================================
met1     horizontal   0.48 um   2.72 um    cell rails, follows the rows
met4     vertical     1.6 um    55.2 um    met1 rails to met5, not over the macros
met5     horizontal   3.2 um    27.2 um    met4 straps and the macro pins
=======  ===========  ========  =========  ======================================

The drop along the strip was estimated by hand as follows, with every met5
strap fed at both ends. A strap of 3.2 um at 0.0285 ohm per square has
37.7 ohm over the 4,232 um of the strip, and the 38 straps of a net in
parallel have 0.99 ohm. With 120 mW (40 mW in the macros) drawn evenly along
the strip, 67 mA, the drop at the middle is 67 mA x 0.99 ohm / 8, about
8 mV or 0.5% of 1.8 V on each rail, before the drop in met4 and the rails.
This estimate has not been compared with an analysis run.

check_power_grid finds every shape of VDD and VSS connected after placement.
pdngen reports 51 places where a met5 strap overlaps the end of a met4 strap
by less than a via (PDN-0110), at the keep-out edges, and puts no via there.

8 Taps and scan
===============

Taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 14 um in every row, with
the rows cut 5 um around each macro. The outer channels are over 30 um deep,
so no row beside a macro is shorter than 14 um.

Every flip-flop is replaced by its scan twin after the power grid is built
(dfxtp by sdfxtp, dfrtp by sdfrtp, edfxtp by sedfxtp and so on). The script
rebuilds each flop on its twin with the same name, nets, placement and
region, ties SCE to scan_en and, until the chains are stitched, ties SCD to
the flop's own Q. The flops per clock domain, traced through the clock gates
to the domain's clock mux, are listed in the following table.

=========  =======  =============================
Domain     Flops    Chains at 670 flops a chain
=========  =======  =============================
clk_core   5,859    8.75
clk_pix    698      1.04
hclk       142      0.21
=========  =======  =============================

The chains are stitched after global placement. The clk_pix flops make
one chain of their own (698 flops), the hclk flops share a chain with 525
clk_core flops, and the other eight chains hold clk_core flops only, so
the one change of clock tree inside a chain is from clk_core to hclk, in
chain 1. A lockup latch (sky130_fd_sc_hd__dlxtn_1) stands there, clocked
by the inverse of the last clk_core flop's clock, so that the first hclk
flop gets half a clk_scan cycle of hold margin whatever the skew between
the two trees. Each chain is a band of the strip by height, runs west
from its scan_in port on the east edge and returns to its scan_out port
there. The two stages of each synchronizer stay adjacent in their chain,
first stage then second, so that a first stage drives nothing but its
second stage. Link buffers follow the write staging flops whose next flop
lies more than 20 um away, since those flops are held FIRM at the macro
pins and could not be upsized in place. The chains of run g are listed in
the following table.

=======  =====  =======  ============  ============
Chain    Flops  Lockups  Domains       Link wire
=======  =====  =======  ============  ============
0        667    0        clk_core      20,093 um
1        667    1        clk_core,     14,817 um
                         hclk
2        666    0        clk_core      13,237 um
3        667    0        clk_core      12,273 um
4        698    0        clk_pix       23,719 um
5        667    0        clk_core      10,367 um
6        667    0        clk_core      10,942 um
7        666    0        clk_core      14,032 um
8        667    0        clk_core      15,041 um
9        667    0        clk_core      21,165 um
=======  =====  =======  ============  ============

The longest chain is 4.2% above the mean of 669.9 flops, within the 10%
that the specification allows. scripts/check_chains.tcl traces every
chain in a database through the lockups and any buffers or inverter pairs
and checks these rules, and scripts/scan_flush.sh shifts a numbered
marker through every chain of a netlist in Icarus with the resets held
inactive and checks that each arrives after exactly the chain's length.
Both pass on the placed design of run g, and both were seen to fail on a
cut link, on links swapped within and between chains, on a bypassed
lockup and on a flop moved between a synchronizer's two stages.

9 Checks
========

scripts/check_floorplan.tcl reads the placed database and flow/config.mk and
checks the starting utilization against its target, the macros' orientation,
rows, band widths and top-edge heights, standard cells clear of the
keep-outs, pins on the west and east edges on the allowed layers, the
signal and grid layers, that every flop is a scan flop and that every
chain starts at its scan_in port. An item that is not met yet (the
utilization) passes only while the open list signoff/pending names it,
under the key floorplan_utilization, and otherwise fails.

The check was seen to fail on a settings file with ORIENT_NORTH = R0, which
the placed macros contradict:

::

   FAIL  macros                 stripe 4 is MX, not R0; stripe 5 is MX, not R0; stripe 6 is MX, not R0; stripe 7 is MX, not R0
   CHECK FLOORPLAN FAIL (1)

The placement stage fails when reading the SDC gives a warning, which is how
a constraint that matches nothing shows, and when check_setup reports an
unconstrained endpoint. It was seen to fail on a copy of the func SDC with
one false path to a pin that does not exist:

::

   [WARNING STA-0363] pin 'no_such_instance/D' not found.
   Error: place.tcl, 251 reading build/demo_bad_sdc/bad.sdc gave 2 warnings

The unconstrained-endpoint, illegal-macro and supply conditions were not
given a bad input yet.

10 Runs
=======

The runs that decided the floorplan are listed in the following table. Both
used the same netlist (33,193 cells before scan and repair, N_LANES = 4),
ideal clocks, the func constraints and placement parasitics. Slack is
reported at ss_100C_1v60 for setup and ff_n40C_1v95 for hold. The SRAM
timing rests on its typical-only view, so macro-pin figures are estimates.

=================================  ===================  ===================
Figure                             First widths         Present widths
=================================  ===================  ===================
Center band, vertical channel      66.46 um, 45.08 um   135.46 um, 60.26 um
Die (um)                           3,949.56 x 987.36    4,232.46 x 1,058.08
Starting utilization (target 45%)  24.2%                17.3%
West and east zone density         34.6%, 34.5%         25.8%, 25.9%
Lane region density                49.2 to 50.0%        49.5 to 50.3%
Write staging registers            placer, center band  script, outer channel
Cells after repair, without taps   35,384               35,550
Setup WNS and TNS at ss            +0.403 ns, 0 ns      +0.621 ns, 0 ns
Hold WNS at ff, ideal clocks       -0.059 ns            -0.375 ns (hresetn)
Global-route overflow              79,799               3,872
Stage time, 8 threads              not kept             955 s (probe 600 s)
=================================  ===================  ===================

The setup figure of both runs is set by one path: dma_ready arrives 7.2 ns
after clk_core and reaches the load enable of the 64 flops of
u_out_pack.dma_data through eight cells, most of them repair buffers on the
enable's fanout. The hold figure of the present run is the removal check of
hresetn at u_regs.write_phase_reg, with the port's input delay and no clock
tree. Both are information at this stage.

Of the 3,872 remaining overflow, about 2,900 lie over the macros and 700 in
the center band. The nets named most often are repair buffers of long nets,
result_record of the west lanes, issue_word and issue_flags to the west
lanes and the write bus (u_lb_write.bus_data). The next steps are to merge
the west lanes' results before they cross, and to widen the center band only
if that does not suffice.

The starting utilization misses its 45% target, and no 4:1 outline can meet
it. The macros and their keep-outs take 2.37 mm2, and the macro rows with
their bands fix the die height near 1 mm, so the 4:1 width leaves over
1.4 mm2 of free core for 0.35 mm2 of cells. With the first widths the free
core was 1.43 mm2, and the zones stood at 35% density.
