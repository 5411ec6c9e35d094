.. -----------------------------------------------------------------------------
.. 015_eco1_units.rst : ECO 1's unit bench miss, and the whole ECO run again
.. -----------------------------------------------------------------------------

Run 015: ECO 1's unit bench miss, and the whole ECO run again
=============================================================

After run 014 (``runs/014_release12.rst``) every unit bench of
``tests/unit`` was run on release 1.1's RTL and on the ECO's patched copy
(``make unit UNIT=name``, and ``UNIT_SRC`` and ``UNIT_RTL`` set to
``build/eco1/src`` for the copy). The sign-off command does not run these
benches, and neither ``make eco-signoff`` nor ``make ci`` ran them until
this run.

What was found
--------------

=================  =============================  =============================================
Bench              Release 1.1's RTL              Patched copy of run 014 (commit d22895c)
=================  =============================  =============================================
ahb_tb             BENCH PASS                     BENCH FAIL 1 errors
arb_tb             BENCH PASS                     BENCH PASS
comb_tb            BENCH PASS                     BENCH PASS
fill_tb            BENCH PASS                     BENCH PASS
gather_tb          BENCH PASS                     BENCH PASS
lane_merger_tb     TEST FAIL, 4 errors            TEST FAIL, 4 errors
lane_rx_tb         TEST PASS                      TEST PASS
layer_tb           BENCH PASS                     BENCH PASS
top_tb             BENCH PASS                     BENCH PASS
=================  =============================  =============================================

``ahb_tb`` is the unit bench of the AHB-Lite slave, the register crossing and
the register block. The patch of run 013 changed the register block but not
this bench, which still expected the STALL_PASS address to be refused::

    ERROR access 022c size 2 not refused
    BENCH FAIL 1 errors

It also left the block's new cnt_stall input unconnected. This was a miss of
the ECO: its patch did not carry every test of the unit it changed. The
sign-off figures of runs 013 and 014 do not change, since the sign-off
command does not read ``tests/unit``, but the patched copy did not pass its
own unit benches.

``lane_merger_tb`` fails on release 1.1's RTL as well, and has failed since
commit 55bed3d of run 007. Its pass-through check of the merger's quiet
outputs predates the 64-cycle rule. The specification's section 11 gives the
cause and the probe that confirmed it. The bench stays as it is and is
listed there as a miss; the ECO does not touch the merger.

What changed
------------

Commit 0fa4182 changes the patch (``eco/eco1.patch``) so that the copy's
``ahb_tb`` follows the new map and tests STALL_PASS in the register block
itself:

* 0x022C and 0x026C answer, and 0x0230 and 0x0270 are refused;
* with the other counters, 38 events on both STALL_PASS counters read 38;
* a write to 0x022C with an event in its cycle leaves 1, and leaves the
  electron detector's count;
* a read in the cycle of an event returns the count before it, and the next
  read the count after it;
* after a clear, 65,537 events read 0x0001_0001, through the carry from the
  low half into the high half;
* core_rst_n clears both counters, and a count of 3 is kept through hresetn.

The patch's RTL, its top-level bench and the ECO's layout are those of runs
013 and 014. ``make eco-units`` runs the two unit benches that the patch
changes (``ahb_tb`` and ``gather_tb``) on the copy, and passes only on their
``BENCH PASS`` line, since the simulator exits with 0 after ``BENCH FAIL``.
``make eco-signoff`` runs it as the project check ``unit-benches``, and
``make ci`` runs it after the patched bench.

The new tests were seen to fail:

==============================================  ==============================================
Input                                           Result
==============================================  ==============================================
Run 014's patch (bench not changed)             ``ahb_tb``: BENCH FAIL 1 errors
New bench against release 1.1's RTL             Not built: kdl_regs has no port cnt_stall
STALL_PASS event bits swapped                   ``ahb_tb``: BENCH FAIL (022c read 0 for 1,
                                                026c read 39 for 38, and more)
STALL_PASS clear drops the event of its cycle   ``ahb_tb``: BENCH FAIL (022c read 0 for 1)
STALL_PASS without the carry into its high      ``ahb_tb``: BENCH FAIL 1 errors (026c read
half                                            1 for 0x00010001); ``make eco-units`` on that
                                                copy: ``FAIL  ahb_tb``, exit 2
==============================================  ==============================================

Whole run
---------

``make eco-signoff SIGNOFF_ARGS="--record -j 5" RUN=015`` was run alone on
the machine in a clean clone of commit 0fa4182 with an empty HOME, from
15:40 to 16:43 UTC (63 minutes 2 seconds). It printed::

    release 1.1 rebuilt: final DEF sha256 8e835a824f5d
    ECO 1: final DEF sha256 b0ff557eac12
    PASS  scan-sim
    PASS  xcheck
    PASS  floorplan-check
    PASS  clock-report
    PASS  latency-report
    PASS  lane-report
    PASS  eq-final
    PASS  unit-benches
    PASS  signoff
    SIGNOFF PASS kariba_dlr_eco1: 31 passed; not applicable: rebuilt, levels, record
    PASS  views-check
    PASS  lef-check
    make eco-signoff: every check passed

The frozen check passed among the 31 (``PASS  frozen  7 of 7 items passed``,
with the note that frozen.except allows 68 clock_tree changes). Both final
DEFs equal those of runs 013 and 014, the unit-benches check gave ``PASS
ahb_tb`` and ``PASS gather_tb`` on the patched copy, and the figures written
under ``--record`` left ``runs/signoff.csv`` unchanged. Every one of the 128
figures of the sign-off report equals run 014's release run, apart from the
RTL simulation's run time: setup slack +0.437 ns and hold slack +0.104 ns,
710 cells added, 0 moved and 1,612 nets rerouted among them (section 3.2 of
the record of run 013 gives the rest). The views read back with the timing
models of run 014 (core_clk to m_axis_tvalid 6.195, 3.363 and 2.165 ns), and
the ECO's LEF equals release 1.1's. ``doc/lane_capture_eco1.rst`` is the lane
report of this run, equal in every figure to those of runs 013 and 014.

Release run
-----------

``make eco-gds eco-synth eco-src`` and then ``signoff run
signoff/kariba_dlr_eco1.toml --release -j 4 --out build/signoff/release``
were run in a second clean clone of 0fa4182 from 16:43 to 17:55 UTC (71
minutes 47 seconds), after the whole run had ended. It ended with::

    PASS  mutants      2 of 2 items passed, 3974 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 104 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kariba_dlr_eco1: 32 passed; not applicable: rebuilt, levels

Every figure of its report equals that of run 014's release run apart from
the RTL simulation's run time, and the mutant check left the same four
survivors as release 1.1.

Continuous integration
----------------------

``.ci/run`` was run in a third clean clone of 0fa4182 with an empty HOME
while the release run above was in its last checks. It passed in 11 minutes
39 seconds (exit 0), with ``PASS  ahb_tb`` and ``PASS  gather_tb`` from
``make eco-units`` after the patched bench.

Not checked
-----------

The wrap of STALL_PASS at 2^32 is not tested, for this counter as for the
other eleven: it needs 2^32 events. The top-level bench still does not reach
the clear in the cycle of an increment or a gather aborted at once; the
register block's unit bench and the gatherer's unit bench cover them.
