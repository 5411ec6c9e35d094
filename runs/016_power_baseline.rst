.. -----------------------------------------------------------------------------
.. 016_power_baseline.rst : power of release 1.2 rebuilt, breakdown and plan
.. -----------------------------------------------------------------------------

Run 016: power baseline, breakdown and plan
===========================================

Release 1.2 is signed off at 140.1 mW on the sustained workload at
tt_025C_1v80 (run 015). Release 2.0 must reach 126.0 mW at most with the
same function, outline, pins and targets. This run rebuilds release 1.2's
function from the mainline with release 1.1's flow settings, measures its
power with the sign-off command and breaks it down before any change.

1  Baseline layout
------------------

Commit 2228553 takes ECO 1 into ``rtl/``, ``tb/``, ``tests/unit/`` and
``design.json``. On a clone of that commit, ``make gds THREADS=8`` ran
synthesis and the layout to GDS in 8 minutes 10 seconds, and ``signoff run
signoff/kariba_dlr.toml --only power,ir -j 4`` measured its power in 6
minutes. The final DEF has the sha256 20c77ee85b5b. The layout stages
reported, after the routed database's ECO round with extracted parasitics,
worst setup slack +0.48 ns, worst hold slack +0.11 ns, a global-route
overflow of 1 track on 1 gcell edge before detailed routing, and 0 router
violations. No other sign-off check was run on this layout.

The table below compares the baseline with release 1.2 as signed off.

==========================  =========================  ==============================
Figure                      Release 1.2, run 015       Baseline, run 016
==========================  =========================  ==============================
How it was built            ECO on release 1.1         Mainline RTL, release 1.1 flow
power_mw                    140.126                    140.289
ir_drop_pct                 0.447                      0.464
Synthesized cells           50,599                     50,599
==========================  =========================  ==============================

The workload run lasts 376.4 us of simulated time. Its sustained part, in
which every lane slot carries a hit word, takes 40.3 us (3,200 lane cycles);
the rest is reset, configuration and the loading of the six maps over
AHB-Lite, in which the core is mostly idle but every clock runs. The run used
52,810 nJ, of which the macros' allowances are 20,327 nJ. It resolved 365
events (184 and 181), so the energy per resolved MCP hit is 144.7 nJ, or
89.0 nJ without the allowances.

2  Breakdown
------------

The tables below are printed by ``scripts/power_breakdown.py`` from the
power check's ``power/instances.tsv`` and ``activity/activity.tcl``, the
final netlist of the layout and the check's ``report.json``. Units are
recognised by their instance paths, the clock tree by the names that the
clock tree script gives its cells, and repair cells by the names that the
router's repair steps give. Cells that keep no unit name (repair buffers)
count in their own lines.

2.1  Sign-off's parts
~~~~~~~~~~~~~~~~~~~~~

=============  =======
Part           mW
=============  =======
clock          30.323
sequential     27.194
combinational  1.428
macro          81.344
internal       68.798
switching      17.399
leakage        0.093
power_mw       140.289
=============  =======

Macro power is the allowances of 54.000 mW and 27.344 mW of the macros' Liberty. The instances sum to 86.289 mW; workload 376.4 us, energy 52810 nJ.
The macros' part is their allowances of 54 mW, which are fixed, and 27.3 mW
from their Liberty. The macros' Liberty charges the same internal energy on
every rising edge of clk0 and of clk1 whether or not the port is selected
(its internal_power groups for csb0 and csb1 high and low hold one value),
so this part follows the macros' clocks and not their accesses. The standard
cells and the clock tree take the other 58.9 mW. Combinational logic takes
1.4 mW and leakage 0.09 mW, so data gating and down-sizing have almost
nothing to recover. Clock edges are 99% of the block's own power.

2.2  By unit
~~~~~~~~~~~~

The table below gives each unit's cells, its flops and their power, and the
power of all its cells by kind, without the macros' allowances. Flop power
is almost all internal power of the clock pin, since most flops hold their
value in most cycles.

======================================  ======  =====  ========  ========  =========  =======  ======  =====
Unit or class                           Cells   Flops  Flops mW  Internal  Switching  Leakage  Total   %
======================================  ======  =====  ========  ========  =========  =======  ======  =====
Lane receivers and FIFOs                3271    1648   6.892     6.800     0.205      0.0000   7.005   8.1
Mergers and MCP queues                  4056    1412   5.682     5.678     0.155      0.0000   5.833   6.8
Gatherers and candidate arrays          4733    3010   2.807     2.806     0.040      0.0000   2.846   3.3
Pair-search engines (6)                 16070   4950   2.741     2.736     0.102      0.0001   2.838   3.3
Combiners                               12126   3780   0.918     0.921     0.071      0.0001   0.992   1.2
Detector control                        275     264    1.042     1.041     0.001      0.0000   1.042   1.2
Output arbiter                          511     269    1.064     1.065     0.004      0.0000   1.070   1.2
AHB slave and register block            8224    1627   6.041     6.043     0.021      0.0000   6.064   7.0
Reset synchronizer and top              2       2      0.008     0.008     0.000      0.0000   0.008   0.0
SRAM macros (Liberty clock-pin energy)  8       0      0.000     27.249    0.003      0.0925   27.344  31.7
core_clk roots, feeds and spine         198     0      0.000     2.847     6.927      0.0000   9.774   11.3
core_clk taps                           86      0      0.000     1.240     1.660      0.0000   2.900   3.4
core_clk leaves without a gate          415     0      0.000     5.791     4.505      0.0000   10.296  11.9
core_clk gates and gate copies          346     0      0.000     0.883     0.204      0.0000   1.087   1.3
core_clk leaves behind gates            811     0      0.000     0.807     0.599      0.0000   1.406   1.6
core_clk balance delay buffers          712     0      0.000     1.489     0.816      0.0000   2.305   2.7
Lane clock roots and trees              85      0      0.000     1.158     1.210      0.0000   2.368   2.7
hclk tree                               9       0      0.000     0.058     0.086      0.0000   0.144   0.2
Hold buffers                            3800    0      0.000     0.016     0.011      0.0000   0.027   0.0
Setup and design repair buffers         11206   0      0.000     0.159     0.774      0.0000   0.933   1.1
Scan enable and scan out buffers        1232    0      0.000     0.000     0.000      0.0000   0.000   0.0
Antenna diodes, taps and fill           390058  0      0.000     0.003     0.000      0.0000   0.003   0.0
Other                                   216     0      0.000     0.001     0.002      0.0000   0.003   0.0
Total                                   458450  16962                                          86.289  100.0
======================================  ======  =====  ========  ========  =========  =======  ======  =====
The clock tree takes 30.3 mW. Its roots, feeds and spine take 9.8 mW, mostly
the switching of their long wires, and the 415 leaves of the registers on no
gate 10.3 mW. Hold buffers take 0.03 mW and repair buffers 0.9 mW.

2.3  Clock gating as built
~~~~~~~~~~~~~~~~~~~~~~~~~~

The design has 20 clock gates. The tree script copies each toward its
leaves. The table below lists each gate with its copies and leaves, the
registers behind it, the probability that its enable is high, the share of
clock edges that it passes, and the power of the gate cells with their leaves
and of its registers.

==========================================================  ==========  =========  ===========  ============  ===================  ============
Gate                                                        Gate cells  Registers  Enable high  Edges passed  Gates and leaves mW  Registers mW
==========================================================  ==========  =========  ===========  ============  ===================  ============
g_detector[0].u_detector.g_layer[0].u_layer.u_engine_gate   33          779        0.096        0.096         0.284                0.274
g_detector[0].u_detector.g_layer[0].u_layer.u_half0.u_gate  4           192        0.009        0.009         0.012                0.017
g_detector[0].u_detector.g_layer[0].u_layer.u_half1.u_gate  4           192        0.008        0.008         0.012                0.016
g_detector[0].u_detector.g_layer[1].u_layer.u_engine_gate   34          779        0.098        0.098         0.286                0.283
g_detector[0].u_detector.g_layer[1].u_layer.u_half0.u_gate  4           192        0.009        0.009         0.012                0.017
g_detector[0].u_detector.g_layer[1].u_layer.u_half1.u_gate  4           192        0.010        0.010         0.012                0.018
g_detector[0].u_detector.g_layer[2].u_layer.u_engine_gate   29          779        0.100        0.100         0.251                0.291
g_detector[0].u_detector.g_layer[2].u_layer.u_half0.u_gate  4           192        0.011        0.011         0.013                0.019
g_detector[0].u_detector.g_layer[2].u_layer.u_half1.u_gate  4           192        0.011        0.011         0.013                0.018
g_detector[0].u_detector.u_combiner.u_gate                  66          1890       0.062        0.062         0.442                0.461
g_detector[1].u_detector.g_layer[0].u_layer.u_engine_gate   32          779        0.094        0.094         0.247                0.268
g_detector[1].u_detector.g_layer[0].u_layer.u_half0.u_gate  4           192        0.008        0.008         0.012                0.016
g_detector[1].u_detector.g_layer[0].u_layer.u_half1.u_gate  4           192        0.008        0.008         0.012                0.016
g_detector[1].u_detector.g_layer[1].u_layer.u_engine_gate   20          779        0.098        0.098         0.203                0.283
g_detector[1].u_detector.g_layer[1].u_layer.u_half0.u_gate  4           192        0.010        0.010         0.012                0.018
g_detector[1].u_detector.g_layer[1].u_layer.u_half1.u_gate  4           192        0.010        0.010         0.012                0.018
g_detector[1].u_detector.g_layer[2].u_layer.u_engine_gate   19          779        0.100        0.100         0.202                0.287
g_detector[1].u_detector.g_layer[2].u_layer.u_half0.u_gate  4           192        0.011        0.011         0.013                0.018
g_detector[1].u_detector.g_layer[2].u_layer.u_half1.u_gate  4           192        0.011        0.011         0.013                0.018
g_detector[1].u_detector.u_combiner.u_gate                  65          1890       0.062        0.062         0.429                0.458
==========================================================  ==========  =========  ===========  ============  ===================  ============

The 20 gates hold 10,750 of the 16,962 flops, and those registers with the
gates and their leaves take 5.3 mW. The registers on no gate are listed below by unit,
with the power of the leaf buffers that drive them, split evenly over each
leaf's sinks. The taps, feeds, spine and roots above those leaves (12.7 mW
of core_clk and 0.6 mW of the lane roots and heads) run in every cycle too.

======================================  =========  ======  ==================
Unit                                    Registers  Own mW  Driving buffers mW
======================================  =========  ======  ==================
Lane receivers and FIFOs                1648       6.892   3.085
Mergers and MCP queues                  1412       5.682   2.364
Gatherers and candidate arrays          706        2.597   1.247
Pair-search engines (6)                 276        1.055   1.218
Detector control                        264        1.042   0.449
Output arbiter                          269        1.064   0.573
AHB slave and register block            1627       6.041   3.202
Reset synchronizer and top              2          0.008   0.004
SRAM macros (Liberty clock-pin energy)  8          27.344  0.213
Total                                   6212       51.724  12.355
======================================  =========  ======  ==================


2.4  Memory access rates
~~~~~~~~~~~~~~~~~~~~~~~~

The share of core_clk cycles in which each port is selected (csb low) over
the workload run is given below, from the power check's activity.

===============  =====================  =====================
Macros           Port 0                 Port 1
===============  =====================  =====================
Rings (2)        12.4%                  11.0% to 11.1%
Maps (6)         1.6% to 2.0%           0.24% to 0.53%
===============  =====================  =====================

The counters of the register block count on 0% to 12.4% of the cycles, 1.5%
on average, and the configuration registers load only on AHB-Lite writes.

3  Plan
-------

3.1  Measures
~~~~~~~~~~~~~

The breakdown leaves 14.3 mW to find. Each measure below names the line of
the breakdown that calls for it, the registers or cells that it touches and
the saving that the breakdown gives for it.

====  ==========================  ===================================================  ==========
No.   Breakdown line              Measure                                              Saving
====  ==========================  ===================================================  ==========
M1    SRAM macros, 27.344 mW      A clock gate on each port of each macro, in the      25.8 mW
                                  wrappers, enabled by the port's own select
                                  (en0, en1). The macro's clock then has an edge
                                  only in the cycles in which it samples csb low.
                                  16 gates, 0.2 mW for the gates and their leaves.
M2    AHB slave and register      A clock gate on each of the 40 event counters        7.3 mW
      block, 6.041 + 3.202 mW     (low, high and carry, 33 flops), enabled by its
                                  event, its pending carry or its clear, and one
                                  on the 118 configuration flops, enabled by a
                                  register write. The 55 or so leaves and their
                                  taps stop with them. 41 gates, 0.2 mW.
====  ==========================  ===================================================  ==========

The two measures add up to about 33 mW, against 14.3 mW needed, and would
bring the block to about 107 mW. M1 alone covers the goal. Its saving rests
on the macros' typical-only Liberty, which charges a clock edge whether or
not the port is selected: the figure is an estimate, like every macro
figure, and the silicon's saving may be smaller if the macro's own control
logic already stops without a select. M2 rests only on the standard cells'
Liberty and stands alone as a real saving, but it is short of the goal by
itself.

Both gates are kdl_clock_gate, the sdlclkp cell with scan_en on its test
enable, like the 20 gates of release 1.2. Every gated register has an
asynchronous reset (the counters and configuration) or none (the macros), so
no reset waits for a clock edge. The tree script already copies every gate
toward its leaves, so the tree behind each new gate stops with it.

3.2  Measures weighed and not taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ===================================================================
Measure                               Reason from the breakdown
====================================  ===================================================================
Data gating of the engines' and the   Combinational power of the whole block is 1.43 mW, and the
combiners' arithmetic                 engines and combiners are already behind gates.
Down-sizing on paths with slack       Combinational and leakage power together are 1.5 mW.
Fewer hold buffers                    The 3,800 hold buffers take 0.03 mW.
Lane FIFO storage gates               The lanes' registers take 6.9 + 3.1 mW, but a gate on a lane clock
                                      changes the lane trees, whose capture limits are tight. Kept in
                                      reserve, about 4 mW.
Merger history and MCP queue gates    5.7 + 2.4 mW, with a gate per entry. Kept in reserve, about 4 mW.
Smaller leaf buffers                  The 415 clkbuf_16 leaves take 10.3 mW, 5.8 of it internal, but the
                                      worst clock-pin slew is already 138.87 ps against 150. Kept in
                                      reserve.
====================================  ===================================================================

3.3  Checks
~~~~~~~~~~~

Function is unchanged. The locked bench, coverage, mutants and the
four-state simulation must pass, the new gates must open in scan shift
(scan_en on the test enable), the scan shift simulation must pass, and the
final netlist must be proved equal to the RTL as in release 1.1. The layout
keeps the outline, pins and the clock tree script, so the LEF must equal
release 1.2's.
