.. -----------------------------------------------------------------------------
.. 034_release30.rst : sign-off of release 3.0 with the address delays
.. -----------------------------------------------------------------------------

Runs 034 and 035: release 3.0 signed off
========================================

Release 3.0's final layout is the layout of run 029 with seven delay cells
ahead of the map address enables, which the ECO stage adds so that the map
address margin of the specification, section 12.1, is positive (run 031's
record). This record gives its whole sign-off run with the final form of the
address margin check and its release run.

1  Whole run 034
----------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=034 THREADS=8`` ran from a
clean clone of commit 448cb10 with an empty HOME, from 17:09:17 to 18:21:58
UTC (73 minutes, beside a CI run for 14 of them). It rebuilt run 032's
final DEF (sha256 prefix 9a7cca936595) and ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

==================  =====================================================================
Check               Result
==================  =====================================================================
map-cut             PASS, 17,024 cases on the RTL: 7,116 OKAY and written, 4,912 ERROR
                    and unchanged, none failing
map-cut-final       PASS, the same cases and counts on the final netlist
scan-sim            PASS, 20 chains through the final netlist
xcheck              PASS, no unknown control output after reset
floorplan-check     PASS, utilization 45.7% of the L core, 46.0% with spares
clock-report        PASS, core_clk 3.363 / 0.402 ns at ss and 1.256 / 0.184 ns at ff
latency-report      PASS, 78.510 ns against 100 ns
lane-report         PASS, every lane at ss and ff (``doc/lane_capture.rst``)
eq-final            PASS, synthesized netlist against the RTL and final netlist against
                    it, both equivalent
unit-benches        PASS, nine benches
spare-report        PASS, 1,716 spares in 52 groups as planned, 1,612 of 1,612 unused
                    outputs with contact and stub, 8 of 8 planted faults caught
views-check         PASS, views read back against the sign-off report
sram-margin         PASS, macro setup +1.832 ns and hold +0.886 ns at the factors
addr-margin         PASS, +0.453 ns at ss and +0.132 ns at ff (det1 layer2)
==================  =====================================================================

The frozen check against the extract of release 2.2 found 0 changes in the
pins, the pin order, the outline and the ports, and the planted faults were
caught (4 of 4). The mutant check caught 26 of 30 (86.7%) and 16 of 20 in
control logic (80%), with run 029's survivors, coverage reached 99.1% of
lines and 96.4% of branches, and gate simulation (24 of 24), crossings,
DRC, LVS and antenna passed.

2  Figures
----------

Every figure of the sign-off report equals run 029's except the two below,
which the seven cells and their nets change, and the address margin, which
run 029 did not time.

=================================  ===========================  ===========================
Figure                             Run 034                      Run 029
=================================  ===========================  ===========================
Cell area                          965,878 um2                  965,804 um2
Wire length                        4,209,632 um                 4,209,490 um
Address margin, ss / ff            +0.453 / +0.132 ns           -0.626 / -0.208 ns (run 031)
=================================  ===========================  ===========================

Setup stays +0.064 / +1.031 / +1.457 ns and hold +0.493 / +0.228 / +0.102 ns
in the functional mode at ss, tt and ff, power on the workload 124.398 mW,
and static IR drop 0.582% (VPWR) and 0.505% (VGND). The address margin of
each layer is listed below, each at we0 against the engine gate copy in
front of the layer's address register::

    Address margin at the accept edge, ff_n40C_1v95 (ns)
    Layer         Margin  d_look  d_enab  C_look  C_enab    CRPR su_look su_enab  window  uncert
    det0 layer0   +0.330   0.755   0.845   1.123   0.837   0.072   0.171   0.119   0.016   0.050
    det0 layer1   +0.227   0.834   0.938   1.124   0.959   0.072   0.172   0.124   0.017   0.050
    det0 layer2   +0.326   0.644   0.811   1.124   0.894   0.039   0.171   0.128   0.017   0.050
    det1 layer0   +0.257   0.541   0.686   1.094   0.870   0.000   0.171   0.125   0.017   0.050
    det1 layer1   +0.255   0.548   0.716   1.079   0.908   0.040   0.174   0.116   0.016   0.050
    det1 layer2   +0.132   0.755   0.892   1.014   0.907   0.000   0.171   0.126   0.017   0.050

At ss the same pairs give +1.005, +0.702, +0.986, +0.832, +0.772 and
+0.453 ns.

``scripts/path_record.tcl``, run in openroad on run 032's sign-off database
and SPEF at ss_100C_1v60 (the same final DEF), tabled the same 4,885
endpoints below 3.0 ns as run 029, with the same worst path of each class
(run 029's record, section 3). The pictures in ``doc/images/`` were drawn
from run 034's final layout by ``flow/picture.tcl``.

3  Release run 035
------------------

``signoff run signoff/kariba_dlr.toml --release -j 4`` ran on a clean clone
of commit b0d64c5, which holds run 034's figures in ``runs/signoff.csv``,
after ``make gds synth THREADS=8`` with an empty HOME, from 18:26:15 to
19:29:21 UTC (the sign-off command took 60 minutes). The rebuilt final DEF
has run 034's sha256 (prefix 9a7cca936595). It ended::

    SIGNOFF PASS kariba_dlr: 32 passed; not applicable: rebuilt, levels

with the lock (3 of 3), frozen (4 of 4), goals (6 of 6) and record (19 of
19) checks passed.

4  Not run
----------

No simulation with back-annotated delays was run, and no pattern generator.
The address margin is timed at ss and ff only.
