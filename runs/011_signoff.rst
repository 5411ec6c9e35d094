.. -----------------------------------------------------------------------------
.. 011_signoff.rst : whole sign-off and release run after the figure record
.. -----------------------------------------------------------------------------

Run 011: whole sign-off with the committed record
==================================================

Run 010 failed only on the record check, on the stale pending row of the
figure record that the run itself wrote. Commit de25568 committed that record
(``runs/signoff.csv``) and removed the row. Run 011 is the whole run of the
commit after it, a12d04c, whose RTL, constraints and flow equal those of
release 1.0 (efed4e8); the commits between them change documents, records and
the pending list only.

Whole run
---------

``make signoff SIGNOFF_ARGS="--record -j 7" RUN=011`` was run in a clean
clone of a12d04c with an empty HOME, from 03:32 to 05:01 UTC (88 minutes
39 seconds; synthesis and the layout to GDS about 5 minutes, the sign-off
command about 76 minutes, of which its last check, DRC, ended at 4,517 s).
The target ended with::

    PASS  scan-sim
    PASS  xcheck
    PASS  floorplan-check
    PASS  clock-report
    PASS  latency-report
    PASS  lane-report
    PASS  signoff
    SIGNOFF PASS kariba_dlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  views-check
    make signoff: every check passed

With ``--record`` the record check writes the figures and judges nothing, so
it is not applicable in this run. The 17 figures it wrote were equal to the
committed ``runs/signoff.csv``: the clone's copy showed no difference after
the run. The final DEF has the sha256 8e835a824f5d..., the same as run 010's,
and every slack, clock, power and IR figure equals run 010's (table in
``runs/010_release.rst``). The views were read back against the run's own
report::

    PASS  setup func ss_100C_1v60      0.435613 ns read back, 0.435613 ns at sign-off (tolerance 0.002)
    PASS  hold func ss_100C_1v60       0.522791 ns read back, 0.522791 ns at sign-off (tolerance 0.002)
    PASS  setup shift ss_100C_1v60     1.312867 ns read back, 1.312867 ns at sign-off (tolerance 0.002)
    PASS  hold shift ss_100C_1v60      0.583587 ns read back, 0.583587 ns at sign-off (tolerance 0.002)
    PASS  liberty corners              core_clk to m_axis_tvalid 6.179, 3.355, 2.161 ns at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
    PASS  liberty against flat         core_clk to m_axis_tvalid 6.179 ns by the model, 6.171 ns flat at ss_100C_1v60 (tolerance 0.02)
    VIEWS CHECK PASS

The timing models are written one corner per session, so the fast model
keeps its own clock-to-output (2.161 ns against 6.179 ns at ss), which the
``liberty corners`` line checks.

Release run
-----------

``signoff run signoff/kariba_dlr.toml --release -j 6 --out
build/signoff/release`` was run in a second clean clone of a12d04c, on a
layout that ``make gds`` built there (its final DEF equal to the whole run's),
from 03:43 to 04:52 UTC (68 minutes). It compared the figures with the
committed record and ended with::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kariba_dlr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Equivalence of the final netlist
--------------------------------

The project's equivalence job against the RTL ends undecided on the final
netlist, because the clock tree's 314 copies of clock gates have no partner
when the registers are free (run 008). After run 011 the final netlist was
instead proved equal to the placed netlist, register by register, with the
copies of clock gates allowed; the placed netlist is proved equal to the RTL
by ``make eq``. On the netlists of this run the step passed in 7 s, with
16,914 registers paired, 344 clone registers, 80,185 compare points and all
119 outputs (scan outputs included, scan_en free) compared. Tap and fill
cells were dropped, and the 88 antenna diodes let off as cells that only load
a net. With one NAND2 of a layer engine changed to a NOR2 in a copy of the
final netlist it ended without a proof (exit 2), naming
``g_layer[0].u_layer.sum_diff_a[12]`` as a register whose data differs, so the
target fails on that input.

The two steps are ``make eq-final`` (``tools/README.rst``, section 5), and
``make signoff`` runs it with the other project checks from commit 8559d1b on.
The pending row ``eq.routed_netlist`` was removed in that commit. Run 011
itself did not run ``make eq-final``; run 012 does.

Not run or open
---------------

* The SRAMs have a typical view only, so the timing of their paths and the
  power and IR drop are estimates.
* The limits of the specification, section 12, stand.
