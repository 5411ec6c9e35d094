.. -----------------------------------------------------------------------------
.. integration.rst : Kariba-DLR notes for chip integration
.. -----------------------------------------------------------------------------

============================
Kariba-DLR integration notes
============================

1  Design
=========

``kariba_dlr`` is one flat hard block in sky130hd that takes hit words from
the neighbouring 16-channel TDC macro on four DDR lanes, reconstructs ion and
electron hits and sends them out on a 64-bit AXI4-Stream. It is configured
over AHB-Lite. Its outline is a rectilinear L of 2782.54 x 2464.32 um
(bounding box). The TDC macro fills the notch at the south-west corner,
which is 1113.20 um wide and 1232.16 um high, so the L's inner corner lies at
(1113.20, 1232.16). The block contains eight OpenRAM SRAM macros and is
supplied by one pair of nets, VPWR and VGND.

All coordinates in this document are in um from the south-west corner of the
bounding box. They are read from the routed layout of run 010
(``build/layout/11_eco.def``, the DEF that sign-off read), and the figures
name the run that measured them. Runs 011 and 012 rebuilt the same DEF, and
run 012 signed it off as release 1.1. The pins and supply straps stand where
they stood in run 006. Release 1.2 (section 9) changes no pin, strap or
outline, and release 2.0 (section 10) none either. Section 11 lists what is
still open for the level above.

2  Pins
=======

2.1  Pins by edge
-----------------

Every signal pin sits on one of four edges, as listed below. The west and
south outer edges carry no signal pin.

=====================  ===========  ====  =====  =========================  ======================
Edge                   Length (um)  Pins  Layer  Position of pin centres    Ports
=====================  ===========  ====  =====  =========================  ======================
North outer edge       2782.54      136   met2   y = 2463.32                test, core, AHB-Lite
East outer edge        2464.32      66    met3   x = 2781.54                AXI4-Stream
Notch, north edge      1113.20      20    met2   y = 1233.44                lanes 0 and 1
Notch, east edge       1232.16      20    met3   x = 1114.60                lanes 2 and 3
=====================  ===========  ====  =====  =========================  ======================

A met2 pin is 0.28 um wide and 2.00 um deep, and a met3 pin 2.00 um deep and
0.30 um wide. Pins on the outer edges touch the outline. Pins on the notch
edges stand back from the notch, by 0.28 um on met2 and 0.40 um on met3,
which is the wide-metal spacing of each layer, because the router takes the
notch for a wide obstruction.

2.2  Lanes and the TDC macro
----------------------------

The lanes run in lane order round the notch, from the west end of its north
edge to the south end of its east edge, as the TDC's pins run round its
north-east corner. Within each lane the pins follow the order below, west to
east on the notch's north edge and north to south on its east edge. The
lane clock sits in the middle of its ten pins.

========  ==========================================================================
Position  Pin
========  ==========================================================================
1 to 4    lane_data[8i] to lane_data[8i+3]
5         lane_clk[i]
6         lane_frame[i]
7 to 10   lane_data[8i+4] to lane_data[8i+7]
========  ==========================================================================

The TDC macro's lane pins must follow the same order and positions, so that
every lane wire crosses the notch boundary straight. The positions of run 010
are given below.

====  ===========  =====  =================  ===============  ========================
Lane  Edge         Layer  Span (um)          lane_clk[i] at   Pitch (um)
====  ===========  =====  =================  ===============  ========================
0     notch north  met2   x 427.11..468.51   x = 445.51       4.60
1     notch north  met2   x 783.15..824.55   x = 801.55       4.60
2     notch east   met3   y 806.82..765.34   y = 788.46       4.08 or 4.76 (met3 track)
3     notch east   met3   y 387.94..346.46   y = 369.58       4.08 or 4.76 (met3 track)
====  ===========  =====  =================  ===============  ========================

The spans of lanes 2 and 3 are written from the north end. Lanes 0 and 1
carry the ion detector and lanes 2 and 3 the electron detector. Which TDC
channel goes on which lane of a detector is free (Kariba-DLR interface,
section 2.2).

2.3  North and east edges
-------------------------

The north edge carries three groups and the east edge one. Their pins are
listed below, west to east on the north edge and north to south on the east
edge.

==============  ========================================  =====================  ==========
Group           Pins in order                             Centres (um)           Pitch (um)
==============  ========================================  =====================  ==========
Test            core_rst_n, test_mode, scan_en            x 100.05..144.21       22.08
Scan            scan_in[0], scan_out[0] .. scan_out[19]   x 166.29..1027.41      22.08
Core clock      core_clk                                  x = 1613.91
AHB inputs      haddr[0:15], hsel, htrans[0:1], hwrite,   x 1659.45..1796.99     5.98
                hsize[0:2], hready
AHB data in     hwdata[0:31]                              x 1802.97..1988.35     5.98
AHB clock       hclk, hresetn                             x 1994.33, 2000.31     5.98
AHB outputs     hrdata[0:31], hreadyout, hresp            x 2006.29..2203.63     5.98
Stream (east)   m_axis_tready, m_axis_tvalid,             y 1469.82..1381.42     1.36
                m_axis_tdata[0:63]
==============  ========================================  =====================  ==========

Each scan_in[i] stands beside scan_out[i], because every chain starts and
ends at its north end. The stream leaves through the channel between the
maps map1v and map1w. AHB-Lite enters above the register block.

3  Clocks and resets
====================

3.1  Clocks
-----------

The block has six clocks, all asynchronous to one another. The lane clocks
share core_clk's frequency with an unknown, drifting phase. Each clock, its
entry point and its insertion delay in run 010 are listed below.

=============  =====================  ==========  =====  ======================  ======================
Clock          Pin                    Functional  Shift  Insertion, skew at ss   Insertion, skew at ff
=============  =====================  ==========  =====  ======================  ======================
core_clk       north, x = 1613.91     12.5 ns     40 ns  3.257 ns, 0.477 ns      1.191 ns, 0.170 ns
lane_clk0..3   notch edges, sec. 2.2  12.5 ns     40 ns  0.994 to 1.122 ns       0.387 to 0.438 ns
hclk           north, x = 1994.33     20 ns       40 ns  2.056 ns, 0.043 ns      0.740 ns, 0.012 ns
=============  =====================  ==========  =====  ======================  ======================

The figures come from ``scripts/clock_report.tcl`` on the final layout of
run 010, with extracted parasitics. The hclk figures are in that report's log
and not in the run record. core_clk is within its limits of 3.5 ns and 0.6 ns
at both corners. It enters above the L's centroid, at 0.58 of the width, and
its pin drives six root buffers. Every core_clk register is five cells from
the pin (root, feed, repeater, tap or clock gate copy, leaf). The north arm is
fed from the roots and the east arm through a spine past the inner corner.
Each lane clock has a small tree of its own beside its pins. Clock gates
inside the block, and the copies of them in the core_clk tree, are
sky130_fd_sc_hd__sdlclkp cells with scan_en on their test enable.

3.2  Resets
-----------

core_rst_n and hresetn are active low. Each asserts asynchronously and is
released through a two-flop synchronizer in its own domain, so the chip needs
no timing relation between a reset and any clock. From release 2.2, core_clk
must run for at least three rising edges after core_rst_n falls, so that
the maps' ports leave a write that the core had taken. core_rst_n also resets
each lane through a synchronizer on its lane_clk. A domain leaves reset on
the second rising edge of its clock after its reset pin rises. With
test_mode at 1 the reset pins act directly on the registers. hresetn must
stay low for at least three core_clk periods (30 ns), because the core half
of the register crossing takes hresetn through a synchronizer on core_clk
and can still take a request until its third edge after the fall.

While a domain is in reset its port accepts nothing. Lane words are
discarded, m_axis_tvalid is 0, and an AHB access to the core's registers or
maps is answered ERROR. What each reset does on its own, as the Kariba-DLR
interface document gives it in section 7, is summarised below.

===========  =================================================  =================================================
Reset alone  While asserted                                     After it ends
===========  =================================================  =================================================
core_rst_n   Core registers and counters at their reset         Lanes leave reset on their own clocks, and a lane
             values, CTRL 0. FIFOs, queues, ring pointers and   whose clock is stopped stays in reset. The hclk
             output FIFO empty, m_axis_tvalid 0, all lanes in   side answers ERROR until its copy of core_rst_n,
             reset. An AHB transfer taken from the third hclk   passed through four hclk flops, releases on the
             edge after the fall is answered ERROR with one     fourth rising edge of hclk.
             wait state, and an outstanding one is never
             performed later, except one whose acknowledge
             or OKAY had reached the hclk side and a map
             write that the core had taken, which can end by
             the third core_clk edge and is then answered
             OKAY. Ring and map contents are kept.
hresetn      The hclk side is idle with hreadyout 1 and hresp   The hclk logic leaves reset on the second rising
             OKAY. Core registers, counters, maps and traffic   edge of hclk after hresetn rises. An address
             are not affected. An outstanding access is never   phase in those two cycles is taken, and its data
             performed after the reset, but a write or counter  phase waits with hreadyout 0 until the logic is
             clear that the core took by its third edge after   out of reset, then completes normally.
             the fall has taken full effect.
Lane         Framing idle, lane FIFO empty, every word and      A word whose first beat comes in the lane's
             part word discarded. The core sees the lane        first cycle out of reset is received. A word
             empty and quiet.                                   cut by the release, also one whose beat 0 falls
                                                                on the release edge, is lost uncounted.
===========  =================================================  =================================================

As the AMBA 3 AHB-Lite Protocol Specification, chapter 7 (Clock and Reset),
requires, hreadyout is 1 during hresetn, and an IDLE or unselected transfer
gets a zero-wait OKAY in every cycle, also during either reset. An access whose
address phase falls in the first hclk cycle after core_rst_n rises is
answered ERROR. The maps are undefined at power-up and are kept through every
reset, so they must be loaded before a detector is enabled.

4  Port budgets
===============

The functional constraints give each interface the budget below. The AHB
inputs are hsel, haddr, htrans, hwrite, hsize, hwdata and hready, and its
outputs hreadyout, hresp and hrdata.

=========================  ===========  ============================  =============  =============
Ports                      Clock        Delays count from             Input (ns)     Output (ns)
=========================  ===========  ============================  =============  =============
lane_data, lane_frame      lane_clk[i]  lane_clk[i] pin, both edges   2.20 to 4.05
m_axis_tready              core_clk     mean arrival at registers     0 to 5.0
m_axis_tvalid, tdata       core_clk     mean arrival at registers                    0 to 5.0
AHB inputs                 hclk         mean arrival at registers     0 to 9.0
AHB outputs                hclk         mean arrival at registers                    0 to 9.0
scan_en, test_mode         core_clk     mean arrival at registers     0 to 3.125
scan_in[i], scan_out[i]    chain i      mean arrival at registers     25% of period  25% of period
core_rst_n, hresetn        none         pin                           12.5 maximum
=========================  ===========  ============================  =============  =============

Every input is driven by a sky130_fd_sc_hd__buf_2 and every output loads
20 fF, and every net is held to a transition of 0.75 ns. Inputs and outputs
are buffered at their pins, and each clock pin drives only the first buffers
of its own tree (six roots for core_clk in run 010).

Lane data and frame are centre-aligned DDR and must be valid at the block's
pins from 2.2 ns before to 2.2 ns after each edge of their lane_clk. A beat
is 6.25 ns long, so against its launching edge it is valid from 4.05 ns
(maximum input delay), and the beat before it holds until 2.2 ns (minimum
input delay). These delays count from the lane_clk pin itself. The skew
between a lane's ten wires from the TDC to the block's pins comes out of the
2.2 ns on the TDC side. In run 010 the capture flops had 1.333 to 1.398 ns
of setup slack and 1.880 to 2.038 ns of hold slack at ss, and 1.739 to
1.773 ns and 2.017 to 2.070 ns at ff (clock report log of run 010). The Lane
capture report gives these figures lane by lane.

The stream, AHB-Lite and test budgets count from the mean arrival of the
clock at the block's own registers, not from the clock pin. They hold as they
stand where the chip's clock tree balances the registers at both ends of a
path. Otherwise the difference in insertion delay comes off the budget.
scan_in and scan_out of a lane or core chain get 3.125 ns in the functional
mode and those of the hclk chain 5.0 ns. The resets have no clock budget.
A maximum delay of 12.5 ns covers each from its pin to the synchronizers and
clear pins, with no hold check.

5  Scan and test
================

Every flop is a scan flop. The block has 20 chains, each on one clock and
each with its own scan_in and scan_out pin. The chains of run 010 are listed
below.

=======  =============  ============  ==========================================
Chains   Clock          Flops         Order
=======  =============  ============  ==========================================
0 to 3   lane_clk0..3   301           9 falling-edge flops first, then rising
4        hclk           94            rising edge only
5 to 19  core_clk       1,039, 1,040  four chains of 1,039 and eleven of 1,040
=======  =============  ============  ==========================================

The lengths are those that the floorplan check traced in the final layout of
run 010. The scan shift simulation of the final netlist measured the same
lengths and passed on all 20 chains. Each core chain is within the limit of
1,100 flops (Kariba-DLR block specification, section 8). Chain i is clocked
by the clock listed for it, and the constraints time scan_in[i] and
scan_out[i] on that clock, so the chip's tester connection must keep this
numbering. No chain ends on a
synchronizer's first stage.

The test ports are scan_en and test_mode. scan_en selects the chain input of
every scan flop and opens every clock gate through its test enable. It
drives a buffer tree inside the block from a root buffer beside its pin.
test_mode puts the reset pins in place of every synchronized reset, so that
the tester controls reset directly.

The shift mode is constrained as follows:

* every clock runs at 40 ns (25 MHz) with 1.2 ns of setup and 0.05 ns of
  hold uncertainty,
* scan_en, test_mode, core_rst_n and hresetn are held at 1 by case analysis,
  because the tester holds both resets inactive while it shifts,
* every port has 10.0 ns of input or output delay (25% of the period),
* the functional crossings keep their maximum delays.

The functional mode holds scan_en and test_mode at 0. In run 010 the shift
mode's worst setup slack was +1.313 ns at ss and its worst hold slack
+0.108 ns at ff.

6  Power
========

6.1  Supplies and grid
----------------------

The block has one supply pair. VPWR joins every cell's VPWR and VPB and
every SRAM's vccd1, and VGND joins every cell's VGND and VNB and every
SRAM's vssd1. There is no separate SRAM supply. The grid is built by
``flow/pdn.tcl`` from the values below (``flow/settings.tcl``).

=========  ==========  ==========  ===========  ===========================================
Layer      Direction   Width (um)  Pitch (um)   Use
=========  ==========  ==========  ===========  ===========================================
met1       horizontal  0.48        row          Rails along the standard-cell rows
met4       vertical    1.6         54.28        Straps, offset 13.57 um
met5       horizontal  3.2         54.4         Straps, offset 13.6 um, the block's supply pins
=========  ==========  ==========  ===========  ===========================================

The SRAMs' supply rings are on met3 and met4, and the met5 straps connect to
them across each macro. The met5 straps are the chip grid. They run out to
the block's edges and are exported as the VPWR and VGND pins. The straps of
the two rails alternate 27.2 um apart. Their extent in run 010 is given
below.

=====  ===========  ======  ==================  =====================
Net    Arm          Straps  x extent (um)       Centres y (um)
=====  ===========  ======  ==================  =====================
VPWR   north arm    22      0 to 2782.54        1259.36 to 2401.76
VPWR   east arm     22      1114.80 to 2782.54  62.56 to 1204.96
VGND   north arm    22      0 to 2782.54        1286.56 to 2428.96
VGND   east arm     23      1114.80 to 2782.54  35.36 to 1232.16
=====  ===========  ======  ==================  =====================

The straps of the east arm stop 1.6 um short of the notch's east edge.

6.2  Feed points
----------------

The chip must feed every met5 strap at both ends, on the block's edges. The
feed points are written by ``flow/pdn.tcl`` to ``build/layout/6_pdn.feeds``,
1 um inside each strap end, and copied to the [power] sources of
``signoff/kariba_dlr.toml``, where they match the grid of run 010. They are
counted below.

==============================  ============  ====  ====
Edge                            x (um)        VPWR  VGND
==============================  ============  ====  ====
West outer edge (north arm)     1.000         22    22
Notch, east edge (east arm)     1115.800      22    23
East outer edge                 2781.540      44    45
Total                                         88    90
==============================  ============  ====  ====

Note that the feeds on the notch's east edge face the TDC macro, so the chip
grid must reach them on met5 over or beside that macro.

6.3  IR drop
------------

Static IR drop is limited to 3% per rail (48 mV at 1.60 V), measured from the
met5 pins. The drop of the chip grid above those pins is the chip's share and
adds to the block's. The sign-off limits count 9 mW for each 512x32 macro and
6 mW for each 256x32 macro in this analysis.

The sign-off check of run 010 fed each rail with ideal supplies at the points
of section 6.2. It used the power of the sustained workload at tt_025C_1v80,
139.7 mW in total, and a supply of 1.80 V. The drop is worst in the block of
core_clk feed buffers beside the core_clk pin, as listed below.

====  =========  ========  ====================  =====================
Rail  Drop (mV)  Drop (%)  Worst point (um)      Instance
====  =========  ========  ====================  =====================
VPWR  8.02       0.446     (1598.96, 2407.20)    core_clk_feed_23
VGND  6.96       0.387     (1588.84, 2404.48)    core_clk_feed_22
====  =========  ========  ====================  =====================

The power is in the figure record of run 010, and the drop only in its
sign-off report. Both are estimates (section 8).

7  Layers and keep-outs
=======================

The block uses the layers as listed below.

=========  ===============================================================
Layer      Use over the whole block
=========  ===============================================================
met1       Signal routing, supply rails
met2       Signal routing, north and notch-north pins
met3       Signal routing and clock trees, east and notch-east pins
met4       Signal routing and clock trees, vertical supply straps
met5       Horizontal supply straps only, which are the chip grid
=========  ===============================================================

No signal of run 010 is routed on met5. The chip must route no signal across
the block on met1 to met4. Over the block, met5 belongs to the chip grid,
whose straps must line up with the block's at 54.4 um pitch.

The outline is the L itself, and the notch is outside the block. It is left
free for the TDC macro, and the block has no cell, wire or blockage in it.
Inside the outline the core is set back from the die edge by 20.24 um on the
west and east and 21.76 um on the south and north, along the notch's edges
too. That margin holds no standard cells and is the macros' routing channel
toward the outline. The block's placement blockages are internal and need no
action at the chip level.

8  Hand-off views
=================

``make views`` writes the 12 hand-off views of the final layout under
``build/views/``. They are listed below.

=========================  ==============================================================
File                       Contents
=========================  ==============================================================
kariba_dlr.gds             Layout of the block
kariba_dlr.v               Netlist without supply pins
kariba_dlr_pg.v            Netlist with supply pins
kariba_dlr.lef             Abstract, with obstructions on met1 to met4 and the supply
                           pins on met5
kariba_dlr_{corner}.lib    Timing model of one corner, written in a session of that
                           corner from constraints without a driving cell on the clock
                           ports
kariba_dlr_{corner}.spef   Extracted parasitics of one corner
kariba_dlr_func.sdc        Functional constraints with propagated clocks
kariba_dlr_shift.sdc       Scan shift constraints with propagated clocks
=========================  ==============================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The SPEF views
come from the same extraction as sign-off's. The GDS view is a copy of the
final GDS.

``make views-check`` reads the views back with an open-source timer and LEF
reader. It times the netlist with the SPEF and constraint views at
ss_100C_1v60 and holds the worst setup and hold slack of each mode to the
sign-off report of the same layout, within 0.002 ns. It also checks the
abstract's obstructions and signal pins, and compares the slow timing model
with the flat netlist on the path from core_clk to m_axis_tvalid, within
0.02 ns. The GDS view is not read back. The result on the layout of run 010
is given in the record of that run.

The timing models leave out the path exceptions written with ``-through``,
which are the lanes' cuts between like and unlike edges. The chip's
constraints of the lane ports must therefore repeat them.

The SRAMs have a typical Liberty view only (TT_1p8V_25C). The constraints
read it at every corner with a 10% derate on the macros' arcs (0.90 early,
1.10 late) in place of the 5% that every other cell and net carries. Every figure that
rests on it is therefore an estimate. That covers the ss and ff timing of any
path that starts or ends at an SRAM, the arcs of the block's ss and ff
Liberty views that include such paths, the power of section 6.3 and the IR
drop. The sign-off command marks power and IR drop as estimates for the same
reason. The layout also reads a copy of the SRAM Liberty without its 0.04 ns
transition limit on the address and mask pins, which no cell meets. The
constraints hold those pins to 0.75 ns instead.

9  Release 1.2
==============

Release 1.2 is release 1.1 with ECO 1, a functional change made on release
1.1's routed database (runs 013 to 015). It adds the counter STALL_PASS at offset
0x2C of each detector's counter block, 0x022C for the ion detector and
0x026C for the electron detector (Kariba-DLR interface, section 6.2). It
counts each gather that passed step 1 while a lane was let through by the
64-cycle rule alone. Like the other counters it is 32 bits wide, wraps, is
cleared by a write of any value and is not cleared by a read. Release 1.1
answers an access to these two addresses with ERROR. No other register,
port, pin, clock, memory or outline changes.

The abstract is unchanged: the LEF view of release 1.2 equals that of release
1.1 line for line (``make eco-lef-check`` on commit 0fa4182, runs 013 to 015),
so the chip floorplan stays as it is. Chip integration must take the other
views of release 1.2, which ``make eco-views`` writes on that commit under
``build/eco1/views/``, with the same names as in section 8. They are listed
below.

=========================  ====================================================
View                       Why it changes
=========================  ====================================================
kariba_dlr.gds             68 flops and 642 cells added and routed
kariba_dlr.v, _pg.v        The new counters, their logic and the read patch
kariba_dlr_{corner}.lib    Arcs re-timed on the changed layout
kariba_dlr_{corner}.spef   Parasitics of the changed layout
kariba_dlr_{mode}.sdc      Written from the changed layout
kariba_dlr.lef             Pins' antenna properties for the chip's antenna check
=========================  ====================================================

The 68 new flops are scan flops in the core_clk chains, so two chains grew
(section 5). The lengths of release 1.2's chains are given in the record of
run 013.

10  Release 2.0
===============

Release 2.0 is release 1.2's function at lower power. It is a new
implementation on the same outline, pins and supply straps: new synthesis,
placement, clock trees and routing, from RTL that carries ECO 1 and 57 new
clock gates (Kariba-DLR block specification, section 7). Each port clock of
each SRAM runs only in the cycles in which the port is selected and the cycle
after, and the register block's counters and configuration are clocked only
on their events, on register accesses and in reset. No register, port, pin,
clock, memory or outline changes, and the gates open in scan shift through
scan_en as the others do.

The outline, pins, layers and obstructions of the LEF of release 2.0 equal
those of releases 1.1 and 1.2 (``make lef-check``, run 020), so the chip
floorplan stays as it is. The antenna properties of 239 of the 244 pins
differ, because they describe the new wiring behind each pin. Chip
integration must take every view of release 2.0 again, as listed below.

=========================  ====================================================
View                       Why it changes
=========================  ====================================================
kariba_dlr.gds             A new layout of the whole block
kariba_dlr.v, _pg.v        New netlist with the new gates and clock trees
kariba_dlr_{corner}.lib    Arcs timed on the new layout
kariba_dlr_{corner}.spef   Parasitics of the new layout
kariba_dlr_{mode}.sdc      Written from the new layout
kariba_dlr.lef             Pins' antenna properties for the chip's antenna check
=========================  ====================================================

The power and IR drop figures of release 2.0 are given below beside release
1.2's, on the sustained workload at tt_025C_1v80.

=====================  ==============  ==============
Figure                 Release 1.2     Release 2.0
=====================  ==============  ==============
Power                  140.1 mW        108.155 mW
Static IR drop, worst  0.447%          0.421%
=====================  ==============  ==============

Of the power of release 2.0, 54 mW are the macros' allowances and about
1.5 mW the macros' Liberty, which charges every clock edge like an access.
The gates on the macros' port clocks remove most of the edges that release
1.2 gave them, so most of the saving rests on the macros' typical-only
Liberty and is an estimate (section 8). The 16 registers that hold each
macro port's select for the cycle after an access are scan flops in the
core_clk chains, which now hold 1,045 and 1,046 flops
each (run 020).

11  Release 2.1
===============

Release 2.1 is release 2.0 with 50 groups of spare standard cells in its
layout (Kariba-DLR block specification, section 9.5), so that a later
functional fix can be made in met1 to met4 and their vias alone. Its RTL,
function, registers, ports, pins, clocks, memories, outline and supply straps
are release 2.0's. The spares are placed before global placement, so
placement, clock trees and routing are new. The 1,650 spare cells take
15,077 um2, their inputs are tied low inside their groups, their outputs are
open, and every instance name starts with spare\_.

The outline, pins, layers and obstructions of the LEF of release 2.1 equal
those of release 2.0 (``make lef-check``), so the chip floorplan stays as it
is. Chip integration must take every view of release 2.1 again, as listed
below. A later fix that uses spares changes the GDS's metal layers, the
netlists, the timing models, the parasitics and possibly the LEF's antenna
properties, and keeps the base layers.

=========================  ====================================================
View                       Why it changes
=========================  ====================================================
kariba_dlr.gds             A new layout, with the spare cells
kariba_dlr.v, _pg.v        New netlist, with the spares and their tie cells
kariba_dlr_{corner}.lib    Arcs timed on the new layout
kariba_dlr_{corner}.spef   Parasitics of the new layout
kariba_dlr_{mode}.sdc      Written from the new layout
kariba_dlr.lef             Pins' antenna properties for the chip's antenna check
=========================  ====================================================

The chip's own checks must expect the spares. Their flops and clock gates
have no clock and stay off the scan chains, so a chip-level scan or
equivalence tool sees 200 unclocked flops and 50 closed clock gates that no
output observes, and a chip-level LVS sees their tie nets and open outputs.

12  Release 2.2
===============

Release 2.2 is release 2.1's routed layout with a fix made from its spare
cells (Kariba-DLR block specification, section 9.6): a map write that
core_rst_n cuts off is answered by what the map did (Kariba-DLR interface,
section 5). No cell was added, removed, moved or resized, and the fill,
pins, outline, met5 and the supply straps are release 2.1's. 63 spares are
used, with their instance names kept, and met1 to met4, their vias and the
contacts from li1 to met1 at the used spares' pins changed. The ports,
pins, clocks and memories are release 2.1's, and the LEF's geometry equals
release 2.1's (``make lef-check``).

The views change as listed below.

=========================  ====================================================
View                       Change
=========================  ====================================================
kariba_dlr.gds             Layers mcon, met1, via, met2, via2, met3, via3 and
                           met4 with their pin and label shapes; every other
                           layer equals release 2.1's (``make mask-diff``)
kariba_dlr.v, _pg.v        Used spares joined to the fix's nets
kariba_dlr_{corner}.lib    Arcs timed on the patched layout
kariba_dlr_{corner}.spef   Parasitics of the patched layout
kariba_dlr_{mode}.sdc      Written from the patched layout
kariba_dlr.lef             Pins' antenna properties where the fix's wires
                           meet the pins' nets; geometry unchanged
=========================  ====================================================

The chip must keep core_clk running for three rising edges after core_rst_n
falls (section 3.2). Its scan and equivalence tools see twelve of the
spare flops clocked and reset, still off the chains, and 188 spare flops
and 50 spare clock gates unclocked as before.

13  Release 3.0
===============

Release 3.0 is the block's 100 MHz grade. It is a new layout of release
2.2's function on release 2.2's outline, pins and pin order, so it drops
into release 2.2's place in the chip floorplan. The sign-off command's
frozen check holds the outline, the pins, their order and the ports to an
extract of release 2.2's final DEF (Kariba-DLR block specification, section
14).

The chip must change the items below.

========================  ======================================  ======================================
Item                      Release 2.2                             Release 3.0
========================  ======================================  ======================================
core_clk                  12.5 ns from the chip PLL               10 ns from the chip PLL
lane_clk[3:0]             12.5 ns from the TDC macro              10 ns from the TDC macro
Lane pin window           2.2 ns either side of each edge         2.2 ns either side of each edge
Lane input delay          2.20 to 4.05 ns against each edge       2.20 to 2.80 ns against each edge
scan_en, test_mode        0 to 3.125 ns (func)                    0 to 2.5 ns (func)
scan_in, scan_out, lanes  25% of 12.5 ns (func)                   25% of 10 ns (func)
and core chains
Reset pins                12.5 ns maximum delay                   10 ns maximum delay
TDC time bin              12.5 ns / 4096 = 3.0518 ps              unchanged
========================  ======================================  ======================================

The TDC macro forwards its lane clocks at the same 10 ns, so the lanes still
share core_clk's frequency and carry up to 100 M hit words/s per detector.
The TDC's bin stays 3.0518 ps, and the block converts a window into core
cycles at 3276.8 bins a cycle. hclk stays at 20 ns, scan shift at 40 ns, and
the AXI4-Stream and AHB-Lite budgets at 5.0 ns and 9.0 ns. A chip that keeps
core_clk and the lane clocks at 12.5 ns can use release 3.0 unchanged,
since every path has more time, but its window conversion then counts a
cycle as 3276.8 bins of a 4096-bin cycle, so a gather opens up to 4 cycles
later than it needs to; release 2.2 is the view for 80 MHz.

The outline, the pins and their layers, the pin order, the supply pins on
met5 and the power straps' pitch are release 2.2's. Everything inside is
new: the placement, the clock trees, the scan chains, the spare groups (52
in place of 50) and the routing. Every view must therefore be taken again:
GDS, both netlists, the LEF abstract (its pins' antenna properties describe
the new wiring behind them), the Liberty timing models and SPEF at ss, tt and
ff, and the SDC of both modes, all written by ``make views`` on release 3.0.
The chip's antenna check must read the new LEF. Views taken from the
layout first signed off (runs 029 and 030, final DEF sha256 prefix
f1495571f80c) must be replaced too: the final layout adds seven delay cells
ahead of the map address enables (specification, section 12.1), and its
final DEF has the sha256 prefix 9a7cca936595.

The clock figures of release 3.0 are listed below, from the clock report of
run 034 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.363 ns, 0.402 ns      1.256 ns, 0.184 ns
lane_clk0..3   0.998 to 1.076 ns       0.390 to 0.417 ns
hclk           1.238 ns, 0.015 ns      0.474 ns, 0.007 ns
=============  ======================  ======================

The chip's scan and equivalence tools see the map write record and the map
port resets as ordinary flops on the chains, and the 208 spare flops and 52
spare clock gates unclocked, off the chains and tied. Every unused spare
output now drives a one-pin net with a contact and a met1 stub, named after
the spare and its pin. The chip must still keep core_clk running for three
rising edges after core_rst_n falls (section 3.2).

13.1  Release 3.1
-----------------

Release 3.1 is release 3.0 with six defects repaired in the RTL (Kariba-DLR
design review, section 8), laid out again on the same outline, pins, pin
order and ports. The chip sees these changes at the ports:

* Every in-window hit of an MCP hit is loaded or counted, whatever the lag
  between the two lanes of a detector, and a hit at exactly the MCP time is
  never a candidate (Kariba-DLR block specification, section 3.3).
* Each event takes one copy of WINDOW, LAYER and COMBINE, so a write during
  traffic acts from the next event that takes the register (Kariba-DLR
  interface, section 6.1).
* hresetn must stay low for at least three core_clk periods (section 3.2),
  and the AHB answers around core_rst_n are given by edge in the interface,
  sections 5 and 7.

Every view must be taken again with ``make views``, as for release 3.0,
because the placement, trees and routing are new. The final DEF has the
sha256 prefix f73698ee8dbb (run 037). The clock figures of release 3.1 are
listed below, from the clock report of run 037 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.488 ns, 0.585 ns      1.297 ns, 0.218 ns
lane_clk0..3   0.997 to 1.041 ns       0.388 to 0.402 ns
hclk           1.583 ns, 0.034 ns      0.600 ns, 0.016 ns
=============  ======================  ======================

The hand-off SDC's port budgets refer to the register that sign-off's read
of the constraints takes for each clock. In the SDC view first written in
run 037, lane 0's budgets (scan_in[0] and scan_out[0]) referred to a
register whose clock comes 3.6 ps later, and the views read back 3.6 ps less
setup slack than sign-off. The views of that layout written again read back
sign-off's slack (README, weaknesses).

13.2  Release 3.2
-----------------

Release 3.2 is release 3.1 with the merger's start mark kept by a list of
entries per lane (Kariba-DLR block specification, section 3.2), laid out
again on the same outline, pins, pin order and ports. At the ports a gather
now reads about as many entries as the lanes' lag makes necessary, so each
detector resolves at least its rated 2.0 M MCP hits/s at a steady lag of its
MCP lane of up to 14 words at full lane load. Whether every MCP hit is
resolved there depends on the offered rate. Nothing else changes for the
chip.

Every view must be taken again with ``make views``, because the placement,
trees and routing are new. The final DEF has the sha256 prefix
f25221abb1ee (run 042). The clock figures of release 3.2 are listed below,
from the clock report of run 042 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.174 ns, 0.467 ns      1.193 ns, 0.210 ns
lane_clk0..3   1.002 to 1.060 ns       0.391 to 0.412 ns
hclk           1.284 ns, 0.021 ns      0.495 ns, 0.012 ns
=============  ======================  ======================

13.3  Release 3.3
-----------------

Release 3.3 is release 3.2 with the merger's start marks kept by a table of
each lane's last eight 50 ns spans (Kariba-DLR block specification, section
3.2), laid out again on the same outline, pins, pin order and ports. After a
lane was silent through more writes of the other than the ring holds, its
first MCP hit could still expire when its word came more than eight spans
behind the other lane's newest entry; release 3.4 corrects this (section
13.4). Each detector resolves at least its rated 2.0 M MCP hits/s at a
steady lag of its MCP lane of up to 14 words at full lane load. Nothing else
changes for the chip.

Every view must be taken again with ``make views``, because the placement,
trees and routing are new. The final DEF has the sha256 prefix
466143374939 (run 046). The clock figures of release 3.3 are listed below,
from the clock report of run 046 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.157 ns, 0.403 ns      1.165 ns, 0.158 ns
lane_clk0..3   0.991 to 1.035 ns       0.385 to 0.401 ns
hclk           1.607 ns, 0.039 ns      0.612 ns, 0.015 ns
=============  ======================  ======================

13.4  Release 3.4
-----------------

Release 3.4 is release 3.3 with a mark for each 64-entry block of the ring
in place of the start table's backstop marks (Kariba-DLR block
specification, section 3.2), laid out again on the same outline, pins, pin
order and ports. At the ports, an MCP hit is gathered after a lane was
silent through more writes of the other than the ring holds. An entry
2^25 bins (102.4 us) or more before an MCP hit can still end its gather or
be loaded into it, so events far apart in time can lose their word or take
the previous event's position, and beyond eight spans of lag fewer MCP hits
are resolved than in release 3.3; release 3.5 corrects both (section
13.5). Each detector resolves at least its rated 2.0 M MCP hits/s at a
steady lag of its MCP lane of up to 14 words at full lane load. Nothing
else changes for the chip.

Every view must be taken again with ``make views``, because the placement,
trees and routing are new. The final DEF has the sha256 prefix
cd3f0213e45f (run 049). The clock figures of release 3.4 are listed below,
from the clock report of run 049 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.207 ns, 0.464 ns      1.174 ns, 0.177 ns
lane_clk0..3   0.992 to 1.054 ns       0.387 to 0.408 ns
hclk           1.296 ns, 0.028 ns      0.493 ns, 0.012 ns
=============  ======================  ======================

13.5  Release 3.5
-----------------

Release 3.5 is release 3.4 with two repairs of the merger (Kariba-DLR block
specification, sections 3.1 and 3.2), laid out again on the same outline,
pins, pin order and ports. The chip sees these changes at the ports:

* A gather reads only the ring entries written since the start of the
  period of 1,024 core cycles before the current one. Events any time apart
  are reconstructed from their own hits, where up to release 3.4 an entry
  2^25 bins (102.4 us) or more before an MCP hit could end its gather or be
  loaded into it. The words of a detector's two lanes must reach the block
  within 1,024 core cycles (10.24 us at 10 ns) of each other's words of the
  same time.
* An MCP hit more than eight 50 ns spans behind the other lane starts at
  the newer of a backstop mark and a block mark, so at lags of 20 and 30
  words at full lane load as many MCP hits are resolved as in release 3.3
  (227 and 152 of 359 on the extra testbench's first seed, against 209 and
  136 in release 3.4).

Each detector resolves at least its rated 2.0 M MCP hits/s at a steady lag
of its MCP lane of up to 14 words at full lane load. Nothing else changes
for the chip.

Every view must be taken again with ``make views``, because the placement,
trees and routing are new. The final DEF has the sha256 prefix
60a5f448e941 (run 052). The clock figures of release 3.5 are listed below,
from the clock report of run 052 with extracted parasitics.

=============  ======================  ======================
Clock          Insertion, skew at ss   Insertion, skew at ff
=============  ======================  ======================
core_clk       3.241 ns, 0.430 ns      1.198 ns, 0.182 ns
lane_clk0..3   1.003 to 1.058 ns       0.391 to 0.412 ns
hclk           1.545 ns, 0.041 ns      0.585 ns, 0.023 ns
=============  ======================  ======================

14  Open items
==============

Release 3.5 is signed off by run 052, the whole run of ``make signoff``
from a clean clone of commit f459bc6, which ended ``SIGNOFF PASS`` with
every project check passed, and by the sign-off release run of commit
23b66cc (run 053), which ended ``SIGNOFF PASS`` (README, section 1). Its
power on the workload is 117.174 mW, and its worst static IR drop 0.410%
(VPWR).

Release 3.4 is signed off by run 049, the whole run of ``make signoff``
from a clean clone of commit d586342, which ended ``SIGNOFF PASS`` with
every project check passed, and by the sign-off release run of commit
9075256 (run 050), which ended ``SIGNOFF PASS`` (README, section 1). Its
power on the workload is 116.292 mW, and its worst static IR drop 0.408%
(VPWR).

Release 3.3 passes ``make signoff``: run 046, the whole run from a clean
clone of commit 2fd4c77, ended ``SIGNOFF PASS`` with every project check
passed (README, section 1). Its sign-off release run (run 047, commit
00acfc0) ended ``SIGNOFF FAIL`` on the mutant check alone, which counts only
the locked testbench there (25 of 30 and 13 of 20 against 26 and 14), so
release 3.3 is not signed off as a release. Its power on the workload is
117.194 mW, and its worst static IR drop 0.406% (VPWR).

Release 3.2 is not signed off. Run 042, the whole run of ``make signoff``
from a clean clone of commit cc403cd, ended ``SIGNOFF OPEN`` on the mutant
check, and the sign-off release run of commit 31e998b (run 043) ended
``SIGNOFF FAIL`` on the mutant check alone. Its power on the workload is
117.764 mW, and its worst static IR drop 0.407% (VPWR).

Release 3.1 is not signed off either. Runs 037 and 038 left open its
locked testbench's worst run and the checks that need every run to pass.

Release 3.0 is signed off by run 034, the whole run of ``make signoff`` from
a clean clone of commit 448cb10, which ended ``SIGNOFF PASS`` with the
frozen check against release 2.2's outline and pins passed and every
project check passed, the map address margin among them, and by the
sign-off release run of commit b0d64c5 (run 035). Its power on the workload is 124.398 mW, and its worst static IR
drop 0.582% (VPWR).

Release 2.2 is signed off by run 025, the whole run of ``make signoff`` from
a clean clone of commit 61aab3b, which rebuilt release 2.1 from commit
85f3e21, applied the fix and ended ``SIGNOFF PASS`` with the frozen check
against release 2.1 passed and every project check passed, and by the
sign-off release run of commit 6b0c8bf (section 12 and the record of run
025).

Release 2.1 is signed off by run 023, the whole run of ``make signoff`` from
a clean clone of commit 7e51b7f, which ended ``SIGNOFF PASS`` with every
project check passed, the spare report among them (section 11 and the
record of run 023). Its power on the workload is 108.169 mW, and its worst
static IR drop 0.410% (VPWR).

Release 2.0 is signed off by run 021, the whole run of ``make signoff``
from a clean clone of commit d8003c6, which ended ``SIGNOFF PASS`` with every
project check passed, and by the sign-off release run of that commit
(section 10 and the record of run 020). Its netlist is proved equal to the
RTL in two steps (``make eq-final``), as release 1.1's was. Release 2.0's
figures in this document name run 020, whose layout run 021 rebuilt with
an equal final DEF. Sections 2 to 9 otherwise quote releases 1.1 and 1.2,
whose pins, straps and outline release 2.0 keeps.

Release 1.2 is signed off by run 015, the whole run of ``make eco-signoff``
from a clean clone of commit 0fa4182: it rebuilt release 1.1 to its final
DEF, applied ECO 1 and ended ``SIGNOFF PASS`` on the ECO's own configuration,
with the frozen check against release 1.1 passed and every project check on
the ECO's layout passed. The sign-off release run of that commit, which compares the figures
with the committed record, also ended ``SIGNOFF PASS``. Run 014 on commit d22895c gave the same
layout and verdicts (section 9 and the records of runs 013 to 015). The netlist of release
1.2's final layout is proved equal to the patched RTL in two steps (``make
eco-eq``): the patched copy's synthesized netlist against the patched RTL,
then the final netlist against that netlist, register by register.

Release 1.1 stays signed off. Run 012, the whole sign-off run of release 1.1
(commit 8559d1b, ``make signoff`` from a clean clone), ended ``SIGNOFF PASS``
with every project script passing, and so did the sign-off release run of
that commit. Its final DEF is the one of release 1.0 (commit efed4e8, run
010), whose figures this document quotes where it does not name release 1.2.
The netlist of that layout is proved equal to the RTL in two steps (``make
eq-final``): the placed netlist against the RTL, then the final netlist
against the placed one, register by register, with the clock tree's copies
of clock gates allowed.

These remain open for the level above:

* DRC across the notch boundary with the TDC macro in place, and a
  chip-level check of the met5 grid over the block, have not been run,
  because the TDC macro's views are not part of this repository.
* The SRAMs have a typical view only, so the timing of their paths and the
  block's power and IR drop are estimates (section 6).
* The known limitations of the specification, section 12, stand.
