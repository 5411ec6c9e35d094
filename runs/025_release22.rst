.. -----------------------------------------------------------------------------
.. 025_release22.rst : whole sign-off run of release 2.2
.. -----------------------------------------------------------------------------

Run 025: release 2.2
====================

Release 2.2 is release 2.1's routed layout with the metal-only fix of run
024 (specification, sections 7 and 9.6). This record gives the whole run
025, the masks that change, and the figures beside release 2.1's.

1  Whole run 025
----------------

``make signoff SIGNOFF_ARGS="--record -j 5" RUN=025`` ran from a clean clone
of commit 61aab3b with an empty HOME, from 03:33:49 to 04:26:00 UTC (52
minutes 11 seconds), in a folder from which the locked files can be reached.
It rebuilt release 2.1 from commit 85f3e21 to its final DEF (sha256
3307168539dc, checked), applied the fix stage, and gave a final DEF with
sha256 prefix 21d120b8844b, the same as the mainline's and the last trial's.
The sign-off command ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record

with the lock check passed (3 of 3) and the frozen check applicable and
passed, and the target ended ``make signoff: every check passed``. A first
start of the run on commit 0255bce was stopped after 20 minutes: sign-off's
size and equivalence checks found no synthesized netlist, because the final
layout no longer starts from synthesis. ``make signoff`` now builds it first.

==================  =====================================================================
Check               Result
==================  =====================================================================
map-cut             PASS, 14,829 cases on the RTL: 6,042 OKAY and written, 4,419 ERROR
                    and unchanged, none failing
map-cut-final       PASS, the same 14,829 cases and counts on the final netlist
scan-sim            PASS, 20 chains (lanes 301, hclk 94, core 1,045 and 1,046), the
                    used and unused spare flops off the chains
xcheck              PASS, no unknown control output after reset
floorplan-check     PASS against release 2.1's floorplan, utilization 45.6%, 45.8% with
                    spares
clock-report        PASS, core_clk 3.383 / 0.497 ns at ss and 1.227 / 0.171 ns at ff
latency-report      PASS, 105.472 ns against 125 ns
lane-report         PASS, every lane at ss and ff
eq-final            PASS, synthesized netlist against the RTL and final netlist against
                    it, both EQUIVALENT
unit-benches        PASS, nine benches
spare-report        PASS, 1,650 spares as planned, 63 used as the table lists, 9 of 9
                    planted faults caught
views-check         PASS, views read back against the sign-off report
lef-check           PASS, geometry equal to release 2.1's, 0 antenna lines differ
mask-diff           PASS, only the eight layers below differ
==================  =====================================================================

The frozen check against release 2.1's final DEF gave 0 cells added,
removed, resized or moved, 122 nets rerouted, and no change to the base
layers, pins, pin order, outline, ports, via4 or met5. The planted faults
were caught (4 of 4, the stuck map write record among them). The mutant
check caught 26 of 30 mutants (86.7%, bar 85%) and 16 of 20 in control logic
(80%, bar 70%). The four survivors of all logic are each caught by a unit
bench: bit 11 of a counter's high half by ahb_tb, a map port gate held open
and a layer's pair index bit by layer_tb, and the record
reset's test bypass stuck at 0 by top_tb, whose check of the test bypasses
was added after this run (commit fcf0161). Coverage reached 99.2% of lines
and 96.6% of branches, and gate simulation, crossings, DRC (0 markers), LVS
and antenna passed.

2  Masks
--------

``make mask-diff`` XORed each GDS layer of the final layout with release
2.1's GDS. 51 layers were compared, and these differ.

=======  ======  ===========  =======  ==================================
Layer    GDS     Area (um2)   Shapes   Bounding box of the change (um)
=======  ======  ===========  =======  ==================================
mcon     67/44   6.304        231      (732.79, 1389.33) to (2180.72, 2431.26)
met1     68/20   633.884      590      (732.39, 1170.32) to (2189.99, 2431.30)
via      68/44   13.815       614      (732.48, 1170.38) to (2189.91, 2431.24)
met2     69/20   708.970      405      (732.42, 1170.29) to (2189.96, 2431.33)
via2     69/44   8.640        216      (889.31, 1186.16) to (2183.03, 2394.72)
met3     70/20   930.500      158      (889.25, 1186.10) to (2183.10, 2394.78)
via3     70/44   4.200        105      (936.00, 1192.96) to (2170.61, 2394.72)
met4     71/20   632.072      57       (935.94, 1192.89) to (2170.68, 2394.78)
=======  ======  ===========  =======  ==================================

li1, the base layers, via4 and met5 are unchanged. The contacts (mcon)
change at the pins of the used spares, whose outputs had none, and where
their inputs left the tie nets. The masks to remake are the eight above.

3  Figures
----------

The table below sets the figures of run 025 beside run 023's. Slack is in
ns, from sign-off with extracted parasitics and 5% OCV.

======================================  ============================  ============================
Figure                                  Release 2.2, run 025          Release 2.1, run 023
======================================  ============================  ============================
Power, tt, workload                     108.247 mW                    108.169 mW
Setup, func, ss / tt / ff               +0.549 / +1.606 / +1.743      +0.549 / +1.606 / +1.743
Hold, func, ss / tt / ff                +0.275 / +0.137 / +0.081      +0.504 / +0.244 / +0.112
Setup, shift, ss / tt / ff              +1.553 / +5.444 / +5.761      +1.556 / +5.444 / +5.761
Hold, shift, ss / tt / ff               +0.611 / +0.244 / +0.112      +0.611 / +0.244 / +0.112
core_clk insertion / skew, ss           3.383 / 0.497 ns              3.379 / 0.493 ns
core_clk insertion / skew, ff           1.227 / 0.171 ns              1.225 / 0.170 ns
Lane insertion, ss / ff                 1.004-1.039 / 0.390-0.402 ns  1.004-1.039 / 0.390-0.402 ns
Lane spread, ss / ff                    0.068-0.077 / 0.017-0.020 ns  0.068-0.077 / 0.017-0.020 ns
Lane mismatch, ss / ff                  0.345-0.365 / 0.146-0.153 ns  0.345-0.365 / 0.146-0.153 ns
Lane port skew, ss / ff                 0.342-0.355 / 0.134-0.139 ns  0.342-0.355 / 0.134-0.139 ns
Clock-pin slew                          108.02 ps                     107.86 ps
Latency                                 105.472 ns                    105.469 ns
Throughput, workload / worst            4489 / 1662 kHz               4489 / 1662 kHz
Words lost, lane slots                  0, 100%                       0, 100%
IR drop, VPWR / VGND                    0.410% / 0.363%               0.410% / 0.363%
DRC, antenna, LVS                       0 markers, 0, clean           0 markers, 0, clean
Mutants, all / control                  86.7% / 80%                   90.0% / 80%
Coverage, lines / branches              99.2% / 96.6%                 99.2% / 96.4%
Scan chains, core                       1,045 to 1,046                1,045 to 1,046
Die area                                6,857,069 um2                 6,857,069 um2
======================================  ============================  ============================

The worst hold slack fell at each corner, because the new worst hold paths
are the removal checks of the record and of the map access stages from
their synchronized resets, which run from a flop through two or three cells
on neighbouring leaves. They are timed and met. The shift mode's setup at
ss moved by 3 ps.

4  Release run and CI
---------------------

The sign-off release run, ``signoff run signoff/kariba_dlr.toml --release``
on a clean clone of commit 6b0c8bf with an empty HOME after ``make gds`` and
synthesis, ran from 04:32:03 to 05:02:44 UTC (31 minutes). It rebuilt
release 2.1, checked its DEF, applied the fix, gave the same final DEF
(sha256 prefix 21d120b8844b) and ended::

    SIGNOFF PASS kariba_dlr: 32 passed; not applicable: rebuilt, levels

with the lock check passed (3 of 3), the frozen check passed, and all 19
recorded figures within their bounds of ``runs/signoff.csv`` (record 19 of
19).

``.ci/run`` passed (exit 0) on clean clones with an empty HOME: on commit
61aab3b in 17 minutes 52 seconds beside run 025, and on commit 6b0c8bf in 21
minutes 43 seconds beside the release run, and on commit 6a28cf4 alone in
18 minutes 29 seconds. The commits between change documents and records
alone. Each CI run passed the cut map write bench on
the RTL and on the final netlist with the same counts as run 025, the spare
report on the placement of the RTL (7 of 7 faults) and on release 2.2's
layout (9 of 9), the proof of the placed netlist and the nine unit benches,
top_tb's new checks among them on 6b0c8bf.

5  Not run
----------

No simulation with back-annotated delays, no pattern generation, DRC across
the notch with the TDC macro in place, and no chip-level met5 check were
run. Power and IR drop rest on the SRAMs' typical-only Liberty.
