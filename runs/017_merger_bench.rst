.. -----------------------------------------------------------------------------
.. 017_merger_bench.rst : merger unit bench brought to the stall rule
.. -----------------------------------------------------------------------------

Run 017: merger unit bench and the 64-cycle rule
================================================

The unit bench ``tests/unit/lane_merger_tb.sv`` had failed 4 checks since
commit 55bed3d (run 007), which holds the merger's stall flag until the
lane's next pop. The bench was listed as a miss in releases 1.1 and 1.2. Its
checks are now brought to the rule of the specification, section 3.1, and
each corrected check is shown to fail on a fault of that rule.

1  The stale check
------------------

All four errors came from one comparison, made in every cycle, that the
merger's quiet outputs equal the receivers' quiet flags. Each error was the
first word on a lane after a long idle spell, in the lane-off, offset and
epoch cases. In that cycle the receiver's flag has already fallen, since its
synchronized write pointer moved, but the head register is not loaded yet,
so the merger reports the lane quiet by the 64-cycle rule, as section 3.1
asks.

=====  ==============  ====  ===========================  ========  ====  ======
Cycle  Case            Lane  Cycles without a pop         Receiver  Head  Merger
=====  ==============  ====  ===========================  ========  ====  ======
1616   lane0-off       1     664                          0         0     1
1864   offset          0     279                          0         0     1
3125   disabled/epoch  1     more than 64                 0         0     1
3213   epoch           1     more than 64                 0         0     1
=====  ==============  ====  ===========================  ========  ====  ======

2  Corrected checks
-------------------

The bench counts each lane's cycles without a pop. Reset and every pop of
that lane clear the count, time-only entries and pops while disabled
included. The checks are:

===  ===================================================================  ================================================
ID   Check                                                                Message
===  ===================================================================  ================================================
A    In every cycle and for each lane, quiet equals the receiver's         ``lane L quiet Q, expected E (receiver R, head
     quiet flag, or a count of at least 64 with the head register          H, N cycles without a pop)``
     empty. Quiet is first expected in the 65th cycle after a pop and
     stays until the next pop.
B    New case ``untimed``, each lane in turn: one hit, then 50 framed     ``lane L never quiet while it sent untimed
     type-0 words, which carry no time and keep the receiver's flag       words``, ``lane L quiet after N cycles without
     low. The lane must first be quiet exactly 64 cycles after its        a pop, expected 64``
     last pop. A trailing hit then shows the flag falling when the
     head loads and clearing on the pop, through A.
===  ===================================================================  ================================================

The other checks are unchanged. The new case runs after ``epoch``, so the
earlier cases print as before.

3  Planted faults
-----------------

Each fault was planted alone in a copy of ``rtl/kdl_merger.v`` and the bench
run against the copy with ``make unit UNIT=lane_merger_tb UNIT_RTL=copy``.
The last column is the bench before this change on the same copy.

===================================================  ================  ==========================  ==============
Fault                                                Corrected bench   Failing checks (errors)     Bench before
===================================================  ================  ==========================  ==============
Threshold 63                                         FAIL, 4 errors    A0 1, A1 1, B0 1, B1 1      FAIL (stale 4)
Threshold 65                                         FAIL, 4 errors    A0 1, A1 1, B0 1, B1 1      FAIL (stale 4)
Rule disabled (receiver's flag only)                 FAIL, 83 errors   A0 39, A1 42, B0 1, B1 1    PASS
Quiet without the stall (receiver or empty head)     FAIL, 197 errors  A0 109, A1 86, B0 1, B1 1   FAIL 53
Flag not held, one cycle in 65 (before 55bed3d)      FAIL, 79 errors   A0 38, A1 41                PASS
Head-empty condition dropped                         FAIL, 21 errors   A0 6, A1 15                 FAIL 16
Lane 0 stall flag stuck at 0                         FAIL, 40 errors   A0 39, B0 1                 FAIL 3
Either lane's pop restarts both counts               FAIL, 5 errors    A0 1, A1 4                  PASS
Lane 1 alone at threshold 65                         FAIL, 2 errors    A1 1, B1 1                  FAIL (stale 4)
===================================================  ================  ==========================  ==============

Every corrected check, and each of its messages, failed on at least one
fault, for example::

    ERROR 41944000 cycle 3354: lane 0 quiet 0, expected 1 (receiver 0, head 0, 64 cycles without a pop)
    ERROR 42338000 cycle 3386: lane 0 quiet after 63 cycles without a pop, expected 64
    ERROR 44100000 cycle 3527: lane 1 never quiet while it sent untimed words

The bench before the change passed three faults, the rule switched off
among them.

4  Result
---------

On the RTL the bench ends ``TEST PASS lane_merger_tb``, also at four other
pairs of lane phases. ``make units`` runs all nine unit benches and passes.
The specification's words "64 core cycles" (section 3.1) and "more than 64
cycles" (section 11) are both read as quiet from the 65th cycle after the
pop, as the RTL does. The bench does not hold a lane's frame at 1, which the
top-level tests ``stall`` and ``heldlane`` cover.
