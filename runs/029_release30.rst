.. -----------------------------------------------------------------------------
.. 029_release30.rst : whole sign-off run of release 3.0
.. -----------------------------------------------------------------------------

Run 029: release 3.0
====================

Release 3.0 is the 100 MHz grade of the block: release 2.2's function at
10 ns, with the MCP queue's due count of design review finding T-1, on a new
layout within release 2.2's outline and pins (runs 027 and 028). This record
gives the whole run 029 and its figures beside release 2.2's.

1  Whole run 029
----------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=029 THREADS=8`` ran from a
clean clone of commit 5fcae3a with an empty HOME, from 06:56:55 to 08:04:10
UTC (67 minutes 15 seconds), in a folder from which the locked files can be
reached. It synthesized the RTL at 10 ns (52,332 cells), built the layout
through the spare stub stage and ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

A first start of the run on commit e15d625 stopped in the spare stub stage:
the disk was full, and the stage could not write its database
(``ODB-0172 ... No space left on device``). Builds of earlier sessions under
``/var/cache`` were removed, and the run was started again from a new clone.

==================  =====================================================================
Check               Result
==================  =====================================================================
map-cut             PASS, 17,024 cases on the RTL: 7,116 OKAY and written, 4,912 ERROR
                    and unchanged, none failing
map-cut-final       PASS, the same 17,024 cases and counts on the final netlist
scan-sim            PASS, 20 chains (lanes 301, hclk 99, core 1,045 and 1,046), every
                    flop of the RTL on a chain, the 208 spare flops off them
xcheck              PASS, no unknown control output after reset
floorplan-check     PASS, utilization 45.7% of the L core, 46.0% with spares
clock-report        PASS, core_clk 3.363 / 0.402 ns at ss and 1.256 / 0.184 ns at ff
latency-report      PASS, 78.510 ns against 100 ns (7.85 cycles)
lane-report         PASS, every lane at ss and ff (``doc/lane_capture.rst``)
eq-final            PASS, synthesized netlist against the RTL and final netlist against
                    it, both EQUIVALENT
unit-benches        PASS, nine benches
spare-report        PASS, 1,716 spares in 52 groups as planned, 1,612 of 1,612 unused
                    outputs with contact and stub, 8 of 8 planted faults caught
views-check         PASS, views read back against the sign-off report
sram-margin         PASS, macro setup +1.832 ns and hold +0.886 ns at the factors
==================  =====================================================================

The frozen check against the extract of release 2.2 found 0 changes in the
pins, the pin order, the outline and the ports. The planted faults were
caught (4 of 4). The mutant check caught 26 of 30 mutants (86.7%, bar 85%)
and 16 of 20 in control logic (80%, bar 70%). Its four survivors of all
logic are release 2.2's: a layer's pair index bit, the record reset's test
bypass, a map port gate held open and bit 11 of a counter's high half. Each
was planted by hand in a copy of the RTL and failed its unit bench at 10 ns
(layer_tb, top_tb, layer_tb and ahb_tb), and each bench passed on the RTL.
Coverage reached 99.1% of lines and 96.4% of branches, and gate simulation
(24 of 24), crossings, DRC (0 markers), LVS and antenna passed.

2  Figures
----------

The figures of run 029 are listed below beside release 2.2's of run 025.

=================================  ===========================  ===========================
Figure                             Release 3.0, run 029         Release 2.2, run 025
=================================  ===========================  ===========================
Period, core_clk and lanes         10 ns                        12.5 ns
Setup, func, ss / tt / ff (ns)     +0.064 / +1.031 / +1.457     +0.549 / +1.606 / +1.743
Hold, func, ss / tt / ff (ns)      +0.493 / +0.228 / +0.102     +0.275 / +0.137 / +0.081
Setup, shift, ss / tt / ff (ns)    +0.273 / +4.164 / +4.489     +1.553 / +5.444 / +5.761
Power on the workload, tt          124.398 mW                   108.247 mW
Clock power, macro power           39.294 mW, 55.865 mW         --
Static IR drop, VPWR / VGND        0.582% / 0.505%              0.410% / 0.363%
Synthesized cells                  52,332                       50,612 (release 2.1's)
Cell area                          965,804 um2                  --
Wire length                        4,209,490 um                 --
=================================  ===========================  ===========================

The power rose by 16.2 mW against release 2.2's, close to the 1.25 times
the cells' 54.2 mW that the plan expects (67.8 mW). The worst drop of both
rails lies at core_clk's feed buffers below the pin.

3  Worst path of each class at ss
---------------------------------

``scripts/path_record.tcl`` tabled every setup endpoint of run 029's
sign-off database below 3.0 ns of slack at ss_100C_1v60 with sign-off's SPEF
(4,885 endpoints). The worst path of each class is listed below.

==============  =======  =====  =======  ============================================================
Class           Slack    Depth  Wire um  Worst path
==============  =======  =====  =======  ============================================================
scan            +0.064   4      2,897    scan_in[3] to lane 3's fall_frame (SCD)
arithmetic      +0.223   14     343      layer 0's map_rdata[26] to match_a (sum against window)
crossing bound  +0.273   26     2,041    u_ahb.req_addr[8] to u_regs.ack_rdata[30]
wire            +0.380   25     1,625    combiner's window[1] to event_class[0]
other logic     +0.590   27     755      merger's ring_time[2] to push_younger[4]
port            +0.718   9      293      output arbiter's read_ptr[0] to m_axis_tdata[27]
clock gating    +1.231   24     1,999    u_core_rst.stage2 to a core_clk gate copy's GATE
macro           +2.149   6      1,227    ring 0's dout1[11] to the gatherer's read_time[11]
==============  =======  =====  =======  ============================================================

Every class of run 027 meets: the ripple adders of release 2.2 were
rebuilt by synthesis at 10 ns, the register read multiplexer met its 10 ns
bound after repair, and the merger's pop decision and the lane FIFO heads
met after the tree's repair. The worst path, in the report of
``report_checks`` on run 029's database and SPEF at ss, is the scan input of
lane 3 in the functional mode, launched 2.5 ns after the rising edge and
captured on the falling edge through four inverters of about 2.9 mm::

    Startpoint: scan_in[3] (input port clocked by lane_clk3)
    Endpoint: g_lane[3].u_lane_rx.fall_frame$_DFF_NN0_
              (falling edge-triggered flip-flop clocked by lane_clk3)
                                0.972    0.972   clock network delay (propagated)
                                2.500    3.472 v input external delay
                       0.158    0.067    4.348 v g_lane[3].u_lane_rx.fall_frame$_DFF_NN0_/SCD (sky130_fd_sc_hd__sdfrtn_1)
                                5.000    5.000   clock lane_clk3 (fall edge)
                               -0.902    4.412   library setup time
                                         0.064   slack (MET)

4  Not run
----------

No simulation with back-annotated delays was run, and no pattern generator.

5  Release run 030
------------------

``signoff run signoff/kariba_dlr.toml --release -j 4`` ran on a clean clone
of commit ebb7b27, which holds run 029's figures in ``runs/signoff.csv``,
after ``make gds synth THREADS=8`` with an empty HOME, from 09:15:32 to
10:13:57 UTC. The rebuilt final DEF has the same sha256 as run 029's
(prefix f1495571f80c). It ended::

    SIGNOFF PASS kariba_dlr: 32 passed; not applicable: rebuilt, levels

with the lock (3 of 3), frozen (4 of 4), goals (6 of 6) and record (19 of
19) checks passed.
