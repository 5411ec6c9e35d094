.. -----------------------------------------------------------------------------
.. 019_release20_first.rst : first whole run of release 2.0, stopped
.. -----------------------------------------------------------------------------

Run 019: first whole run of release 2.0
=======================================

``make signoff SIGNOFF_ARGS="--record -j 5" RUN=019`` ran from a clean clone
of commit 0449b1a with an empty HOME, from 19:30 UTC. Synthesis and the
layout rebuilt trial B of run 018 exactly (final DEF sha256 5f4adffc667f).
The run was stopped at 19:52, before the sign-off command had ended, because
two checks had already failed and both needed a change of committed files.

1  What had run
---------------

The project checks had all ended, and the sign-off command had reported
these checks.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
scan-sim                    PASS, 20 chains
xcheck                      PASS, no unknown control output after reset
clock-report                PASS, core_clk 3.233 ns insertion and 0.454 ns skew at ss
latency-report              PASS, 105.609 ns (8.45 core cycles) against 125 ns
lane-report                 PASS
eq-final                    PASS, both proofs EQUIVALENT
unit-benches                PASS, nine benches
floorplan-check             FAIL, gate_scan_enable: 425 of 429 clock gates
Sign-off, 14 checks         PASS: lock, design, size, structure, equiv, crossings,
                            placement, coverage, bench, grid, antenna, parasitics,
                            corners, slack; power passed at 108.134 mW
Sign-off electrical         FAIL, 17 of 19 items
==========================  ===========================================================

Gatesim, mutants, DRC, LVS, IR drop and the rest had not ended.

2  Failures and fixes
---------------------

The floorplan check's new item followed scan_en through buffers and
inverters only. Repair had put a bufbuf_8 (load_slew13516) between the
scan_en tree and the test enables of four gates: the two port gates of map
1u and two copies of an engine gate. The gates were on scan_en, so the check
was wrong. It now also follows bufbuf and the delay buffers, and gives 429 of
429 on this layout. It still fails on the placed DEF with one ring gate's
test enable removed.

Electrical failed on the slew of the hclk port's net at ss_100C_1v60, in
both modes::

    hclk                                    0.750000    0.762114   -0.012114 (VIOLATED)
    hclk_root/A                             0.750000    0.762289   -0.012289 (VIOLATED)
    ANTENNA_19/DIODE                        0.750000    0.762286   -0.012286 (VIOLATED)

The clock tree script put hclk's root at the centroid of the hclk registers,
(1776.06, 2083.52), about 600 um of wire from the pin at (1994.33, 2463.32),
and the router added an antenna diode on that wire. The root now stands
inside the pin on the north edge, as the lane roots do beside theirs. Trial
C, the same RTL with that change, passed electrical (19 of 19), slack,
corners, parasitics, clocks and the floorplan check.
