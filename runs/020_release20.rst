.. -----------------------------------------------------------------------------
.. 020_release20.rst : whole sign-off runs and release run of release 2.0
.. -----------------------------------------------------------------------------

Run 020: release 2.0
====================

Release 2.0 is release 1.2's function with the clock gates of run 018 and
the hclk root of run 019. This record gives the whole run 020, the LEF
comparison that failed in it, and the whole run 021 and the release run
that followed.

1  Whole run 020
----------------

``make signoff SIGNOFF_ARGS="--record -j 5" RUN=020`` ran from a clean clone
of commit 1208e9d with an empty HOME, from 19:53 to 20:58 UTC (65 minutes 9
seconds). Synthesis gave 50,612 cells with 16,978 registers, and the final
DEF has the sha256 prefix e521d67102a0. The sign-off command ended::

    SIGNOFF PASS kariba_dlr: 30 passed; not applicable: frozen, rebuilt, levels, record

Every project check passed but the last, as listed below.

==================  =====================================================================
Check               Result
==================  =====================================================================
scan-sim            PASS, 20 chains (lanes 301, hclk 94, core 1,045 and 1,046 flops)
xcheck              PASS, no unknown control output after reset
floorplan-check     PASS, 429 of 429 clock gates with SCE on scan_en
clock-report        PASS, core_clk 3.237 / 0.478 ns at ss and 1.200 / 0.182 ns at ff
latency-report      PASS, 105.634 ns (8.45 core cycles) against 125 ns
lane-report         PASS, every lane at ss and ff
eq-final            PASS, both proofs EQUIVALENT
unit-benches        PASS, nine benches
views-check         PASS, views read back against the sign-off report
lef-check           FAIL, see section 2
==================  =====================================================================

The three planted faults were caught (faults 3 of 3), and the mutant check
caught 27 of 30 mutants (90%, bar 85%) and 16 of 20 in control logic (80%,
bar 70%), with 2 and 1 proved equivalent. Coverage reached 99.2% of lines
and 96.4% of branches.

2  LEF comparison
-----------------

The LEF of run 020 differed from release 1.1's (which equals release
1.2's) in 2,659 lines of the two files, 1,401 of them in the new one. Every differing line was an antenna property of a
pin, for 239 of the 244 pins, for example::

    <     ANTENNAGATEAREA 0.495000 LAYER met2 ;
    ---
    >     ANTENNAGATEAREA 1.485000 LAYER met2 ;

These properties describe the gates and wires behind each pin, which any new
layout changes. With the lines that hold ANTENNA taken out, the two LEFs are
equal: outline, pins, their layers and shapes, and the obstructions. ``make
lef-check`` now compares the LEFs so and counts the antenna lines apart. It
was seen to fail on a copy of the new LEF with one pin's rectangle moved.
The chip's antenna check must take the pins' antenna properties from the new
LEF.

3  Whole run 021 and the release run
------------------------------------

``make signoff SIGNOFF_ARGS="--record -j 5" RUN=021`` ran from a clean clone
of commit d8003c6, which holds the new LEF comparison and run 020's figures
in ``runs/signoff.csv``, with an empty HOME, from 21:00 to 21:51 UTC (50
minutes 26 seconds). It rebuilt run 020's final DEF (sha256 e521d67102a0),
recorded the same figures, and ended::

    SIGNOFF PASS kariba_dlr: 30 passed; not applicable: frozen, rebuilt, levels, record
    LEF PASS  outline, pins, layers and obstructions of build/views/kariba_dlr.lef equal release 1.2's; 1401 antenna property lines differ
    make signoff: every check passed

Every project check passed: scan-sim, xcheck, floorplan-check, clock-report,
latency-report, lane-report, eq-final, unit-benches, views-check and
lef-check.

The release run, ``signoff run signoff/kariba_dlr.toml --release -j 4``,
ran on a second clean clone of commit daaa9a3 with an empty HOME after
``make gds THREADS=8`` (1 minute 50 seconds), from 21:52 to 22:46 UTC (52
minutes), beside ``.ci/run`` on a third clone of that commit. It rebuilt the
same final DEF and ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: frozen, rebuilt, levels

``.ci/run`` passed in 8 minutes 36 seconds (exit 0), with all nine unit
benches.

4  Figures
----------

The table below gives the main figures of run 020 beside release 1.2 (run
015). Slack is in ns from sign-off with extracted parasitics.

=================================  ============================  ============================
Figure                             Release 1.2, run 015          Release 2.0, run 020
=================================  ============================  ============================
Power                              140.126 mW                    108.155 mW
Setup, func, ss / tt / ff          +0.437 / +1.637 / +1.739      +0.665 / +1.610 / +1.759
Hold, func, ss / tt / ff           +0.523 / +0.218 / +0.104      +0.527 / +0.227 / +0.102
Setup, shift, ss / tt / ff         +0.701 / +5.297 / +5.662      +1.599 / +5.397 / +5.730
Hold, shift, ss / tt / ff          +0.583 / +0.218 / +0.104      +0.601 / +0.227 / +0.102
core_clk insertion / skew, ss      3.257 / 0.474 ns              3.237 / 0.478 ns
Clock-pin slew                     138.87 ps                     109.52 ps
Latency                            105.681 ns                    105.634 ns
IR drop                            0.447%                        0.421%
Registers / synthesized cells      16,962 / 50,275 + 710 (ECO)   16,978 / 50,612
=================================  ============================  ============================

The workload resolved 365 events as before. The energy per resolved MCP hit
fell from 144.7 nJ (run 016) to 111.5 nJ, or from 89.0 nJ to 55.9 nJ without
the macros' allowances.

5  Mutants
----------

The mutant draw depends on the RTL, so release 2.0's differs from release
1.2's. Its seven survivors (CI on commit 1208e9d, the same in run 020) are
listed below. Four are release 1.2's, with the reasons given in the
specification, section 11.

================================================  ========================================================
Survivor                                          Reason and test
================================================  ========================================================
kdl_map_ram.v:39, a map's en0_last stuck at 1     The port 0 gate stays open, which costs power and
                                                  cannot be seen at the ports. The map checker of
                                                  ``tests/unit/layer_tb.sv`` fails on it ("map port
                                                  clocks 10, expected 00").
kdl_regs.v:223, counter 16's carry stuck at 0     The high half of the ion detector's first counter
                                                  never counts, which needs 65,536 events. The register
                                                  block's unit bench now counts 65,536 events on every
                                                  counter and fails on it ("read 0200 gave 00000000").
kdl_regs.v:257, bit 11 of counter 2's high half   Needs 2^27 events on one counter, which no bench
stuck at 0 in the read multiplexer                reaches. It stays a survivor, with the untested wrap
                                                  of every counter.
kdl_layer.v:342, kdl_layer.v:142,                 As in release 1.2
kdl_lane_rx.v:145, kdl_layer.v:642
================================================  ========================================================

6  Breakdown before and after
-----------------------------

The table below is printed by ``scripts/power_breakdown.py`` with the power
reports of run 016 and run 020.

======================================  =======  =======  =======
Part, unit or class                     Before   After    Change
======================================  =======  =======  =======
clock                                   30.323   28.979   -1.344
sequential                              27.194   22.228   -4.966
combinational                           1.428    1.421    -0.006
macro                                   81.344   55.527   -25.817
internal                                68.798   37.936   -30.862
switching                               17.399   16.127   -1.272
leakage                                 0.093    0.093    +0.000
power                                   140.289  108.155  -32.134
Lane receivers and FIFOs                7.005    7.031    +0.026
Mergers and MCP queues                  5.833    5.834    +0.001
Gatherers and candidate arrays          2.846    2.852    +0.006
Pair-search engines (6)                 2.838    2.885    +0.048
Combiners                               0.992    0.997    +0.005
Detector control                        1.042    1.056    +0.015
Output arbiter                          1.070    1.072    +0.002
AHB slave and register block            6.064    1.016    -5.048
Reset synchronizer and top              0.008    0.008    +0.000
SRAM macros (Liberty clock-pin energy)  27.344   1.527    -25.817
core_clk roots, feeds and spine         9.774    10.384   +0.609
core_clk taps                           2.900    2.709    -0.191
core_clk leaves without a gate          10.296   8.182    -2.114
core_clk gates and gate copies          1.087    1.334    +0.247
core_clk leaves behind gates            1.406    1.596    +0.190
core_clk balance delay buffers          2.305    2.254    -0.052
Lane clock roots and trees              2.368    2.315    -0.053
hclk tree                               0.144    0.162    +0.018
Hold buffers                            0.027    0.022    -0.006
Setup and design repair buffers         0.933    0.912    -0.021
Scan enable and scan out buffers        0.000    0.000    -0.000
Antenna diodes, taps and fill           0.003    0.004    +0.001
Other                                   0.003    0.003    +0.000
======================================  =======  =======  =======

The measures that made the difference are the gates on the macros' port
clocks (25.8 mW of the macros' Liberty) and the gates on the register
block's counters and configuration (5.0 mW of its registers and 2.3 mW of
free leaves and taps, less 1.0 mW for the new gates, their leaves and the
feeds that now reach them, 6.3 mW net). The
macros' part rests on their typical-only Liberty, which charges an edge with
the port deselected like an access, so it is an estimate. Without it the
block would be at about 134 mW, above the goal.
