==============================================================
 line_buffer.rst | gdr line-buffer datapath
==============================================================

1 Overview
==========

The line-buffer datapath carries the pixel stream from the pixel port to the
fit lanes and the lane results to the DMA link. Four units make it up:
gdr_pix_capture and gdr_lb_write in clk_pix, gdr_lb_read and gdr_out_pack in
clk_core. Between them stand the eight stripe macros, each written on its
clk_pix port and read on its clk_core port, and two toggle handshakes. The
row-group done message passes a filled bank to clk_core, and one release
toggle per bank hands it back. A bank therefore belongs to one domain at a
time, and the data path through the macros is not a crossing.

All four units are pipelined for their own clock, use asynchronous
active-low resets and hold wide data registers without reset where a valid
bit qualifies them. The numbers in this document are cycle counts of the
RTL. Figures that come from simulation or synthesis say so.

2 Pixel capture
===============

2.1 Sequence check
------------------

The port signals are registered at the west edge with no logic in front of
the registers. The next stage checks the beat against the expected slice and
packs it. The capture unit is in one of the states listed in the following
table.

============  ============================================================
State         Meaning
============  ============================================================
WAIT_FRAME    After reset or while not enabled. Only a beat with pix_sof
              is looked at, and nothing is flagged.
IN_ROW        A row group is open. Each beat must carry the next slice.
START_DUE     Column 511 is complete. The next beat must be a row start.
DISCARD       After a protocol error. Beats are ignored until a row start.
============  ============================================================

A row start is a beat with pix_sor or pix_sof high. At every beat with
pix_sof, and only while cfg_valid is high, ENABLE and PAR_INJ are copied from
the configuration inputs. A row start opens a row group when capture is
enabled (after that copy) and its slice is 0.

Each protocol error gives one ev_proto_error pulse and one row_abort pulse,
because every error loses one row group. The errors and their outcome are
listed in the following table.

===================================  ====================================  ===========================
Error                                Row group lost                        Next state
===================================  ====================================  ===========================
Slice out of sequence in IN_ROW      the open row group                    DISCARD
Row start in IN_ROW                  the open row group                    IN_ROW (new row group)
Beat without row start in START_DUE  the row group that should have begun  DISCARD
Row start whose slice is not 0       the row group it would have opened    DISCARD
===================================  ====================================  ===========================

With row_abort, row_frame_start is high when the lost row group began a
frame. This extends its meaning beyond row_start, so that the writer can
carry the frame start of a row group that never opened. A row start that
cuts a row group short begins the next row group normally. In DISCARD no
further error is flagged until a row start arrives.

2.2 Packing
-----------

A column arrives as six beats and leaves as four words, with slice 3w + i in
bits [10i + 9:10i] of word w. The beats are used as listed in the following
table.

======  ======  =====================================  =====================================
Beat    Slices  Word written                           Held for the next beat
======  ======  =====================================  =====================================
0       0, 1    none                                   slices 0, 1
1       2, 3    word 0 = {s2, s1, s0}                  slice 3
2       4, 5    word 1 = {s5, s4, s3}                  none
3       6, 7    none                                   slices 6, 7
4       8, 9    word 2 = {s8, s7, s6}                  slice 9
5       10, 11  word 3 = {s11, s10, s9}                none
======  ======  =====================================  =====================================

Bit 30 is the exclusive OR of bits [14:0], inverted while PAR_INJ is in
force, and bit 31 is the exclusive OR of bits [29:15]. row_start comes with
word 0 of column 0 and row_last with word 3 of column 511. The port register
takes a beat on the first clk_pix edge and the word leaves on the second.

3 Write pipeline
================

3.1 Bank select
---------------

The writer keeps a busy flag per bank. At a row start it takes bank 0 if
free and otherwise bank 1, counting a bank as free also in the cycle in
which its release arrives. With both banks busy the whole row group is
dropped, ev_rg_dropped pulses, and its words are ignored up to the next row
start.

The writer owes two flags to the next done message. The frame-start flag
collects row_frame_start of every dropped or lost row group, and the dropped
flag is set by each of them. A row group that takes a bank adopts both
flags, together with its own frame start, and clears them. A row_abort
frees the open bank at once and returns the flags of the open row group to
the owed set, with the dropped flag set.

3.2 Write bus
-------------

The write bus runs east from the west zone with one register stage per
macro column. Macro column j holds stripe j in the south row and stripe
j + 4 in the north row. Each macro has its own staging registers for
sram_wen, sram_waddr and sram_wdata, loaded from the bus stage of its column
and placed at its pins. The address is {bank, column[5:0], word}.

The following table gives the rising clk_pix edge at which each macro takes
a word, counted from the edge that drives word_valid (edge 0). The macro
writes its array in the low phase after that edge.

=========  ============  ===============  ==================  ==============
Stripes    Macro column  Bus stage loads  Staging loads       Macro takes it
=========  ============  ===============  ==================  ==============
0 and 4    0             edge 1           edge 2              edge 3
1 and 5    1             edge 2           edge 3              edge 4
2 and 6    2             edge 3           edge 4              edge 5
3 and 7    3             edge 4           edge 5              edge 6
=========  ============  ===============  ==================  ==============

Counted from the edge at which the port register takes the beat, every
figure is one higher, so stripe 7 takes the last word of a row group seven
edges after the port register took its beat.

4 Bank handshake
================

4.1 Done message
----------------

done_bank, done_frame_start and done_dropped are loaded when the last word
of column 511 enters the write bus. done_toggle moves at edge 7 after that
word left the capture unit, one cycle after macro 7 took the word, so the
word is in the array before clk_core can see the message. The fields then
stay unchanged for a whole row group. ev_rg_done pulses with the toggle.

The reader receives the toggle through gdr_event_sync with pix_ready. The
done event is high in the cycle that begins with the third clk_core edge
after the toggle's move, 2 to 3 cycles after the move. The reader queues
at most two banks. The first entry is the row group being read and the
second the next one.

4.2 Release
-----------

The reader keeps one release toggle per bank. A toggle moves two clk_core
edges after the request for the bank's last word (column 511, word 3) has
reached macro column 3, that is one cycle after macro 7 took that read. The
writer receives each toggle through its own gdr_event_sync with core_ready,
and it treats the partner as ready only while both ready synchronizers show
it. A release event frees the bank in the same cycle.

A bank stays busy from the row start that takes it to its release, or to a
row_abort while it is open. No row group is therefore overwritten while it
is read, and a bank never waits for a release that cannot come.

5 Read pipeline
===============

5.1 Requests and collection bus
-------------------------------

The reader requests one word per clk_core cycle. It starts a new pixel only
while fewer than two pixels are requested and not yet issued, and then
requests the four words of that pixel back to back. Requests travel east on
a request bus with one register stage per macro column, and the read data
follows them east on the collection bus. Each stripe therefore has the same
latency without padding registers in the data path.

The stages of a read are listed in the following table, counted in rising
clk_core edges from the edge that registers the request (edge 0).

=========  ======  ==================  ===========  ==============  ===================  ==================
Stripes    Column  sram_ren at pins    Macro reads  Staging loads   Enters collection    Stage 3 loads
=========  ======  ==================  ===========  ==============  ===================  ==================
0 and 4    0       edge 0              edge 1       edge 2          stage 0, edge 3      edge 6
1 and 5    1       edge 1              edge 2       edge 3          stage 1, edge 4      edge 6
2 and 6    2       edge 2              edge 3       edge 4          stage 2, edge 5      edge 6
3 and 7    3       edge 3              edge 4       edge 5          stage 3, edge 6      edge 6
=========  ======  ==================  ===========  ==============  ===================  ==================

The staging register at each macro's dout1 pins loads on the rising edge
after the falling edge at which the macro drives its output, so the path
from dout1 has half a period. Two requests never meet on the collection bus,
since every word reaches stage 3 six edges after its request.
The word is written into the read-ahead buffer at edge 7 and its parity
checked on the way.

5.2 Read-ahead buffer
---------------------

The buffer holds two pixels of four 30-bit words. Each pixel slot carries a
ready flag, set with word 3, and the parity, row-start, frame-start and
dropped flags. The column flags are written when word 0 is requested, and
the frame-start and dropped flags of the done message go to column 0 only.
New data for a slot arrives at least four cycles after its previous pixel
has been streamed out, so no slot is overwritten early.

From the done event (cycle d) the first request is registered at the end of
cycle d + 1 and the first pixel is ready in cycle d + 12. Its lane_start
comes in the first slot start from cycle d + 13 on.

6 Issue and credit
==================

A free-running counter divides clk_core into slots of eight cycles and
gives each slot to a lane in turn, N_LANES slots per round. The rotation
never restarts, so each lane sees its starts a multiple of 8 x N_LANES
cycles apart. A pixel is issued in the first cycle of a slot, to the lane
that owns the slot, when all of these hold:

* the next pixel is in the buffer with all four words,
* the credit counter is not zero,
* the configuration copy is valid, for a pixel that begins a frame,
* pix_ready is high.

Otherwise the slot is skipped whole. lane_start, issue_flags and word 0 of
issue_word are high or valid in the first cycle of the slot, and words 1 to
3 follow in the next three cycles. lane_amp_min takes cfg_amp_min at the
issue of a pixel with the frame-start flag and holds it until the next one.
ev_parity_error pulses with lane_start when the pixel has a parity error in
any word.

The credit counter starts at 16, falls by one at each issue and rises by one
at each record_pop. gdr_out_pack raises record_pop one cycle after a
transfer, and the count changes at the next edge. With dma_ready high a
pixel therefore holds its credit for L + 5 cycles, L being the lane latency
from lane_start to result_valid.

7 Output packer
===============

The lane results are merged by OR, since at most one lane delivers in a
cycle, and registered. The record FIFO holds 16 records, 15 in a store and
one in the DMA output register that drives dma_data. dma_valid rises in the
third cycle after result_valid and stays high, with dma_data unchanged,
until a cycle with dma_ready high takes the record. Records leave in issue
order. The credit rule keeps the records between issue and transfer at 16
or fewer, so the store cannot overflow.

8 Row-group timing
==================

8.1 Throughput
--------------

A row group is issued in 511 slot steps of eight cycles after its first
pixel. The time from the done event to the transfer of the last record,
with dma_ready held high, is

    4,104 + a + L cycles,

where a (0 to 7) is the wait for the first slot start. It stays within the
specification's 4,266 cycles for a lane latency L of up to 155 cycles.

8.2 Stall slack
---------------

The bank of row group n must be released before the row start of row
group n + 2 reaches the bank select. The budget of that race is derived in
the following table, in clk_core cycles of 12.000 ns with clk_pix at
16.666 ns.

==============================================================  ===========  ================
Item                                                            clk_pix      clk_core
==============================================================  ===========  ================
Last word of n to row start of n + 2 at the writer              3,074        4,269.3
Write bus to stripe 7 and done register, before the toggle      -7           -9.7
Release synchronizer and edge register, before the row start    -2           -2.8
Time from the done toggle to the latest release toggle          3,065        4,256.8
Done synchronizer and edge register                                          -2 to -3
Read return, done event to the first lane_start                              -13
Issue of the row group, first to last lane_start                             -4,088
Release lead, the release moves 7 cycles before the last issue               +7
Stall slack                                                                  159 to 160
==============================================================  ===========  ================

The row group can absorb 159 cycles of issue delay at every clock phase,
and 160 when the done toggle moves more than 0.2 of a cycle after a
clk_core edge. The delay counts from the earliest possible issue, so it
includes the slot wait a of section 8.1, and stalls come in whole slots of
eight cycles. A row group whose first slot wait was a can therefore lose
(159 - a) / 8 slots, rounded down.

Stated at the last issue, the row group is safe when its last lane_start
comes within 4,260 cycles of the done event, and the next row group but
one is dropped when it comes 4,262 cycles or more after it. At 4,261 the
outcome depends on the phase of the two clocks.

A stall of dma_ready reaches the issue only after the spare credit is
spent. In steady state (L + 5) / 8 credits are in use on average, and each
spare credit carries the issue on for one more slot. A dma_ready stall of
S cycles therefore delays the issue by about S - 123 + L cycles, rounded to
whole slots in a way that depends on where in a slot the stall begins.
With the lane latency of 45 cycles (fit-schedule description, section 2), a
stall of up to 229 cycles delays the last issue by at most 152 cycles
wherever it begins, so no row group is dropped. A stall of 230 cycles whose
first low cycle would have carried a transfer delays it by 160 cycles,
which drops the next row group but one when a is 1 or more.

9 Resets
========

9.1 Pixel domain alone
----------------------

A reset of rst_pix_n clears the capture unit and the writer. Both banks are
free, done_toggle is 0 and the owed flags are cleared. The capture unit
waits for the next pix_sof without flagging an error.

pix_ready falls at once, and the reader sees it through the ready
synchronizer of its done receiver within three clk_core cycles. While it is
low the reader abandons the row group being read, clears its requests, the
reads in flight and the read-ahead buffer, forgets the queued bank, and
holds both release toggles at 0. A pixel whose lane_start was given still
receives its four words, and every record issued before leaves on the DMA
link. The first row group delivered afterwards begins a frame and carries
no dropped flag.

9.2 Core domain alone
---------------------

A reset of rst_core_n clears the reader, the lanes and the output packer.
dma_valid is low, the FIFO is empty and the credit is 16.

core_ready falls at once, and the writer sees it within three clk_pix
cycles. While it is low the writer frees both banks, holds done_toggle at 0,
abandons the open row group without owing its flags, and stops the done of
a row group still on the write bus. It then ignores words until a row start
that carries a frame start. The capture unit sees core_ready through its
own synchronizer, drops the row group it is packing without flagging an
error, and waits for the next pix_sof.

9.3 Reset length
----------------

Each side returns its toggles to 0 within three of its own cycles after the
partner's ready flag falls, 50 ns for clk_pix and 36 ns for clk_core. The
partner's receiver samples the toggle only after its reset has ended and its
reset synchronizer has released, so the specification's minimum reset of
100 ns leaves no stale toggle to be taken as an event.

10 Results
==========

The four units were compiled with Verilator --lint-only -Wall without a
warning, for N_LANES of 3 to 6. A unit testbench, kept outside the
repository and run before the capture unit took core_ready, drove the pixel stream through all four units, eight macros
(gdr_sram with the kit's OpenRAM model) and a fixed-latency stand-in for
the lanes. It checked every word at issue, every record and its flags, the
slot rule, the FIFO bound, the DMA link and the bank handshake. The runs
listed in the following table passed on the RTL as it stands.

===========================================================  =====  ==============================================
Run                                                          Runs   Outcome
===========================================================  =====  ==============================================
Two frames of four row groups, continuous beats, L = 65      1      4,169 to 4,176 cycles per row group
Lane latency L of 5 and 100                                  2      4,110 to 4,117 and 4,205 to 4,212 cycles
Random idle beats, parity injection                          2      all records correct, parity flag on each
dma_ready low at random in 50%, 85% and 92% of cycles        3      records correct, drops only at 92%
Protocol errors of each kind                                 1      4 errors for 4 injected, flags carried
DMA stall that drops the first row group of a frame          1      next record has frame start and dropped
N_LANES of 3, 5 and 6, with errors, backpressure and resets  9      slot rule and records correct
Stall sweep over 11 clk_core and 8 slot phases               1,144  threshold exactly as in section 8.2
Each reset alone, 100 ns, in 3 ns steps over a handshake     404    no phantom done or release
Each reset alone, 100 ns, spread over 400 us of traffic      204    delivery resumes at the next frame
Both resets overlapping, 100 ns                              104    delivery resumes at the next frame
===========================================================  =====  ==============================================

Each unit was synthesized alone with Yosys (read_slang, synth, dfflibmap
and abc -D 12000 with the ss_100C_1v60 library) and then placed alone in a
square floorplan at 45% utilization with OpenROAD, buffered and timed at ss.
The figures are estimates, since the strip, the macros and their long buses
are absent. They are listed in the following table.

=================  =====  ==========  ==========  ===================================
Unit               Cells  Flip-flops  Period ns   Worst placed path at ss
=================  =====  ==========  ==========  ===================================
gdr_pix_capture    262    113         16.666      6.9 ns, row start to parity bit
gdr_lb_write       617    547         16.666      4.8 ns, ready flag to done fields
gdr_lb_read        1,687  816         12.000      5.3 ns, issue to lane_amp_min
gdr_out_pack       2,346  1,104       12.000      2.5 ns after dma_ready at 7.2 ns
=================  =====  ==========  ==========  ===================================
