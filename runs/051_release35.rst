.. -----------------------------------------------------------------------------
.. 051_release35.rst : periods, backstops, whole runs and release run of 3.5
.. -----------------------------------------------------------------------------

Runs 051 to 053: release 3.5
============================

Release 3.5 is release 3.4 with two repairs of the merger. A gather reads
only the entries written in the last two periods of 1,024 core cycles, and
an MCP hit more than eight spans behind the other lane starts at the newer
of the backstop marks of release 3.3 and the block marks of release 3.4
(specification, sections 3.1 and 3.2). The layout keeps the outline, pins,
pin order and ports. This record gives the two defects, the RTL, the
measurements, the layout, the two whole runs and the release run.

1  Defects of release 3.4
-------------------------

Times wrap every 2^26 bins (204.8 us) and are compared modulo 2^26, so an
entry 2^25 bins or more before an MCP hit compares as later than it.
Release 3.4 could start a gather among such entries: a block mark 2,048
spans or more back reads as later, so the start fell back to the epoch's
oldest entry, and a span table's slots and newest span alias after a whole
wrap. A stale entry past the window then marked its lane seen and ended the
gather before the event's own words, and one close to a whole wrap was
loaded. The lane progress tests read stale times in the same way.

The extra testbench gained three tests (commit c6cba1f), each failing on
release 3.4:

=================================  ===============================  ===============================
Test                               Release 3.4                      Release 3.3 (d46a314)
=================================  ===============================  ===============================
``gap``, seeds 1 to 4: six events  1 of 6 words right, NO_POSITION  6 of 6 right
110 to 190 us apart                5, on every seed
``wrapgap``: an event 2^26 + 100   B gives A's position (x 9000,    the same
to 700 bins after another, 4       y -6351) in 4 of 4 epochs
epochs
``lowrate``, seeds 1 to 4:         21 of 31, 29 of 36, 21 of 28     28 of 31, 35 of 36, 27 of 28,
particles 20 us or more apart      and 18 of 24 words as predicted  24 of 24
(mean 250 us) for 3 ms
=================================  ===============================  ===============================

Release 3.3 loses low-rate events on three of the four seeds, by the same
cause: its table start lay among the previous particle's entries, 0.51 to
0.91 of a wrap before the new hit. Over seeds 1 to 16 release 3.3 passes 8
and release 3.4 none. The reference model also loaded the ends of an event
a whole wrap later into the earlier event's gather; it now judges an entry
half a wrap or more from the MCP hit by its unwrapped order (commit
ee79400), and the existing runs of both testbenches predict the same words.

Beyond eight spans of lag release 3.4 resolved fewer MCP hits than release
3.3, because a block mark holds the start up to a block behind the first
younger entry where the backstops trailed by less. The lag summary line
now gives the MCP hits resolved on both detectors, and ``resolved=N`` fails
a run below N (commit e9ff2c4). On the extra testbench's lane lag input:

=========  ====  =============  =============  =============
Lag        Seed  Release 3.3    Release 3.4    Release 3.5
=========  ====  =============  =============  =============
20 words   1     227 of 359     209 (24 exp.)  227 (2 exp.)
20 words   2     226 of 364     206            226
30 words   1     152 of 359     136 (94 exp.)  152 (73 exp.)
30 words   2     153 of 364     135            153
=========  ====  =============  =============  =============

The input of the defect report, 377 and 354 MCP hits on two seeds with
lanes at about 80% of their slots, was not reproduced: no seed from 1 to 40
of the project's lag input gives 377 hits, and that input runs the lanes
full. The bounds are therefore release 3.3's figures on the project's input
at seeds 1 and 2, with no margin.

2  RTL
------

Commit d671ff8 holds the RTL of this release.

* Periods. The merger counts core cycles in periods of 1,024. At each
  period's end fill falls to the writes of the period that ends, so fill
  holds the entries written in the epoch since the start of the period
  before the current one. A lane's progress is dropped at the end of a
  period in which it popped nothing. A lane whose newest entry lies outside
  fill is not ahead of an MCP hit, and its next write renews its table and
  clears its backstop marks. Block marks count only within fill, and the
  block marks take only the newest spans of lanes within fill.
* Backstops. The two backstop marks per lane of release 3.3 are back, and a
  start beyond the table is the newer of the first backstop mark and the
  block start. The block start lies within fill, so the newer one does too.
* Scan room. With the periods and backstops alone the core flops would
  have exceeded 15 chains of 1,100. The MCP push moves to the cycle of the
  ring write, where the entry takes the written time, WINDOW and its due
  target, and the start reaches it one cycle later. This removes the
  newest time, window and wait registers (47 a detector). The gatherer
  forms the window end from the head directly and the relative time from
  the half's MCP time, which stays put while a read of the half is in
  flight (52 a detector).

Synthesis gives 58,492 cells (release 3.4: 55,297) and 17,792 registers
(17,778), with 4,955 cells a merger (3,678). The core chains hold 1,099 or
1,100 flops, which leaves room for 11 more.

The lane merger, merger start and gather lag testbenches follow the new
push cycle. The lane merger testbench models the periods, checks their
length of 1,024 cycles and checks that a push in the cycle of a pop from
the full queue is taken; that check fails when gathering starts a cycle
early. The gather lag testbench's trail bound at 40 words is 32 entries
again (release 3.4: 8 + 64), which release 3.5 meets with 30 and release
3.4 fails with up to 61.

3  Measurements
---------------

On commit d671ff8 every run of ``make extra``, the unit benches, the
locked testbench's twelve runs, the four-state run, the cut map write
bench and the latency sweep (75 ns, 7.5 cycles) passed. The new extra
tests passed on commit c6cba1f:

=============================  ==========================================================
Test                           Release 3.5
=============================  ==========================================================
``gap``, seed 1                gaps 173.1 168.6 183.5 133.2 143.2 us, 6 of 6 words right,
                               NO_POSITION 0 (seeds 2 to 4 likewise)
``wrapgap``                    A right in 4, B right in 4
``lowrate``, seeds 1 to 4      31, 36, 28 and 24 particles, each word as predicted
=============================  ==========================================================

The lane lag runs gave, on seed 1:

===========================  ==========  ==========  ==========  ==========  ==========
Lag (words)                  8           10          14          20          30
===========================  ==========  ==========  ==========  ==========  ==========
Dropped of 359               0           16          71          130         134
Expired of 359               0           0           0           2           73
Resolved of 359              359         343         288         227         152
Release 3.4, dropped/exp.    0 / 0       16 / 0      71 / 0      126 / 24    129 / 94
===========================  ==========  ==========  ==========  ==========  ==========

Up to 14 words the figures equal release 3.4's and 3.3's. The merger start
testbench on commit d671ff8 gave the trail behind the first younger entry
in entries, mean and (largest), over 3,000 words up to 40 words and 10,000
beyond:

====================  =======  ========  =======  ========  =========  =========  =========  =========
Lag (words)           4        10        14       20        40         60         100        200
====================  =======  ========  =======  ========  =========  =========  =========  =========
Release 3.5           3.1 (8)  2.9 (10)  3.0 (8)  2.9 (10)  16.2 (40)  25.0 (71)  30.4 (69)  32.5 (71)
Release 3.4           3.1 (8)  2.9 (10)  3.0 (8)  2.9 (10)  34.8 (69)  34.3 (71)  34.9 (69)  34.7 (71)
====================  =======  ========  =======  ========  =========  =========  =========  =========

70 words gave 27.3 (67). No start was at the writer at these lags. The
silence case gave none at the writer, with a trail of 14.8 (62) over its
40 starts, and the directed cases distance5, overwrite and
overwrite_control passed. With ``+needless`` the random runs count 5, 96
and 58 starts at the writer on seeds 1 to 3 whose first younger entry lies
less than 496 entries back (release 3.4: 37, 17 and 10). The testbench
prints 40 of them a seed; in each of the 85 printed the other lane's first
entry in the MCP hit's span or a later one had left the ring (a start from
the table) or lay 448 or more entries back (beyond the table). The
testbench draws its queue pops from the same
random sequence as its input, and the queue entry now appears a cycle
earlier, so the two releases' runs do not see the same input (157,179 and
158,025 ring writes on seed 1). A trial with the backstops taken out and
the periods off gave 55 and 30 on seeds 2 and 3, and one with the periods
off alone 96 and 40.

4  Layout
---------

The layout built from synthesis to the final DEF in about 8 minutes with
THREADS=8, with the flow and settings of release 3.4. Placement
utilization of the L is 51.8%; the core chains hold 1,099 or 1,100 flops.
Global routing ended without overflow (tightest area 116%, at x 703.8 to
731.4 um, y 1421.4 to 1449.0 um), detailed routing with 0 violations, and
the ECO stage put the seven address enable delays ahead of the map address
enables, changed 3,335 cells for timing and 6 for the routed slew margin,
with 0 violations after detailed routing and its own timing at +0.06 ns
setup and +0.11 ns hold. The spare stub stage reported 1,612 of 1,612 spare
outputs with contact and stub (1,563 placed clean, 49 by the router, 0
markers before and after), and the final DEF had the sha256 prefix
a7df3e3c9941, the same in the working tree and in run 051's clean clone.

5  Run 051, make signoff
------------------------

``make signoff SIGNOFF_ARGS="--record -j 6" RUN=051 THREADS=8`` ran from a
clean clone of commit 8b961f2 with an empty HOME from 22:24 UTC, beside CI.
The sign-off command ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record

but the spare report failed, so ``make signoff`` failed::

    Unused spare outputs with a contact from li1 to met1 and a met1 stub: 1610 of 1612
    FAULT spare_g34_37_sdlclkp_0/GCLK: no contact from li1 to met1
    FAULT spare_g34_37_mux2_0/X: no contact from li1 to met1

The two outputs lie 0.46 um apart. Neither had a clean stub among its
candidates beside the other and two routed nets, the router was given the
preferred stub of one, and it left both nets with an empty wire, which the
database does not write. The stage counted a net with any wire object as
stubbed, so it reported 1,612 of 1,612. Commit f459bc6 counts a wire only
with entries, places a stub that the router left empty again by rounds
(up to three router passes), and lets a stub without a clean candidate try
again beside its neighbours within 2 um, staying where it meets only them
so that they move. Its first form, without the neighbours' retry, ended
with 1,611 of 1,612 and stopped the stage, which shows the new count
failing on a layout with a missing stub. On run 051's ECO database the
repaired stage gives 1,612 of 1,612 (1,564 clean in 64 rounds, 48 by the
router in one pass, 0 markers before and after), and the spare report
passes with its 8 planted faults caught. The stage's change moves only
those stubs, and the final DEF has the sha256 prefix 60a5f448e941. The
picture in the README shows that layout.

6  Run 052, make signoff
------------------------

``make signoff SIGNOFF_ARGS="--record -j 6" RUN=052 THREADS=8`` ran from a
clean clone of commit f459bc6 with an empty HOME, from 23:30 to 01:24 UTC
(the command until 01:15), beside run 051's last hour and CI. It built the
final DEF with the sha256 prefix 60a5f448e941 and ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

==========================  ================================================================
Figure                      Run 052
==========================  ================================================================
Setup, func, ss / tt / ff   +0.061 / +1.032 / +1.439 ns
Hold, func, ss / tt / ff    +0.464 / +0.225 / +0.101 ns
Setup, shift, ss / tt / ff  +0.340 / +4.186 / +4.499 ns
core_clk at ss / ff         3.241 / 0.430 ns, 1.198 / 0.182 ns insertion / skew
Clock-pin slew              107.37 ps
Latency                     78.437 ns (7.84 cycles)
MCP rate                    5208 / 2083 kHz (workload / worst events)
Power, IR drop              117.174 mW, 0.410% VPWR and 0.367% VGND
Coverage                    99.5% of lines, 97.0% of branches (99.3% and 96.8% by the locked
                            testbench alone)
Mutants                     26 of 30 and 16 of 20, by the locked testbench alone as well
Cells, registers            58,492 synthesized, 17,792 registers; 6 address enable delays
Scan chains                 core chains of 1,099 to 1,100 flops
Macro margin                +1.748 ns setup, +0.852 ns hold
Address margin              +0.488 ns at ss, +0.161 ns at ff (ion w layer)
Spares                      1,716 as planned, 1,612 of 1,612 outputs with contact and stub
==========================  ================================================================

The worst setup path at ss is lane 2's scan input to its first chain flop
in the functional mode (+0.061 ns), which carries nothing in that mode.
The hand-off views read back setup 0.060871 ns (func) and 0.339846 ns
(shift) at ss, as sign-off gave them. The bench check noted that the
twelve runs took 66 s in all. The mutant draw changed with the RTL. Over
all modules the survivors are a layer pair select (kdl_layer.v:368), a
reset synchronizer's test-mode bypass (kdl_reset_sync.v:27), a map port's
clock enable (kdl_map_ram.v:39), as in release 3.4, and bit 11 of the high
half of lane 0's LOST counter stuck at 0 in the read multiplexer
(kdl_regs.v:292). That bit counts 2^27 events, which no simulation of the
project reaches and no register write presets, so no test can show it. In
control logic the survivors are those of release 3.4: a search step
register's reset (kdl_layer.v:146), a lane's untimed store
(kdl_lane_rx.v:145), a layer's list capture (kdl_layer.v:672) and renew of
slot 1 in the electron detector's first-lane start table
(kdl_merger.v:415). Faults passed 5 of 5, and the record check wrote 17
figures to runs/signoff.csv (commit 23b66cc), with doc/lane_capture.rst
from the lane report. Run 051's figures were the same in every digit
given here.

7  Run 053, release run
-----------------------

Commit 23b66cc holds run 052's recorded figures and lane capture table. In
run 052's clone, pulled to that commit, ``make gds synth THREADS=8``
rebuilt nothing and left the final DEF (sha256 prefix 60a5f448e941), and
``signoff run signoff/kariba_dlr.toml --release -j 8`` ran from 01:24 to
02:28 UTC with an empty HOME and ended::

    SIGNOFF PASS kariba_dlr: 32 passed; not applicable: rebuilt, levels

The record check passed 19 of 19 against run 052's figures, with the lock
(3 of 3), frozen (4 of 4, 0 changes), faults (5 of 5), goals (6 of 6),
gate simulation (24 of 24), bench (20 of 20, the runs 59 s in all) and
every other check. The mutant check with the locked testbench alone caught
26 of 30 (86.7%, 2 others proved equivalent) and 16 of 20 (80%, 1 other
proved equivalent), the draw and survivors of run 052, and coverage was
99.3% of lines and 96.8% of branches. Setup slack was +0.060871 ns at ss
and hold +0.101335 ns at ff, and power 117.174 mW, as in run 052.

``.ci/run`` passed on a clean clone of commit 8b961f2 with an empty HOME
in 2,763 s (exit 0) beside run 051, and on commit 23b66cc in 2,412 s
(exit 0) at low priority beside run 053.
