.. -----------------------------------------------------------------------------
.. 037_release31.rst : whole run and release run of release 3.1
.. -----------------------------------------------------------------------------

Runs 037 and 038: release 3.1, not signed off
=============================================

Release 3.1 is release 3.0 with the six repairs of the design review,
section 8, laid out on release 2.2's outline, rows, macro places, pins and
pin order, with the layout changes of run 036's record (clock gates for
power, a second slew round, shorter scan chains, a corrected clock tree
balance). This record gives its whole sign-off run and its release run.

1  Whole run 037
----------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=037 THREADS=8`` ran from a
clean clone of commit 5dc2e66 with an empty HOME from 07:26:48 to 08:35:35
UTC (69 minutes), beside run 036's last checks. Its final DEF has the sha256 prefix f73698ee8dbb,
the same as the trial's of run 036's record. The sign-off command ended::

    SIGNOFF FAIL kariba_dlr (not signed off): 25 passed; failed: crossings; open: bench, coverage, mutants, gatesim, goals; not applicable: rebuilt, levels, record

The open checks are the rows of ``signoff/pending``: the locked testbench's
worst run fails its count of worst events, since it expects the 6*D - 1
candidates that the removed read limit gave, and coverage, mutants, that
run's gate simulations and the worst-event rate goal follow from it. The
crossing check failed as in run 036, on the hresetn pin's gate on the held
request's address load, which commit de7bbb4 lists in the configuration;
the release run below passes it. The project's checks gave:

==================  =====================================================================
Check               Result
==================  =====================================================================
scan-sim            PASS, 20 chains through the final netlist, core chains of 1,090 or
                    1,091 flops
xcheck              PASS, no unknown control output after reset
map-cut             PASS, 17,024 cases on the RTL: 7,378 OKAY and written, 4,912 ERROR
                    and unchanged, none failing
map-cut-final       PASS, the same cases and counts on the final netlist
reset-crossing      PASS, 0 flagged, 15 excepted, 4 synchronizer first stages
floorplan-check     PASS, utilization 46.2% of the L core, 46.5% with spares
clock-report        PASS, core_clk 3.488 / 0.585 ns at ss and 1.297 / 0.218 ns at ff
latency-report      PASS, 78.651 ns against 100 ns; the worst run's log fails only its
                    worst-event counts, and its latency is taken
lane-report         PASS, every lane at ss and ff (``doc/lane_capture.rst``)
eq-final            PASS, synthesized netlist against the RTL and final netlist against
                    it, both equivalent
unit-benches        PASS, eleven benches
spare-report        PASS, 8 of 8 planted faults caught
views-check         FAIL, setup func ss read back 0.270398 ns, 0.273990 ns at sign-off
sram-margin         PASS, macro setup +1.824 ns and hold +0.709 ns at the factors
addr-margin         PASS, +0.244 ns at ss and +0.101 ns at ff (electron u layer)
standin             PASS, coverage 99.2% of lines and 96.5% of branches, mutants 26 of 30
                    (86.7%) and 15 of 20 in control logic (75%), with the extra testbench
==================  =====================================================================

The views read-back failed because the hand-off SDC, written by
``flow/handoff_sdc.tcl`` from the same constraints, refers lane 0's port
budgets to ``g_lane[0].u_lane_rx.u_fifo.storage[1][16]``, whose clock comes
at 1.0128 ns, where sign-off's read picked ``storage[6][9]`` at 1.0092 ns.
The worst setup path in the functional mode at ss is lane 0's scan input
into ``fall_frame``'s scan data pin (0.2740 ns at sign-off), so the views
give 3.6 ps less, beyond the check's 2 ps. Hold and the shift mode read back
exactly. The reason for the different pick was not found, and the row
stands in ``signoff/pending``.

2  Figures
----------

The figures of release 3.1 against release 3.0 (run 034) are listed below.
Slack is in ns at ss, tt and ff with extracted parasitics and 5% OCV.

=================================  ===========================  ===========================
Figure                             Run 037                      Run 034
=================================  ===========================  ===========================
Setup, func, ss / tt / ff          +0.274 / +1.154 / +1.513     +0.064 / +1.031 / +1.457
Hold, func, ss / tt / ff           +0.442 / +0.222 / +0.108     +0.493 / +0.228 / +0.102
Setup, shift, ss / tt / ff         +0.565 / +4.164 / +4.483     +0.273 / +4.164 / +4.489
Hold, shift, ss / tt / ff          +0.604 / +0.237 / +0.108     +0.596 / +0.228 / +0.102
Power on the workload, tt          120.751 mW                   124.398 mW
Static IR drop, VPWR / VGND        0.628% / 0.546%              0.582% / 0.505%
Synthesized cells / registers      53,877 / 17,664              52,332 / 16,990
Cell area                          1,008,716 um2                965,878 um2
Wire length                        4,329,545 um                 4,209,632 um
Clock-pin slew                     115.02 ps                    108.04 ps
=================================  ===========================  ===========================

The latency probe gave 75.005 ns as the worst simulated latency, and the
gather probe 39 reads in every gather of the worst run and 16.7 and 16.8
on average, at most 23 and 24, in the workload. The worst run printed FIGURE
mcp_rate_worst_khz 2083, and the workload 5208 kHz with no word lost and
every lane slot used.

3  Release run 038
------------------

``signoff run signoff/kariba_dlr.toml --release -j 4`` ran on a clean clone
of commit 75161e3, which holds run 037's figures in ``runs/signoff.csv``
and the crossing entry of commit de7bbb4, after ``make gds synth
THREADS=8`` with an empty HOME, from 08:26:24 to 09:24 UTC. The rebuilt
final DEF has run 037's sha256 (prefix f73698ee8dbb). It ended::

    SIGNOFF FAIL kariba_dlr (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim, goals; not applicable: rebuilt, levels

A release run allows no open item, so the rows of ``signoff/pending`` fail
there: the worst run (bench), coverage and mutants, which cannot run while
it fails, its gate simulations on both netlists from every start, and the
worst-event rate goal::

    error bench_mcp_rate_worst_khz: this run measured no figure bench_mcp_rate_worst_khz; ...

The crossing check passed (9 of 9) with the entry of commit de7bbb4, and
the lock (3 of 3), frozen (4 of 4), faults (4 of 4) and record (18 of 18)
checks passed with every other check.

4  Not run
----------

No simulation with back-annotated delays was run, and no pattern generator.
The address margin is timed at ss and ff only. The mutant and coverage
figures come from the stand-in configuration, which leaves the worst run
out and counts the extra testbench, since the sign-off checks cannot run
while the worst run fails.
