.. -----------------------------------------------------------------------------
.. 012_release.rst : whole sign-off and release 1.1
.. -----------------------------------------------------------------------------

Run 012: whole sign-off and release 1.1
=======================================

Commit 8559d1b adds the equivalence proof of the final netlist
(``make eq-final``) to the project checks of ``make signoff`` and removes the
pending row that stood for it (``runs/011_signoff.rst``). The RTL,
constraints and flow are those of release 1.0 (efed4e8) and run 011.

Whole run
---------

``make signoff SIGNOFF_ARGS="--record -j 7" RUN=012`` was run in a clean
clone of 8559d1b with an empty HOME, from 05:06 to 06:31 UTC (84 minutes
10 seconds). The sign-off command's last check, DRC, ended at 4,220 s. The
target ended with::

    PASS  scan-sim
    PASS  xcheck
    PASS  floorplan-check
    PASS  clock-report
    PASS  latency-report
    PASS  lane-report
    PASS  eq-final
    PASS  signoff
    SIGNOFF PASS kariba_dlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  views-check
    make signoff: every check passed

The record check is not applicable under ``--record``, which writes the
figures. The 17 figures it wrote equal the committed ``runs/signoff.csv``
(no difference in the clone after the run). The final DEF's sha256 begins
8e835a824f5d, as in runs 010 and 011, and every figure below equals theirs.
``doc/lane_capture.rst`` is the lane report of this run.

The project checks gave:

* scan-sim: all 20 chains of the final netlist shifted (four lane chains,
  the hclk chain and fifteen core chains of 1,039 to 1,040 flops).
* xcheck: no unknown control output after reset.
* floorplan-check: the fixed L of 2782.54 x 2464.32 um with its notch, all
  eight macros as planned, 45.5% utilization of the L core.
* clock-report and lane-report: every figure within its limit at ss and ff.
* latency-report: 97.542 ns against 125 ns.
* eq-final: the placed netlist equal to the RTL (mode replace, scan_en held
  at 0), then the final netlist equal to the placed one, register by
  register, with the clock tree's copies of clock gates allowed, every port
  compared and scan_en free.
* views-check: the 12 views read back, slack within 0.002 ns of sign-off's,
  the three timing models in corner order (core_clk to m_axis_tvalid 6.179,
  3.355 and 2.161 ns), the slow model within 0.008 ns of flat timing.

Release run
-----------

``signoff run signoff/kariba_dlr.toml --release -j 6 --out
build/signoff/release`` was run in a second clean clone of 8559d1b, on the
layout that ``make gds`` built there (its final DEF equal to the whole
run's), from 05:09 to 06:26 UTC (the layout 5 minutes, the sign-off
command 72). It compared the figures with the committed record and ended
with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kariba_dlr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is the layout that ``make signoff`` builds from commit 8559d1b.

Continuous integration
----------------------

``.ci/run`` was run in a third clean clone of 8559d1b with an empty HOME
beside the two runs above. It passed in 17 minutes 21 seconds (exit 0):
``SIGNOFF PARTIAL`` with lock, design, bench, coverage and mutants passed,
then placement, the floorplan check, the equivalence proof of the placed
netlist and the early sign-off run.

Figures
-------

In ns where no unit is given; clock and lane figures from the project's clock
report, the rest from sign-off.

=======================================  ==============================  ===========
Figure                                   Run 012                         Limit
=======================================  ==============================  ===========
Setup, func, ss / tt / ff                +0.436 / +1.637 / +1.739        >= 0
Hold, func, ss / tt / ff                 +0.523 / +0.240 / +0.108        >= 0
Setup, shift, ss / tt / ff               +1.313 / +5.313 / +5.672        >= 0
Hold, shift, ss / tt / ff                +0.584 / +0.240 / +0.108        >= 0
core_clk insertion / skew, ss            3.257 / 0.477                   3.5 / 0.6
core_clk insertion / skew, ff            1.191 / 0.170                   3.5 / 0.6
Lane insertion, ss / ff                  0.994-1.122 / 0.387-0.438       1.5
Spread at lane capture flops, ss / ff    0.065-0.077 / 0.016-0.020       0.25
Data-to-clock mismatch, ss / ff          0.340-0.385 / 0.144-0.153       0.6
Lane port register skew, ss / ff         0.335-0.352 / 0.131-0.137       0.5
Clock-pin slew, worst pin (sign-off)     119.41 ps                       150 ps
Latency, last beat to ring write         97.542                          125
bench_mcp_rate_worst_khz                 1662 (1438 on the frozen RTL)   >= 1600
IR drop, VPWR / VGND                     0.446% / 0.387%                 3%
Power, sustained workload                139.7 mW                        --
DRC markers / LVS                        0 / clean                       0 / clean
Cells / registers                        50,275 / 16,894                 --
Utilization of the L core                45.5%                           --
Die area                                 6,857,069 um2                   6,857,100
=======================================  ==============================  ===========

Not run or open
---------------

* The SRAMs have a typical view only, so the timing of their paths and the
  power and IR drop are estimates.
* DRC across the notch boundary with the TDC macro in place has not been
  run, because its views are not part of this repository.
* The limits of the specification, section 12, and the four surviving
  mutants listed in its section 11 stand.
