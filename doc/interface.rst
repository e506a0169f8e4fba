==============================================================
 interface.rst | gdr ports, registers and clock crossings
==============================================================

1 Overview
==========

The gdr block has three functional clock domains. Pixels enter on clk_pix at
the west edge, depth records leave on clk_core at the east edge, and the
registers sit on the AHB-Lite bus clock hclk, also at the east edge. A
fourth clock, clk_scan, replaces all three in the scan modes. Configuration
crosses from hclk to the other two domains by a request and acknowledge
handshake, and status events cross back as toggles. Each domain has its own
reset, and a reset of one domain alone leaves the others running.

This document states what is seen at the ports and in the registers. The
pixel format, the fit and the record fields are given in the specification
(sections 3 to 6), and the numbers there are not repeated here.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table. Widths are in bits, and the
clock column names the clock that times the port in the functional mode.

=================  ====  =====  ========  ===========================================================
Port               Dir   Width  Clock     Description
=================  ====  =====  ========  ===========================================================
clk_pix            in    1      (clock)   Pixel clock, 60 MHz, forwarded by the sensor receiver
rst_pix_n          in    1      async     Reset of the clk_pix domain, active low
pix_valid          in    1      clk_pix   A beat is present
pix_data           in    20     clk_pix   Slice s in [9:0] and slice s+1 in [19:10]
pix_slice          in    4      clk_pix   Slice index s of the beat, even
pix_sor            in    1      clk_pix   First beat of a row group
pix_sof            in    1      clk_pix   First beat of a frame, also a row start
clk_core           in    1      (clock)   Core clock, 83.3 MHz
rst_core_n         in    1      async     Reset of the clk_core domain, active low
dma_valid          out   1      clk_core  A record is offered
dma_data           out   64     clk_core  Depth record (specification, section 5)
dma_ready          in    1      clk_core  The DMA takes the record
hclk               in    1      (clock)   AHB-Lite clock, 50 MHz
hresetn            in    1      hclk      AHB-Lite reset, active low, released synchronously to hclk
ahb_hsel           in    1      hclk      Slave select
ahb_haddr          in    12     hclk      Byte address in the 4 KB window, bits [11:2] decoded
ahb_htrans         in    2      hclk      Transfer type, NONSEQ (10) and SEQ (11) act
ahb_hwrite         in    1      hclk      Write when high
ahb_hsize          in    3      hclk      Transfer size, not decoded
ahb_hwdata         in    32     hclk      Write data, in the data phase
ahb_hready         in    1      hclk      The previous transfer on the bus completes
ahb_hreadyout      out   1      hclk      Always high (zero wait states)
ahb_hresp          out   1      hclk      Always low (OKAY)
ahb_hrdata         out   32     hclk      Read data, in the data phase of a read, zero otherwise
ahb_irq            out   1      hclk      Interrupt, high while an enabled STATUS bit is set
clk_scan           in    1      (clock)   Scan clock, 25 MHz, drives every domain in the scan modes
scan_mode          in    1      static    High in both scan modes
scan_en            in    1      clk_scan  Shift enable, also the test enable of the clock gates
scan_in            in    10     clk_scan  Chain inputs, connected when the chains are stitched
scan_out           out   10     clk_scan  Chain outputs, low until the chains are stitched
=================  ====  =====  ========  ===========================================================

2.2 Timing budgets
------------------

The budgets at the pins are listed in the following table. An input budget
gives the earliest and the latest change after the clock edge at the pin.
An output budget gives the setup and hold that the receiver needs before and
after its next clock edge.

================================================  ========  ==========================================
Ports                                             Clock     Budget
================================================  ========  ==========================================
pix_valid, pix_data, pix_slice, pix_sor, pix_sof  clk_pix   Valid 7.5 ns after the edge, held 1.0 ns
dma_valid, dma_data                               clk_core  4.8 ns setup and 0.3 ns hold at the DMA
dma_ready                                         clk_core  Arrives 0.3 ns to 7.2 ns after the edge
AHB-Lite inputs and the release of hresetn        hclk      Arrive up to 10 ns after the edge
ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq     hclk      Valid 10 ns before the next edge
Every input in the scan modes                     clk_scan  Changes 8 ns to 12 ns after the edge
Every output in the scan modes                    clk_scan  Strobed 12 ns before the next edge
================================================  ========  ==========================================

The clock periods are 16.666 ns (clk_pix), 12.000 ns (clk_core), 20.000 ns
(hclk) and 40.000 ns (clk_scan). rst_pix_n and rst_core_n may change at any
time. Their assertion acts at once and their release is synchronized inside
the block. hresetn is asserted at any time and released within the AHB input
budget. scan_mode is held static in each mode.

2.3 Modes
---------

The modes are listed in the following table.

=======  =========  =======  ====================================================
Mode     scan_mode  scan_en  Clocking
=======  =========  =======  ====================================================
func     0          0        clk_pix, clk_core and hclk, mutually asynchronous
shift    1          1        clk_scan drives every domain, resets held high
capture  1          0 or 1   clk_scan drives every domain
=======  =========  =======  ====================================================

In both scan modes each reset port drives its domain directly, without the
synchronizer, so shift never clears a domain. The tester holds rst_pix_n,
rst_core_n and hresetn high during shift.

3 Registers
===========

3.1 Register map
----------------

The AHB-Lite slave decodes the 4 KB window with ahb_haddr[11:2]. Offsets
0x000 to 0x01C hold the registers listed in the following table, and every
other word of the window reads zero and ignores writes.

=======  ===========  ======  ==========  ==============================================
Offset   Name         Access  Reset       Content
=======  ===========  ======  ==========  ==============================================
0x000    ID           RO      0x6D720104  Block code, version and N_LANES
0x004    CTRL         RW      0x00000000  Capture enable and parity injection
0x008    AMP_MIN      RW      0x00000040  Threshold of a valid return
0x00C    STATUS       W1C     0x00000000  Sticky error and drop flags
0x010    IRQ_ENABLE   RW      0x00000000  Interrupt enable for each STATUS bit
0x014    CNT_DONE     RO/WC   0x00000000  Row groups handed to clk_core
0x018    CNT_DROP     RO/WC   0x00000000  Row groups dropped for want of a bank
0x01C    CNT_PARITY   RO/WC   0x00000000  Pixels issued with a parity error
=======  ===========  ======  ==========  ==============================================

RO bits ignore writes. RW bits take the written value. A W1C bit is cleared
by writing 1 to it, and writing 0 leaves it. A write of any value to an RO/WC
counter clears it. Bits not named in the next table read zero and ignore
writes.

3.2 Fields
----------

The fields of each register are listed in the following table.

===========  =====  ==========  ======  =====  ==========================================================
Register     Bits   Field       Access  Reset  Description
===========  =====  ==========  ======  =====  ==========================================================
ID           31:16  CODE        RO      6D72   Block code
ID           15:8   VERSION     RO      01     Register map version
ID           3:0    LANES       RO      4      N_LANES of this build
CTRL         0      ENABLE      RW      0      Capture enable, taken by clk_pix at each frame start
CTRL         1      PAR_INJ     RW      0      Invert bit 30 of every written word, taken at a frame start
AMP_MIN      9:0    AMP_MIN     RW      040    Threshold of a valid return, taken at a frame start
STATUS       0      PROTO_ERR   W1C     0      A pixel protocol error was seen
STATUS       1      DROPPED     W1C     0      A row group was dropped for want of a bank
STATUS       2      PARITY_ERR  W1C     0      A pixel was issued with a parity error
IRQ_ENABLE   2:0    ENABLE      RW      0      Bit n enables STATUS bit n onto ahb_irq
CNT_DONE     15:0   COUNT       RO/WC   0      Row groups handed to clk_core, wraps at 16 bits
CNT_DROP     15:0   COUNT       RO/WC   0      Row groups dropped, wraps at 16 bits
CNT_PARITY   15:0   COUNT       RO/WC   0      Pixels issued with a parity error, wraps at 16 bits
===========  =====  ==========  ======  =====  ==========================================================

ahb_irq is the OR over n of STATUS[n] and IRQ_ENABLE[n]. It is formed from
the register outputs without a further register, so it follows them in the
same cycle.

CNT_PARITY counts a pixel with a parity error when it is issued to a lane,
so a pixel whose record a reset of clk_core then loses is still counted,
unless the reset also loses its event in flight (8.1).

4 Bus transfers
===============

A transfer acts when ahb_hsel, ahb_hready and ahb_htrans[1] are high at the
rising edge of hclk that ends its address phase. IDLE and BUSY transfers,
unselected transfers and address phases with ahb_hready low have no effect.
Every transfer completes in one data phase with ahb_hreadyout high and an
OKAY response. ahb_hsize and ahb_haddr[1:0] are not decoded, so a byte or
halfword access reads or writes the whole word.

A read takes the register value at the edge that ends its address phase and
drives it on ahb_hrdata throughout the data phase. ahb_hrdata is zero in
every other cycle, including the data phase of a write. A write takes
ahb_hwdata at the edge that ends its data phase, and the new value is seen
by a read whose address phase starts at that edge or later.

5 Configuration transfer
========================

5.1 Handshake
-------------

CTRL (ENABLE, PAR_INJ) is copied to clk_pix and AMP_MIN to clk_core. Each
copy has its own sender in hclk and receiver in the target domain. The sender
has a request toggle and a held data register. To send, it loads the
register's present value into the held data and inverts the request toggle
in the same cycle. The receiver takes the held data when it sees the toggle
change, marks its copy valid and inverts its acknowledge toggle. The sender
keeps the held data unchanged until it has seen the acknowledge, so the data
is stable for at least three receiver cycles before it is taken.

The sender starts a transfer after every write to the register, after
hresetn, and whenever the target domain's ready flag rises as seen in hclk. A
write while a transfer is open is sent after its acknowledge, with the value
that the register then holds, so the last written value always arrives and
values written in between may be skipped.

5.2 Latency
-----------

The request leaves at the first rising edge of hclk after the edge that ends
the write's data phase. The receiver takes the data at the fourth rising edge
of its clock after the request toggle changes, or at the fifth when the first
synchronizer stage resolves late. The acknowledge frees the sender at the
fourth or fifth rising edge of hclk after it changes. The bounds that follow
are listed in the following table. They count from the edge that ends the
write's data phase.

==========  ============================  =====================================
Target      Copy in force                 Sender free for the next value
==========  ============================  =====================================
clk_pix     1 hclk + 5 clk_pix, 103 ns    1 hclk + 5 clk_pix + 5 hclk, 203 ns
clk_core    1 hclk + 5 clk_core, 80 ns    1 hclk + 5 clk_core + 5 hclk, 180 ns
==========  ============================  =====================================

5.3 When the copy applies
-------------------------

A copy is not applied when it arrives. The pixel capture takes ENABLE and
PAR_INJ from its copy at each beat with pix_sof, and the line-buffer reader
takes AMP_MIN from its copy when it issues the first pixel of a row group
that began a frame. A configuration written during a frame therefore applies
from the next frame start that follows the copy's arrival. A pix_sof beat
that the port takes at or after the clk_pix edge at which the copy arrives
uses it, and one taken earlier uses the previous copy. The reader uses the
copy for the first pixel of a frame that it issues in a clk_core cycle
beginning at or after the arrival edge.
While a domain holds no valid copy since its reset, the capture stays
disabled at a frame start and the reader holds the first pixel of a frame
until the copy arrives.

6 Status events and counters
============================

6.1 Event crossing
------------------

Four events cross to hclk, each by its own toggle. Protocol errors, drops and
completed row groups come from clk_pix, and parity errors from clk_core. The
sender inverts its toggle for each event and holds each toggle level for at
least three clk_pix cycles (50 ns) or four clk_core cycles (48 ns), so that
the hclk receiver samples every level. The receiver turns each toggle change
into a one-cycle event that sets the STATUS bit or increments the counter.

An event sets its STATUS bit or counter at the fourth rising edge of hclk
after the sender's toggle changes, or at the fifth when the first
synchronizer stage resolves late. When the sender is idle its toggle changes
at the edge that takes the event, so the bit is set 60 ns to 100 ns later.
Counted from the pixel port with the sender idle, the toggle moves at the
second clk_pix edge after the port takes a beat with a protocol error, at
the third after it takes the second beat of a dropped row group, and at the
ninth after it takes the last beat of a row group (done).

6.2 Event rates
---------------

Events that come faster than the toggle spacing wait in the sender. The
bound for each event is listed in the following table.

==============  ========  ======================  ===================================================
Event           Domain    Fastest source          Outcome
==============  ========  ======================  ===================================================
PROTO_ERR       clk_pix   Every cycle             Merged while one waits, sets STATUS only
DROPPED         clk_pix   Every second cycle,     Up to 15 wait and are counted exactly, so a burst
                          from a broken stream    of up to 46 at that rate loses none
                          only
Row group done  clk_pix   3,072 cycles apart      Never waits, counted exactly
PARITY_ERR      clk_core  8 cycles apart          Never waits, counted exactly
==============  ========  ======================  ===================================================

Protocol errors set only a sticky bit, so merging them changes nothing that
software can see. Drops come faster than one in three cycles only from a
pixel stream with row starts two beats apart while both banks are held, and
that stream also sets PROTO_ERR. A drop beyond the queue is not counted, and
STATUS.DROPPED is still set.

7 Simultaneous requests
=======================

The outcome wherever two requests meet on one register or resource is listed
in the following table. A cycle here is one hclk cycle, in which an event
acts at its closing edge like a write in its data phase.

==========================================================  ==================================================
Requests in one cycle                                       Outcome
==========================================================  ==================================================
Event sets a STATUS bit, write of 1 to that bit             The bit stays set
Event sets a STATUS bit, address phase of a STATUS read     The read shows the bit as before the event
Counter increment, write to the counter                     The counter reads 1 afterwards
Counter increment, address phase of a read of the counter   The read shows the count before the increment
Write data phase and read address phase, same register      The read shows the value before the write
Write to CTRL, hardware update of CTRL                      No hardware writes CTRL, so the write takes effect
Write to CTRL or AMP_MIN while its transfer is open         The register is sent after the acknowledge (5.1)
Copy arrives, frame start in the same domain                A pix_sof beat that the port takes at or after the
                                                            clk_pix edge at which the copy arrives uses it,
                                                            and one taken earlier uses the previous copy (5.3)
Events of different kinds                                   Each sets its own bit and counter, in any order
==========================================================  ==================================================

8 Resets
========

8.1 Reset of one domain alone
-----------------------------

Each reset clears its own domain at once and lets the other two run on. Its
effect at the ports and on the other domains is listed in the following
table.

==========  =============================================  ===============================================
Reset       While low                                      After release
==========  =============================================  ===============================================
rst_pix_n   Pixel beats are ignored. The row group being   Capture waits for pix_sof with no error. The
            written is abandoned and never handed over.    configuration is sent again, and capture stays
            clk_core frees both banks and abandons the     disabled at a frame start until it has
            row group it is reading. Records already       arrived. Both banks are free.
            issued still leave on the DMA link. Events
            in flight to hclk may be lost.
rst_core_n  dma_valid is low, and the record on the link   AMP_MIN is sent again, and the reader holds
            and those in the FIFO are lost. clk_pix frees  the first pixel of a frame until it has
            both banks and abandons the row group being    arrived. Both banks are free, and the writer
            written. A parity event in flight may be       takes the next row group that begins a frame.
            lost.
hresetn     The registers hold their reset values and      ahb_hreadyout is high and the first transfer
            every transfer is ignored. The copies in       is taken. The reset values of CTRL and
            clk_pix and clk_core stay in force. Events     AMP_MIN are sent and apply from the next frame
            from the other domains are not counted.        start after they arrive (5.3).
==========  =============================================  ===============================================

No handshake ever delivers a message twice or a message that was not sent.
An event or configuration transfer that is open when either end is reset is
either completed or lost, and a lost configuration is replaced by the
transfer that follows the reset.

8.2 Restart of the handshakes
-----------------------------

Each domain has a ready flag that its reset clears and that is set in the
first clock cycle after the release. Every receiver synchronizes its
partner's ready flag beside the toggle. While the partner's flag is low, the
receiver follows the toggle without counting an event, and every sender
holds its toggle at 0 and abandons an open transfer. A configuration sender
starts again when the flag is high. After any reset both ends of every
toggle are therefore at 0 before either end sends, which is the one known
state from which each handshake restarts.

8.3 Minimum reset length
------------------------

Each reset must be held low for at least 100 ns. A reset must last until
every partner domain has seen the ready flag fall and has cleared its own
toggles, or the partner's stale toggle would be read as a new event after the
release. The partner's ready synchronizer shows the fall within three of its
clock edges (two stages and one edge lost to a late resolution), and its
toggles are cleared at the fourth edge. The slowest partner clock is hclk, so
this takes 4 x 20 ns = 80 ns. The remaining 20 ns cover the delay of the
crossing paths and the release synchronizer's aperture. A reset of clk_pix or
clk_core keeps its ready flag low for two or three of its own cycles after
the release as well, which adds margin on those two.

8.4 First access after each reset
---------------------------------

The first access that each port takes after its reset is listed in the
following table. The count starts at the first rising edge of the domain's
clock after the reset port rises.

==========  ==============  ====================================================================
Reset       Port            First access taken
==========  ==============  ====================================================================
hresetn     AHB-Lite        The transfer whose address phase ends at the first rising edge of
                            hclk with hresetn high
rst_pix_n   Pixel           Beats are taken from the third rising edge of clk_pix, or the fourth
                            when the release resolves late. Capture starts at the first beat
                            with pix_sof that the port takes once the configuration sent again
                            after the reset has arrived, at most 4 clk_pix + 4 hclk + 5 clk_pix
                            (230 ns) after the reset port rises
rst_core_n  DMA link        dma_valid stays low until a row group handed over after the reset
                            has been fitted
==========  ==============  ====================================================================

9 Register block and crossing modules
=====================================

9.1 gdr_regs
------------

gdr_regs holds the AHB-Lite slave, the registers, both configuration senders
and the four status-event receivers, all in hclk. Its parameter N_LANES sets
ID[3:0]. Its ports other than the AHB-Lite ports of section 2 are listed in
the following table. A port named with the suffix _async comes from another
domain and is synchronized inside.

==========================  ====  =====  ============================================================
Port                        Dir   Width  Description
==========================  ====  =====  ============================================================
clk                         in    1      hclk after its clock mux
rst_n                       in    1      hresetn
pix_ready_async             in    1      Ready flag of clk_pix
core_ready_async            in    1      Ready flag of clk_core
pix_cfg_request             out   1      Request toggle to clk_pix
pix_cfg_data                out   2      Held {PAR_INJ, ENABLE}
pix_cfg_acknowledge_async   in    1      Acknowledge toggle from clk_pix
core_cfg_request            out   1      Request toggle to clk_core
core_cfg_data               out   10     Held AMP_MIN
core_cfg_acknowledge_async  in    1      Acknowledge toggle from clk_core
proto_error_toggle_async    in    1      Protocol-error toggle from clk_pix
dropped_toggle_async        in    1      Row-group-dropped toggle from clk_pix
done_toggle_async           in    1      Row-group-done toggle from clk_pix
parity_error_toggle_async   in    1      Parity-error toggle from clk_core
==========================  ====  =====  ============================================================

9.2 Crossing modules
--------------------

The crossing modules are listed in the following table. Each is clocked by
the domain that it sits in and reset by that domain's reset.

===============  ===================================  ===============================================
Module           Parameters                           Ports and function
===============  ===================================  ===============================================
gdr_cfg_tx       WIDTH                                written, value, acknowledge_async, ready_async
                                                      in; request, request_data out. Sends value
                                                      after each written pulse and when the partner
                                                      becomes ready, holding request_data until the
                                                      acknowledge.
gdr_cfg_rx       WIDTH, RESET_VALUE                   request_async, request_data_async, ready_async
                                                      in; cfg_valid, cfg_data, acknowledge out. Takes
                                                      the data on a request and acknowledges it.
gdr_event_tx     SPACING (2 to 4), QUEUE_WIDTH        event_pulse, ready_async in; toggle out. One
                                                      toggle change per event, SPACING cycles apart,
                                                      with up to 2^QUEUE_WIDTH - 1 events waiting.
gdr_event_sync   none                                 toggle_async, ready_async in; partner_ready,
                                                      event_pulse out. Receiver of every toggle.
gdr_reset_sync   none                                 rst_async_n, scan_mode in; rst_n out. Two-stage
                                                      release, bypassed while scan_mode is high.
===============  ===================================  ===============================================

Every module also has the inputs clk and rst_n, except that rst_n is the
output of gdr_reset_sync. In the top, gdr_event_tx is used with SPACING 3 in
clk_pix and 4 in clk_core, and QUEUE_WIDTH 4 for the drop events and 1 for
the others.
