.. -----------------------------------------------------------------------------
.. 048_resetcut.rst : core reset cut test and whole run of release 3.3
.. -----------------------------------------------------------------------------

Run 048: core reset cut test
============================

Release 3.3's RTL and layout are unchanged. This record gives a fault that
passed every test, the test added for it and the whole run that followed.

1  Fault
--------

In the gatherer, the register that carries the MCP_EXPIRED event to the
counter (``cnt_mcp_expired``) takes 0 in the core reset. Without that
assignment it keeps its value while core_rst_n is low, and the counter,
cleared by the same reset, counts it at the first edge after the reset.
An expiry in the cycle in which the reset falls is then counted after the
reset, against the Kariba-DLR interface, section 7 (counters at their reset
values). Planted in the RTL of commit 34c9c46 (the same RTL as db842be),
it passes the locked testbench's 12 runs (the sign-off command's bench
check, 20 of 20 items) and the extra testbench's 13 runs other than
resetcut in ``make extra``. Their resets never fall in a cycle in which an
expiry is counted.

2  Test
-------

The extra testbench's ``+test=resetcut`` (commit c3f5513) holds
m_axis_tready low while each detector takes 16 particles, so that its
gather halves, combiner, output FIFO share and MCP queue are full, writes
CTRL 0 and then 3, and so starts an epoch that marks the eight queued
entries expired (specification, section 3.2). A first pass without a reset
reads MCP_EXPIRED 8 on both detectors and times the write of 3 (160 ns).
In trial k of 32 the core reset falls k core cycles and 0.3 ns after that
write starts. After the reset, with the lanes idle, all 12 counters of each
detector and all 4 of each lane must read 0, and no word may arrive.

=====================================  ===========================================
Input                                  Result (``make extra EXTRA_TESTS=resetcut``)
=====================================  ===========================================
RTL of c3f5513                         32 trials, every counter 0, BENCH PASS
RTL with the fault                     trials 12 to 19 read MCP_EXPIRED 1 on both
                                       detectors, BENCH FAIL
=====================================  ===========================================

The test ends at 690 us of simulated time, within the bench's 1 ms
watchdog, and took about 3 s. The sign-off command ran it in its extra
bench, where it passed in the coverage and mutant checks, and its faults
check plants the fault from ``tests/faults/expired_event_no_reset.patch``
and judges it by ``make extra EXTRA_TESTS=resetcut`` (5 of 5 faults
caught, ``--only faults`` on commit c3f5513 and in run 048).

The test judges the reset of the MCP_EXPIRED event register only. The
stream is held and the lanes are idle around the write, so no other
counter's event falls in the swept cycles.

3  Whole run
------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=048 THREADS=8`` from a
clean clone of commit 34c9c46 with an empty HOME, 19:49 to 22:07 UTC,
ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

========================  =====================================================
Figure                    Run 048
========================  =====================================================
Final DEF sha256 prefix   466143374939 (as in run 046)
Setup / hold, worst       +0.238 / +0.100 ns
Power, workload           117.194 mW
Coverage                  99.5% of lines, 96.8% of branches (run 046: 99.3%, 96.7%)
Mutants, all / control    26 of 30, 16 of 20 with the extra testbench
Faults                    5 of 5
========================  =====================================================

The recorded figures equal run 046's, so ``runs/signoff.csv`` is unchanged.
``.ci/run`` on a clean clone of 34c9c46 with an empty HOME passed in 2,045 s
(exit 0) while run 048 used the other cores. No release run was made.
