.. -----------------------------------------------------------------------------
.. specification.rst : Kariba-DLR block specification
.. -----------------------------------------------------------------------------

==============================
Kariba-DLR block specification
==============================

1  Design
=========

Kariba-DLR reconstructs the hits of two hexagonal delay-line anodes, one for
ions and one for electrons. A neighbouring 16-channel TDC macro timestamps each
detector's MCP and the six ends of its anode, and forwards 32-bit hit words over
four 8-bit DDR lanes, two per detector. The block puts each detector's hits in
time order, gathers the anode hits that follow each MCP hit, pairs the two ends
of each layer against a calibrated time-sum map, and combines the layers into a
position. It sends x, y and the MCP time out on a 64-bit AXI4-Stream. An
AHB-Lite slave loads the maps and holds configuration and counters.

The block is one flat level, ``kariba_dlr``, in sky130hd at ss_100C_1v60.
Releases 1.x and 2.x run core_clk and the lane clocks at 80 MHz. Release 3.0
is the 100 MHz grade, with both at 10 ns on release 2.2's outline and pins
(section 14). Release 3.0 holds 52,079 standard cells at D = 6 after
synthesis at 10 ns (run 027) and eight OpenRAM SRAM macros. Ports, word
formats, registers and reset behaviour are given in the Kariba-DLR interface
document.

2  Data path
============

Each detector has its own pipeline from the lanes to the combiner. Only the
output arbiter and the register block are shared. The units are listed below in
data-flow order.

==================  ======  ==================  ===========================================
Unit                Copies  Module              Function
==================  ======  ==================  ===========================================
Lane receiver       4       kdl_lane_rx         DDR capture, framing, filter, 8-deep async FIFO
Merger, MCP queue   2       kdl_merger          Time-ordered pop of two lanes, ring write
Hit ring            2       kdl_ring_ram        512 x 32 macro, write on port 0, read on port 1
Gatherer            2       kdl_gatherer        Loads the hits of one MCP window into a half
Layer unit          6       kdl_layer           Candidate arrays, pair search, 256 x 32 map
Combiner            2       kdl_combiner        Layer combination, rescue, position
Output arbiter      1       kdl_out_arbiter     Round robin into a 4 x 64 output FIFO
Register block      1       kdl_ahb, kdl_regs   AHB-Lite slave, crossing, registers, counters
==================  ======  ==================  ===========================================

The parameters below fix the sizes of these units.

=====================  =========  ==============================================
Parameter              Value      Meaning
=====================  =========  ==============================================
D (``DEPTH``)          6 (6..8)   Candidates per anode end
M                      4          Matches kept per layer
U                      4          Unmatched candidates passed per end
A                      2          Merger age limit, core cycles
K                      8          Ring writes searched back for an MCP start
Q                      8          MCP queue entries per detector
=====================  =========  ==============================================

Lanes 0 and 1 carry the ion detector (detector 0, layers 0 to 2) and lanes 2 and
3 the electron detector (detector 1, layers 3 to 5). The layers of a detector
are u, v and w in that order, at 0, 60 and 120 degrees.

3  Processing
=============

3.1  Merger
-----------

A lane FIFO stores 29 bits per word (channel[2:0] and time), and the lane and
detector bits are rebuilt at its head. A word of type 1 that the filter
discards is still stored, with channel 7, as a time-only entry. Because the
filter never accepts channel 7, the mark costs no FIFO bit. A time-only entry
that finds the FIFO full is dropped without a count. The head register loads
the oldest word whenever it is empty or being popped, and the word takes part
in the merger's decision from the cycle after the load. A head's age counts core
cycles from the cycle in which its word became visible in the core (two
delayed copies of the synchronized write pointer), not from the head register
load, and the head is aged at A. A word that waited behind another is
therefore loaded already aged, and a backlogged lane drains one word a cycle.
The merger makes one decision per cycle:

* With both heads valid, an aged head pops ahead of one that is not aged.
  Otherwise the older head pops, and lane 0 pops on equal times.
* With one head valid, that head pops once it is aged.

The popped word is written to the ring in the next cycle and the write pointer
advances. A time-only entry is popped by the same rule and advances its lane's
progress, but writes no ring entry and counts in neither RING_WRITES nor
DISCARDED. The ring is in time order except where the lanes' arrival skew
exceeds A. While its detector is disabled the merger pops by the same rule and
discards the words. Each reset and each rising edge of enable starts an epoch,
and no ring read goes below the epoch's first entry.

Times are compared modulo 2^26 (Kariba-DLR interface, section 3), so an entry
2^25 bins (102.4 us) or more before an MCP hit would compare as later than
it. The merger therefore counts core cycles in periods of 1,024 from the core
reset and keeps a fill count of the entries that a gather may read: those
written in the epoch since the start of the period before the current one,
at most 512. An entry written less than 1,024 core cycles before an MCP word
is within fill when the word is written, and one written 2,048 or more
before is not. At a core period of 12.5 ns or less two periods last at most
25.6 us. As long as each lane's words reach the ring within 1,024 core
cycles of the other lane's words of the same time, a gather therefore reads
every entry of its MCP hit's event and none 2^25 bins or more before the
hit, whatever the gap between events.

Per lane, the merger keeps the time of the last word or time-only entry
popped in the epoch (the lane's progress) and a quiet flag. A lane's
progress is dropped at the end of a period in which the lane popped
nothing, so a progress kept is less than two periods old. A lane is quiet
when for 4 core cycles neither its synchronized write pointer nor its
synchronized counts of filtered words and framing errors have moved, and its
FIFO and head register are empty. Every slot that is not empty completes an
accepted word, a filtered word or a framing error within two lane cycles, and
each of these moves one of the three within 3 core cycles, so a quiet lane has
shown an empty slot.

A lane is also treated as quiet when it has popped nothing for 64 core cycles,
counted from its last pop or from the end of the core reset, and its head
register is empty. An epoch start does not restart the count. Words of type 0
and framing errors carry no
time, so a lane that sends only these, or a frame line stuck at 1, would
otherwise hold the gatherer and the detector's drain without bound. The 64
cycles exceed the quiet rule's 4 by far, so the rule only acts on a lane that
is busy but carries no time.

3.2  MCP queue
--------------

An MCP word written at ring address a pushes an entry with the MCP time,
WINDOW, a due cycle, an expired flag and a start address onto the detector's
queue. The push and WINDOW are taken in the cycle of the ring write, and the
start reaches the entry one cycle later. The due cycle, the gatherer's lane
test and every window test of the event use this copy of WINDOW.

* The start lies within fill, at or before the earliest entry within fill,
  written before a, that is later than the MCP hit. Such entries come from
  the other lane only, because each lane is in time order. The merger keeps
  a table of start addresses per lane, and the start is taken from the other
  lane's table when the MCP word is written, or is a when that lane has no
  entry within fill in or after the MCP hit's span. Entries between the
  start and the first younger one are not later than the MCP hit, so the
  gather skips them and the loaded candidates do not depend on the start.
* The entry is due (ceil(5 * WINDOW / 16384) + 10) core cycles after the MCP
  word's ring write. A core cycle of 10 ns is 3276.8 TDC bins of
  12.5 ns / 4096, so the first term is the window's length in cycles, at most
  20. Releases 1.x and 2.x, at 12.5 ns, use ceil(WINDOW / 4096).
* When the merger writes the ring at a queued entry's start address, also in
  the cycle in which the start reaches the entry, that entry is marked
  expired. An epoch start marks all queued entries expired.

An MCP hit that finds the queue full is counted and not queued, but it is
still written to the ring. An expired head entry is dropped without a gather.

Each lane's start addresses are kept by a table, in the rules below. A span
is 16,384 TDC bins (time bits 25:14, 50 ns).

* The table has eight slots, for the eight spans up to the span of the
  lane's newest entry in the epoch. A span's slot holds the ring address of
  the lane's first entry in that span or a later one.
* An entry in the newest span changes nothing. An entry in a later span
  writes its address into the slots of every span from the one after the old
  newest span up to its own, or into all eight slots when it lies eight or
  more spans on or the lane's newest entry has left fill, and its span
  becomes the newest.
* The spans that leave the table at such a write are covered by two backstop
  marks when the last bin of the last of them is later than the other lane's
  progress. A free first mark takes the address held by the oldest slot and
  that last span. With the first mark held, a free second mark takes them,
  and a held second mark takes only the newer last span. The first mark is
  released once the last bin of its last span is not later than the other
  lane's progress, and the second mark then takes its place.
* The ring is divided into eight blocks of 64 addresses, each with a block
  mark. When the writer takes a block's first address, the mark takes the
  later of the newest spans of the lanes whose newest entry lies within
  fill, so every entry within fill written before that address lies in the
  mark's span or an earlier one. A mark counts while its block's first
  address lies within fill.
* An MCP word of the other lane at time T starts at the slot of T's span
  when that span lies in the table. When the lane's newest span is eight or
  more spans after T's, it starts at the newer of two addresses: the first
  backstop mark, if one is held, and the first address of the newest block,
  counted back from the writer, whose mark counts and is a span before
  T's, leaving out the block whose first address the writer is taking, or
  with no such block the oldest entry within fill. A mark 2,048 or more
  spans before T's reads as later, which only moves the start back. When
  the lane's newest entry has left fill, the lane has no entry in T's span
  or a later one, or its progress is not later than T, the word starts at
  its own address a.
* The table and backstop marks are cleared at an epoch start and when the
  other lane's progress reaches the lane's own, and the backstop marks also
  at a write of the lane after its newest entry left fill. A slot or
  backstop mark whose entry the writer overwrites moves to the oldest entry
  left.

A backstop mark is taken only when it is newer than the block's address,
which lies within fill, so no start beyond the table leaves fill. A slot
that a start takes holds an entry within eight spans of the lane's newest
entry, which lies within fill, so under the bound of section 3.1 on the
lanes' skew that start lies within fill too. The start therefore lies
at or before the first younger entry within fill at any lag between the
lanes and whatever either lane wrote before, also after a lane was silent
through more writes of the other than the ring holds. It lies at the
writer, where the entry is marked expired at the next ring write, only when
the lane's first entry in T's span or a later one is no longer in the ring
or, for a start beyond the table with no backstop mark newer than the
block's address, lies among the ring's 64 oldest entries, in the part of
the writer's block not yet overwritten. Within eight spans, the start
trails the first younger entry only by the lane's entries of T's span that
are not later than T and by the other lane's entries written among them.
Beyond eight spans it trails by more, up to a block. The trail in the
merger start testbench (``merger_start_tb``), at full lane load with both
lanes' words spaced at random, is listed below in entries: the mean and, in
brackets, the largest, over 3,000 words at lags up to 40 words and over
10,000 words beyond (run 051).

====================  =======  ========  =======  ========  =========  =========  =========  =========
Lag (words)           4        10        14       20        40         60         100        200
====================  =======  ========  =======  ========  =========  =========  =========  =========
Trail                 3.1 (8)  2.9 (10)  3.0 (8)  2.9 (10)  16.2 (40)  25.0 (71)  30.4 (69)  32.5 (71)
====================  =======  ========  =======  ========  =========  =========  =========  =========

No start reaches the writer at these lags, nor in the testbench's silence
case, where lane 1 is silent through 700 writes of lane 0 and then sends
MCP words 36 or 50 words behind it (trail 14.8 on average, 62 at most). The
writer reaches a start 512 ring writes after it, and at full lane load the
younger entries alone lie twice the lag back, so when the queue is backed up
a queued entry can expire before its gather and is counted in MCP_EXPIRED.

3.3  Gatherer
-------------

The gatherer takes the head entry once it is due, in the steps below.

1. It waits until each of its two lanes either has a progress (section 3.1)
   later than T_end = MCP time + WINDOW (the lane is needed) or is quiet (not
   needed), and until a candidate half is free. An accepted word and a
   time-only entry both count as popped words.
2. It captures the write pointer as cap, and for each lane the address of
   the lane's newest ring entry if that lies between the start and cap.
3. It reads the ring on port 1 from the start upward, one read a cycle, until
   the address reaches cap or the stop condition has been met.
4. For each word it forms rel = (time - MCP time) mod 2^26. A word with rel of
   0 or of 2^25 or more is not later than the MCP hit and is skipped. A word
   with rel above WINDOW is skipped and marks its lane (ring word bit 31) as
   seen. Another MCP word is skipped. Any other word loads rel[15:0] into the
   array of its end if that end holds fewer than D, and is counted as a
   candidate overflow otherwise. A lane is done with once it has been seen or
   the read of its newest entry from step 2 has been issued, a lane without
   such an entry is done with from the start, and the stop condition is met
   when both lanes are done with. The start lies within fill (section 3.1),
   so no word read lies 2^25 bins or more before the MCP hit. Each lane is
   in time order, and every in-window word of a lane that passed T_end or is
   quiet was written by step 2, so no in-window word lies beyond either
   point.
5. It hands the half to the search with the MCP time. The next gather may read
   in the following cycle, and reads issued past a stop are discarded.

A read reaches the macro two edges after its issue, so no read is issued at
the write pointer, nor one past it while a write is pending. If such a read
would be next, the gather is aborted, nothing is loaded and the event counts
as expired. An epoch start during a gather aborts it likewise.

3.4  Pair search
----------------

The three layer units of a detector search a full half together. Each layer
copies its SHIFT and OFFSET when the search starts and uses the copy for
every map address of the search, and holds it with its result. With n1
candidates a[i] on the first end and n2 candidates b[j] on the second, the
engine takes one step per (i, j), i outer and j = 0, 2, 4 and so on. Pair
(i, j) is looked up on map port 0 and pair (i, j+1) on port 1 when j+1 < n2.
A search is n1 * ceil(n2/2) steps, at most 18 at D = 6. A layer with an empty
end makes no map read, and all its candidates stay unmatched.

For each pair, d = a - b (17-bit signed) and s = a + b (17 bits). The map
address is clamp((d >>> SHIFT) + OFFSET, 0, 255) with the layer's SHIFT and
OFFSET, and the map word holds the expected sum S and tolerance T. The pair
matches when ``|s - S| <= T``. Matches are recorded in step order, port 0 before
port 1. The first M enter the match list as d, and any further match sets the
layer's overlap flag. A match marks both candidates as matched.

A layer's result is its match list, the overlap flag and the first U unmatched
candidates of each end by index, with their counts. The pipeline stages are
select, difference and sum, shift, address register, macro read, data
register, compare and record, with no more than one adder in any stage.
Results are held until the combiner takes them, and the next search starts
only after that.

3.5  Combiner
-------------

The combiner copies the three results with the layers' SHIFT and OFFSET
copies, the MCP time and TOL into its own buffer,
which frees the half. It then scans pairs of matches in a fixed order: (u, v)
for i < nu and j < nv, then (u, w), then (v, w), i outer and j inner. There
are at most 48 combinations. The combinations (i, j) and (i, j+1) of one row
are tested in the same cycle, so a row of n combinations takes ceil(n/2)
cycles and a scan at most 24. Each combination predicts the third layer from
u - v + w = 0 and gives a position from its two layers, as the following
table shows.

=========  ===========  ============  ==========
Pair       Prediction   X             Yr
=========  ===========  ============  ==========
(u, v)     w' = v - u   u             2v - u
(u, w)     v' = u + w   u             2w + u
(v, w)     u' = v - w   v - w         v + w
=========  ===========  ============  ==========

If a match p3 of the third layer has ``|prediction - p3| <= TOL``, the event is
class 1 and the scan stops. The first such combination in the scan order gives
the position, so of two combinations tested together the one with the lower j
wins. Without class 1 the event takes the position of the first combination
and tests that combination for a rescue. The third layer's map is read through
port 1 at addr(d'), d' being the prediction saturated to 17 bits, in a cycle
that the search leaves idle, and gives S and T. The read is requested as soon
as the first combination misses the tolerance test, so it runs in parallel
with the rest of the scan. The event is class 3 (rescued) if an unmatched
candidate c of that layer's first end has ``|2c - (S + d')| <= T``, or one of
its second end has ``|2c - (S - d')| <= T``, and class 2 otherwise. An event
without any combination emits no word.

The rescue read is speculative, and an event that ends in class 1 may make one
port-1 read whose data is dropped. A typical class-1 event takes 7 to 8
cycles from take to output word, and an event of class 2 or 3 with few
combinations takes 12, set by the rescue read. The worst event, four matches
on every layer and no class 1, takes 30 cycles (24 scan cycles and 6 pipeline
cycles) and occupies the combiner for 31.

The position uses Y = (Yr * 37837) >>> 16 with Yr 19-bit signed, where
37837 / 65536 is 1/sqrt(3). The output carries x = sat16(X >>> 1) and
y = sat16(Y >>> 1).

A round-robin arbiter, ion first after reset, moves the combiners' words into
the output FIFO, which drives m_axis. A combiner waits while the FIFO is full,
so a stalled stream backs the pipeline up to the gatherer. The lanes are not
stalled, so queued windows are then overwritten, expire and are counted.

4  Throughput and candidate depth
=================================

A detector must resolve 2.0 M MCP hits/s while its two lanes deliver 100 M
hit words/s (1.6 M and 80 M at 80 MHz). At 100 MHz that is 50 core cycles per
MCP hit and one ring write per cycle, as at 80 MHz, so every cycle count of
this section holds at both grades. Gather, search and combine work on three MCP hits at once, through the
double-buffered halves and the combiner's buffer, so the slowest stage sets
the rate. With N = D * ceil(D/2) search steps, a search takes N + 9 cycles
from its start to its results, and the next search starts two cycles after
the combiner takes them, so searches start N + 11 cycles apart. The combiner
takes one cycle for each two combinations of a row, plus 7.

A gather reads every entry from its start to the stop or cap. For an event
with D hits on every end and no lag between the lanes that is the MCP entry,
the 6*D hits and the first word past the window of each lane, 6*D + 3 reads.
Entries that the start reaches back for, and words of a lane past the window
ahead of the other lane's, add one read each.

A lag between a detector's lanes adds the other lane's younger entries and
the MCP lane's older entries between them, about 2L reads at full lane load
with the MCP lane L words behind, since the start lies within a few entries
of the first younger one (section 3.2). On the lane lag input of the extra
testbench, with both lanes full and 1.5 MCP hits in each 50-cycle event on
average, gathers with release 3.2's start-mark list read 24, 28 and 32
entries on average at lags of 6, 8 and 10 words, as many as from the first
younger entry, and took 4 cycles more for their stop (run 039). The start
table adds the trail of section 3.2, about 3 reads on average. On the
testbench's first seed every MCP hit is still resolved up to a lag of 8
words. At 10 words the queue overflows, and each detector still resolves
2.85 M MCP hits/s, above the 2.0 M/s that this section requires (run 044).

A gather of R reads that ends at cap or at the lanes' newest entries takes
G = R cycles. A stop takes effect only once its word has passed the read
pipeline, so a gather that ends at a stop has issued four more reads by then,
which are discarded, and takes G = R + 4 cycles. The gathers of events
queued behind a stalled stream end at a stop.

A half is also held from its gather's launch until the combiner takes its
results: G cycles of reads, 4 cycles of read pipeline and fill_done, 2 cycles
to the search start and N + 9 cycles of search, or G + N + 15 cycles. The
discarded reads hold the half too, because it is handed over only after every
read issued for it has left the read pipeline. It can be launched again in
the next cycle. With two halves, each MCP hit therefore needs half of
G + N + 16 cycles, which must stay within 100 for the 50-cycle budget. The
case per stage for an event with D hits on every end whose gather ends at a
stop is shown below.

==========  ===============================  =====  =====  =====  =====  ======
Stage       Cycles at depth D                D = 6  D = 7  D = 8  D = 9  D = 12
==========  ===============================  =====  =====  =====  =====  ======
Gather      6*D + 3 reads, 4 discarded       43     49     55     61     79
Search      D*ceil(D/2) + 11                 29     39     43     56     83
Combine     3 * 4 * ceil(4/2) + 7            31     31     31     31     31
Half loop   (6*D + D*ceil(D/2) + 23) / 2     38.5   46.5   51.5   61     83.5
==========  ===============================  =====  =====  =====  =====  ======

From D = 8 the gather and the half loop exceed 50 cycles, and above it the
search too, so the requirements' range of 6 to 12 is cut to 6 or 7. At D = 6
every stage fits the 50-cycle budget, and the gather allows
100 MHz / 43 = 2.33 M MCP hits/s (1.86 M at 80 MHz). The combiner does not
depend on D. The search figures were checked with the layer testbench, which
gives 41 cycles from start to done for 8 x 8 candidates and 18 for 3 x 5. At
D = 6 a probe of the top-level worst run saw 70 cycles from a gather's launch
to the take of its half and 27 from search start to take (run 007), and the
gather probe of the latency runs counts 39 reads in every gather of the worst
run and 16.7 on average, at most 24, in the workload (runs 037 and 042).

Time-only entries take merger slots but no ring writes. A lane slot carries
at most one word, whether accepted or filtered, so the merger still sees at
most one word a cycle per detector, the load for which its pop rule and the
latency of section 5 are sized. Only the ring writes and the gather's reads
follow accepted words, and those are unchanged.

The combiner's rescue read does not lengthen its worst case. It is requested
in the fifth cycle after the take, and the next search cannot reach map port 1
before the sixth, because the search starts only after the take. The read is
therefore granted at once, and its verdict is ready 11 cycles after the take,
well before the scan ends. The margin is zero cycles, so both sides are
checked. The combiner testbench fails a first rescue request later than the
fifth cycle after its take, and the layer testbench fails a request in that
cycle that is not granted at once beside a search started two cycles after
the take. The combiner testbench measures the worst event offered back to
back at 31 cycles from take to take (run 007).

D is the depth within 6 to 8 that comes nearest the planned 38,000 cells. The
first synthesis (run 001) gave 53,392 cells at D = 8, 51,165 at D = 7 and
49,442 at D = 6, all above the plan, so D = 6 was chosen. After the path fixes
the netlist at D = 6 has 46,605 cells and 16,149 registers (run 002). The
changes after the RTL freeze (section 13) bring it to 50,313 cells and 16,894
registers (run 007), most of the growth in the combiner's second lane.

5  Latency from lane pins to ring
=================================

A word's last beat at the pins must reach its ring write within 10 core cycles
(100 ns at 10 ns, 125 ns at 12.5 ns), because the gatherer opens a window on
that count. The steps below are counted in core cycles with the lane and core
clocks at any relative phase, and given in ns at 10 ns.

=================================================================  ======  =======
Step                                                               Cycles  ns
=================================================================  ======  =======
Last beat on the falling edge, word written at the next rising     1       10
Gray write pointer through two synchronizer stages, with phase     3       30
Head register loaded                                               1       10
Age wait of a lone head                                            2       20
Merger decision registered into the ring write port                1       10
Ring write                                                         1       10
Total                                                              9       90
=================================================================  ======  =======

The word is written half a lane cycle after its last beat, so the first step
uses 5 ns of its 10 ns. A zero-delay simulation must therefore show at most
85 ns (8.5 cycles) at any lane phase. The table is one cycle pessimistic. The
wait for the core_clk phase and the first synchronizer stage fall in the same
core cycle, so the synchronizer step takes at most 2 cycles. The lane-to-ring
simulation (``tb/latency_tb.sv``), with 16 phases per lane under full, skewed
and one-lane-stopped loads, measured at most 75.0 ns (7.5 cycles) at 10 ns,
as it measured 93.75 ns (7.5 cycles) at 12.5 ns.

The tenth cycle holds what a zero-delay simulation does not see. Its terms are
shown below as budgeted at 10 ns. The latency report
(``scripts/latency_report.py``) adds the measured terms of the final layout
to the simulations' worst latency, and section 14 gives its figure.

=============================================  =============
Term                                           Budget (ns)
=============================================  =============
Lane clock insertion to the FIFO write side    1.5
Pointer crossing, bounded by a maximum delay   5.0
Setup uncertainty of core_clk                  0.3
Setup time of the first synchronizer stage     static timing
core_clk skew                                  0.6
Total                                          7.4 + setup
=============================================  =============

With the budgets alone the bound holds: 85 + 7.4 ns and a setup time below
7.6 ns stay within 100 ns.

6  Memories
===========

All eight macros are the PDK's OpenRAM 1rw1r macros, behind wrappers. Their
Liberty is typical only, so their timing carries a 10% derate and all figures
that depend on it are estimates. The macros are used as below.

====================  ===================================  =============  ===================  ===================
Role                  Macro                                Size (um)      Port 0               Port 1
====================  ===================================  =============  ===================  ===================
Ion, electron ring    sky130_sram_2kbyte_1rw1r_32x512_8    683.1 x 416.5  Merger write         Gatherer read
Six time-sum maps     sky130_sram_1kbyte_1rw1r_32x256_8    479.8 x 397.5  Lookup A, AHB        Lookup B, rescue
====================  ===================================  =============  ===================  ===================

Both macros have signal pins on all four faces. A map has dout0, din0,
wmask0, clk0 and addr1[7:4] on the south, addr0[7:1], csb0 and web0 on the
west, addr1[3:1] and csb1 on the east, and dout1, clk1 and addr1[0] on the
north. The ring is alike, with clk0 on the west. Lookup B's address register
therefore sits at the map's south-east corner.

6.1  Slow-corner factor of the macro arcs
-----------------------------------------

The kit gives both macros a typical view alone (TT, 1.8 V, 25 C). To time
them at ss_100C_1v60, each kind of macro arc is scaled by a factor derived
from two sources. The figures of this section were printed by
``scripts/sram_factor.py`` in run 026.

The first source is the kit's set of views of a related OpenRAM macro,
sram_1rw1r_32_256_8_sky130, which has the maps' 1rw1r organization. Its read
access (clock to dout, mean of the table) and the checks of its inputs are
listed below for each view.

============  ================  ======  ==========  =========  ===========================
View          Read access (ns)  Ratio   Setup (ns)  Hold (ns)  Use
============  ================  ======  ==========  =========  ===========================
TT_1p8V_25C   0.507             1.000   0.165       -0.052     Reference
SS_1p8V_25C   0.558             1.100   0.165       -0.052     Process term
FF_1p8V_25C   0.456             0.900   0.165       -0.052     Not used at the slow corner
TT_1p7V_25C   0.537             1.059   0.165       -0.052     Voltage term
TT_1p9V_25C   0.481             0.948   0.165       -0.052     Voltage term
TT_1p8V_0C    0.388             0.765   0.165       -0.052     Left out, not credible
TT_1p8V_100C  6.685             13.178  0.165       -0.052     Left out, not credible
============  ================  ======  ==========  =========  ===========================

Both temperature views are left out. The read access at 100 C is 13.2 times
the typical one, with output slews 11 to 13 times longer, and at 0 C it is
24% shorter. The kit's cells of the kinds listed further below change by
0.8% on average between tt_025C_1v80 and tt_100C_1v80, so neither view can
describe the same circuit. The temperature term is taken from those cells
instead (1.008). The SS and FF views are the TT view scaled by exactly 1.10
and 0.90 in every entry, which makes them a fixed margin rather than a
simulated corner. They are still the macro's only process figure. The
voltage term at 1.6 V is 1.125, from a quadratic through the 1.7, 1.8 and
1.9 V views. Setup and hold are the same in every view, the 100 C view
included, so the views say nothing of how the checks scale. From the views,
the read access at ss_100C_1v60 is 1.100 x 1.125 x 1.008 = 1.247 times the
typical one.

The second source is the kit's own cells of the kinds that make up the
macros' periphery: decoder gates, word line and output drivers, and
registers. Their delays at ss_100C_1v60 and tt_025C_1v80 are compared at
input slews of 0.01 to 0.122 ns and loads of 1.5 to 38 fF, which cover the
macros' own tables (slews up to 0.04 ns, loads up to 28 fF). The ratios are
listed below.

================  =========================  =====  =====  =====
Family            Cells                      Mean   Min    Max
================  =========================  =====  =====  =====
Inverters         inv_1, inv_2, inv_4        1.582  1.274  2.165
NAND gates        nand2_1, nand2_2, nand3_1  1.820  1.275  2.417
NOR gates         nor2_1, nor2_2             1.671  1.374  1.933
Buffers           buf_2, buf_4, buf_8        1.739  1.538  1.995
Flop, clock to Q  dfxtp_1                    1.947  1.824  2.092
All                                          1.741  1.274  2.417
================  =========================  =====  =====  =====

Over the same slews, the setup time of dfxtp_1 on D rises from 0.083 ns to
0.197 ns (2.36 times), and its hold time falls from -0.043 ns to -0.087 ns.

Each kind of arc takes the larger of the two estimates, rounded up, because
the cells are characterized at the corner itself while the macro views hold
a fixed process margin and no credible temperature. The factors and the
derates that apply them are listed below.

========================  ===========  =====  ======  =================================
Arc                       Macro views  Cells  Factor  Derate on the macros
========================  ===========  =====  ======  =================================
Read access, clk to dout  1.247        1.741  1.75    Late cell delay 1.84
Setup of every input      none         2.36   2.4     Late cell check 2.4
Hold of every input       none         2.00   1.0     None (early cell delay stays 0.90)
========================  ===========  =====  ======  =================================

The read access derate is the factor times the 1.05 that the constraints
give every cell, and it replaces their 1.10 on the macros. The macros
register their inputs in flops like dfxtp_1, so their setup scales as its
does. A scaled hold time would be more negative, and so looser than the
typical one, which is kept. The early derate of 0.90 stays as well, because
the slow corner only lengthens the read access. The cells' ratio runs from
1.27 to 2.42 with slew and load, so an arc inside a macro can scale beyond
its factor, and every figure that rests on the factor is an estimate.

``make sram-margin`` times every macro pin with a check or a read arc at
ss_100C_1v60 with these derates, the extracted parasitics and the functional
constraints. It fails on any negative slack and on any input that it cannot
read or time. The minimum period and pulse width of the clock pins are not
part of it. At the read factor they become 3.60 ns and 1.80 ns on the ring
(1.956 ns and 0.978 ns typical), against a period of 10 ns and a half period
of 5 ns. On release 2.2's layout at 10 ns (run 026) no macro path fails. The
worst setup slack is 1.569 ns, from the electron ring's read data (dout1)
into the gatherer, which would reach zero at a read factor of about 5.7. The
worst hold slack is 0.762 ns, into the same ring's read address (addr1).

7  Clocks, resets and modes
===========================

The clocks are listed below with their SDC names. All are asynchronous to one
another. The lane clocks share core_clk's frequency with an unknown, drifting
phase.

=========================  =============  ==========  ==========  ============================
Clock                      Port           Functional  Shift       Domain
=========================  =============  ==========  ==========  ============================
core_clk                   core_clk       10 ns       40 ns       All but the two below
lane_clk0 to lane_clk3     lane_clk[3:0]  10 ns       40 ns       Capture, framing, FIFO write
hclk                       hclk           20 ns       40 ns       AHB slave, crossing half
=========================  =============  ==========  ==========  ============================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Hold is also
met at ff_n40C_1v95. In the ``shift`` mode all clocks run at 40 ns, scan_en
and test_mode are 1, and only shift paths are timed. The functional periods
are those of release 3.0. Releases 1.x and 2.x run core_clk and the lane
clocks at 12.5 ns. The Gray-coded lane pointers and counts get a maximum delay
of 5.0 ns, half a core period, so that all bits arrive within one capture
cycle. Section 5 relies on this bound. Every other crossing bound is one core
period, 10 ns.

The resets are core_rst_n and hresetn, both active low, asserted asynchronously
and released through a two-flop synchronizer in each domain. core_rst_n also
resets each lane through a separate synchronizer. test_mode selects the reset
pins in place of the synchronized resets. What each reset does alone is given
in the Kariba-DLR interface document, section 7.

A map write that core_rst_n cuts off is answered by what the maps did. Each
layer's write strobe, high in the cycle before the edge at which its map
takes a word, toggles a record in the register block. The record is cleared
by hresetn alone, through a synchronizer of its own in core_clk, so that the
core reset cannot erase a write that has taken effect. A layer's four map
access stages (select, write enable, read and acknowledge) take the core
reset through a two-flop synchronizer of their detector, so they change on
clock edges alone and the map and the record always see the same write. A map write that the core has taken when
the reset asserts, also one waiting for its map's port, can therefore still
be performed, by the third rising edge of core_clk after the pin falls, and
is recorded. map_req falls at the layers through the crossing's reset, up to
14.3 ns after the pin at ss (run 025), so the last port cycle that can take
the write is the second edge after the pin.

Each half of the register crossing takes the other domain's reset through a
synchronizer on its own clock. The core half is cleared at once by the core
reset, and by hresetn through the record's reset copy and a second two-flop
synchronizer, so hresetn clears it just after the second or third rising
edge of core_clk after the fall and releases it on the fourth edge after
hresetn rises. Its state resets to a code of its own with both bits set, so
that it never passes IDLE while it is cleared. The hclk half's acknowledge
synchronizer is cleared by hresetn alone, and the state machine sees the core
reset through its two-flop copy. The codes of its states are chosen so that
hresetn, which sets READY, never passes the code of OPEN, in which the
request and its data are loaded. The hresetn pin itself closes the load of
the held request's address and direction, so that a transfer taken while
the hclk side is in reset cannot change a request that the core half can
still take until its third edge after the fall. hresetn must therefore stay
low for at least three core_clk periods. ``make reset-crossing`` follows every
reset's asynchronous clear through the synthesized netlist and fails on a
register, macro input or clock gate enable that a reset reaches between its
clock edges without clearing it at once, unless it is a synchronizer's first
stage or is listed with its reason. A layer's strobe is its write
enable and map select together, which is exactly when its macro writes.
Because the read and acknowledge stages are cleared on edges too, none of
them lets a waiting access in a second time while map_req falls through the
crossing. In test mode the reset pin clears the four stages at once.

The AHB slave samples the synchronized record while no access is open. Its
state machine ends an access that the core reset cuts off with ERROR, as
before, and the slave's answer logic holds hreadyout and hresp low while the
machine passes ERR1 and ERR2. In those two cycles a record that moved has
crossed: it moves at most about 29 ns after the reset pin falls at ss, and
the answer decides at least 48 ns after it. The answer
then lets the machine's READY through as OKAY if the record moved, or
replays the two-cycle ERROR if it did not. Only a map write moves the
record, so every other access that the core reset cuts off is answered
ERROR.

The AHB slave keeps hreadyout high through hresetn. A master may start a
transfer in the first cycle after hresetn rises, while the synchronizer still
holds the hclk logic for two edges. One flop, cleared by the hresetn pin
itself and not by the synchronizer, takes that address phase, and its data
phase waits until the logic is out of reset. Its input is 0 at the edge on
which the pin is released, because no master starts a transfer before it has
seen hresetn high, so the unsynchronized release cannot upset it.

Clock gates are sky130_fd_sc_hd__sdlclkp cells with scan_en on the test
enable. They gate the candidate halves, the search engines and the combiners
when idle. From release 2.0 they also gate each port clock of each macro and
the register block's counters and configuration, as listed below.

=====================  =====================================  ===========================================
Gate                   Registers                              Open
=====================  =====================================  ===========================================
Macro port (16)        clk0 or clk1 of one macro              In a cycle in which the port is selected
                                                              and in the cycle after it
Counter (40)           low, high and carry of one counter     On the counter's event, a pending carry, any
                                                              register access and while core_rst_n holds
Configuration (1)      CTRL, WINDOW, COMBINE, LAYER0 to 5     On any register access and while core_rst_n
                                                              holds
=====================  =====================================  ===========================================

A macro latches its select at the rising edge and drives its wordline and
sense enables in the low phase while that select is active, so a port clock
must not stop low after an access. The edge after each access, at which the
port is deselected, ends it. The counter and configuration gates open on any
access rather than on a decoded write, so that only the synchronized request
reaches their enables, and they stay open in reset so that the registers take
their reset values under any start.

8  Scan
=======

All flops are scan flops. Chains do not mix clock domains, and no chain ends on
a synchronizer's first stage. Each lane has one chain, with its negative-edge
flops ahead of its positive-edge ones. The hclk domain has one chain and
core_clk the other fifteen. Core chains hold at most 1,100 flops each and are
balanced within 10%. The limit was 1,000 until the RTL changes after the
freeze (section 13) raised the core flops to 15,623, which is 1,042 a chain,
because the 20 scan ports of the RTL fix the chain count. Release 2.0 has
15,680 core flops, 1,045 or 1,046 a chain, and release 3.5 16,489, 1,099 or
1,100 a chain, which leaves room for 11 more. Chains are stitched by
location after the first global placement. Until then the scan outputs are
tied low.

In release 2.2 the twelve spare flops of the metal-only fix (section 9.6)
are off the chains, with their scan inputs and enables tied low. Each
captures its functional input at every test clock. The faults of the fix's
cells are therefore not observed by scan, nor are the hreadyout and hresp
paths behind the answer logic, and the map write record is not set by any
scan load, so it stays unknown to a pattern generator. A layout built from
the RTL puts these registers on the chains like any other.

9  Floorplan
============

9.1  Die and core
-----------------

The outline is a rectilinear L, with the TDC macro in a notch at the
south-west corner that takes 40% of the die width and 50% of its height. The
outline is fixed. It was sized at RTL freeze so that the frozen netlist's
cells and the macros fill 45% of the L-shaped core, and the floorplan draws it
from the figures below, never from the cell area. Later RTL changes raise the
utilization and never grow the die. Height is 0.885 of the width, which gives
the north arm a row of four maps and the east edge a column of three (section
9.2). The core margin is 44 sites (20.24 um) on the west and east and 8 rows
(21.76 um) on the south and north. The outline and its derivation at freeze
are given below.

==============================  ==========================================  ===============================
Quantity                        Derivation                                  Result
==============================  ==========================================  ===============================
Standard cells at freeze        frozen netlist, D = 6 (run 005)             654,856 um2
Macros                          2 x 683.10 x 416.54 + 6 x 479.78 x 397.50   1,713,352 um2
L core needed at 45%            (654,856 + 1,713,352) / 0.45                5,262,684 um2
Die W x H (fixed)               6049 sites by 906 rows                      2782.54 x 2464.32 um, 6.857 mm2
Notch (fixed)                   0.4 W x 0.5 H on the grid (40.0% x 50.0%)   1113.20 x 1232.16 um
Core box                        die less the margins                        20.24 21.76 2762.30 2442.56
L core                          2742.06 x 2420.80 - 1113.20 x 1232.16       5,266,338 um2
Utilization at freeze           2,368,208 / 5,266,338                       45.0%
Utilization, placed (run 008)   after placement and repair                  49.4%
==============================  ==========================================  ===============================

The floorplan check fails on any other outline and reports the utilization of
the L core for the netlist at hand. A netlist with 10% more cell area than the
frozen one fills 46.2% of the L core before placement.

9.2  Macros and logic
---------------------

The macros stand around the outer edges of the L and the logic fills its inner
band. The ion ring sits beside lanes 0 and 1 and the electron ring beside lanes
2 and 3, each with port 0 toward its merger and 140 um from the notch for the
lanes' logic. Each map keeps a channel of at least 80 um on its north and
south faces and toward its neighbours, since its two read ports leave on
opposite faces, and the stream leaves through a channel of 120 um between
map1v and map1w. The macros sit flush with the core edge, and the core margin
is their channel toward the outline, at least 20 um because no face is free of
pins. A layer unit is placed at its map, with its address registers at the
address pins and its data registers at the dout pins. The fit of the macro
rows in the core is checked below.

===========================  ============================================  ===========  =========
Row                          Extent                                        Used (um)    Room (um)
===========================  ============================================  ===========  =========
North edge, west to east     4 x 479.78 + 2 x 80                           2079.1       2741.6
East edge, north to south    80 + 3 x 397.5 + 80 + 120                     1472.5       2420.8
West edge of north arm       80 + 397.5 + 80 + 416.54 + 140                1114.0       1188.6
===========================  ============================================  ===========  =========

The north row leaves 662.5 um between map0w and map1u for the register block.
The east column leaves 948.3 um below map1w for the electron ring's side of the
east arm.

The arrangement is sketched below, north up, with the TDC macro in the notch.

::

    north edge:  AHB, hclk, core_clk, resets, test
    +----------------------------------------------------------+
    | map0u   map0v   map0w        register block      map1u   |
    |                                                          |
    | ring0   ion layer units      ion combiner        map1v   |
    |         ion gatherer, merger    output arbiter         -> m_axis
    +--- lanes 0,1 ----------+   electron layer units  map1w   |
    |                        |   electron gatherer, merger     |
    |      TDC notch         |<- lanes 2,3      ring1          |
    +------------------------+---------------------------------+

Each lane's capture flops are placed in a region within 100 um of its pins,
while its FIFO read side lies among the core logic.

9.3  Pins
---------

Pins follow the data flow. Lanes 0 to 3 run in lane order along the notch
boundary, from its west end to its south end, with each lane's clock pin in the
middle of its ten pins. The stream leaves on the east outer edge between map1v
and map1w. core_clk enters the north edge near the L's centroid, at 0.58 of the
die width (1614 um). AHB-Lite enters above the register block and the test
pins above the ion maps. The pin count per edge is shown below.

=====================  ===========  ======  ================================
Edge                   Length (um)  Pins    Ports
=====================  ===========  ======  ================================
North outer edge       2782.54      136     AHB 92, core 2, test 42
East outer edge        2464.32      66      m_axis
Notch, north edge      1113.20      20      Lanes 0 and 1
Notch, east edge       1232.16      20      Lanes 2 and 3
=====================  ===========  ======  ================================

9.4  Power grid
---------------

The grid uses met1 rails, met4 vertical straps and met5 horizontal straps.
met5 carries the chip grid, and its straps are the block's supply pins, fed at
their ends on the block's edges. Signals route on met1 to met4. Static IR drop
is limited to 3% per rail (48 mV at 1.60 V), measured from the met5 pins. The
chip grid's own drop above them is the chip's share. The macros count 2 x 9 mW
+ 6 x 6 mW = 54 mW (33.8 mA at 1.60 V). The logic's power comes from the
activity of the sustained workload. Power and static IR drop are analysed in
sign-off with that activity, and section 11 gives the figures of the last
run. Both are estimates, because the SRAMs have a typical view only. The
macros' Liberty charges every clock edge like an access, which the port
gates of section 7 remove, so the macros' part of the power rests most on
that view.

9.5  Spare cells
----------------

From release 2.1 the layout holds groups of spare standard cells, so that a
functional fix after tape-out can be made by changing met1 to met4 and their
vias alone. A spare's inputs are tied low to a tie cell of its group and its
outputs are left open. A spare flop is therefore held in reset with its clock
stopped and its scan enable off, and a spare clock gate is closed.

Every group holds the same 33 cells, listed below. The mix follows two fixes
(run 022). ECO 1 added 68 flops with asynchronous reset and 544 gates, of
which inverters (91), NAND2 (83), OAI21 (47), NOR2 (43), OAI22 (36), AOI22
(24), AND2 (20) and XOR2 (19) were the most. A fix of release 2.1's first
known limitation, synthesized then in a scratch copy only, needed 7 flops
with asynchronous reset, one MUX2, one XOR2, one XNOR2 and about 15 simple
gates in two places, beside the register block on core_clk and beside the
AHB slave on hclk. Each part fitted in one or two groups, while ECO 1 as a
whole could not have been made from spares. The fix that release 2.2 made
from the spares is described in section 9.6. The flops are the design's scan flop, so that a
fix can put one on a chain.

====================  ======  ==================================================
Cell                  Count   Use in a fix
====================  ======  ==================================================
sdfrtp_1              4       Register with asynchronous reset, scan-capable
sdlclkp_1             1       Clock gate with test enable
nand2_1, nor2_1       3 each  Decode and enables
and2_1, or2_1         1 each  Decode and enables
a21oi_1, o21ai_1      2 each  Next-state logic
a22oi_1, o22ai_1      1 each  Read multiplexer legs
mux2_1                2       Hold loop of a flop, bypass
xor2_1, xnor2_1       1 each  Toggle, compare, increment
inv_1                 3       Polarity, set flop from a reset flop
buf_2                 2       Wires up to about 580 um
buf_8                 1       Wires up to about 1,800 um
diode_2               2       Antenna repair of a fix's new wire
conb_1                2       Tie cells of the group's 77 inputs, 39 at most each
====================  ======  ==================================================

At ss and the 0.75 ns slew limit, the complex gates drive about 115 to 150 um
of met3, NAND2, MUX2, INV and the flop about 280 to 360 um, buf_2 about
580 um and buf_8 about 1,800 um (Liberty of ss_100C_1v60, 0.17 fF/um). A fix
that reaches farther than about 150 um from a group therefore drives its wire
through one of the group's three buffers. A fix adds no diode cell, so it
meets the antenna rule by layer jumps and the group's two diodes.

A group is 3 rows by 44.16 um (96 sites). Groups are placed first over the
units where fixes are likeliest, then on a grid over the rest of the core.
The dense set stands on a 200 um grid over a box of each unit, between the
10th and 90th percentiles of its cells in x and in y, for the AHB slave, the
register block, each detector's control, and each merger and gatherer. The
base grid has a pitch of 300 um, and a grid group closer than 130 um to a
dense group is left out. Each group moves to the nearest clear place within
150 um or is dropped. Groups keep out of each macro and its 80 um channel, the
soft-blocked channels between macros and the south-east corner, and each
lane's capture region with 20 um around it. The plan fixes the place of every
cell. It is generated from the floorplan and a placed layout of the same
floorplan, whose own spares are not counted as logic. Release 2.1's plan
came from release 2.0's placement. Release 3.0's plan was derived again from
the placement of its layout trial 4 (run 028, commit 7836761), since the
synthesis at 10 ns and the new placement settings moved the units. The
figures of both plans are given below.

========================================  ================================  ==============================
Quantity                                  Release 3.0 (trial 4)             Release 2.1 (release 2.0)
========================================  ================================  ==============================
Groups                                    52 (32 dense, 20 on the grid)     50 (28 dense, 22 on the grid)
Spare cells                               1,716                             1,650
Spare cell area                           15,680 um2, 1.80% of 870,489      15,077 um2, 1.74% of 867,712
Largest distance, any logic cell          1,115 to 1,153 um (bound 1,200)   1,115 to 1,153 um
Largest distance in a dense unit's box    102 to 212 um (bound 350)         79 to 205 um
Logic cells farther than 400 um           1,298 to 1,377 of 63,997          1,422 to 1,474 of 62,563
========================================  ================================  ==============================

Distances are Manhattan, from a cell's centre to the nearest spare of each
type, and every type has nearly the same figure because every group holds
every type. The bounds follow the buffers' reach. The far cells stand in the
macro channels, mostly the layer units' data registers at the north maps'
dout1 pins and the port and repair buffers above them, where no group may
stand. Over each dense unit's own cells, rather than its box, the largest
distance is 109 to 274 um on release 2.0's placement. The spare report gives
the figures of the final layout (section 11).

A spare flop's clock pin stays tied low until a fix joins it to the nearest
ungated core_clk leaf, a clkbuf_16 that drives at most 24 registers. One more
sdfrtp_1 clock pin and 130 um of met3 add about 25 fF, which delays that
leaf's registers by 25 to 40 ps at ss (1.1 to 1.4 ps per fF). The clock wire
must stay within the tree's leaf span of 130 um where a leaf allows. In run
022 the nearest ungated leaf lies a median 84 um and at most 300 um from a
group, and 12 groups are farther than 130 um from one. A 300 um clock wire
costs about 70 ps, against 0.107 ns of skew margin at ss in run 022. A fix
must take a leaf whose registers are not the earliest or latest of the tree,
and the clock report and sign-off are run again on the patched layout. A
flop of the hclk domain or of a lane is joined to that clock's nearest leaf
in the same way, and takes the synchronized reset of its own domain from the
nearest register of that domain. A flop without reset takes the tie cell's
HI output on RESET_B. A flop left off the chains loses its stuck-at
coverage, which the fix must list. It can instead be put on the nearest
chain of its clock, between two neighbouring flops, with SCE on the nearest
scan_en leaf, since the longest chain holds 1,046 flops against 1,100.

Every spare instance is named spare_gXX_YY_TYPE_N, where XX and YY give its
group's lower left corner in 50 um steps and TYPE the cell, for example
spare_g34_39_sdfrtp_0. Its tie nets are named spare_gXX_YY_tie_N. The spare
stage of the flow places every spare at its planned place, fixed, after the
power grid and before global placement, so that placement, clock trees and
routing are built around them. The spares other than the flops and the clock
gate are also marked don't-touch. Scan stitching, the chain trace of the
scan shift simulation, the floorplan check's scan items and the placement
stage's check of unclocked registers leave out the instances named ``spare_``
alone. The equivalence proofs drop the spares like any cell that no output
observes, and sign-off needs no entry for them. The spare report of the
final layout lists the groups and measures the distances, and fails on a
spare that is missing, moved, resized, unfixed, joined to a functional net or
left with an open input. A fix keeps the names of the spares that it uses,
because sign-off's frozen check would count a renamed spare as removed and
added. Its table of connections is then the list of used spares, and the
spare report checks each listed pin of a used spare on its fix net, each
other pin on its tie, and every unused spare as planned and tied. The checks
that leave out the ``spare_`` names therefore also leave out the used spares,
which the fix lists with the coverage that they lose.

9.6  Metal-only fix of release 2.2
----------------------------------

This section describes release 2.2. Release 3.0 synthesizes the same map
write record and map port resets from the RTL as ordinary logic, with every
flop on the scan chains, and its spares are all unused.

Release 2.2 is release 2.1's routed layout with the map write record and the
map port resets of section 7 wired from spare cells. The fix's table
(flow/eco_fix.txt) names each cell of the fix, the spare or existing cell
that stands for it and the net of each of its pins. The fix stage rebuilds
release 2.1 from its commit, stops unless the final DEF is release 2.1's,
joins the listed pins to their nets, and routes the changed nets on met1 to
met4 and their vias. A net that lost a pin is routed again whole, and a net
that only gained pins keeps its wire and gets the new branches. Antenna
violations of the new wires are repaired by layer jumps alone. No cell is
added, removed, moved or resized, and the fill, the pins and met5 stay.

The fix uses 63 spares in eight groups, listed below by part.

=========================  ========================  =========================================================
Part                       Groups                    Spares
=========================  ========================  =========================================================
Record, core_clk           g34_39                    3 sdfrtp_1, mux2_1, xor2_1, nand2_1, buf_2, conb_1
Ion layers' strobes        g15_37, g21_37, g27_37    a22oi_1, nand2_1, and2_1, 2 buf_2, 2 buf_8
Electron layers' strobes   g42_27, g42_33, g39_39    a22oi_1, nand2_1, and2_1, 3 buf_2
Map port resets            g27_37, g21_37, g42_33    4 sdfrtp_1, 2 mux2_1, 4 inv_1, 3 buf_2, buf_8, 2 conb_1
Answer, hclk               g34_44, g34_39            5 sdfrtp_1, 2 mux2_1, xor2_1, nand2_1, or2_1, 4 nor2_1,
                                                     5 inv_1, 2 a22oi_1, o22ai_1, a21oi_1, 3 buf_2
=========================  ========================  =========================================================

Each layer's strobe is its we0 and map_look together, gathered by an AOI22
beside each pair of layers and a NAND2 beside the third, and carried by
group buffers to the register block's crossing half. The west group's
single OR2 and BUF_8 and one of its BUF_2 are left for later fixes, because
the cells at the north-west edge have no nearer ones. Each detector's map
port reset stands beside its layers' map_look registers and drives the
RESET_B of their twelve map access registers, with an inverter pair and a
buffer for the removal checks at ff. The AHB slave's state machine is release
2.1's, and the answer logic reads its state and held at their buffers and
drives the buffers of the hreadyout and hresp ports. The old hreadyout gate
is left driving nothing. The slave's next-state nets could not be rewired:
their gates are weak and stand 100 to 200 um from the nearest group, and
the first trial gave them slews of 1.07 to 1.37 ns (run 024).

The used spare flops take their clocks from the nearest leaves of their
domains: core_clk_leaf_319 for the record, core_clk_leaf_313 and
core_clk_leaf_352 for the map port resets, and clkbuf_leaf_0 and
clkbuf_leaf_1 of hclk for the answer. No core_clk leaf is the earliest or
latest of the tree. hclk's seven leaves lie within 11 ps of each other, so
the four flops make clkbuf_leaf_1 the latest by about 30 ps at ss, which
costs nothing at 20 ns. The record's synchronizer takes hresetn from its
buffer beside the slave, the map port resets take the core reset from a
buffer beside their layers, and the hclk flops take the slave's
synchronized reset through a group buffer. The twelve flops stay off the
scan chains (section 8).

The used spares keep their names (section 9.5), so the fix's table is the
list of used spares for the spare report, and the sign-off frozen check sees
every cell of release 2.1 in its place. The cell pins of the kit are on li1,
and a spare's output has no contact until a fix uses it, so the fix also
adds contacts from li1 to met1 at the pins that it joins. The masks that
change are mcon, met1, via, met2, via2, met3, via3 and met4 (run 025).

9.7  Contacts of spare outputs
------------------------------

The kit's cell pins are on li1, so a spare output has no contact to met1
until something is wired to it, and release 2.2's fix had to add contacts
(section 9.6). From release 3.0 every spare output that no fix uses carries
a contact from li1 to met1 on its pin and a met1 stub along the pin's met1
track, so that a later metal-only fix changes met1 to met4 and their vias
but not the mcon layer. The contact is a via of the technology LEF's L1M1_PR
family. The contact and the stub are the wiring of a net that the output
drives alone, named after the spare and its pin (for example
spare_g34_39_nand2_1_Y). The tie cells' LO outputs drive the tie nets and get
their contacts from routing.

The last stage of the layout (13_spare_stubs) makes the stubs on the routed
database, after the timing fixes. For each output it takes the router's
access points that lie on li1 and on a met1 track. For each point it tries a
stub 0.46 um long toward the next met2 track on the right, then on the left,
then 0.23 um long each way, which still meets met1's minimum area of
0.083 um2, up to 32 candidates. A candidate is kept where the router's
checker marks nothing, so that no other wire moves. An output whose
candidates are all marked takes its preferred stub, and one incremental pass
of the router moves the other wires aside while the stub stays. The stage
fails on an output without a stub, on a checker marker that was not there
before, on an antenna violation or on an added cell. The spare report fails
unless every unused output is on its own net and that net holds a contact
within the pin's li1 and a met1 segment from the contact.

A fix that uses a spare output must join its loads to the output's net and
rename that net, so that the router adds branches to the stub and keeps the
contact. The fix stage of release 2.2 moved the output pin to a new net
instead, which would remove the stub and draw a new contact.

The stage was tried first on release 2.2's routed layout (run 028, section
4), where all 1,487 unused outputs got a stub, 1,453 of them clean and 34 by
the router, with 0 checker markers before and after, and sign-off's
structure, antenna, routing, DRC and LVS checks passed. Joining one stubbed
output there to a spare input then changed met1 alone, where the same edit
on release 2.2 as built added one mcon contact. The figures of release 3.0's
own layout are given in section 14.

10  Clock trees and capture budgets
===================================

10.1  Lane capture
------------------

Lane data and frame are centre-aligned DDR, valid from 2.2 ns before to 2.2 ns
after each lane_clk edge at the pins. A beat lasts half a period, 5.0 ns at
10 ns, so against the edge that launches it a beat is valid from
5.0 - 2.2 = 2.8 ns (maximum input delay), and the beat before it holds until
2.2 ns after that edge (minimum input delay). At 12.5 ns the maximum input
delay was 4.05 ns. The window at the capture flops is the same at both
grades. The falling-edge beats go to negative-edge flops. The capture
margin at the flops, at ss and ff, is derived below.

=============================================  ========  ========
Term                                           Setup ns  Hold ns
=============================================  ========  ========
Valid time at the pins about the edge          2.2       2.2
Data-to-clock mismatch, pin to capture flop    -0.6      -0.6
Uncertainty                                    -0.3      -0.05
Left for the capture flop                      1.3       1.55
=============================================  ========  ========

The insertion delay of at most 1.5 ns cancels between data and clock, within
the 0.6 ns mismatch. The arrival spread at a lane's capture flops is at most
0.25 ns and is part of each flop's mismatch. The per-lane capture report gives
the slack, spread and mismatch of each lane at both corners. A lane_clk duty
cycle other than 50% at the pins comes off both margins.

10.2  Core clock
----------------

core_clk must reach all sinks with at most 3.5 ns of insertion and 0.6 ns of
skew at ss and ff. The tree is planned from its pin before the tree builder
runs. With the core W = 2741.6 um wide and H = 2420.8 um high, the pin lies
close above the L's centroid, which is 0.575 W from the core's west edge and
0.4375 H below the pin. In Manhattan distance the north-west corner is
0.575 W = 1.58 mm from the pin directly but 2 x 0.4375 H + 0.575 W = 3.69 mm
through the centroid. The south end of the notch's east edge is
0.175 W + H = 2.90 mm away and the south-east corner 0.425 W + H = 3.59 mm.

The north arm is fed directly from the root, and the east arm through a spine
past the inner corner, so the longest path is about 2.9 mm instead of 3.7 mm.
Points farther than 2.9 mm lie in a triangle at the south-east corner with legs
of about 0.7 mm. Sinks are kept out of that triangle where the macros allow.
The farthest core_clk register of the frozen netlist was placed 2.21 mm from
the pin (run 006).

The layout scripts build the whole tree, so that every register is the same
five cells from the pin. Its levels are listed below, from the pin down.

================  ======================================  ===================================================
Level             Cell                                    Drives
================  ======================================  ===================================================
Root              clkbuf_8, 20 um inside the pin          up to 13 feeds, in a block beside the roots
Feed              clkbuf_16                               one wire, straight down and then across
Repeater          clkbuf_16, one for each feed            up to 10 taps or gate copies within 400 um; on a
                                                          wire over 1,600 um it stands half way and drives
                                                          the rest of the wire as well
Tap or copy       clkbuf_16, or a copy of the clock gate  up to 10 leaves (tap) or 3 leaves (copy)
                  (sdlclkp_4 on the gate's enable and
                  test enable)
Leaf              clkbuf_16                               up to 24 registers within 130 um, half perimeter
================  ======================================  ===================================================

The roots are clkbuf_8, because the pin's driver sees all their inputs.
With clkbuf_16 roots, ten of them took the pin to 0.769 ns of slew at ss
against 0.75, and the east arm's gated branches to 3.651 ns of insertion
(run 039). The roots stand 8 um apart, at most twelve, and the feeds in
columns 14 um apart, so that their wires do not crowd one routing column.
The columns start 60 um east of the pin. Centred on the pin, the wires of
the west columns ran down beside the east edge of the map west of the pin
and overflowed global routing by one track at its south-east corner, where
that layer's address logic stands (run 041).

A clock gate is copied toward its leaves, so that the copies stand in the
place of a buffer level. The combiner's gate, with 1,561 registers, stands in
64 cells, itself and 63 copies. A single gate with a drive buffer and two
branch levels under it made the gated registers the latest by about 1.3 ns in
run 006. Each tap or copy heads a branch, and an early branch at ss gets a
chain of clkbuf_2 delay buffers ahead of its head, to within 0.1 ns of the
latest branch. A leaf drives at most 24 flops within 130 um, which keeps the
clock pins under 150 ps at tt (106 ps at worst in run 008).

The stages of the tree at ss in run 008 are given below, as late arrival at
each level's output over all its cells (extracted, 5% derate).

==============  ======  ===========  ===========
Level           Cells   Median (ns)  Latest (ns)
==============  ======  ===========  ===========
Pin             --      0.35         0.35
Root            6       0.91         0.93
Feed            91      1.43         1.52
Repeater        91      1.91         2.13
Tap or copy     424     2.64         2.85
Leaf            1,154   2.96         3.19
==============  ======  ===========  ===========

The tap and copy figures include the delay buffers ahead of them (692 in run
008). The registers' insertion and skew at ss and ff are those of the clock
report (section 11).

The stream ports share this tree. With 5.0 ns of output delay, a register to
m_axis path has 10 - 5.0 - 0.3 = 4.7 ns at 100 MHz, so 1.2 ns remain after
3.5 ns of insertion. The output FIFO is therefore placed at the east edge.

10.3  Lane and fabric clocks
----------------------------

Each lane clock has its own small tree beside its pins, reaching the capture
flops, the framing logic and the FIFO write side. Its limits are 1.5 ns
insertion, 0.25 ns spread at the capture flops and 0.6 ns data-to-clock
mismatch, at ss and ff.

A lane's root (clkbuf_16) stands at its clock pin and drives the 18 capture
flops and the inverter of the falling-edge data flops directly, so that the
clock reaches them about as soon as the data does. The frame flop of the
falling edge takes that edge at its own CLK_N pin, which leaves the root about
0.1 ns ahead of the rising edge, so it gets a clkbuf_2 behind the root. The
other 277 registers of the lane hang on clkbuf_16 leaves under three or four
heads that the pin drives beside the root. The root, the delay buffer and the
heads are placed in the capture box, so that the pin's net stays short.

The capture flops are the lane's port registers, and sign-off holds each of
them within 0.5 ns of the mean clock arrival over all 295 registers of the
lane. The mean is set by the leaves, one cell further from the pin than the
capture flops, as shown below for run 008 at ss.

=====  ===============================  =========  ==========
Lane   Farthest capture flop (ns)       Mean (ns)  Distance
=====  ===============================  =========  ==========
0      0.606                            0.937      0.331
1      0.651                            0.995      0.344
2      0.586                            0.927      0.342
3      0.571                            0.905      0.334
=====  ===============================  =========  ==========

The arrivals are sign-off's, the mean of early and late, and the limit on the
distance is 0.5 ns.

hclk has a small tree near the register block. It has no insertion limit of
its own. With 9.0 ns of input and output delay, each AHB path has
20 - 9.0 - 0.6 = 10.4 ns, which holds the insertion as well. The clock
insertion and skew report gives the figures of each tree.

11  Verification and sign-off figures
=====================================

The level is ``kariba_dlr`` in the modes ``func`` and ``shift``, at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The cell count is capped at
76,000. The sustained workload of the top-level testbench prints the first
three figures below as FIGURE lines without the ``bench_`` prefix, the worst
run prints the fourth, and the sign-off limits hold them as goals. The
workload offers about 5 M MCP hits/s per detector with typical events of 1 to
2 candidates per end. The figures were measured on the RTL with the review
fixes of run 007, in the sign-off's bench check recorded there.

==========================  ======================================================  ==========  ========
Figure                      Meaning                                                 Goal        Measured
==========================  ======================================================  ==========  ========
bench_mcp_rate_khz          Lower detector's resolved MCP rate, offered faster      >= 1600     4464
bench_words_lost            Hit words accepted at the pins but never written        0           0
bench_lane_slots_pct        Lowest lane's share of word slots carrying a hit word   100         100
bench_mcp_rate_worst_khz    Lower detector's rate with the worst event on every     >= 1600     1662
                            MCP hit, 48 cycles apart
==========================  ======================================================  ==========  ========

Note that 4464 kHz is the capacity for typical events, not for the worst case
of 6*D reads in every gather. The worst run offers both detectors an MCP hit
every 48 core cycles on full lanes, and every event holds D hits per end and
four matched pairs on every layer with no triplet, so the combiner scans all
48 combinations. Its 1662 kHz is the offered rate of 1667 kHz within one
event in its 40 us window, so it shows that the block keeps up with that
rate, not its capacity. A block that needs between 48 and 50 cycles per worst
event would meet the goal and still fall behind the offered rate.

The sign-off command allows twelve runs. ``+test`` therefore takes a list of
tests separated by commas, which run one after another in one simulation,
each from a fresh bench and its own power-on reset. The twelve runs and the
tests chained in each are listed below.

==================================  ==============================================================
Run (``+test=``)                    Tests
==================================  ==============================================================
``workload``                        Sustained workload and the figures of the limits
``worst``                           Worst event on every MCP hit, 48 cycles apart
``dr1,lag``                         Merger with late, skewed and stopped lanes, then all four
                                    lanes full with each detector's MCP lane 8 or 14 words
                                    behind, on either lane, at least 2.0 M MCP hits/s resolved
``dr2,wrap``                        Stream held low for 10 us at full lane rate, overrun counts,
                                    then the ion lanes full until RING_WRITES passes its 16-bit
                                    carry
``dr3,shortreset``                  Low rate and stale ring entries, then a reset pulse shorter
                                    than a clock period in test mode
``dr4,layercopy``                   Rescues on each layer, overlapped and hidden rescuers, then
                                    OFFSET of the ion v layer switched while 40 events run
``dr5,ahbreset``                    Each reset alone in each crossing phase, then the AHB-Lite
                                    port through hresetn and core_rst_n in traffic
``regs,dr6,epoch``                  Registers, maps and counters, map writes after disable and
                                    after hresetn, then new epochs during gathers
``cases``                           Bursts, late lanes, start offsets and expiry
``overlap``                         Several particles on one MCP hit
``reach,progress,stall,heldlane``   Start offset reach, hits behind filtered words, then a lane
                                    with its frame held at 1 and a lane of late filtered words,
                                    then eight events beside a lane held at 1
``midreset,lanereset``              core_rst_n in traffic, then its release in each beat
==================================  ==============================================================

All twelve runs pass in the sign-off's bench check of run 007 (20 of 20
items, 74 s); the lag, wrap and layercopy tests joined the dr1, dr2 and dr4
runs in release 3.4, and the twelve runs passed in run 052. The Kariba-DLR
design review names the run that covers each finding. The ``stall`` test holds lane 0's frame at 1 from 200 core cycles
before the event, sends all seven hits of one ion event on lane 1 and
expects the model's word within 110 core cycles of the last hit's last beat,
STATUS bit 0 within 200 core cycles of CTRL = 0 and an OKAY map write, with
lane 0 still held. Its second case splits the event over the lanes and fills
lane 1 with channel-7 words past the window, and expects the word within 64
core cycles, because a time-only entry ends the wait before the stall rule
could. Both words came 48 to 49 core cycles after the last beat.

The test ``heldlane``, chained into the eleventh run, holds lane 0's frame
at 1 for eight ion events on lane 1 and expects each word within 4 core
cycles of the same event's latency with lane 0 empty (44.5 cycles), since a
lane that has popped nothing for more than 64 cycles is quiet (section 3.1).
On the RTL of the review fixes the stall flag rose for one cycle in every 65
instead of staying high until the next pop, the words came 52 to 108 cycles
after the last beat, and all eight checks failed. With the flag held until
the next pop (run 007) every word came within 44.2 to 44.8 cycles.

The ring write latency cannot be seen at the ports, so the latency runs bind
the probe of the testbench folder into the workload and worst runs of the
simulator (``make latency-report``). The probe frames each word at the lane
pins as the model does, matches it with its ring write and fails above 10
core cycles. On the RTL with the review fixes of run 007 the
workload run gives a worst of 93.745 ns over 3,748 words and the worst run
93.755 ns over 3,744 words, both 7.5 core cycles, with none above the limit. The receiver and merger alone, at 16 phases per
lane (``make latency-sweep``), give at most 93.750 ns (7.5 cycles). With the
static terms of run 006 the latency report gives 97.686 ns against 125 ns.

The sign-off mutant check of run 007 (``--only coverage,mutants``) catches
29 of 30 mutants drawn over all modules (96.7%, the bar is 85%) and 17 of 20
in control logic (85%, the bar is 70%), with one mutant of each draw proved
equivalent. One of the 29 (the AHB crossing's reset synchronizer inverted)
hung in dr2 rather than failed. The merger's stall counter stuck off for
lane 0 is caught by ``stall``. The four survivors are listed below, each with
the reason that no test at the ports can show it.

=======================================  ==========================================================
Survivor                                 Reason
=======================================  ==========================================================
kdl_layer.v:342, ion layer v,            The pair index marks an end-2 candidate matched, and the
sel_pair[1] stuck at 0                   mark is read only by a rescue of the first combination's
                                         third layer. Layer v is that layer only when it has no
                                         match, so none of its candidates is marked. The same
                                         mutant on layer w is caught by dr4
kdl_layer.v:142, electron layer u,       Every search start loads it with 0, and it is read only
step_pair never reset                    while a search runs, which a reset ends
kdl_lane_rx.v:145, lane 2,               The FIFO store then also writes on an untimed word, but
upper_timed stuck at 1                   only into the free slot at the write pointer, which the
                                         next timed word rewrites before a push publishes it
kdl_layer.v:641, ion layer w,            res_un1 is loaded in every engine cycle instead of once,
finishing stuck at 1                     from the unmatched list, which does not change after the
                                         last compare. The combiner copies it at the take, so
                                         it gets the same value
=======================================  ==========================================================

The unit benches of ``tests/unit`` run outside the sign-off command, each
by ``make unit UNIT=name`` and all twelve by ``make units``, which ``make ci``
and ``make signoff`` run. ``merger_start_tb`` checks every queued start of
the merger alone against a shadow of the ring, in random traffic and at
steady lags (section 3.2). Until run 017, ``lane_merger_tb`` failed 4 checks
in its lane-off, offset and epoch cases, because it expected the merger's
quiet outputs to equal the receivers' quiet flags, the rule before the
64-cycle rule of section 3.1. Its quiet check now expects a lane quiet when
its receiver is quiet, or when it has popped nothing for 64 core cycles and
its head register is empty, and a case of untimed words requires the first
quiet cycle to come exactly 64 cycles after the last pop. Each corrected
check fails on a fault of the rule planted in a copy of the merger (run 017).

The whole sign-off run 012 (``make signoff`` from a clean clone of commit
8559d1b) gave SIGNOFF PASS, and every project script passed, as in run 011
on the same layout; the sign-off release run of that commit gave SIGNOFF PASS
as well. Run 010, on the same layout, had failed only on the record check's
own stale pending row. Coverage reached 99.2% of lines and
96.4% of branches, and gate-level simulation, crossings, DRC and LVS passed.
On the final netlist the scan shift simulation passed through all 20 chains
(four lane chains of 301 flops, the hclk chain of 94 and fifteen core chains
of 1,039 to 1,040). The four-state simulation of the RTL found no unknown
control output after both resets, core_rst_n alone and hresetn alone. The clock
report gave core_clk 3.257 ns of insertion and 0.477 ns of skew at ss, and
every lane figure within its limit at ss and ff (Kariba-DLR lane capture
report). The latency report gave 97.542 ns against 125 ns.

Release 1.2 adds STALL_PASS by ECO 1 on release 1.1's routed database
(run 013). Its sign-off run, with the same limits, a frozen table against
release 1.1 and its own goals, gave SIGNOFF PASS, and so did the whole runs
014 and 015 from clean clones of commits d22895c and 0fa4182, with every
project check passed, and the sign-off release run of each commit. The patched copy's bench,
coverage and mutants gave the figures above, and a fault planted in the new
counter was caught. The scan chains grew to 1,051 and 1,095 flops in two
core chains and 1,041 in two others, the clock report gave core_clk 3.257 ns
of insertion and 0.474 ns of skew at ss, and the latency report 105.681 ns
with the patched bench.

Release 2.0 carries ECO 1 in the RTL and the clock gates of section 7 on a
new layout. Its whole sign-off run 020 from a clean clone gave SIGNOFF PASS
with 108.155 mW on the workload against the goal of 126.0 mW, the planted
faults caught (3 of 3), 27 of 30 mutants caught (90%) and 16 of 20 in control
logic (80%), and the same coverage. Its survivors are listed in the record
of run 020, two of them with the unit benches that catch them. The scan
chains hold 1,045 and 1,046 flops, the clock report gave core_clk 3.237 ns
of insertion and 0.478 ns of skew at ss, and the latency report 105.634 ns.

Release 2.1 is release 2.0 with the spare cells of section 9.5. Its whole
sign-off run 023 from a clean clone gave SIGNOFF PASS with 108.169 mW on
the workload, the planted faults caught (3 of 3), the same mutant figures
and coverage, and every project check passed, the spare report among them
(1,650 of 1,650 spares as planned, 7 of 7 planted faults caught). The clock
report gave core_clk 3.379 ns of insertion and 0.493 ns of skew at ss, and
the latency report 105.469 ns. The register block's unit bench now counts
through every bit of each counter's high half and through the wrap at 2^32
from deposited values, and fails on the mutant of bit 11 of a counter's
high half stuck at 0, which sign-off's mutant check still lists because no
run of the top-level bench reaches 2^27 events.

Release 2.2 is release 2.1's layout with the metal-only fix of section 9.6.
Its whole sign-off run 025 from a clean clone gave SIGNOFF PASS with the
frozen check against release 2.1 passed (no cell added, removed, resized or
moved, 122 nets rerouted), 108.247 mW on the workload, the planted faults
caught (4 of 4), 26 of 30 mutants caught (86.7%) and 16 of 20 in control
logic (80%), 99.2% of lines and 96.6% of branches covered, and every project
check passed. The cut map write bench passed its 14,829 cases on the RTL and
on the final netlist and fails 3,489 of them on release 2.1's RTL. The clock
report gave core_clk 3.383 ns of insertion and 0.497 ns of skew at ss, and
the latency report 105.472 ns.

12  Known limitations
=====================

The block as built has these limitations:

* A lane that sends only untimed words or framing errors for 64 core cycles is
  treated as quiet (section 3.1). An in-window hit that it sends after such a
  run can miss a gather that was launched meanwhile. Release 1.1 counts
  neither the gather nor the hit. From release 1.2 (ECO 1), STALL_PASS
  (Kariba-DLR interface, section 6.2) counts each gather that passed step 1
  of section 3.3 with a lane that only this rule let through. The missed hit
  itself is still not counted, and a counted gather may have missed nothing,
  so STALL_PASS bounds from above the gathers that this rule can make miss a
  hit. Hits lost in other ways, such as at a full candidate array, are
  counted by their own counters.
* The spare groups keep out of the macro channels, so a cell in a channel,
  such as a layer unit's data register at a north map's dout1 pins or a port
  buffer above the maps, can lie up to 1,153 um from the nearest spare of a
  type (release 3.0's plan). A fix there drives its wires through a group's
  buf_8.
* A spare flop that a fix uses delays its core_clk leaf by about 25 to 70 ps,
  depending on its clock wire (run 023). The fix must be timed again.
* The map write record is verified at cycle level by the cut map write bench
  on the RTL and the final netlist, and at the layout by static timing. No
  simulation with back-annotated delays was run around the accept and write
  edges. The margin of each layer's address register over map_look and we0
  at the accept edge is timed by ``make addr-margin`` (section 12.1). It is
  positive on the final layout only because of the delay cells that the ECO
  stage puts ahead of the address enables, and it is smallest at ff, 0.161
  ns in the ion w layer, where a DE pin of addr0 sets it (run 052).
* A gather reads only the entries within fill (section 3.1), those written
  since the start of the period of 1,024 core cycles before the current
  one. A lane whose words reach the ring 1,024 core cycles (10.24 us at
  10 ns) or more after the other lane's words of the same time can
  therefore have its MCP hits gathered without those words, or, if the
  ring was written 512 times or more in the period, counted in MCP_EXPIRED
  once they leave the ring.
* Within eight spans of lag, a gather's start trails its first younger entry
  by the lane's entries of the MCP hit's span that are not later than it and
  by the other lane's entries among them: about 3 entries on average and up
  to 10 at full lane load in the merger start testbench (section 3.2), each
  costing a read. Beyond eight spans (400 ns, 20 words at full lane load)
  the start trails further, 16 entries on average at 40 words and 25 to 33
  at 60 to 200 words, up to 71 (run 051).
  When the queue is backed up, the writer can reach a start before its
  gather, and the event is counted in MCP_EXPIRED: on the extra testbench's
  lane lag input 2 of 359 MCP hits expired at 20 words and 73 at 30 (run
  051).
* A start lies at the write pointer, and its MCP hit expires, when the
  other lane's first entry in the hit's span or a later one is no longer in
  the ring or, beyond eight spans with no backstop mark newer than the
  block's address, lies among the ring's 64 oldest entries, even if a
  younger entry of that lane lies nearer the writer. In the merger start
  testbench's random runs, whose lane times have no bound against the
  writes, this left 5, 96 and 58 starts at the writer on seeds 1 to 3 with
  a younger entry less than 496 entries back (run 051; release 3.4: 37, 17
  and 10). The testbench draws its queue pops from the same random
  sequence as its input, and the entry now reaches the queue a cycle
  earlier, so the two releases' runs do not see the same input.
* On the lane lag input of the extra testbench, with 1.5 MCP hits per 50
  cycles, not every MCP hit is resolved from a lag of 8 words: 14 of 384
  were dropped at 8 words on its third seed, and at 10 words 16 of 359, 29
  of 364 and 46 of 384 on its first three seeds (run 044's RTL, and the
  same with runs 049 and 051). The gathers need about 36 cycles each at 10
  words, which these inputs do not leave, while each detector still
  resolves at least 2.75 M MCP hits/s at 10 words and 2.36 M at 14.
* The reset path check (section 7) lists 15 exceptions, each with its
  reason, and those reasons rest on reading the RTL, not on a proof. A core
  reset that falls at the very edge that raises the acknowledge can leave
  the hclk side's first synchronizer stage in a runt state, which no check
  of the project covers. hresetn must stay low for three core_clk periods
  (Kariba-DLR interface, section 7).
* With test_mode at 1 the reset pins act directly, so hresetn does not
  clear the core half of the crossing (section 7). A map write that an
  hresetn pulse of about 30 ns cuts off in test mode can then still be
  performed after the pulse, and the record of that write lets the next
  map write, cut off by core_rst_n before the core took it, be answered
  OKAY. A port-level probe found this when the pulse starts 22.5 to 30 ns
  after the first write's address phase. AHB traffic in test mode is not
  otherwise tested.
* From release 2.2, core_clk must run for three rising edges after
  core_rst_n falls. A map write that the core had taken when core_clk
  stopped in reset is performed when the clock starts again, after the
  slave answered it ERROR.
* No pattern generator was run, so the stuck-at coverage of the chains is
  not measured. In release 3.0 the map write record and the map port resets
  are on the chains, and the hreadyout and hresp paths are still unknown in
  capture unless hresetn is held low.
* The cut map write bench runs hclk at exactly two core periods at 10 ns,
  so every hclk edge meets the same core_clk phase. Its cases start at 8
  phases of the core period, where at 12.5 ns the rotation of hclk against
  core_clk gave 40.
* The top-level bench's dr6 test times the disable and its map accesses in
  ns. With release 2.2's due count it failed at 10 ns: the detector had
  drained when the map read after the refused write reached the core, and
  the read was answered OKAY, as section 7 asks of a drained detector. With
  release 3.0's due count the detector drains later and the test passes, so
  its verdict depends on the period and on the pipeline's drain time.
* In the functional mode the scan inputs of lanes 2 and 3 are timed with
  2.5 ns of input delay, 25% of 10 ns, to the first falling-edge flop of
  their chain beside the notch, about 2.9 mm from their pins on the north
  edge. Lane 2's scan input path to its first chain flop sets the block's
  worst setup slack at ss, tt and ff (+0.061, +1.032 and +1.439 ns in run
  052), although it carries nothing in that mode (design review, finding
  T-2).
* The macros' slow-corner factors of section 6.1 rest on a related macro's
  views and on the standard cells, not on a characterization of the eight
  macros. Every macro timing figure is an estimate.

12.1  Map address margin
------------------------

The core reset clears map_req at once through the register block's crossing
reset, so map_req can fall at any time. hresetn clears it only on a core_clk
edge (section 7), which the timing of the layout covers. At a map access's accept
edge, map_look and we0 sample map_accept, and each layer's address register
addr0 loads map_addr on its enable pins (DE), clocked through an engine clock
gate copy whose enable also holds map_accept. A word is written at a stale
address, and answered OKAY, if the address side takes the fall while
map_look and we0 both miss it.

A register misses the fall surely if the fall reaches its data pin after its
setup time ahead of the clock edge, and can take it if it arrives before its
hold time after the edge. With C the clock arrival at a register, d the delay
from map_req's output to its data pin, and the library's setup and hold
times, the check requires for every pair of a look pin (map_look or we0) and
an address side pin (a DE pin or the enable of a gate copy that clocks
addr0), in each layer,

    margin = (C_look - setup_look - d_look) - (C_enable + hold_enable - d_enable) - u_hold >= 0

The look side takes its early clock and late data delay, the address side its
late clock and early data delay, with the constraints' derates, and the
pessimism of the clock path that the two registers share is removed. u_hold
is core_clk's hold uncertainty (0.05 ns). The setup uncertainty does not
count, because both registers sample the same edge. Where the enable's setup
and hold times sum to less than zero, its setup time takes the place of its
hold time. The data path that both sides share from map_req's output is
taken late on one side and early on the other, which is pessimistic by up to
0.06 ns at ff and 0.19 ns at ss. The timer launches the fall from map_req's
clock pin, while the reset launches it from the reset pin, and crosstalk is
not modelled.

``make addr-margin`` times the margin at ss_100C_1v60 and ff_n40C_1v95, one
corner a session, on the final DEF and sign-off's parasitics. It fails on a
negative margin, on a register of the layer that samples map_req and that it
does not know, on a gate copy of addr0 that map_req does not reach, and on a
net of a timed path without parasitics. It is seen to fail on release 3.0's
earlier layout, on a planted late delay into map_look and on a SPEF without
one delay cell's net (run 031). The worst pair of each layer in run 052 is
listed below (the check's det0 and det1 are the ion and electron
detectors). At both corners it is we0 against a DE pin of addr0, except in
the electron v layer, where it is we0 against the GATE pin of a copy of the
layer's clock gate that drives addr0.

==============  ==========  ==========
Layer           ss (ns)     ff (ns)
==============  ==========  ==========
Ion u           +1.002      +0.341
Ion v           +0.518      +0.171
Ion w           +0.488      +0.161
Electron u      +0.704      +0.245
Electron v      +0.963      +0.307
Electron w      +0.575      +0.209
==============  ==========  ==========

On the layout of runs 029 to 031, without the delay cells, every layer
failed, by -0.098 to -0.626 ns at ss and -0.022 to -0.208 ns at ff, each at
a DE pin, because addr0's clock comes about 0.5 ns after we0's through the
engine gate. The ECO stage puts one dlygate4sd3_1 (about 1.4 ns at ss and
0.4 ns at ff) ahead of each group of DE pins that share a net, six cells in
the layout of run 052, whose paths sign-off times with the rest of the block. Loading the
address whenever no lookup uses the port (design review, finding C-3), or a
delay on those gate copies' enables, would raise it. Only ss and ff are
timed. Estimates at tt_025C_1v80, ff_100C_1v95 and ss_n40C_1v60 on
parasitics that do not match those libraries were all positive, and
ff_n40C_1v95 was the worst (design review, finding A-6).

13  RTL freeze
==============

The RTL is frozen at commit d8f7c0d ("Add the scan shift simulation and the
four-state reset check"), the last commit that changed a file in rtl/. From
then on an RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in runs/ with its cause. Coverage is collected
in every CI run from the freeze on. The die and core of section 9.1 rest on
the cell area of the frozen netlist's placement (run 005, 46,859 cells,
654,856 um2 of cells), which gives a die of 2782.54 x 2464.32 um.

The RTL changes made after the freeze are listed below, each with its reason.
Run 007 records their tests and cell counts.

================================================  ==================================================  ==============
Change                                            Reason                                              Module
================================================  ==================================================  ==============
The combiner tests two combinations a cycle       Architecture change request from review: the worst  kdl_combiner
                                                  event held the combiner for 55 cycles, above the
                                                  50-cycle MCP budget
The combiner's sums are carry-selected in 5-bit   With both lanes in place the combiner held the      kdl_combiner
parts, and its adder registers load without an    worst path of the first placement (-0.09 ns),
enable                                            which the two-lane change must not cause
Filtered words and framing errors count as lane   Known limitation: a lane carrying only filtered     kdl_lane_rx,
activity, so only empty slots make a lane quiet   frames read as quiet, and a gather could miss an    kdl_lane_fifo
                                                  in-window hit behind them
hreadyout stays high through hresetn, and a       Known limitation: hreadyout was low during          kdl_ahb
transfer in the two cycles after it waits in its  hresetn, unlike the AMBA 3 AHB-Lite Protocol
data phase                                        Specification, chapter 7
A transfer while the core is in reset gets ERROR  The interface document gives one wait state, and    kdl_ahb
with one wait state                               the slave took two
The first frame pair after a lane reset is not    Known limitation: a release on the edge of beat 0   kdl_lane_rx
judged                                            counted a framing error, shown by the lane
                                                  receiver's testbench
A filtered word of type 1 passes the lane FIFO    Review finding: a filtered word later than the      kdl_lane_rx,
as a time-only entry that advances its lane's     window could not close it, so a lane carrying       kdl_lane_fifo,
progress without a ring write, and ACCEPTED has   only such words held the gather and the drain       kdl_merger
its own Gray count                                without bound
A lane that has popped nothing for 64 cycles is   Review finding: untimed words or a frame line       kdl_merger
treated as quiet                                  stuck at 1 held the gather and the drain without
                                                  bound, and only core_rst_n recovered
The stall flag holds until the lane's next pop    Failing test heldlane: the flag rose for one cycle  kdl_merger
                                                  in 65, so a stalled lane still delayed each gather
                                                  by up to 64 cycles
The STALL_PASS counters of ECO 1 (release 1.2)    Change request of release 1.2, made as an ECO on    kdl_gatherer,
join the mainline                                 release 1.1 and taken into the RTL for release 2.0  kdl_detector,
                                                                                                      kdl_regs,
                                                                                                      kariba_dlr
Clock gates on each macro port clock              Power breakdown of run 016: 27.3 mW of the macros'  kdl_map_ram,
                                                  clock-pin energy in the workload, with ports        kdl_ring_ram,
                                                  selected in 0.2% to 12.4% of the cycles             kdl_layer,
                                                                                                      kdl_detector
Clock gates on the register block's counters and  Power breakdown of run 016: 9.2 mW for 1,627        kdl_regs,
configuration                                     ungated registers and their leaves, whose           kariba_dlr
                                                  counters count in 1.5% of the cycles on average
Macro gates open in the cycle after an access;    Design review, findings P-1, P-2 and P-5            kdl_map_ram,
register block gates open in reset and on any                                                         kdl_ring_ram,
access                                                                                                kdl_regs
A map write record that hresetn alone clears,     Known limitation of release 2.1: a map write that   kdl_layer,
and an access that core_rst_n cuts off is         core_rst_n cut off after a map took it was          kdl_detector,
answered OKAY when the record moved (release      answered ERROR although it had taken effect         kdl_regs,
2.2, metal-only fix)                                                                                  kdl_ahb,
                                                                                                      kariba_dlr
Map access stages on a synchronized map port      Design review, findings R-1 and B-2: a core reset   kdl_layer,
reset of each detector, and the record from       cleared we0 at any time, so the map and the         kdl_detector
we0 and map_look together (release 2.2)           record could disagree near the write edge, and
                                                  map_read's clear could let a waiting access in
                                                  twice
The MCP queue's due count takes 3276.8 TDC bins   Design review, finding T-1: at 10 ns the rule of    kdl_merger,
a core cycle (release 3.0)                        4096 bins a cycle made an entry due up to 6         kdl_mcp_queue
                                                  cycles before its window had passed
================================================  ==================================================  ==============

Release 3.0 lifted the freeze for changes that its path record (run 027) or
a review finding names. The path record named none, since synthesis at
10 ns, repair and the ECO stage closed every class, and the review named the
due count above. The freeze holds again from release 3.0's first whole
sign-off run.

14  Speed grade of 100 MHz (releases 3.0 to 3.5)
=================================================

Release 3.0 runs core_clk and the lane clocks at 10 ns with 0.3 ns of setup
uncertainty. The lane inputs keep their window of 2.2 ns either side of each
edge, so their input delay runs from 2.2 to 2.8 ns, and every crossing
bound is one core period, the Gray bound half of one. hclk, scan shift and
the stream and AHB-Lite budgets are unchanged.

The paths that missed at 10 ns before any change are recorded in run 027.
On release 2.2's layout 428 endpoints missed, led by ripple adders of the
gatherer, layers and combiner (-1.876 ns), the register read multiplexer
against its bound (-0.947 ns) and the output arbiter's port path
(-0.485 ns). Synthesis at 10 ns, repair and the ECO stage closed every
class, and the one RTL change is the due count of section 3.2. The layout
keeps release 2.2's outline, rows, macro places, pins and pin order. Its
placement density is 0.55, and soft blockages of 40 um stand at the south
corners of the six maps, where the first trial overflowed by one track (run
028). The spare plan was derived again (section 9.5), and every unused spare
output carries its contact and stub (section 9.7): 1,612 of 1,612 in run 034,
1,578 placed clean and 34 by the router, with 0 checker markers before and
after.

The sign-off command compares the final layout with an extract of release
2.2's final DEF (sha256 21d120b8844b) that holds its outline, rows, macros
and pins, written by ``scripts/outline_extract.py``. Its frozen check passed
with 0 changes in the pins, pin order, outline and ports (runs 029 and 034).

Release 3.1 is release 3.0 with the repairs of the design review, section
8, on a new layout of the same outline, rows, macro places, pins and pin
order. Its final DEF (sha256 prefix f73698ee8dbb) is built by run 037. The
ECO stage puts the address enable delay cells of section 12.1 ahead of the
address enables, and its second slew round keeps routed nets 15% below the
slew limit. The clock tree's balance no longer rounds a shortfall up, so
that balanced branches stay below the insertion limit. The figures of run
037 are listed below, and the README gives them beside release 3.0's.

=======================================  ===================  ====================================
Figure                                   Limit                Run 037
=======================================  ===================  ====================================
Setup, func, ss / tt / ff                >= 0                 +0.274 / +1.154 / +1.513 ns
Hold, func, ss / tt / ff                 >= 0                 +0.442 / +0.222 / +0.108 ns
core_clk insertion / skew, ss and ff     3.5 / 0.6 ns         3.488 / 0.585 ns, 1.297 / 0.218 ns
Latency, last beat to ring write         100 ns               78.651 ns
MCP rate, workload / worst events        >= 2000 kHz          5208 / 2083 kHz
Power on the workload, tt_025C_1v80      <= 126 mW            120.751 mW
Static IR drop, VPWR / VGND              3%                   0.628% / 0.546%
Macro paths at the slow-corner factor    >= 0                 +1.824 ns setup, +0.709 ns hold
Map address margin, ss / ff              >= 0                 +0.244 / +0.101 ns
=======================================  ===================  ====================================

Release 3.2 is release 3.1 with the start-mark list of section 3.2 on a
new layout of the same outline, rows, macro places, pins and pin order. Its
final DEF (sha256 prefix f25221abb1ee) is built by run 042. The core_clk
trunk has clkbuf_8 roots, at most twelve 8 um apart, and its feed columns
stand 14 um apart from 60 um east of the clock pin (section 10.2). The
figures of run 042 are listed below.

=======================================  ===================  ====================================
Figure                                   Limit                Run 042
=======================================  ===================  ====================================
Setup, func, ss / tt / ff                >= 0                 +0.179 / +1.161 / +1.517 ns
Hold, func, ss / tt / ff                 >= 0                 +0.476 / +0.229 / +0.104 ns
core_clk insertion / skew, ss and ff     3.5 / 0.6 ns         3.174 / 0.467 ns, 1.193 / 0.210 ns
Latency, last beat to ring write         100 ns               78.700 ns
MCP rate, workload / worst events        >= 2000 kHz          5208 / 2083 kHz
Power on the workload, tt_025C_1v80      <= 126 mW            117.764 mW
Static IR drop, VPWR / VGND              3%                   0.407% / 0.367%
Macro paths at the slow-corner factor    >= 0                 +1.698 ns setup, +0.807 ns hold
Map address margin, ss / ff              >= 0                 +0.213 / +0.070 ns
=======================================  ===================  ====================================

Release 3.3 is release 3.2 with the start table of section 3.2 in place of
the start-mark list, on a new layout of the same outline, rows, macro
places, pins and pin order, built by the same flow. Its final DEF (sha256
prefix 466143374939) is built by run 046, and the release run 045 built the
same DEF from a clean clone. The figures of run 046 are listed below.

=======================================  ===================  ====================================
Figure                                   Limit                Run 046
=======================================  ===================  ====================================
Setup, func, ss / tt / ff                >= 0                 +0.238 / +1.141 / +1.503 ns
Hold, func, ss / tt / ff                 >= 0                 +0.449 / +0.215 / +0.100 ns
core_clk insertion / skew, ss and ff     3.5 / 0.6 ns         3.157 / 0.403 ns, 1.165 / 0.158 ns
Latency, last beat to ring write         100 ns               78.499 ns
MCP rate, workload / worst events        >= 2000 kHz          5208 / 2083 kHz
Power on the workload, tt_025C_1v80      <= 126 mW            117.194 mW
Static IR drop, VPWR / VGND              3%                   0.406% / 0.364%
Macro paths at the slow-corner factor    >= 0                 +1.823 ns setup, +0.645 ns hold
Map address margin, ss / ff              >= 0                 +0.397 / +0.140 ns
=======================================  ===================  ====================================

Release 3.4 is release 3.3 with the block marks of section 3.2 in place
of the backstop marks, on a new layout of the same outline, rows, macro
places, pins and pin order, built by the same flow with the maps' south
corner blockages reaching 80 um along the south face. Its final DEF (sha256
prefix cd3f0213e45f) is built by run 049, and the release run 050 used the
same DEF. The figures of run 049 are listed below.

=======================================  ===================  ====================================
Figure                                   Limit                Run 049
=======================================  ===================  ====================================
Setup, func, ss / tt / ff                >= 0                 +0.085 / +1.032 / +1.442 ns
Hold, func, ss / tt / ff                 >= 0                 +0.474 / +0.230 / +0.104 ns
core_clk insertion / skew, ss and ff     3.5 / 0.6 ns         3.207 / 0.464 ns, 1.174 / 0.177 ns
Latency, last beat to ring write         100 ns               78.509 ns
MCP rate, workload / worst events        >= 2000 kHz          5208 / 2083 kHz
Power on the workload, tt_025C_1v80      <= 126 mW            116.292 mW
Static IR drop, VPWR / VGND              3%                   0.408% / 0.367%
Macro paths at the slow-corner factor    >= 0                 +1.523 ns setup, +0.709 ns hold
Map address margin, ss / ff              >= 0                 +0.424 / +0.133 ns
=======================================  ===================  ====================================

Release 3.5 is release 3.4 with the periods of section 3.1 and the
backstop marks of section 3.2 beside the block marks, on a new layout of the
same outline, rows, macro places, pins and pin order, built by the same
flow with the spare stub stage's repair of run 051. Its final DEF (sha256
prefix 60a5f448e941) is built by run 052, and the release run 053 used the
same DEF. The figures of run 052 are listed below.

=======================================  ===================  ====================================
Figure                                   Limit                Run 052
=======================================  ===================  ====================================
Setup, func, ss / tt / ff                >= 0                 +0.061 / +1.032 / +1.439 ns
Hold, func, ss / tt / ff                 >= 0                 +0.464 / +0.225 / +0.101 ns
core_clk insertion / skew, ss and ff     3.5 / 0.6 ns         3.241 / 0.430 ns, 1.198 / 0.182 ns
Latency, last beat to ring write         100 ns               78.437 ns
MCP rate, workload / worst events        >= 2000 kHz          5208 / 2083 kHz
Power on the workload, tt_025C_1v80      <= 126 mW            117.174 mW
Static IR drop, VPWR / VGND              3%                   0.410% / 0.367%
Macro paths at the slow-corner factor    >= 0                 +1.748 ns setup, +0.852 ns hold
Map address margin, ss / ff              >= 0                 +0.488 / +0.161 ns
=======================================  ===================  ====================================

No simulation with back-annotated delays and no pattern generator were run.
