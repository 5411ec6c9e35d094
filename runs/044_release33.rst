.. -----------------------------------------------------------------------------
.. 044_release33.rst : start table, whole run and release run of release 3.3
.. -----------------------------------------------------------------------------

Runs 044 to 046: release 3.3
============================

Release 3.3 is release 3.2 with the merger's start table (specification,
section 3.2) in place of the start-mark list. This record gives the defect
that led to it, the measurements of the new RTL, the whole run and the
release run.

1  Defect of release 3.2
------------------------

With lane 0 of the ion detector carrying strays at 40 M words/s and lane 1
silent through 700 of them, the first MCP hit of lane 1 expired when its
word reached the merger three slots after its hit while the particle's u1
was already in the ring. Once lane 0 had written 512 entries later than lane
1's progress, the writer reached lane 0's mark, and the start followed the
writer until lane 1's progress passed a block that every entry left off the
full list moved on. The particle's u1, later than the MCP hit and popped
ahead of it, was left off first, so the queued start was the write pointer
and the entry expired at the next ring write.

The extra testbench's silent MCP lane test (``+test=silent``) gives this
input at the ports. On release 3.2 it fails on seeds 1 to 11 with 19 words
of 20 and MCP_EXPIRED 1, always on the first event. With 300 strays ahead of
the first particle it passes.

2  Run 044: the start table
---------------------------

Commit c9bb479 keeps, for each lane, the ring address of its first entry at
or after each of its last eight 50 ns spans, and two backstop marks for
spans that leave the table while they may still be later than the other
lane's progress. The start no longer depends on a list that the other
lane's progress empties, so no silence of either lane leaves a start at the
writer while the first younger entry is in the ring. The table and marks
hold 129 flops a lane, against 134 for the list and its mark.

The merger start testbench (``merger_start_tb``) passed on the new RTL in
its random runs (seeds 1 to 3, 200,000 cycles each), its directed cases
(distance5, overwrite, overwrite_control) and at steady lags. Its trail
behind the first younger entry, in entries (mean and largest), was:

=================  =========  =========  =========  =========  =========
Lag (words)        4          10         14         20         40
=================  =========  =========  =========  =========  =========
3,000 words        3.1 (8)    2.9 (10)   3.0 (8)    2.9 (10)   19 (44)
=================  =========  =========  =========  =========  =========

Over 10,000 words it averaged 3, 20, 40 and 49 entries at 20, 40, 60 and 70
words, with no start at the writer. A first version with one backstop mark
held the mark at a steady lag beyond eight spans until the writer reached
it: at 30 words 275 of 300 starts were at the writer with their younger
entries about 61 entries back, and the extra testbench's 30-word run lost
342 MCP hits by expiry. The second mark releases the first in steps.

The gather lag testbench gave a trail of 0 at 4, 10, 14 and 20 words and 30
at 40 words (22 with the list), within its bounds. The extra testbench's
lane lag runs on the final RTL (commit 2fd4c77) gave:

===========================  ==========  ==========  ==========  ===========
Lag (words)                  8           10          14          20 / 30
===========================  ==========  ==========  ==========  ===========
Dropped of 359, seed 1       0           16          71          130 / 132
Expired of 359, seed 1       0           0           0           2 / 75
kHz resolved, seed 1         --          2867/2850   2417/2383   --
Dropped, seed 2 (364)        0           29          80          --
Dropped, seed 3 (384)        14          46          100         --
kHz resolved, seeds 2 and 3  --          2833/2750,  2367/2367,  --
                                         2833/2800   2367/2367
Release 3.2, seed 1          0           14          72          130 / 131
===========================  ==========  ==========  ==========  ===========

Every word was a predicted one in each run, and the swapped run at 8 words
(MCP hits on the second lane) dropped none. The locked testbench passed its
twelve runs with 5208 and 2083 kHz.

The mutant check of commit c9bb479 with the locked testbench alone caught
25 of 30 and 13 of 20. With the extra testbench of commit 448e6a8 it caught
26 of 30 and 15 of 20, which passes both bars, so the pending mutant row
was removed. Two control survivors lay in the first lane's start table of
the electron detector (a slot's renew held at 1, and a slot's span test
inverted), which no run reached because every run with lag put the MCP
hits on the first lane. The swapped lane lag run of commit 78e633a fails
with either fault planted in the RTL, missing 5 to 10 predicted words on
each detector.

A whole ``make signoff`` from a clean clone of commit 448e6a8, started as
run 044, was stopped after its first project checks, since the pending row
would have failed its mutant check.

3  Run 045, release run of commit 2fd4c77
-----------------------------------------

``make gds synth RUN=045 THREADS=8`` in a clean clone of commit 448e6a8
built the same final DEF as run 044 (sha256 prefix 466143374939). After a
pull to commit 2fd4c77, whose changes are to the extra testbench and the
sign-off configuration alone, ``signoff run signoff/kariba_dlr.toml
--release -j 8`` ended::

    SIGNOFF FAIL kariba_dlr (not signed off): 30 passed; failed: mutants, record; not applicable: rebuilt, levels

The record check failed on four figures against runs/signoff.csv, which
still held run 042's: synth_cells 55,566 against 60,916, cell area,
wire length and excepted endpoints (7,214 against 7,212). The mutant check
with the locked testbench alone caught 25 of 30 (83.3%) and 13 of 20 (65%).
Setup slack was +0.238 ns at ss and hold +0.100 ns at ff.

4  Run 046, commit 2fd4c77
--------------------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=046 THREADS=8`` ran from a
clean clone of commit 2fd4c77 with an empty HOME, from 23:05 to 01:33 UTC
(the command until 01:14), beside run 045, a mutant trial and CI. It built
the same final DEF (sha256 prefix 466143374939) and ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

==========================  ================================================================
Figure                      Run 046
==========================  ================================================================
Setup, func, ss / tt / ff   +0.238 / +1.141 / +1.503 ns
Hold, func, ss / tt / ff    +0.449 / +0.215 / +0.100 ns
Setup, shift, ss / tt / ff  +0.590 / +4.150 / +4.478 ns
core_clk at ss / ff         3.157 / 0.403 ns, 1.165 / 0.158 ns insertion / skew
Clock-pin slew              124.22 ps
Latency                     78.499 ns (7.85 cycles)
MCP rate                    5208 / 2083 kHz (workload / worst events)
Power, IR drop              117.194 mW, 0.406% VPWR and 0.364% VGND
Coverage                    99.3% of lines, 96.7% of branches
Mutants                     26 of 30 and 16 of 20 with the extra testbench; 25 of 30 and 13
                            of 20 with the locked testbench alone
Cells, registers            55,566 synthesized, 17,742 registers; 7 address enable delays
Scan chains                 core chains of 1,095 to 1,096 flops
Macro margin                +1.823 ns setup, +0.645 ns hold
Address margin              +0.397 ns at ss, +0.140 ns at ff (ion w layer)
Spares                      1,716 as planned, every type within 1,178 um of its farthest cell
==========================  ================================================================

The mutant check's survivors were a layer pair select, a reset
synchronizer's test-mode bypass, a map port's clock enable and bit 11 of a
counter's high half over all modules, and a search step register's reset,
a lane's untimed store, a layer's list capture and renew of slot 1 in the
electron detector's first-lane start table in control logic. With that
last mutant on, the swapped lane lag run of the mutant check's own build
fails from a random start state (one unpredicted word on the electron
detector) and passes from a start of zeros, as the check runs it. A trial
run that moves the first MCP hits of the swapped run by one span, into
the odd spans, was added on a copy and passed with the mutant on as well,
so it was not kept, and the cause was not found.

``.ci/run`` on a clean clone of commit 2fd4c77 with an empty HOME passed in
1,799 s (exit 0), 1,201 s of it in the mutant check.

5  Run 047, release run of commit 00acfc0
-----------------------------------------

Commit 00acfc0 holds run 046's figures in runs/signoff.csv. In the clone
of run 045, pulled to that commit, ``make gds synth`` left the final DEF as
it was (sha256 prefix 466143374939), and ``signoff run
signoff/kariba_dlr.toml --release -j 8`` ended::

    SIGNOFF FAIL kariba_dlr (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, levels

The record check passed 19 of 19 against run 046's figures, with the lock
(3 of 3), frozen (4 of 4, 0 changes), faults (4 of 4), goals (6 of 6) and
every other check. The mutant check, with the locked testbench alone,
caught 25 of 30 (83.3%, at least 85) and 13 of 20 (65%, at least 70), the
same draw and survivors as in run 045. The run took 01:17 to 02:37 UTC.

6  Requests for the locked testbench
------------------------------------

The release mutant bars can be met only by runs of the locked testbench on
documented behaviour that it lacks. Each of the following catches at least
one of its survivors in the extra testbench:

* Both lanes of each detector at full load with the MCP lane a fixed
  number of words behind, with the MCP hits on either lane (extra
  testbench, ``+test=lag,lag=0`` and ``+test=lag,lag=8,swap``;
  specification, sections 3.2 and 4). Catches the combiner rescue shift
  bit and the first-lane start table's span test.
* A counter read past its 16-bit carry (``+test=wrap``; interface,
  counters). Catches the counter carry.
* LAYER changed between events (``+test=layercopy``; interface, section
  6.1). Catches the layer offset capture.

With these the locked testbench would catch 26 of 30 and at least 16 of 20
of run 045's draw.
