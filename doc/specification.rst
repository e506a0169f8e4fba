==============================================================
 specification.rst | gdr range-gated depth reconstructor
==============================================================

1 Overview
==========

The gdr block takes the gated slice stream of a range-gated camera sensor,
buffers one row group in eight SRAM macros and fits the twelve-slice profile
of each pixel with a Gaussian pulse. The first fit gives the range, in
fractions of a slice step, and the amplitude of the strongest return. The
fitted pulse is then removed and the residual is fitted again, which yields a
second return behind fog or foliage. Both returns leave as one 64-bit depth
record per pixel on a valid/ready link to the frame-buffer DMA.

The block is built in sky130 with the sky130_fd_sc_hd library as one flat
level. The core clock is 83.3 MHz.

A row group is one sensor row of 512 columns with twelve slices per column.
The sensor delivers a row group in 3,072 clk_pix cycles (51.2 us), which is
4,266 clk_core cycles. The block issues one pixel to the fit lanes every 8
clk_core cycles, so a row group is issued in 4,096 cycles. N_LANES fit lanes
share the work, and each lane accepts a pixel in a slot of 8 x N_LANES cycles.

2 Data flow
===========

The units and their clocks are listed in the following table.

=====================  ==================  =========  ==============================================
Unit                   Module              Clock      Function
=====================  ==================  =========  ==============================================
Pixel capture          gdr_pix_capture     clk_pix    Port registers, slice sequence check, packing
Line-buffer write      gdr_lb_write        clk_pix    Bank select, write bus, row-group done
Line-buffer read       gdr_lb_read         clk_core   Read staging, parity check, slot issue
Fit lane               gdr_fit_lane        clk_core   Two Gaussian fits and the residual pass
Output packer          gdr_out_pack        clk_core   Record FIFO and DMA link
Registers              gdr_regs            hclk       AHB-Lite slave, configuration, status
=====================  ==================  =========  ==============================================

3 Pixel stream and line buffer
==============================

3.1 Pixel port
--------------

A beat is taken on each rising edge of clk_pix with pix_valid high. It holds
slice s in pix_data[9:0] and slice s+1 in pix_data[19:10], with pix_slice = s.
A column is six beats with s = 0, 2, 4, 6, 8, 10, and the 512 columns of a row
group arrive in ascending order. pix_sor is high on the first beat of a row
group and pix_sof on the first beat of a frame. A beat with pix_sof high is a
row start whether or not pix_sor is high. pix_valid may be low between any
two beats. The block sustains continuous beats with no blanking between row
groups.

A protocol error is any of these: a beat whose slice is not the next in the
sequence, a beat without a row start where a row start is due, or a row start
before the last beat of column 511. The protocol error sets STATUS.PROTO_ERR,
and the rest of the row group is discarded. A row start that ends a row
group early begins the next row group normally. After any reset, and while
capture is not enabled, the block waits for pix_sof and flags no error. A
pix_sof beat that enables capture and whose slice is not 0 is a protocol
error, also as the first frame start after a reset. A frame start that
disables capture still ends an open row group with a protocol error.

3.2 Word packing and parity
---------------------------

Three samples form one 32-bit word. Word w of a column holds slices 3w, 3w+1
and 3w+2 in bits [9:0], [19:10] and [29:20]. Bit 30 is the even parity of bits
[14:0], so bit 30 equals the exclusive OR of bits [14:0]. Bit 31 is the even
parity of bits [29:15]. While CTRL.PAR_INJ is in force, bit 30 of every
written word is inverted.

3.3 Line buffer
---------------

Macro k holds columns 64k to 64k+63 of both banks. The address of word w of
column c in bank b is {b, c mod 64, w}. Words are always written whole, and
port 0 is never read.

The writer takes a free bank with the first word of each row group, at its
second beat. With no free bank then, the whole row group is dropped,
STATUS.DROPPED is set and the drop is counted. A row group that ends before
its second beat takes no bank and is lost as a protocol error. A bank whose
row group was abandoned for a protocol error is free again at once.
After the last word of column 511 is written, the bank is handed to clk_core
with the row-group done message, which carries the bank number, a frame-start
flag and a dropped flag. The frame-start flag is set when the row group, or
any row group that was dropped or lost to a protocol error since the last
done message, began a frame. The dropped flag is set when any row group was
dropped or lost to a protocol error since the last done message. The reader
returns the bank once the last word of it has been read. No row group is
ever partly overwritten.

4 Fit arithmetic
================

4.1 Formats
-----------

The fit works on twelve unsigned 12-bit values v[0..11]. The first fit takes
the samples (v = y, zero-extended from 10 bits) and the second takes the
residual (v = r). The formats are listed in the following table.

===============  =========================  =====================================
Quantity         Format                     Range
===============  =========================  =====================================
Sample y         unsigned, 10 bits          0 to 1,023
Residual r       unsigned, 12 bits          0 to 1,023 in use
Logarithm L      unsigned Q4.8, 12 bits     0 to 3,071 (0 to 11.996)
N                signed, 13 bits, Q.8       -3,071 to 3,071
D                signed, 14 bits, Q.8       -6,142 to 6,142
Offset d         signed, Q2.12              -8,192 to 8,192 (-2.0 to 2.0)
Range            unsigned Q4.12, 16 bits    0 to 49,151 (0 to 11.99976)
Amplitude        unsigned, 12 bits          0 to 4,095
===============  =========================  =====================================

4.2 Logarithm table
-------------------

L(x) is defined for 12-bit x. L(0) = 0. For x > 0, let e be the position of
the leading one (0 to 11) and m the eight bits below it, left-aligned and
truncated:

* m = (x >> (e - 8)) mod 256 for e >= 8,
* m = (x << (8 - e)) mod 256 for e < 8.

Then L(x) = 256 e + TL[m], with TL[m] = round(256 log2(1 + m / 256)). The
rounding is to the nearest integer, and no entry falls on a half. TL[0] = 0
and TL[255] = 255.

4.3 Exponential table
---------------------

X(A) maps a signed Q.8 exponent A of any width to a 12-bit amplitude. X(A) = 0
for A < 0. Otherwise let i = A >> 8 and f = A mod 256. X(A) = 4,095 for i >= 12,
and otherwise

    X(A) = min(4095, floor((TX[f] * 2^i + 1024) / 2048)),

with TX[f] = round(2048 * 2^(f / 256)). No entry of TX falls on a half.
TX[0] = 2,048 and TX[255] = 4,085.

4.4 One fit
-----------

A fit of v with threshold AMP_MIN runs these steps.

1. The peak index k1 is the lowest i at which v[i] is greatest, and p = v[k1].
   The return is valid when p is not zero and p >= AMP_MIN.
2. The fit index is k = min(max(k1, 1), 10), and a = L(v[k-1]), b = L(v[k]),
   c = L(v[k+1]). N = c - a and D = 2b - a - c.
3. When D <= 0, d = 0. Otherwise q = floor(abs(N) * 2048 / D), limited to 8,192,
   and d = -q when N < 0, else d = q.
4. Let x = 4096 k + d. The range is x held within 0 and 49,151, and the return
   is held when x lies outside that interval. The edge flag is set when k1 is
   0 or 11 or the return was held.
5. The amplitude is X(b + floor((N * d + 8192) / 16384)).

A return that is not valid reports zero range, zero amplitude and no edge
flag. The residual pass (4.6) still runs.

4.5 First fit of a clipped return
---------------------------------

The first fit checks for clipping before step 2. When p = 1,023 the return is
clipped. Let e1 be the highest index such that v[k1..e1] are all 1,023. The
range is (k1 + e1) * 2048, the amplitude is 4,095, and the edge flag is set
when k1 = 0 or e1 = 11. Steps 2 to 5 are skipped. The second fit has no
clipping check, so a full-scale sample left in the residual is fitted by
steps 2 to 5.

4.6 Residual pass
-----------------

The residual has two modes.

In the model mode, used when the first return is not clipped and D > 0, the
fitted pulse is evaluated relative to k in units of 2^-9:

    E[i] = 2b + N (i - k) - D (i - k)^2,
    g[i] = X(E[i] >> 1),          (arithmetic shift, rounding down)
    r[i] = max(y[i] - g[i], 0).

E is an exact integer, so the hardware can form it by forward differences in
any order of i.

In the clearing mode, used for a clipped return (run k1 to e1) and for D <= 0
(run k1 to k1), the run is cleared together with the samples that keep
falling away from it on either side. r[i] = 0 for every i in the run. Going
up from e1 + 1, r[i] = 0 while y[i] < y[i-1], and the first sample with
y[i] >= y[i-1] and every sample after it keep r[i] = y[i]. Going down from
k1 - 1, r[i] = 0 while y[i] < y[i+1], and the first sample with
y[i] >= y[i+1] and every sample below it keep r[i] = y[i].

4.7 Second fit
--------------

The second fit runs steps 1 to 5 of 4.4 on r with the same AMP_MIN. The
threshold in force is the AMP_MIN taken at the start of the frame.

5 Depth record
==============

A record is 64 bits wide. Its fields are listed in the following table.

======  ===========  ================================================================================
Bits    Field        Content
======  ===========  ================================================================================
15:0    range1       First return range, Q4.12 slice steps
27:16   amp1         First return amplitude
43:28   range2       Second return range, Q4.12 slice steps
55:44   amp2         Second return amplitude
56      valid1       First return valid
57      valid2       Second return valid
58      edge1        First return at the edge of the slice window
59      edge2        Second return at the edge of the slice window
60      parity       A parity error in any of the pixel's four words. The fit uses the words as read.
61      row_start    First record of a row group
62      frame_start  First record of a frame
63      dropped      First record after a row group that was not delivered
======  ===========  ================================================================================

Records leave in column order. The frame_start and dropped flags of the
done message go to the first record of that row group. A row group lost to
a reset sets no dropped flag, because every handshake starts afresh after a
reset (8.2). A reset of either domain also clears the frame-start and
dropped flags owed for row groups lost before it.

6 Output link
=============

dma_valid, dma_data and dma_ready form a valid/ready link in the clk_core
domain. A record is transferred on a rising edge of clk_core with dma_valid
and dma_ready both high. Once dma_valid is high it stays high, and dma_data
stays unchanged, until the record is transferred. The output packer holds a
record FIFO of 16 entries, and the reader issues a pixel only while the FIFO
has room for it and every pixel in flight, so backpressure never loses a
record. A long stall holds issue, and a row group that finds no free bank at
the writer is then dropped (3.3). At the full sensor rate, one dma_ready
stall in each row group drops no row group, wherever it begins, when it
lasts at most 141 cycles, or at most 229 cycles with clk_core and clk_pix
at their nominal frequencies (8.1, and line-buffer description, section
8.2).

7 Registers
===========

The AHB-Lite slave decodes a 4 KB window (ahb_haddr[11:0]) with zero wait
states. ahb_hreadyout is always high and ahb_hresp always OKAY. Only bits
[11:2] of the address are decoded, and every access reads or writes a whole
32-bit register whatever ahb_hsize says. Unmapped addresses read zero and
ignore writes. The registers are listed in the following table.

=======  ===========  ======  ==========  ===========================================
Offset   Name         Access  Reset       Content
=======  ===========  ======  ==========  ===========================================
0x000    ID           RO      0x6D720104  [31:16] 0x6D72, [15:8] version 1, [3:0] N_LANES
0x004    CTRL         RW      0x0         [0] ENABLE, [1] PAR_INJ
0x008    AMP_MIN      RW      0x040       [9:0] threshold of a valid return
0x00C    STATUS       W1C     0x0         [0] PROTO_ERR, [1] DROPPED, [2] PARITY_ERR
0x010    IRQ_ENABLE   RW      0x0         [2:0] one enable for each STATUS bit
0x014    CNT_DONE     RO/WC   0x0         [15:0] row groups handed to clk_core
0x018    CNT_DROP     RO/WC   0x0         [15:0] row groups dropped for want of a bank
0x01C    CNT_PARITY   RO/WC   0x0         [15:0] pixels issued with a parity error
=======  ===========  ======  ==========  ===========================================

The reset value of ID shows N_LANES = 4. ahb_irq is high while any STATUS bit
and its IRQ_ENABLE bit are both set. A write of any value to a counter clears
it. The counters wrap at 16 bits.

A read returns the register as it stands in the cycle of its address phase.
When a hardware event and a clear meet in one hclk cycle, the event wins: a
STATUS bit that is set and written with one in the same cycle stays set, and
a counter that is cleared and incremented in the same cycle reads 1.

CTRL and AMP_MIN are copied to clk_pix (ENABLE, PAR_INJ) and clk_core
(AMP_MIN) by a request and acknowledge handshake after each write. Each
domain takes the copy in force at its next frame start (pix_sof at the
writer, the first row group of a frame at the reader). The whole
configuration is sent again whenever a partner domain leaves reset and after
hresetn, so a domain that was reset alone receives it before it takes a
frame.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The clocks are listed in the following table.

=========  ====  =========  ==========
Clock      Edge  Frequency  Period
=========  ====  =========  ==========
clk_core   east  83.3 MHz   12.000 ns
clk_pix    west  60 MHz     16.666 ns
hclk       east  50 MHz     20.000 ns
clk_scan   east  25 MHz     40.000 ns
=========  ====  =========  ==========

The row-group budget of section 1 and the stall figures of section 6 hold
with clk_core and clk_pix each within 1% of the frequency in the table. A
row group takes at most 4,170 clk_core cycles from its last beat to its
last record in the workload run of the top-level testbench, which leaves 2%
of the sensor's 4,266 cycles for clk_pix to run fast against clk_core. The
stall slack loses about four cycles for each 0.1% that clk_pix runs fast
against clk_core, and the shorter stall of section 6 allows for this. hclk
and clk_scan enter neither figure.

The three functional clocks are mutually asynchronous. Each domain root has
a clock mux that selects clk_scan while scan_mode is high.

8.2 Resets
----------

rst_pix_n and rst_core_n are asserted asynchronously and released through a
two-stage synchronizer in their domain. hresetn is the AHB-Lite reset. It is
asserted asynchronously, its release must be synchronous to hclk as the
AHB-Lite protocol requires, and it resets the hclk domain directly, so the
first transfer after its release is taken. While scan_mode is high the
synchronizers are bypassed and each reset port drives its domain directly.

Each reset must be held low for at least 100 ns. That covers the partner
domains' ready synchronizers at the slowest clock (hclk). A domain in reset
accepts no transfer. Every handshake between domains restarts from one known
state at both ends after either end's reset. After any reset both banks are
free and capture restarts at the next pix_sof. A reset of clk_pix alone
abandons the row group being read, and records already issued still leave.
A reset of clk_core alone abandons the row group being written, and capture
then waits for the next pix_sof without flagging an error.

9 Floorplan
===========

The block is a 4:1 strip with its long axis east-west, and the data flow
from the pixel port on the west edge through the line buffer to the DMA
port on the east edge. The eight macros stand in the middle of the strip in
two rows of four, stripes 0 to 3 west to east in the south row (R0) and 4
to 7 in the north row (MX), with the macro block centred between the core's
ends. Port 0's data pins then face the outer long edges, and port 1's data
and clock pins face the center band between the rows.

The west zone, between the west core edge and the macros, holds pixel
capture and the head of the write bus, next to the pixel pins. The east
zone holds every lane, each in a placement region of its own against the
east macro column, and the output packer, the registers and the test logic
next to their pins. Write staging registers stand in the outer channels at
each macro's din0-side pins, and read staging registers in the center band
at its dout1 pins. The band widths are given in the following table.

======================  ==============  =====================================
Band                    Setting         Floorplan of run h
======================  ==============  =====================================
Center band             160 um          163.06 um
Outer channel           at least 30 um  111.58 um south, 105.40 um north
Vertical channel        60 um           60.26 um
Keep-out of a macro     5 um            5 um
======================  ==============  =====================================

Starting utilization is 45% (44% to 46%). It is counted as the floorplan
tool and the sign-off command count utilization: the area of the
synthesized standard cells, the taps and the macros, divided by the core
area, at the floorplan stage. The outline is derived from the frozen
netlist. The cells take 345,130 um2 and the eight macros (683.1 by
416.54 um each) 2,276,308 um2, and the taps take about 1.7% of the area
outside the macros and keep-outs, so 45% asks for a core of about 5.97
million um2. With the core margins a 4:1 die then follows, and its area
must lie between 5.95 and 6.25 million um2. The outline of run h is listed
in the following table.

=====================================  ==================================
Figure                                 Floorplan of run h
=====================================  ==================================
Die                                    4,939.94 by 1,234.88 um
                                       (6,100,233 um2)
Core                                   4,919.70 by 1,213.12 um
Taps                                   48,482 (60,661 um2)
Starting utilization                   44.9%
Cell density outside the keep-outs     9.6%
=====================================  ==================================

The sign-off command's utilisation_pct is read on the final layout, with
scan, tree and repair cells, and comes to about 48% (47.98% on the routed
database of run h, before fill, and 47.96% on the final database of run m,
release 1.0, whose floorplan equals run h's; 48.21% on run y, release
1.2, after the ECO rounds). It is reported in a row of its own, and
the standard-cell density outside the macros and their keep-outs beside
it, as information. That density cannot reach 45% on a 4:1 strip with two
macro rows, since the rows and their bands fix the die height near 1 mm.

Each long clock runs from its port along corridors in the bands. clk_core
enters at the east edge and runs along the center band, where its far
sinks (clk1 pins and read staging) stand. clk_pix enters at the west edge
and runs along both outer channels, where its far sinks (clk0 pins and
write staging) stand.
clk_scan runs from the east edge along the center band to the west clock
mux, and an out-and-back copy of that trunk feeds the two east muxes, so
all three see clk_scan at one time at every corner. Releases 1.0 and 1.1
(runs m and r) build the spines of clkbuf_16 in segments of at most
1.25 mm, a stage costing about 0.64 ns a millimetre at ss (record of runs
k to m, section 5), and reach their latest sinks above the 3.5 ns target
at ss on extracted parasitics (4.082 and 4.106 ns on run m), which tt
and ff meet. The flow now builds them of single clkinv_16 repeaters, far
stages of up to 1.5 mm without taps and tap stages of up to 1.2 mm, each
tap and gate fed with the clock's sense (floorplan description, section
6). Release 1.2 (run y) reaches its latest sinks at 3.338 ns on clk_core
and 3.144 ns on clk_pix at ss on its view SPEF, within the target. The
trees are balanced against each other for the scan modes, clk_core and clk_pix by whole
delay stages after their muxes and hclk by a pad of inverter stages.

After routing, a clock step measures every tree's heads on the
extracted wires and adjusts their delay stages, in func for the domains
and in shift for the muxes' clk_scan inputs. Then an ECO stage repairs
timing and antenna rules on the routed database, one round a mode
(func, shift, capture), each on parasitics extracted per corner in a
session of its own, and leaves the tree's stages as built. Only the nets
that it changed are routed again. A last antenna stage judges the
routed layout twice, by check_antennas on the database, with the diode
cell's gate area taken out of its LEF model (the kit's LEF states the
diode's diffusion as gate area too), and by a measurement of the
streamed GDS with the macros' and cells' layouts in it, and gives each
gate over a limit in either a buffer of its own beside it, in rounds
with their own detailed route (verification plan, section 9).

The power grid has met1 rails, met4 vertical and met5 horizontal straps.
The met5 straps cross the macros and join their met4 supply pins. The
block's supply pins are the met5 strap ends at the west and east edges.
