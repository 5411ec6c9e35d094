.. -----------------------------------------------------------------------------
.. 049_release34.rst : block marks, whole run and release run of release 3.4
.. -----------------------------------------------------------------------------

Runs 049 and 050: release 3.4
=============================

Release 3.4 is release 3.3 with one mark for each 64-entry block of the
ring, shared by both lanes, in place of the start table's backstop marks
(specification, section 3.2), the locked top-level testbench with its
three new tests, and a new layout of the same outline, pins, pin order
and ports. This record gives the defect, the two steps of the RTL, the
measurements, the layout, the whole run and the release run.

1  Defect of release 3.3
------------------------

With lane 0 of the ion detector carrying strays 20 to 30 ns apart and lane
1 silent through 700 of them, lane 1's first MCP word came 440 to 600 ns
after its hit, behind 22 to 30 filtered words of type 0, more than eight 50
ns spans behind lane 0's newest entry. Its start was then taken from lane
0's first backstop mark. The backstops are released only by the other
lane's progress, which a silent lane does not make, and after 512 writes of
lane 0 both rode the writer, so the start was the oldest entry and the
entry expired at the next ring write while the particle's lane-0 entries
lay 20 to 40 writes back.

The extra testbench's silent MCP lane test gained the ``late`` option,
which holds the first MCP word behind 22, 26 or 30 words of type 0 on seeds
1, 2 and 3 (commit a67576d). On release 3.3's RTL (commit d46a314) seeds 1
to 4 each give 19 words of 20 with MCP_EXPIRED 1. The merger start
testbench gained a ``silence`` case: lane 1 silent through 700 writes of
lane 0, then its words 36 words behind with an MCP word every tenth. On
release 3.3's RTL 2 of its 40 starts are at the writer, with their first
younger entries 36 and 46 entries back.

2  RTL
------

The RTL took three steps.

1. Commit 8187aff put block marks in place of the backstops: for each lane,
   16 blocks of 32 entries, each mark the span of the lane's newest entry
   written before the block's first address, and a start beyond eight spans
   at the newest block whose mark lies before the MCP hit's span. Every
   silent-lane case passed, but at a steady lag of 20 words, where the
   backstops are released in steps, the starts beyond the table lay 40 to
   78 entries behind the MCP word in the extra testbench's 20-word lag run,
   against 37 to 51 with the backstops, and 15 MCP hits expired against 2.
   Synthesis gave 7,319 cells a merger against 3,787.
2. Commit fe14f5a kept the backstops and added eight block marks of 64
   entries a lane, with the start beyond eight spans at the newer of the
   two bounds: 1 MCP hit expired at 20 words, 5,444 cells a merger. Its
   first placement in run 049, started from commit f19ba52 and stopped,
   stitched core scan chains of 1,128 and 1,129 flops against the limit of
   1,100 (specification, section 8): the marks, their valid bits and an
   epoch base register had added 466 core flops, and the 20 scan ports of
   the frozen pins fix the chain count.
3. Commit 12d6ed3, the RTL of this release, keeps one mark for each
   64-entry block of the ring, shared by both lanes: the later of the two
   lanes' newest spans in the epoch, taken when the writer reaches the
   block's first address. Every entry ahead of a block whose mark lies
   before an MCP hit's span is older than the hit, from either lane. An MCP
   hit more than eight spans behind the other lane's newest entry starts at
   the newest such block of the epoch, or at the oldest entry of the epoch
   left in the ring; both the marks' epoch and the oldest entry follow from
   the fill count. The backstop marks are gone. Synthesis gives 3,678 cells
   a merger, 55,297 in all and 17,778 registers (release 3.3: 3,787, 55,566
   and 17,742).

Merger start testbench on commit 12d6ed3, trail behind the first younger
entry in entries, mean and (largest):

====================  =======  ========  =======  ========  =========  =========  =========  =========
Lag (words)           4        10        14       20        40         60         100        200
====================  =======  ========  =======  ========  =========  =========  =========  =========
Trail                 3.1 (8)  2.9 (10)  3.0 (8)  2.9 (10)  34.8 (69)  34.3 (71)  34.9 (69)  34.7 (71)
====================  =======  ========  =======  ========  =========  =========  =========  =========

The lags up to 40 words ran over 3,000 words and the others over 10,000;
70 words gave 34.6 (71), and 20 and 40 words over 10,000 gave 3.0 (10) and
34.7 (73). Release 3.3's backstops averaged 3, 20, 40 and 49 at 20, 40, 60
and 70 words. No start was at the writer at any of these lags. The silence
case gave no start at the writer, with a trail of 36.6 (67) at 36 words
and 35.4 (69) at 50. The directed cases distance5, overwrite and
overwrite_control and the random runs of seeds 1 to 3 passed.

With ``+needless`` the random runs count every start at the writer whose
first younger entry lies less than 496 entries back: 37, 17 and 10 on seeds
1 to 3, against 135, 416 and 601 on release 3.3's RTL. Of those on the new
RTL, 39 are beyond the table and 25 in it, and in every one beyond the
table the other lane's first entry in the MCP hit's span or a later one
lies 448 or more entries back, among the ring's 64 oldest, or is gone. The
random lanes have no bound of time against writes, so one span can hold
more than a hundred of a lane's entries, which the table and marks, kept
by span, cannot tell apart.

The gather lag testbench's bound on the start's trail at 40 words was 32
entries, which release 3.3's backstops met with 30; the block mark trails
by up to 61 there, and the bound is now 8 + 64 entries, a block above its
bound at 20 words. Its other cases are unchanged and pass.

Extra testbench on commit 12d6ed3: every run of ``make extra`` passed. The
lane lag runs gave, on seed 1 unless named:

===========================  ==========  ==========  ==========  ==========  ==========
Lag (words)                  8           10          14          20          30
===========================  ==========  ==========  ==========  ==========  ==========
Dropped of 359               0           16          71          126         129
Expired of 359               0           0           0           24          94
kHz resolved                 --          2867/2850   2417/2383   --          --
Dropped, seed 2 (364)        0           29          80          --          --
Dropped, seed 3 (384)        14          46          100         --          --
kHz resolved, seeds 2 and 3  --          2833/2750,  2367/2367,  --          --
                                         2833/2800   2367/2367
Release 3.3, seed 1          0 / 0       16 / 0      71 / 0      130 / 2     132 / 75
===========================  ==========  ==========  ==========  ==========  ==========

Up to 14 words the figures equal release 3.3's, since those starts come
from the table. At 20 and 30 words the block mark trails further than the
backstops, so more queued entries expire, each counted. The strict run at
8 words on seed 3 fails with 14 of 384 dropped, as on release 3.3; it is
not in the sign-off's extra bench. The swapped runs at 20 and 30 words gave
the same figures as the unswapped ones. The silent MCP lane runs gave 20
words of 20 with none expired behind 3 words of type 0, behind 22, 26, 30
and 22 (seeds 1 to 4 with ``late``), and behind 300 and 350 words
(``held``, 6 and 7 us). The locked testbench's twelve runs passed (section
3), and the unit benches passed.

3  Locked testbench
-------------------

The locked top-level testbench gains the tests ``lag``, ``wrap`` and
``layercopy``. They join the runs of the three shortest tests, as
``dr1,lag``, ``dr2,wrap`` and ``dr4,layercopy`` (commit ec2cb29), so the
bench keeps twelve runs. On the new RTL all twelve passed in the
simulator of the project's flow; the lag test resolved 3100 and 2264 kHz
in its first phase (ion detector 8 words behind on its second lane,
electron detector 14 words behind) and 2215 and 3051 kHz in its second.

The mutant check with the locked testbench alone was tried on copies with
the extra bench taken out (``signoff run signoff/kariba_dlr.toml --only
mutants``):

* On commit ae4349d (step 2 of section 2) it caught 25 of 30 (83.3%, at
  least 85, with 2 others proved equivalent) and 16 of 20. Two of the five
  survivors over all modules lay in the step's new logic: the choice of the
  newer bound stuck at the block mark bound (kdl_merger.v:449) and bit 2 of
  the block age stuck at 0 (kdl_merger.v:437). The extra testbench gained
  ``silent,held=300``, whose younger entries lie more than four blocks
  back and which gives 19 words of 20 with the second planted in every
  merger, and a bound of 3 expired MCP hits a detector on the 20-word lag
  runs, which the first broke with 12 (commit 6b0da14). The bound went
  with the choice of bounds in step 3 (commit 92d6554); ``held`` stays.
* On commit d586342 (the RTL and testbenches of this release) it caught 27
  of 30 (90%, at least 85, with 2 others proved equivalent) and 16 of 20
  (80%, at least 70, with 1 other proved equivalent), which passes both
  bars. The survivors over all modules were a layer pair select
  (kdl_layer.v:368), a reset synchronizer's test-mode bypass
  (kdl_reset_sync.v:27) and a map port's clock enable (kdl_map_ram.v:39);
  in control logic a search step register's reset (kdl_layer.v:146), a
  lane's untimed store (kdl_lane_rx.v:145), a layer's list capture
  (kdl_layer.v:672) and renew of slot 1 in the electron detector's
  first-lane start table (kdl_merger.v:356), as in release 3.3.

4  Layout
---------

Run 049 was first started on commit ae4349d (step 2). Its placement
overflowed global routing by one track on one gcell edge under map0w's
south face, 55 um west of its east corner and just past the 40 um south
corner blockage (tightest area 116%), where release 3.3's run 048 had its
tightest area at 114% without overflow; the merger had grown by 1,650
cells. Two trials from that placement with the south corner blockages
reaching 60 and 80 um along the face (depth kept at 40 um) ended global
routing without overflow (116% and 115%) and detailed routing with 0
violations, and 80 um left the better setup before repair (-0.28 ns,
-2.42 ns total, against -2.99 ns). Commit 9832321 takes 80 um. The run
was started again on commit f19ba52 and stopped at placement, when the
core chains of 1,128 and 1,129 flops showed that step 2 could not meet
the chain limit (section 2).

On commit d586342 (step 3) the layout built from synthesis to the final
DEF in about 7 minutes with THREADS=8. Placement utilization of the L is
51.4%; the core chains hold 1,098 or 1,099 flops and the lane and hclk
chains 301 and 99. Global routing ended without overflow (tightest area
114%, at x 1338.6 to 1366.2 um under the middle of map0w), detailed routing with 0
violations, and the ECO stage put the seven address enable delays ahead
of the map address enables, changed 3,079 cells for timing and 7 for the
routed slew margin, with 0 violations after detailed routing. The spare
stub stage gave 1,612 of 1,612 spare outputs their contact and stub
(1,597 placed clean, 15 by the router, 0 markers before and after). The
final DEF has the sha256 prefix cd3f0213e45f.

5  Run 049, make signoff
------------------------

``make signoff SIGNOFF_ARGS="--record -j 6" RUN=049 THREADS=8`` ran from a
clean clone of commit d586342 with an empty HOME, from 01:59 to 03:34 UTC
(the command until 03:23), beside the locked-testbench mutant trial of
section 3 and CI. It ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

==========================  ================================================================
Figure                      Run 049
==========================  ================================================================
Setup, func, ss / tt / ff   +0.085 / +1.032 / +1.442 ns
Hold, func, ss / tt / ff    +0.474 / +0.230 / +0.104 ns
Setup, shift, ss / tt / ff  +0.351 / +3.973 / +4.366 ns
core_clk at ss / ff         3.207 / 0.464 ns, 1.174 / 0.177 ns insertion / skew
Clock-pin slew              111.24 ps
Latency                     78.509 ns (7.85 cycles)
MCP rate                    5208 / 2083 kHz (workload / worst events)
Power, IR drop              116.292 mW, 0.408% VPWR and 0.367% VGND
Coverage                    99.5% of lines, 96.8% of branches (99.3% and 96.7% by the locked
                            testbench alone)
Mutants                     27 of 30 and 16 of 20, by the locked testbench alone as well
Cells, registers            55,297 synthesized, 17,778 registers; 7 address enable delays
Scan chains                 core chains of 1,098 to 1,099 flops
Macro margin                +1.523 ns setup, +0.709 ns hold
Address margin              +0.424 ns at ss, +0.133 ns at ff (ion w layer)
Spares                      1,716 as planned, 1,612 of 1,612 outputs with contact and stub
==========================  ================================================================

The worst setup path at ss is lane 3's scan input to its first chain flop
in the functional mode (+0.085 ns), which carries nothing in that mode. The hand-off views read back setup
0.085277 ns (func) and 0.350766 ns (shift) at ss, as sign-off gave them.
The bench check noted that the twelve runs took 61 s in all, over the 40 s
that the command advises for its gate simulation and mutant check; the
three tests of the locked testbench added about 20 s. The VGND drop is read
from run 050's IR log on the same DEF, since run 050 emptied run 049's
sign-off folder; run 049 recorded the worst drop, 0.408% (VPWR). Faults
passed 5 of 5, and the record check wrote 17 figures to runs/signoff.csv (commit
9075256), with doc/lane_capture.rst from the lane report.

``.ci/run`` on a clean clone of commit d586342 with an empty HOME passed in
1,795 s (exit 0), beside run 049.

6  Run 050, release run
-----------------------

Commit 9075256 holds run 049's recorded figures and lane capture table.
In run 049's clone, pulled to that commit, ``make gds synth THREADS=8``
rebuilt nothing and left the final DEF (sha256 prefix cd3f0213e45f), and
``signoff run signoff/kariba_dlr.toml --release -j 8`` ran from 03:39 to
04:39 UTC with an empty HOME and ended::

    SIGNOFF PASS kariba_dlr: 32 passed; not applicable: rebuilt, levels

The record check passed 19 of 19 against run 049's figures, with the lock
(3 of 3), frozen (4 of 4, 0 changes), faults (5 of 5), goals (6 of 6),
gate simulation (24 of 24), bench (20 of 20) and every other check. The
mutant check with the locked testbench alone caught 27 of 30 (90%, 2
others proved equivalent) and 16 of 20 (80%, 1 other proved equivalent),
the draw and survivors of section 3's trial on commit d586342, and
coverage was 99.3% of lines and 96.7% of branches. Setup slack was
+0.085277 ns at ss and hold +0.103932 ns at ff, and power 116.292 mW, as
in run 049.
