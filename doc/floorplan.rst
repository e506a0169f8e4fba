==============================================================
 floorplan.rst | gdr outline, macros, zones, grid and pins
==============================================================

1 Outline
=========

The gdr block is a strip with an aspect ratio of 4:1, long axis east-west,
around two rows of four line-buffer macros
(sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 um by 416.54 um). The core is
sized for a starting utilization of 45%, counted as the floorplan tool and
the sign-off command count utilization: the area of the synthesized
standard cells, the taps and the macros, divided by the core area, at the
floorplan stage before scan, tree and repair cells are added.

With the frozen netlist the cells take 345,130 um2 and the eight macros
2,276,308 um2. The taps take about 1.7% of the area outside the macros and
their keep-outs, so 45% asks for a core of about 5.97 million um2. Around
that core a 4:1 die with the core margins is about 4,940 um by 1,235 um,
and the sign-off goal holds the die area between 5.95 and 6.25 million
um2, which is 46% to 44% at the start. The floorplan script reads the cell
area from the netlist, the macro size from the macro's LEF master and the
band widths from the flow settings, and computes the outline in the
following order.

1. The core area is the area of the cells, the taps and the macros divided
   by the target (UTILIZATION_TARGET), with no taps in the first round.
2. The core starts 10.12 um (22 sites) from the west die edge and 10.88 um
   (4 rows) from the south die edge, and ends as far from the north and
   east edges. Its height follows from the core area and a die four times
   as wide as high, rounded to whole rows of 2.72 um, and the die width is
   four times the die height, rounded up to the 0.46 um site.
3. The two macro rows stand one center band apart, and the outer channels
   share the height that is left. The top edge of every macro is raised to
   the next height that lies 0.8 um above a multiple of 6.9 um, where the
   macro's top pins meet free tracks.
4. The macro block is centred in the core, to the site.
5. The taps are inserted and counted, and the outline is computed again
   with their area until neither the tap area nor the core area changes by
   more than 0.2% and 0.1% of the core. The script stops with an error if
   the result lies more than half a point from the target.

The floorplan of run h took three rounds: 45.92% with 46,598 taps on the
first outline, then 44.94% with 48,482 taps on the second, which the third
round kept. The area count of run h is given in the following table.

=====================================  =============  ===========
Item                                   Area (um2)     Count
=====================================  =============  ===========
Standard cells                         345,130        31,973
Taps (tapvpwrvgnd_1)                   60,661         48,482
Macros                                 2,276,308      8
Core                                   5,968,186
Core less macros and keep-outs         3,603,107
Starting utilization                   44.94%
Cell density outside the keep-outs     9.6%
=====================================  =============  ===========

The settings and the resulting geometry of the floorplan of run h are
given in the following table.

==========================  ==================  ====================================
Item                        Setting             Result
==========================  ==================  ====================================
Center band                 160.0 um            163.06 um
Outer channel               at least 30.0 um    111.58 um south, 105.40 um north
Vertical channel            60.0 um             60.26 um (site pitch)
Keep-out around a macro     5.0 um              rows cut and hard blockage
South row, bottom and top                       122.46 um and 539.00 um
North row, bottom and top                       702.06 um and 1,118.60 um
Macro block                                     x 1,013.38 um to 3,926.56 um
Core                                            4,919.70 um by 1,213.12 um
Die                                             4,939.94 um by 1,234.88 um
                                                (6,100,233 um2)
West zone                                       998.26 um wide
East zone                                       998.26 um wide
==========================  ==================  ====================================

The sign-off command reports its own utilisation_pct on the final layout,
where scan, tree and repair cells have been added. It counts the cells
without fill, decaps and taps, adds the taps and the macros, and divides
by the core area. The same count on the routed database of run h, before
fill, is 47.98%. The project's utilization script holds the starting count
to 44% to 46% at the floorplan stage and reports the final figure in a row
of its own, with the standard-cell density outside the macros and
keep-outs beside each (section 9).

2 Band widths
=============

The macros obstruct met1 to met4 over their whole area, and signals may use
only met1 to met4, so every wire between the macros runs in a band. The band
widths are set from the nets that cross them, counted in the RTL, against the
tracks that global routing leaves after its capacity adjustment (met1 0.6,
met2 0.45, met3 0.2, met4 0.15 held back in the first runs). Horizontal
bands get about 2.35 usable tracks per micron (met3 at 0.68 um and met1 at
0.34 um), and vertical channels about 2.1 (met2 at 0.46 um and met4 at
0.92 um, less the met4 straps).

The nets at the busiest cut of each band are listed in the following table.

==================  ============================================  ======  ========  ==============
Band                Nets crossing                                 Nets    Needed    Set
==================  ============================================  ======  ========  ==============
Center band         read request bus 14, collection bus 33,       103     44 um     160 um
                    write bus 46, crossings 10
Vertical channel    write bus to the outer row 46, port-0         about   about     60 um
                    controls 10, port-1 addresses and select 20   80      38 um
                    and met4 straps
Outer channel       write staging registers and their pins        42      18 um     the rest of
                                                                                    the height
==================  ============================================  ======  ========  ==============

The center band is far wider than its nets need. It also holds the read
staging registers in rows at the dout1 pins of both macro rows and the
corridors of the clock spines (section 6). In run g, with a 130 um band
and half of the lanes in the west zone, routing overflowed in the band
over the first macro column, where the west lanes' results, the write bus
and the read collection ran side by side. With every lane in the east
zone the results no longer cross the band. The outer channels hold the
write staging registers, the antenna diodes of the macro inputs and the
clk_pix spines.

The first placement used the plan's first widths (center band 60 um,
vertical channels 45 um). Its global route overflowed by 79,799 GCell edges,
most of them over the macros, where the router had pushed the routes that
found no room in the bands (section 10).

3 Zones and lane regions
========================

The west zone lies between the west core edge and the macro block. It is
kept for pixel capture and the head of the write bus, the units that
WEST_UNITS names, next to the pixel pins. The east zone lies between the
macro block and the east core edge and holds every lane, the output
packer, the registers, the read issue logic and the test logic, next to
the DMA, AHB and test pins. In the floorplan of run h both zones are
998.26 um wide, and they start at 1.8% and 26.7% density.

The pixel-clock units other than the write bus (pixel capture, the
pixel configuration receiver, the pixel reset synchronizer, the ready
synchronizer and the three event transmitters, WEST_FENCE_UNITS) are held
in the west zone by an exclusive region for placement. Without it, in the
placement of run h, the placer drew pixel capture east into the bands
between the first two macro columns (x 1,196 to 2,432 um), and the pixel
configuration receiver and reset synchronizer went to the east edge,
4.7 mm down the clk_pix spine, where their latest sink set the whole tree
0.7 ns later. The region is lifted before antenna repair, whose own
legalization cannot move a diode out of a zone 1 mm wide.

Each lane has an exclusive placement region against the east column of
macros. The lanes stand in pairs, one south and one north of the center
band's mouth, which stays open for the read collection bus and the
results, and a further pair stands one column further east. A region is
sized for 50% density of its lane's cells, and its edges lie on row
edges. In the floorplan of run h the four regions are 235.06 um wide,
from x 3,931.62 um to 4,401.74 um, at 49.2% to 50.2% density.

The write staging registers of each macro (32 data, 9 address and the
enable) are placed by the floorplan script in the outer channel under the
din0-side pins that they drive, in pin order. The read staging registers
of each macro (32) are placed in the center band over the dout1 pins that
drive them. The floorplan holds both FIRM. Left to the placer, the write
staging stood in the center band and its nets crossed the macros, and the
read staging stood far enough from dout1 that the pins drove up to 119 fF
(27.6 fF allowed). Placement frees them after repair, since repair upsizes
some of them in place, and legalization then moves them by a few sites.

Soft blockages of 15 um cover both ends of every vertical channel, so that
logic does not fill the channel mouths.

Three netlist details would otherwise draw single cells across the strip,
and placement corrects them before or right after global placement.
Synthesis maps each constant to a single tie cell, so one conb_1 fed the
ready flops of clk_pix, clk_core and hclk. Each load now gets its own tie
cell (repair_tie_fanout), in its load's region. pix_ready_reg, the pixel
domain's ready flag at the top, is read only by clk_core and hclk
synchronizers, and the placer drew it toward them, 3.9 mm down the clk_pix
spine in run k and 3.3 mm in run l (with the tie cells split), where it
was clk_pix's latest sink (5.2 ns at ss at the tree stage of run k) and
set the padding of the whole tree. It is fenced west with the other
pixel-clock units (WEST_FENCE_UNITS), and its crossing budget covers the
long wire. The placer also drew the first stage of a synchronizer toward
the sending domain and its second stage toward its loads: in runs i and j
one pair stood 1.3 mm apart behind a chain of wire buffers. After global
placement each first stage is set beside its second stage, so that the
long wire is the crossing, which the constraints' crossing budgets cover,
and not the resolution path.

4 Macros
========

Stripes 0 to 3 stand west to east in the south row in orientation R0, and
stripes 4 to 7 in the north row in orientation MX, each above the stripe of
the south row with the same column. Port 0's data pins (din0, wmask0) then
face the outer channels and port 1's data pins (dout1, clk1) the center band.
The script finds each macro by its master and by its instance name
stripe[k].u_sram.u_macro, and places it FIRM.

The macro block stands in the middle of the strip, 1,003.26 um from each
end of the core in run h. Each fast clock's farthest sink is then about
3.9 mm from its port: the east column's clk0 pins for clk_pix, which
enters at the west edge, and the west column's clk1 pins for clk_core,
which enters at the east edge.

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

Every clock enters through its clock mux beside its port (section 5). The
tree stage upsizes the three muxes from synthesis's mux2_2 to mux2_8,
which drives the root in about half the time. The long trees run on
spines of single clkinv_16 repeaters along corridors kept for clocks: the
middle of the south outer channel, of the center band and of the north
outer channel, each clock at its own offset in them. A clkinv_16 stage
costs about 0.36 ns a millimetre of met3 at ss, against 0.60 for a
clkbuf_16, whose two internal stages both charge the wire (spine-stage
trial record, section 2). The sinks of a domain are binned by 500 um of
x, by the corridor nearest to them and by kind (register or macro clock
pin), and each bin gets a tap on the spine of its corridor. A macro's
clock pin on the band side of its macro thus hangs on the band's spine.

Each zone of a domain whose loads reach past one tap stage has two
chains from a root inverter at the mux. The far chain runs in stages of
up to 1.5 mm without taps to its last stage, which carries the far bins,
and the near chain carries every other bin in tap stages of at most
1.2 mm. A clkinv_16 input (0.038 pF) would load a tap stage five times as
much as a clkbuf_16 input, so a tap is a clkbuf_16 on a stage with the
clock's sense and a clkinv_4 (0.010 pF) on an inverted stage. The lane
clock gates, which stand between the port and the macro block, hang on
stages of their own from the root, one for each corridor, and a gate or
mux on an inverted stage is fed through a clkinv_4 of its own. The tree
builder then makes only the local tree below each tap and each gate.

The clock plan is listed in the following table.

==========  ======  ======================================  =====================================
Clock       Port    Farthest sinks                          Long run
==========  ======  ======================================  =====================================
clk_core    east    clk1 pins and read staging of the       west along the center band
                    west macro column
clk_pix     west    clk0 pins and write staging of the      east along both outer channels
                    east macro column
clk_scan    east    clk_pix mux at the west edge            trunk west along the center band,
                                                            and a copy of it out and back to
                                                            the two east muxes
hclk        east    registers in the east zone              a stock tree below its mux, after
                                                            a pad along the north channel
==========  ======  ======================================  =====================================

The tree stage fails on any spine, copy or pad stage over 0.45 ns of
slew at ss on its estimate, and on any clock pin that a port's rising
edge would reach as a falling transition (scripts/clock_sense.tcl walks
every tree from its port). Spine nets are routed at twice the met3
spacing, and a rule that the global router drops fails the routing
stage. clk_scan's trunk reaches the clk_pix mux at the west edge, so the
clk_scan inputs of the clk_core and hclk muxes at the east edge are fed
through a copy of it, with as many clkinv_16 stages as the trunk and the
same length of wire, run out along the center band for half its length
and back. The three muxes then see clk_scan at one time and with one
sense at every corner.

Balancing is measured, not estimated. Within each domain the latest
register or macro clock pin below each tap or gate is found at ss, and
each head is brought to the domain's latest head with delay stages
(clkbuf_16, about 0.24 ns each) ahead of it, rounded to the nearest
stage. Later passes keep the first pass's target and take a stage off a
head that overshoots it, since a stage first on a loaded spine costs
more than its nominal delay. The trees are then balanced against each
other for the scan modes, where clk_scan clocks all three. The earlier of
clk_core and clk_pix gets whole delay stages after its mux. hclk's tree
is about 2 ns short, and it is padded with six clkinv_16 stages driving
wire out and back along the north channel, whose length the tree stage
trims on two measurements, since such stages scale from ss to ff as the
spines do and whole clkbuf_16 stages would not. After routing, the clock
step of the ECO measures every head again on the extracted wires and
adjusts its delay stages before any repair, and the ECO's repairs leave
every stage of the tree as built.

The figures of run g, on the previous outline with 2,000 um segments and
a clk_scan spine from its port to the three muxes, are listed in the
following table, from scripts/clock_report.tcl with nominal arrivals at
ss on placement parasitics.

==========  ===========  ===============  ===========  =================
Clock       Sinks        Insertion (ns)   Skew (ns)    Delay stages
==========  ===========  ===============  ===========  =================
clk_core    5,867        3.133 to 3.361   0.228        153
clk_pix     706          3.069 to 3.253   0.184        79
clk_scan    6,715        not judged       0.243        18
hclk        142          not judged       0.016        none
==========  ===========  ===============  ===========  =================

Extraction of run g's routed database put clk_core at 3.924 to 5.680 ns
and clk_pix at 3.995 to 6.047 ns at ss. The plan above and the layer
factors of the wire estimate follow from that comparison, and a layout is
accepted only on its extracted insertion delay and skew.

On this outline, the release database of run m measured on its view SPEF
by scripts/clock_report.tcl (nominal arrivals at ss, flops, latches and
macro clock pins) gave clk_core 3.357 to 4.082 ns (skew 0.725 ns) and
clk_pix 3.526 to 4.106 ns (skew 0.580 ns); at tt and ff both trees stay
within 2.30 ns and 0.363 ns of skew. clk_scan spreads over 1.345 ns at ss
in shift. A clkbuf_16 chain stage that drives about 1 mm of met3 takes
0.43 to 0.82 ns at ss from input to output, about 0.64 ns a millimetre,
so the 3.5 ns target is out of reach at ss for sinks 3.2 to 3.9 mm from
their ports (record of runs k to m, section 5).

The inverter spines of run s, on run m's placement, measured on the
flow's extraction after the clock steps and the func ECO round, gave
clk_core 2.957 to 3.291 ns (skew 0.334 ns) and clk_pix 2.913 to 3.136 ns
(skew 0.223 ns) at ss, and clk_scan 0.393 ns in shift, with the three
trees' latest sinks within 0.085 ns of each other (record of run s,
section 4). Its spine nets, routed at twice the met3 spacing, extracted
at 0.105 to 0.167 pF a millimetre. The final database of run y
(release 1.2, signed off), built on these spines, gave clk_core 2.959 to
3.338 ns (skew 0.379 ns) and clk_pix 2.905 to 3.144 ns (skew 0.239 ns)
at ss on its view SPEF, and clk_scan 0.379 ns in shift, with the three
trees' latest sinks within 0.100 ns of each other (run y, own clock
report).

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
44.0 ohm over the 4,940 um of the strip of run h, and the 44 VDD straps in
parallel have 1.0 ohm. With 120 mW (40 mW in the macros) drawn evenly along
the strip, 67 mA, the drop at the middle is 67 mA x 1.0 ohm / 8, about
8.4 mV or 0.5% of 1.8 V on each rail, before the drop in met4 and the rails.
On the outline of run g the same estimate gave about 8 mV, and sign-off's
analysis 8.5 mV (0.47%). Run h has not been analysed yet.

check_power_grid finds every shape of VDD and VSS connected after placement.
pdngen reports 65 places in run h (51 in run g) where a met1 rail meets the
end of a met4 strap by less than a via (PDN-0110), at the keep-out edges,
and puts no via there.

8 Taps and scan
===============

Taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 14 um in every row, with
the rows cut 5 um around each macro. The outer channels of run h are over
100 um deep, so no row beside a macro is shorter than 14 um.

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

scripts/utilization.tcl reads one database and flow/config.mk. On the
floorplan database, where most cells are unplaced and no flop has its scan
twin yet, it counts the starting utilization (section 1) and fails outside
44% to 46%, a point either side of UTILIZATION_TARGET. A database named
2_floorplan.odb that is not at that stage fails. On later databases the
same count is information, and on the final database, which holds fill,
it is given as sign-off's utilisation_pct. Each run also reports the
standard-cell density outside the macros and keep-outs, and the density
of each zone and lane region. scripts/own_checks.sh runs it on the
floorplan database under the key floorplan_utilization, and on the placed,
repaired, routed and final databases for information. Its rows for run h
are listed in the following table.

==================  ======================  ===========  ==============
Database            Row                     Count        Cell density
==================  ======================  ===========  ==============
2_floorplan         starting_utilization    44.94%       9.6%
5_place             utilization             47.25%       13.4%
6_3_capture         utilization             47.89%       14.5%
7_route             utilization             47.98%       14.6%
==================  ======================  ===========  ==============

The final database of run h was not built, so its utilisation_pct row has
not been seen. On the final database of run g the script gave 63.78%, the
utilisation_pct that sign-off reported for that run. On the final database
of run m (release 1.0), on the same outline, it gave 47.96% with a cell
density of 14.6%, from a start of 44.94%, and on that of run y (release
1.2) 48.21% with a cell density of 15.0%, from a start of 44.93%, as
sign-off's utilisation_pct of run y.

scripts/check_floorplan.tcl (make check-floorplan, run in CI) reads the
placed database of the build folder (FLOW_DIR, as make exports it), the
floorplan report of the same folder and flow/config.mk. Its items are
listed in the following table.

============  ===================================================================
Item          Holds when
============  ===================================================================
outline       the report's die and core are the database's, the die is 4:1 to
              the site, and the core margins are kept
utilization   the report's starting utilization lies within 44% to 46%
macros        orientations, columns, vertical channels and top-edge heights are
              as set, the center band is within a 6.9 um step above its
              setting, the outer channels are at least OUTER_CHANNEL and
              within two steps of each other, and the block is centred to the
              site
lanes         every lane region lies east of the macro keep-outs and clear of
              the center band, and every placed lane cell lies in its region
staging       336 write staging registers in the outer channels and 256 read
              staging registers in the center band, each within 40 um of its
              macro row and outside the keep-out
keep-outs     no standard cell lies within 5 um of a macro
pins          signal pins on the west and east edges on the allowed layers,
              supplies on met5
layers        signals on met1 to met4 and the grid on met4 and met5
scan          every flop is a scan flop and every chain starts at its scan_in
============  ===================================================================

An item that is not met yet passes only while the open list
signoff/pending names it (floorplan_scan_chains for the chains), and
otherwise fails. On the placed database of run h every item passed.

Both scripts were seen to fail on bad inputs, listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - Script
     - Bad input
     - Result
   * - utilization.tcl
     - run h's floorplan with the core 3.3% wider
     - starting_utilization 43.50%, FAIL
   * - utilization.tcl
     - run h's floorplan with the core 3.3% narrower
     - starting_utilization 46.50% and cells outside the core, FAIL
   * - utilization.tcl
     - run h's scan database named 2_floorplan.odb
     - not at the floorplan stage, FAIL
   * - utilization.tcl
     - the floorplan of run g
     - starting_utilization 60.83%, FAIL
   * - check_floorplan.tcl
     - floorplan report edited to 43.5%, and to 46.1%
     - utilization, FAIL
   * - check_floorplan.tcl
     - run h's placed database with die and core 2% narrower
     - outline (report and database disagree, not 4:1), macros (not centred) and pins, FAIL
   * - check_floorplan.tcl
     - run g's database after the tree, with its floorplan report
     - utilization (17.3%), macros (center band 135.46 um, not centred), lanes (two regions west) and staging (read staging up to 54 um from its row), FAIL
   * - check_floorplan.tcl
     - no floorplan report
     - report, outline and utilization, FAIL

check_floorplan.tcl was also seen to fail on a settings file with
ORIENT_NORTH = R0, which the placed macros contradict:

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

The runs that decided the first floorplan are listed in the following
table. Both used the same netlist (33,193 cells before scan and repair,
N_LANES = 4), ideal clocks, the func constraints and placement parasitics.
Slack is reported at ss_100C_1v60 for setup and ff_n40C_1v95 for hold.
The SRAM timing rests on its typical-only view, so macro-pin figures are
estimates.

=================================  ===================  ===================
Figure                             First widths         Run e widths
=================================  ===================  ===================
Center band, vertical channel      66.46 um, 45.08 um   135.46 um, 60.26 um
Die (um)                           3,949.56 x 987.36    4,232.46 x 1,058.08
Cell density outside keep-outs     24.2%                17.3%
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
enable's fanout. The hold figure of run e is the removal check of
hresetn at u_regs.write_phase_reg, with the port's input delay and no clock
tree. Both are information at this stage.

Of the 3,872 remaining overflow, about 2,900 lie over the macros and 700 in
the center band. The nets named most often are repair buffers of long nets,
result_record of the west lanes, issue_word and issue_flags to the west
lanes and the write bus (u_lb_write.bus_data). Run h moved every lane into
the east zone, so none of these lane nets crosses the band any more, and
widened the center band to 160 um.

The new outline was first built in run h, with the frozen netlist (31,973
cells), every lane in the east zone and the count of section 1. Its
floorplan figures are given in sections 1 and 3, and its placement in the
following table. Placement used ideal clocks, the func constraints and
placement parasitics with the layer factors of the wire estimate, so its
slack does not compare with the runs above.

=========================================  ==========================================
Figure                                     Run h
=========================================  ==========================================
Staging registers                          script, write in the outer channels, read
                                           in the center band
Cells after repair, without taps           39,056
Setup WNS and TNS at ss                    -0.796 ns, -3.863 ns
Hold WNS at ff, ideal clocks               -0.323 ns
Global-route overflow                      0
Stage time, 8 threads                      376 s
=========================================  ==========================================

Run e's outline could not reach 45% by the count then in use, the
standard-cell density outside the macros and keep-outs. The macro rows
with their bands fix the die height near 1 mm, so a 4:1 width leaves over
1.4 mm2 of free core for 0.35 mm2 of cells, and that density stays under
20% on any such outline. The starting utilization is now counted as the
floorplan tool and the sign-off command count it, with the macros, and the
density is reported beside it as information.
