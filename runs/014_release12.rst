.. -----------------------------------------------------------------------------
.. 014_release12.rst : whole ECO run and release 1.2
.. -----------------------------------------------------------------------------

Run 014: whole ECO run and release 1.2
======================================

Run 013 (``runs/013_eco1.rst``) applied ECO 1 to release 1.1 and ended
``SIGNOFF PASS`` on ``signoff/kariba_dlr_eco1.toml``, but its views-check
failed on a fault of the project's read-back script, which commit 5aa9050
mended. Run 014 repeats the whole ECO run on commit d22895c, which holds that
fix, the record of run 013 and its figures in ``runs/signoff.csv``, and adds
the sign-off release run of the ECO configuration. The RTL patch, the ECO
stage and the configuration are those of run 013.

Both runs below were made in clean clones of d22895c with an empty HOME, on
a machine with 15 cores and 47 GB of memory. Every stage of the layout ran
with 8 threads.

Whole run
---------

``make eco-signoff SIGNOFF_ARGS="--record -j 5" RUN=014`` was run in a clean
clone of d22895c with an empty HOME, from 14:11 to 15:21 UTC (69 minutes 45
seconds). On this machine release 1.1's synthesis and layout took 2
minutes (its detailed route 8 seconds of wall time) and the ECO's synthesis
and stage 2 more; the checks and the sign-off command took the rest. It rebuilt release 1.1,
applied the ECO and ran the sign-off command on
``signoff/kariba_dlr_eco1.toml`` beside the project checks on the ECO's
layout. It printed::

    release 1.1 rebuilt: final DEF sha256 8e835a824f5d
    ECO 1: final DEF sha256 b0ff557eac12
    PASS  scan-sim
    PASS  xcheck
    PASS  floorplan-check
    PASS  clock-report
    PASS  latency-report
    PASS  lane-report
    PASS  eq-final
    PASS  signoff
    SIGNOFF PASS kariba_dlr_eco1: 31 passed; not applicable: rebuilt, levels, record
    PASS  views-check
    PASS  lef-check
    make eco-signoff: every check passed

Release 1.1's final DEF is rebuilt unchanged, and the ECO's final DEF equals
run 013's. The frozen check is among the 31 passed checks::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 68 changes

The record check is not applicable under ``--record``, which writes the
figures. The 17 figures it wrote equal the committed ``runs/signoff.csv``
(no difference in the clone after the run). Every one of the 128 figures of
the sign-off report equals the release run's below, apart from the RTL
simulation's run time, and so equals run 013's (section 3.2 of its record):
setup slack +0.437 / +1.637 / +1.739 ns and hold slack +0.523 / +0.218 /
+0.104 ns in func at ss / tt / ff, shift setup +0.701 ns at ss, core_clk
skew 0.474 ns, clock-pin slew 138.87 ps, static IR drop 0.447%, 710 cells
added, 0 moved, 1,612 nets rerouted. ``doc/lane_capture_eco1.rst`` is the
lane report of this run, equal to run 013's in every figure.

The project checks gave:

* scan-sim: all 20 chains of the ECO's final netlist shifted, chain 9 with
  1,051 flops, chain 10 with 1,095 and chains 12 and 17 with 1,041 each.
* xcheck: no unknown control output after reset.
* floorplan-check: the fixed L with its notch, every macro as planned, 15
  core chains of 1,039 to 1,095 flops, all 16,962 scan enable pins on
  scan_en.
* clock-report and lane-report: every figure within its limit at ss and ff.
* latency-report: 105.681 ns against 125 ns (run 013's figure, section 3.2
  of its record gives the cause of the rise).
* eq-final (``make eco-eq``): the patched copy's netlist equal to the patched
  RTL, then the ECO's final netlist equal to that netlist, register by
  register, with scan_en held at 0.
* views-check: the 12 views of the ECO read back against this run's
  sign-off report, the three timing models in corner order (core_clk to
  m_axis_tvalid 6.195, 3.363 and 2.165 ns; release 1.1's are 6.179, 3.355
  and 2.161), the slow model within 0.008 ns of flat timing.
* lef-check: ``build/eco1/views/kariba_dlr.lef`` equals release 1.1's
  ``build/views/kariba_dlr.lef``.

Release run
-----------

``make eco-gds eco-synth eco-src`` and then ``signoff run
signoff/kariba_dlr_eco1.toml --release -j 4 --out build/signoff/release``
were run in a second clean clone of d22895c from 13:06 to 14:18 UTC (71
minutes 40 seconds, the sign-off command about 68 of them). The clone
rebuilt release 1.1 with the final DEF sha256 8e835a824f5d and the ECO's
layout with b0ff557eac12, as in run 013. The command compared the figures
with the committed record and ended with::

    PASS  frozen       7 of 7 items passed, 668 s
            note: clock_tree: frozen.except allows 68 changes
    PASS  mutants      2 of 2 items passed, 3969 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kariba_dlr_eco1: 32 passed; not applicable: rebuilt, levels

Its goals gave cells_moved 0 (at most 0), cells_added 710 (at most 1900),
nets_rerouted 1612 (at most 4000), bench_mcp_rate_khz 4489 and
bench_mcp_rate_worst_khz 1662 (at least 1600), bench_words_lost 0, lane
slots 100% and a die area of 6.8571e+06 um2. Every one of the 19 recorded
figures equalled the record of run 013: setup slack 0.43695 ns, hold slack
0.10399 ns, power 140.13 mW, 50,599 synthesized cells, 90,963 timed
endpoints and a wire length of 3.9741e+06 um among them. The mutants check
drew 30 mutants and 20 control mutants and caught 29 and 17, with the same
four survivors as release 1.1 (the specification, section 11): three in the
layer search (sel_pair[1] stuck at 0, step_pair never reset, finishing stuck
at 1) and upper_timed stuck at 1 in lane 2's receiver. None is in the ECO's
logic.

Continuous integration
----------------------

``.ci/run`` was run in a third clean clone of commit baf6a34, which adds this
record to d22895c, with an empty HOME and the machine otherwise idle. It
passed in 10 minutes 30 seconds (exit 0): ``SIGNOFF PARTIAL`` with lock,
design, bench, coverage and mutants passed on release 1.1's configuration,
lock, design and bench passed on the ECO configuration's patched copy, then
placement, the floorplan check, the equivalence proof of the placed netlist
and the early sign-off run.

What failed on the way
----------------------

The first attempt at the whole run shared the machine with the release run.
The two sign-off runs reached their timing and power checks together, and
the kernel's out-of-memory killer ended the whole run's sign-off command at
its power check (the command's own process held 11 GB, two timing processes
of the two runs 19 GB between them)::

    PASS  power        8 of 8 items passed, 1163 s
    Killed
    FAIL  signoff (see build/eco1/checks/signoff.log)
    FAIL  views-check (see build/eco1/checks/views-check.log)

The views-check then failed only because the sign-off report it reads was
never written. Every project check before the sign-off command had passed in
that attempt, and the release run went on to pass alone. The whole run was
then made again in a fresh clone, once the release run had ended, and its
record is the one above. Two sign-off runs of this design need more than
47 GB together and are not to share this machine.
