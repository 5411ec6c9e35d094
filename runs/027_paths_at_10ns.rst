.. -----------------------------------------------------------------------------
.. 027_paths_at_10ns.rst : failing paths at 10 ns before any change
.. -----------------------------------------------------------------------------

Run 027: paths at 10 ns
=======================

Release 3.0 runs core_clk and the lane clocks at 10 ns. This record gives the
setup paths that miss at 10 ns before any change, by unit and class, and what
decided the changes of release 3.0. Every table was written by
``scripts/path_record.tcl`` at ss_100C_1v60 in the functional mode, with 5%
OCV and 0.3 ns of setup uncertainty, and grouped by class. The class of an
endpoint is the first that applies: clock gating check, scan port, macro pin,
crossing bound (a set_max_delay), port, wire (more than 1,200 um between the
path's pins), arithmetic (full adders, XOR or majority cells on the path) and
other logic.

1  Release 2.2's routed layout at 10 ns
---------------------------------------

The script read release 2.2's final database (final DEF sha256
21d120b8844b) with the SPEF of its release run at ss and the constraints of
commit fd95ddc. Release 2.2 builds the first stage of the map write record's
synchronizer from a spare flop, so a copy of the constraints named that
flop, spare_g34_44_sdfrtp_0, in place of the synthesized stage. 428
endpoints missed, all in the core_clk group. Shift mode, hold and the
gating checks were not tabled: at 40 ns and with the hold uncertainty
unchanged they do not depend on the new period. The table was written in
openroad with RECORD_DB, RECORD_SPEF, RECORD_SDC and RECORD_LIBS naming the
database, the SPEF, the copied constraints and the slow Liberty files.

==============  =====  =======  ========  =====  =======  ===========================================
Class           Ends   WNS      TNS       Depth  Wire um  Units and worst path
==============  =====  =======  ========  =====  =======  ===========================================
arithmetic      400    -1.876   -210.965  17     147      gatherer 47, layer 172, combiner 143,
                                                          lane receiver 29, merger 9; merger
                                                          last1 to the gatherer's passed1
crossing bound  12     -0.947   -6.667    29     2,120    register block: req_addr to ack_rdata
wire            10     -0.609   -2.680    26     1,349    gatherer 4, combiner 3, register block 2,
                                                          lane receiver 1; search_half to read_addr
other logic     4      -0.505   -1.285    28     632      merger: ring_time to push_younger
port            2      -0.485   -0.545    11     998      output arbiter: read_ptr to m_axis_tdata
macro           0      --       --        --     --       every macro path met, with the typical view
                                                          and 10% derate
clock gating    0      --       --        --     --
scan            0      --       --        --     --
==============  =====  =======  ========  =====  =======  ===========================================

The arithmetic paths are ripple chains of full adders. The worst runs
through eleven fa_2 cells of the gatherer's 13-bit window comparison at
0.75 ns each; the layer's address path through nine in the offset sum, and
the combiner's rescue distance through seven fa_1 cells at 0.93 ns each. At
12.5 ns synthesis had the time to map the RTL's carry-select parts onto
ripple cells, which are the smallest. The crossing bound is the register
read multiplexer behind the request fields, 2.1 mm from the AHB slave, now
bounded to 10 ns.

2  The RTL synthesized at 10 ns and placed
------------------------------------------

The RTL of release 2.2 was synthesized with the 10 ns constraints (52,079
cells, 16,990 registers) and placed on release 2.2's floorplan (stage
8_place, estimated parasitics, before timing repair), and ``make
path-record`` tabled it. 140 endpoints missed.

==============  =====  =======  ========  =====  =======  ===========================================
Class           Ends   WNS      TNS       Depth  Wire um  Units and worst path
==============  =====  =======  ========  =====  =======  ===========================================
wire            124    -1.297   -74.606   17     2,164    lane receiver 64, merger 60: lane 3's FIFO
                                                          head through the merger's pop decision
                                                          back to the head's enable
other logic     15     -0.495   -2.752    16     1,184    merger 14, lane receiver 1
scan            1      -0.539   -0.539    3      2,904    scan_in[3] to lane 3's first falling-edge
                                                          flop
==============  =====  =======  ========  =====  =======  ===========================================

Synthesis at 10 ns built every sum of the arithmetic class with a faster
carry network, and none of them missed at placement. The remaining misses
were unrepaired wires: lane 3's FIFO head drove 0.19 pF at 2.63 ns of slew
before repair. After the tree and timing repair (stage 9_cts) only the two
scan ports of lanes 2 and 3 missed, by 0.15 and 0.10 ns, and after global
routing and repair the worst path was -0.12 ns.

3  Decision
-----------

No class called for an RTL change: synthesis at the new period, repair and
the ECO stage closed each one. The first routed trial of run 028 met setup
and hold at every corner in both modes at sign-off. The merger's
compare-and-pop decision stays one cycle, as the specification fixes it, and
the candidate depth stays 6. The layout changes are in run 028.
