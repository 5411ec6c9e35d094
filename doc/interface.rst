.. -----------------------------------------------------------------------------
.. interface.rst : Kariba-DLR ports, word formats and registers
.. -----------------------------------------------------------------------------

====================
Kariba-DLR interface
====================

1  Ports
========

``kariba_dlr`` takes hit words from the TDC macro on four DDR lanes, sends one
word per reconstructed hit on an AXI4-Stream, and is configured over AHB-Lite.
Its ports are listed below.

===============  ===  =====  ======================  =================================
Port             Dir  Width  Clock                   Function
===============  ===  =====  ======================  =================================
core_clk         in   1                              Core clock, 100 MHz (80 MHz before release 3.0)
core_rst_n       in   1      async assert            Core and lane reset, active low
lane_clk         in   4                              Forwarded lane clocks, 100 MHz (80 MHz before release 3.0)
lane_data        in   32     lane_clk[i], DDR        Lane i on bits 8i+7..8i
lane_frame       in   4      lane_clk[i], DDR        Word framing of lane i
m_axis_tdata     out  64     core_clk                Output word
m_axis_tvalid    out  1      core_clk                Output word valid
m_axis_tready    in   1      core_clk                Output word taken
hclk             in   1                              Fabric clock, 50 MHz
hresetn          in   1      async assert            Fabric reset, active low
hsel             in   1      hclk                    Slave select
haddr            in   16     hclk                    Byte address
htrans           in   2      hclk                    Transfer type
hwrite           in   1      hclk                    Write
hsize            in   3      hclk                    Transfer size
hwdata           in   32     hclk                    Write data
hready           in   1      hclk                    Bus ready
hreadyout        out  1      hclk                    Slave ready
hresp            out  1      hclk                    Response, 1 for ERROR
hrdata           out  32     hclk                    Read data
scan_en          in   1                              Scan shift enable
test_mode        in   1                              Reset pins bypass synchronizers
scan_in          in   20                             Scan chain inputs
scan_out         out  20                             Scan chain outputs
===============  ===  =====  ======================  =================================

scan_out is tied low until the chains are stitched. The port timing is given
below. Inputs are driven by a sky130_fd_sc_hd__buf_2 and outputs load 20 fF.

==========================  ====================================  ==================  ============
Ports                       Reference                             Input delay (ns)    Output (ns)
==========================  ====================================  ==================  ============
lane_data, lane_frame       lane_clk[i] at the pin, both edges    2.2 min, 4.05 max
m_axis_*                    core_clk                              5.0                 5.0
AHB signals                 hclk                                  9.0                 9.0
Others, ``func``            their clock                           25% of period       25%
All, ``shift`` (40 ns)      their clock                           25% of period       25%
==========================  ====================================  ==================  ============

2  Lanes
========

2.1  Beats and framing
----------------------

Lanes 0 and 1 serve the ion detector (detector 0) and lanes 2 and 3 the
electron detector (detector 1). A lane carries one byte on each edge of its
lane_clk. A word takes four beats in two lane cycles, k and k+1, as shown
below. lane_frame is sampled with each beat.

====  ======================  ============  ==========
Beat  Edge                    Bits          lane_frame
====  ======================  ============  ==========
0     Rising, cycle k         word[31:24]   1
1     Falling, cycle k        word[23:16]   1
2     Rising, cycle k+1       word[15:8]    0
3     Falling, cycle k+1      word[7:0]     0
====  ======================  ============  ==========

A word slot is two lane cycles, so at 100 MHz a full lane carries 50 M
words/s and a detector's two lanes 100 M words/s. The receiver frames words
in the lane clock
domain by the rules below, where the frame pair is the lane_frame values on the
rising and falling edge of one lane cycle.

======  ==========  ================================================  ======
State   Frame pair  Action                                            Next
======  ==========  ================================================  ======
IDLE    (1, 1)      Beats 0 and 1 taken                               SECOND
IDLE    (0, 0)      Empty slot                                        IDLE
IDLE    (1, 0)      Framing error counted                             IDLE
IDLE    (0, 1)      Framing error counted                             IDLE
SECOND  (0, 0)      Beats 2 and 3 taken, word complete                IDLE
SECOND  other       Word discarded, framing error counted             IDLE
======  ==========  ================================================  ======

A complete word is written to the lane FIFO at the next rising edge of
lane_clk, half a lane cycle after its last beat.

2.2  Filter
-----------

A complete word is accepted only if its type is 1, its edge is 0 (leading),
channel[2:0] is not 7 and channel[3] equals the lane's detector. Any other word
is discarded and counted as filtered. An accepted word that finds the lane FIFO
full is dropped and counted as lost. The anode ends follow from channel[2:0] as
below.

===============  ======  ======  ======  ======  ======  ======  =========
channel[2:0]     0       1       2       3       4       5       6
===============  ======  ======  ======  ======  ======  ======  =========
End              MCP     u1      u2      v1      v2      w1      w2
Layer, end       none    u, 1    u, 2    v, 1    v, 2    w, 1    w, 2
===============  ======  ======  ======  ======  ======  ======  =========

Each lane must be in time order. The block works for any assignment of a
detector's channels to its two lanes. The TDC sends MCP, u1, u2 and v1 of
detector d on lane 2d, and v2, w1 and w2 on lane 2d+1. Accepted words,
filtered words and framing errors all count as lane activity, and only empty
slots let the gatherer treat a lane as quiet at once (Kariba-DLR block
specification, section 3.1). A filtered word of type 1 still reports its time
to the gatherer, so a later word of any channel or edge ends the wait for its
lane. A lane that carries only words of type 0 or framing errors holds a
gather for at most 64 core cycles after its last timed word, and a hit that it
sends after such a run can miss a gather launched meanwhile without a count.

3  Word formats
===============

The hit word is the TDC measurement frame of the picoTDC slides
("picoTDC: Pico-second TDC for HEP", section "32 Bit Frames"). Its fields are
given below.

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
31       type     1 for a TDC measurement, 0 for any other frame
30:27    channel  Detector in bit 30, end in bits 29:27
26       edge     0 leading, 1 trailing
25:0     time     Bins of 12.5 ns / 4096 = 3.0518 ps at every grade, wrapping every 204.8 us
=======  =======  ================================================================

Times are compared modulo 2^26. Time a is later than time b when
(a - b) mod 2^26 lies in 1 .. 2^25 - 1.

The ring word replaces the type and edge bits, as shown below.

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
31       lane     0 for lane 2d, 1 for lane 2d+1
30:27    channel  As in the hit word
26       zero     Always 0
25:0     time     As in the hit word
=======  =======  ================================================================

A map word holds the expected sum and tolerance for one position bin, both in
bins, in the format below.

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
31:15    S        Expected sum of the two ends' relative times, unsigned
14:0     T        Tolerance, unsigned
=======  =======  ================================================================

The output word carries one reconstructed hit. Its x and y are signed and are
computed as in the Kariba-DLR block specification, section 3.5.

=======  =======  ================================================================
Bits     Field    Meaning
=======  =======  ================================================================
63       det      0 ion, 1 electron
62:61    class    1 three layers, 2 two layers, 3 rescued (0 never occurs)
60       overlap  Some layer of the event had more than four matches
59:58    pair     Layer pair of the position, 0 uv, 1 uw, 2 vw (3 never occurs)
57:42    x        Signed, saturated
41:26    y        Signed, saturated
25:0     time     MCP time
=======  =======  ================================================================

4  Output stream
================

m_axis carries tdata, tvalid and tready only, with the usual AXI4-Stream
handshake. One word leaves for each event of class 1 to 3. An event without a
position emits nothing. Words of one detector leave in the order of that
detector's MCP hits in its ring. The two detectors are served round robin, ion
first after reset, so their relative order is otherwise free. m_axis_tvalid is
0 while the core is in reset. Holding m_axis_tready low stalls the block back
to the gatherers. The lanes are not stalled, so queued MCP hits whose ring
entries are overwritten expire and are counted.

5  AHB-Lite slave
=================

The slave takes 32-bit word accesses only. A transfer is taken when hsel,
hready and an htrans of NONSEQ or SEQ are present. IDLE and BUSY get a
zero-wait OKAY. The responses are given below. ERROR is the two-cycle AHB error
response. An access answered with ERROR changes nothing. A map write that
the core has taken when core_rst_n cuts it off, also one still waiting for
its map's port, can still be performed, by the third rising edge of
core_clk after core_rst_n falls, and is then answered OKAY. An access whose
acknowledge has reached the first flop of the hclk side's synchronizer when
core_rst_n falls was performed, and completes with the core's answer by the
third rising edge of hclk after the fall, or by the fourth when that answer
is ERROR. An access whose OKAY is already on the bus when core_rst_n falls
completes and has taken effect.
Every other access that core_rst_n cuts off is answered ERROR and has
changed nothing. An access whose address phase is taken at the first or
second rising edge of hclk after core_rst_n falls is ended like such an
access, and from the third edge (the fourth when the hclk side's synchronizer
resolves late) an access gets ERROR with one wait state. This holds at any
phase of hclk against core_clk, while core_clk runs. Nothing is performed
later.

===========================================================================================================  =====================
Access                                                                                                       Response
===========================================================================================================  =====================
hsize other than 2, or haddr[1:0] other than 0                                                               ERROR
haddr of 0x3000 or above                                                                                     ERROR
Any access from the third hclk edge after core_rst_n falls (the fourth when the synchronizer resolves late)  ERROR, one wait state
Mapped register below 0x3000                                                                                 OKAY, wait states
Unmapped address below 0x3000                                                                                ERROR, wait states
Map word while its detector is disabled and drained                                                          OKAY, wait states
Map word at any other time                                                                                   ERROR, wait states
===========================================================================================================  =====================

The first three cases are answered by the hclk side without a request to the
core. All other accesses cross to core_clk through a four-phase request and
acknowledge. The slave inserts wait states until the acknowledge returns with
the read data and the response. The number of wait states depends on the clock
phases and is not fixed. Accesses are performed one at a time, and a new one
waits until both halves of the crossing are idle. hrdata is defined only in the
last cycle of a read answered OKAY.

6  Registers
============

6.1  Register map
-----------------

All registers are 32 bits in the core domain. Unlisted bits read 0 and ignore
writes. A write to an RO register is ignored and answered OKAY. An RC register
is a counter that a write of any value clears. The map is given below.

====================  ============  ======  ============  =================================================
Address               Name          Access  Reset         Fields
====================  ============  ======  ============  =================================================
0x0000                ID            RO      0x4B444C52    "KDLR"
0x0004                CTRL          RW      0x00000000    [0] enable ion, [1] enable electron
0x0008                STATUS        RO      0x00000003    [0] ion drained, [1] electron drained,
                                                          [8+l] lane l in reset, as seen by the core
0x000C                WINDOW        RW      0x00008000    [15:0] window, bins
0x0010                COMBINE       RW      0x00000100    [15:0] TOL, bins
0x0014                PARAM         RO      0x00008446    [3:0] D, [7:4] M, [11:8] U, [15:12] Q
0x0020 + 4L           LAYER L       RW      0x00800008    [3:0] SHIFT, [25:16] OFFSET (signed)
0x0100 + 0x20l        Lane l        RC      0             Four counters, section 6.2
0x0200 + 0x40d        Detector d    RC      0             Twelve counters, section 6.2
0x1000 + 0x400L + 4k  MAP L word k  RW      none          Map word, section 6.3
====================  ============  ======  ============  =================================================

L is the layer (0 to 5), l the lane (0 to 3), d the detector (0 or 1) and k the
map word (0 to 255). Other addresses below 0x3000 are unmapped. The STATUS
reset value holds once the lanes are out of reset. PARAM is shown at D = 6.

A detector is drained when its enable is 0 and its merger, MCP queue,
gatherer, layer units, combiner and its words in the output FIFO are all empty
or idle. The merger of a disabled detector counts as idle while it pops and
discards arriving words, so lane traffic does not keep the detector from
reading drained. A write to CTRL acts on the merger before it is answered OKAY,
and a word popped during the access may be written or discarded. WINDOW,
COMBINE and the LAYER registers are read by the pipeline
without a handshake, and each event takes one copy of each. It takes WINDOW
when its MCP word is written to the ring, LAYER when its search starts and
COMBINE when the combiner takes it, so a write acts from the first event that
takes the register after the write and never on part of an event. The table
below gives the copies.

==========  ================================  ==========================================
Register    Copied by an event                Used from the copy
==========  ================================  ==========================================
WINDOW      At its MCP word's ring write      Due count, lane test, every window test
LAYER L     At the search start of layer L    Every map address of the search, the rescue
                                              address of layer L
COMBINE     At the combiner's take            Every tolerance test of the combination scan
==========  ================================  ==========================================

6.2  Counters
-------------

The counters are 32 bits wide and wrap. Each is held as two 16-bit halves with
a registered carry between them, and a read adds a carry that is still
pending, so every read is exact. The counters and their events are listed
below, by offset from the lane or detector base.

======  ================  ==================================================================
Offset  Name              Counts
======  ================  ==================================================================
0x00    ACCEPTED          Accepted words written to the lane FIFO
0x04    FILTERED          Complete words discarded by the filter
0x08    LOST              Accepted words dropped at a full FIFO
0x0C    FRAMING           Framing errors
0x00    RING_WRITES       Words written to the detector's ring
0x04    DISCARDED         Accepted words popped by the merger while the detector is disabled
0x08    MCP_HITS          MCP words written to the ring
0x0C    MCP_DROPPED       MCP hits not queued because the queue was full
0x10    MCP_EXPIRED       Queue entries dropped as expired, and gathers aborted
0x14    CAND_OVERFLOW     Words that found their end's candidate array full
0x18    EVENTS_RESOLVED   Events taken by the combiner, with or without a word
0x1C    CLASS1            Words emitted with class 1
0x20    CLASS2            Words emitted with class 2
0x24    CLASS3            Words emitted with class 3
0x28    NO_POSITION       Events without any combination
0x2C    STALL_PASS        Gathers that passed step 1 with a lane quiet by the stall rule alone
======  ================  ==================================================================

The first four are lane counters and the rest detector counters. STALL_PASS
counts each gather that the gatherer takes from the queue (step 1 of the
Kariba-DLR block specification, section 3.3) while at least one of its lanes
has no progress past the window's end and is not quiet by the 4-cycle rule,
so that only the 64-cycle rule of section 3.1 of that specification let it
pass. A lane's progress is the last time it popped, dropped after a period of
1,024 core cycles without a pop (same section). A gather counts once, also when both lanes passed this way, and a
gather that is aborted at once because its start address is being written is
counted too. STALL_PASS was added by ECO 1 in release 1.2. Release 1.1 leaves
offset 0x2C unmapped and answers an access to it with ERROR. Lane events
reach the core through Gray-coded counts, a few core cycles after they happen.
With the lanes idle, a detector drained and its counters cleared together,
these sums hold:

* ACCEPTED of its two lanes = RING_WRITES + DISCARDED
* MCP_HITS = MCP_DROPPED + MCP_EXPIRED + EVENTS_RESOLVED
* EVENTS_RESOLVED = CLASS1 + CLASS2 + CLASS3 + NO_POSITION

6.3  Time-sum maps
------------------

Each layer has a map of 256 words, read by its pair search at the address of
the Kariba-DLR block specification, section 3.4. The maps are listed below.

=====  ==========  ===========  ================
Layer  Detector    Layer name   Addresses
=====  ==========  ===========  ================
0      Ion         u            0x1000 - 0x13FC
1      Ion         v            0x1400 - 0x17FC
2      Ion         w            0x1800 - 0x1BFC
3      Electron    u            0x1C00 - 0x1FFC
4      Electron    v            0x2000 - 0x23FC
5      Electron    w            0x2400 - 0x27FC
=====  ==========  ===========  ================

A map access uses the map's port 0, which its lookups share. A write stores
the whole word and a read returns it. Map contents are undefined at power-up
and are kept through all resets, so the maps must be loaded before a detector
is enabled.

7  Resets
=========

Each lane's reset is core_rst_n synchronized to its lane_clk. A domain's reset
ends on the second rising edge of its clock after the reset pin rises, when its
two-flop synchronizer releases. With test_mode at 1 the pins act directly.
hresetn must stay low for at least three core_clk periods (30 ns), because the
core half of the crossing can take a request until its third edge after the
fall, and the hclk side can load a new address phase as soon as the pin
rises. What
each reset does on its own is given below.

================  ===========================================================  ============================================================
Reset             While asserted                                               After it ends
================  ===========================================================  ============================================================
core_rst_n        Core registers and counters at reset values, CTRL 0.         Lanes leave reset on their clocks, and STATUS shows any
                  FIFOs, queues, ring pointers and output FIFO empty.          still in reset. The hclk side answers ERROR until its own
                  m_axis_tvalid 0. All lanes in reset. An AHB transfer         copy of core_rst_n, passed through four hclk flops,
                  taken from the third hclk edge after the fall (the fourth    releases on the fourth rising edge of hclk after the
                  when the synchronizer resolves late) gets ERROR with one     core's synchronized reset rises. The core is out of reset
                  wait state, one taken earlier ends as a cut-off access       by then. The core half of the crossing leaves reset two
                  (section 5), and IDLE gets a zero-wait OKAY. An              core_clk edges after the rest of the core.
                  outstanding access ends with ERROR and is never performed
                  later, except one whose acknowledge or OKAY had reached
                  the hclk side, and a map write that the core had taken,
                  which can end by the third core_clk edge and is then
                  answered OKAY. Ring and map contents kept.
hresetn           hclk side idle with hreadyout 1 and hresp OKAY. Core         The hclk logic leaves reset on the second rising edge of
                  registers, counters, maps and traffic unaffected. The        hclk after hresetn rises. hreadyout stays 1, so an
                  core half of the crossing is cleared by a synchronized       address phase in these two cycles is taken. Its data
                  copy, just after the second rising edge of core_clk          phase waits with hreadyout 0 and hresp OKAY until the
                  after the fall (the third when the synchronizer resolves     logic is out of reset, and then completes normally. The
                  late). An outstanding access is never performed after        core half of the crossing leaves reset on the fourth
                  the reset, but a write or counter clear that the core        rising edge of core_clk after hresetn rises.
                  took by then has taken full effect.
Lane l            Framing in IDLE, lane FIFO empty, lane counts 0, every       A word whose beat 0 comes in the lane's first cycle out of
                  word and any part word discarded. The core sees the lane     reset is received. A word cut by the release, also one whose
                  empty and quiet, so the gatherer does not wait for it.       beat 0 falls on the release edge, is lost without a count.
                                                                               A lane whose clock is stopped stays in reset.
================  ===========================================================  ============================================================

An access whose address phase falls in the first hclk cycle after core_rst_n
rises is answered ERROR. One that starts later may get ERROR or be performed,
never a part of both.

As the AMBA 3 AHB-Lite Protocol Specification, chapter 7 (Clock and Reset),
requires, hreadyout is 1 during hresetn, and an IDLE or unselected transfer
gets a zero-wait OKAY in every cycle, also during either reset.

8  Shared resources and order
=============================

Requests that can meet on one address or resource are resolved as listed
below.

=============================================  ================  ==========================================================
Requests                                       Resource          Outcome
=============================================  ================  ==========================================================
Map access and lookups                         Map port 0        ERROR unless the detector is disabled and drained
AHB access and core_rst_n                      Crossing          ERROR, never performed later. A map write that the
                                                                 core took first can end, and is then answered OKAY
AHB access and hresetn                         Crossing          Never performed after the reset (section 7)
Two AHB accesses                               Crossing          One at a time, the second in wait states
Gatherer read and merger write                 Ring address      Never the same address in a cycle. The gather is
                                                                 aborted, nothing is loaded, MCP_EXPIRED counts it
Merger write at a queued start address         MCP queue entry   Entry expired, dropped at the head, MCP_EXPIRED
MCP hit and full queue                         MCP queue         Not queued, MCP_DROPPED, still written to the ring
Accepted word and full lane FIFO               Lane FIFO         Word dropped, LOST
Rescue read and search lookup B                Map port 1        Search first, the rescue waits for an idle cycle
Two combiners                                  Output FIFO       Round robin, ion first after reset, each detector's
                                                                 order kept
Two lane heads with equal times                Merger            Lane 0 first
Enable change and a word in the merger         Merger            Whole words only, each written or discarded
Enable falling and queued MCP hits             Detector          Queued hits are completed and emitted
Enable rising and a gather or queued hits      Ring epoch        Gather aborted and queued hits expired, MCP_EXPIRED
Counter clear and event in one cycle           Counter           The clear wins and the event counts after it, reads 1
Counter read and event in one cycle            Counter           The read returns the count before the event
Lane event before a clear, not yet crossed     Lane counter      Counted after the clear
Configuration write and events in progress     WINDOW, COMBINE,  Order free, an event uses the old or the new value of
                                               LAYER             each register throughout (section 6.1)
=============================================  ================  ==========================================================
