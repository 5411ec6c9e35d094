.. -----------------------------------------------------------------------------
.. 018_power_trials.rst : clock gates of the power plan, trial layouts
.. -----------------------------------------------------------------------------

Run 018: clock gate trials
==========================

The plan of run 016 was applied in two trial layouts, each built by ``make
gds THREADS=8`` and measured by ``signoff run signoff/kariba_dlr.toml --only
power -j 4``. The first carried the plan as written and was built in a
scratch copy before the review of the plan had ended. The second carried the
review's fixes (design review, section 3) and is the RTL of commit 2fdf5c5.

1  Trials
---------

The table below gives each trial's change, power and the layout's own
figures after the routed database's ECO round with extracted parasitics.

=====  =======================================================  ========  =========  ========  ========
Trial  Change                                                   Power     Setup ss   Hold ff   Overflow
=====  =======================================================  ========  =========  ========  ========
016    Release 1.2 rebuilt (baseline)                           140.289   +0.48      +0.11     1
A      M1: gate on each macro port by its select. M2: gate on   106.567   +0.66      +0.11     --
       each counter by event, carry or clear, and on the
       configuration by a register write
B      A with the review's fixes: macro gates also open in the  108.134   +0.64      +0.10     3
       cycle after an access, counter and configuration gates
       opened by any access and in reset
=====  =======================================================  ========  =========  ========  ========

Power is in mW on the workload at tt_025C_1v80, slack in ns from the layout
flow, and overflow is the global router's in tracks before detailed routing.
Both trials ended with 0 router violations. Trial B costs 1.6 mW more than
A, for the extra edge after each macro access (the map ports pass 3.1% to
3.5% and 0.4% to 0.9% of the edges, twice their select rates) and the edge of
every AHB-Lite access on the 41 register block gates (5.5% of the cycles).
Trial A's overflow and per-instance power report were not kept, so only its total is
given. Trial B's final DEF has the sha256 5f4adffc667f.

The workload resolved the same 365 events in both trials and the baseline.
The energy per resolved MCP hit fell from 144.7 nJ to 111.5 nJ (from 89.0 nJ
to 55.8 nJ without the macros' allowances).

2  Before and after
-------------------

The table below is printed by ``scripts/power_breakdown.py`` with the power
reports of run 016 and of trial B.

======================================  =======  =======  =======
Part, unit or class                     Before   After    Change
======================================  =======  =======  =======
clock                                   30.323   28.961   -1.362
sequential                              27.194   22.229   -4.965
combinational                           1.428    1.417    -0.011
macro                                   81.344   55.527   -25.817
internal                                68.798   37.937   -30.860
switching                               17.399   16.104   -1.295
leakage                                 0.093    0.093    +0.000
power                                   140.289  108.134  -32.155
Lane receivers and FIFOs                7.005    7.036    +0.031
Mergers and MCP queues                  5.833    5.835    +0.002
Gatherers and candidate arrays          2.846    2.851    +0.005
Pair-search engines (6)                 2.838    2.885    +0.047
Combiners                               0.992    0.998    +0.005
Detector control                        1.042    1.056    +0.015
Output arbiter                          1.070    1.072    +0.002
AHB slave and register block            6.064    1.016    -5.048
Reset synchronizer and top              0.008    0.008    +0.000
SRAM macros (Liberty clock-pin energy)  27.344   1.527    -25.817
core_clk roots, feeds and spine         9.774    10.362   +0.587
core_clk taps                           2.900    2.715    -0.185
core_clk leaves without a gate          10.296   8.188    -2.108
core_clk gates and gate copies          1.087    1.333    +0.246
core_clk leaves behind gates            1.406    1.598    +0.191
core_clk balance delay buffers          2.305    2.268    -0.038
Lane clock roots and trees              2.368    2.313    -0.055
hclk tree                               0.144    0.140    -0.004
Hold buffers                            0.027    0.022    -0.005
Setup and design repair buffers         0.933    0.905    -0.028
Scan enable and scan out buffers        0.000    0.001    +0.000
Antenna diodes, taps and fill           0.003    0.004    +0.001
Other                                   0.003    0.003    +0.000
======================================  =======  =======  =======

The macros' Liberty part fell by 25.8 mW and the register block by 5.0 mW.
The 388 leaves of the registers on no gate (415 before) fell by 2.1 mW, and
the 57 new gates with their leaves cost 0.4 mW. The core_clk feeds rose by
0.6 mW, since they now reach 57 more branch heads. Every other unit is within
0.05 mW of the baseline.

Of the 108.134 mW, the macros' allowances are 54 mW and their Liberty 1.5 mW.
Most of the 25.8 mW that M1 saves is the Liberty's energy for an edge at
which the port is not selected. The macros' typical-only Liberty charges such
an edge like an access, while in silicon only the macro's input registers
and clock buffers would switch on it, so the saving in silicon is smaller
and the figure is an estimate. Without M1 the block would be at about 134 mW.

3  The new gates
----------------

The table below, from the same script, lists the 57 new gates with the share
of clock edges that each passed in the workload.

==========================================================  ==========  =========  ===========  ============  ===================  ============
Gate                                                        Gate cells  Registers  Enable high  Edges passed  Gates and leaves mW  Registers mW
==========================================================  ==========  =========  ===========  ============  ===================  ============
g_detector[0].u_detector.g_layer[0].u_layer.u_map.u_gate0   1           1          0.032        0.032         0.003                0.065
g_detector[0].u_detector.g_layer[0].u_layer.u_map.u_gate1   1           1          0.004        0.004         0.002                0.065
g_detector[0].u_detector.g_layer[1].u_layer.u_map.u_gate0   1           1          0.033        0.033         0.003                0.073
g_detector[0].u_detector.g_layer[1].u_layer.u_map.u_gate1   1           1          0.008        0.008         0.002                0.073
g_detector[0].u_detector.g_layer[2].u_layer.u_map.u_gate0   1           1          0.035        0.035         0.003                0.077
g_detector[0].u_detector.g_layer[2].u_layer.u_map.u_gate1   1           1          0.009        0.009         0.002                0.077
g_detector[0].u_detector.u_ring.u_gate0                     1           1          0.124        0.124         0.005                0.548
g_detector[0].u_detector.u_ring.u_gate1                     1           1          0.115        0.115         0.005                0.548
g_detector[1].u_detector.g_layer[0].u_layer.u_map.u_gate0   1           1          0.031        0.031         0.003                0.064
g_detector[1].u_detector.g_layer[0].u_layer.u_map.u_gate1   1           1          0.005        0.005         0.002                0.064
g_detector[1].u_detector.g_layer[1].u_layer.u_map.u_gate0   1           1          0.034        0.034         0.003                0.076
g_detector[1].u_detector.g_layer[1].u_layer.u_map.u_gate1   1           1          0.009        0.009         0.002                0.076
g_detector[1].u_detector.g_layer[2].u_layer.u_map.u_gate0   1           1          0.035        0.035         0.003                0.077
g_detector[1].u_detector.g_layer[2].u_layer.u_map.u_gate1   1           1          0.009        0.009         0.002                0.077
g_detector[1].u_detector.u_ring.u_gate0                     1           1          0.124        0.124         0.005                0.547
g_detector[1].u_detector.u_ring.u_gate1                     1           1          0.115        0.115         0.005                0.547
u_regs.g_count[0].u_gate                                    1           33         0.117        0.117         0.011                0.015
u_regs.g_count[10].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[11].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[12].u_gate                                   1           33         0.117        0.117         0.011                0.015
u_regs.g_count[13].u_gate                                   1           33         0.055        0.055         0.007                0.007
u_regs.g_count[14].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[15].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[16].u_gate                                   1           33         0.179        0.179         0.016                0.023
u_regs.g_count[17].u_gate                                   2           33         0.055        0.055         0.011                0.007
u_regs.g_count[18].u_gate                                   1           33         0.063        0.063         0.007                0.008
u_regs.g_count[19].u_gate                                   1           33         0.056        0.056         0.006                0.007
u_regs.g_count[1].u_gate                                    1           33         0.055        0.055         0.007                0.007
u_regs.g_count[20].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[21].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[22].u_gate                                   1           33         0.062        0.062         0.008                0.008
u_regs.g_count[23].u_gate                                   1           33         0.060        0.060         0.007                0.008
u_regs.g_count[24].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[25].u_gate                                   1           33         0.056        0.056         0.006                0.007
u_regs.g_count[26].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[27].u_gate                                   1           33         0.179        0.179         0.016                0.023
u_regs.g_count[28].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[29].u_gate                                   1           33         0.063        0.063         0.007                0.008
u_regs.g_count[2].u_gate                                    1           33         0.055        0.055         0.006                0.007
u_regs.g_count[30].u_gate                                   1           33         0.056        0.056         0.006                0.007
u_regs.g_count[31].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[32].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[33].u_gate                                   1           33         0.062        0.062         0.007                0.008
u_regs.g_count[34].u_gate                                   1           33         0.060        0.060         0.008                0.008
u_regs.g_count[35].u_gate                                   2           33         0.055        0.055         0.013                0.007
u_regs.g_count[36].u_gate                                   1           33         0.056        0.056         0.006                0.007
u_regs.g_count[37].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[38].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[39].u_gate                                   1           33         0.055        0.055         0.006                0.007
u_regs.g_count[3].u_gate                                    1           33         0.055        0.055         0.008                0.007
u_regs.g_count[4].u_gate                                    1           33         0.117        0.117         0.011                0.015
u_regs.g_count[5].u_gate                                    1           33         0.055        0.055         0.006                0.007
u_regs.g_count[6].u_gate                                    1           33         0.055        0.055         0.006                0.007
u_regs.g_count[7].u_gate                                    1           33         0.055        0.055         0.006                0.007
u_regs.g_count[8].u_gate                                    1           33         0.117        0.117         0.012                0.015
u_regs.g_count[9].u_gate                                    1           33         0.055        0.055         0.006                0.007
u_regs.u_config_gate                                        9           118        0.055        0.055         0.053                0.024
==========================================================  ==========  =========  ===========  ============  ===================  ============

Each macro gate passes its port's select rate of run 016 (section 2.4 of that
record) plus the cycle after each access. The counter gates pass their event
rate plus the 5.5% of cycles with an AHB-Lite access, which the workload's
loading of the maps raises.

4  Layout
---------

Trial B's layout met setup and hold in the layout flow. The global router
left an overflow of 3 tracks on 3 gcell edges before detailed routing,
against 1 in the baseline, and detailed routing ended with 0 violations.
