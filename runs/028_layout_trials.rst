.. -----------------------------------------------------------------------------
.. 028_layout_trials.rst : layout trials of release 3.0 at 10 ns
.. -----------------------------------------------------------------------------

Run 028: layout trials at 10 ns
===============================

Release 3.0 is a new layout of release 2.2's RTL at 10 ns on release 2.2's
outline, pins and macro places. Each trial ran the flow from synthesis with
8 threads (trials 2 and 3 with 6, in copies of the tree) and was judged at
placement, after the clock tree and at global routing before detailed
routing. Slack is the flow's own at ss_100C_1v60 in ns.

1  Trials
---------

The trials and their figures are listed below.

=====  ============================  =======  =======  ===========================  =======  =========
Trial  Change                        Place    Tree     Global route                 ECO      DRC
=====  ============================  =======  =======  ===========================  =======  =========
1      none (density 0.60)           -1.30    -0.15    1 track over at map0w's SE   --       --
                                                       corner, tightest 115%;
                                                       stage stopped
2      density 0.55                  -0.51    +0.09    routed, tightest 115%        --       0
3      routability-driven placement  -0.54    -0.11    routed, tightest 114%        --       0
4      density 0.55 and soft         -0.54    -0.14    routed, tightest 112%        +0.10    0
       blockages at the maps'
       south corners (commit
       7836761)
5      trial 4 with the spare plan   -0.54    -0.11    routed                       +0.13    0
       derived from trial 4's
       placement (commit a98c463)
=====  ============================  =======  =======  ===========================  =======  =========

Trial 1 stopped at global routing: one gcell edge at map0w's south-east
corner (1614.6, 1959.6) was one track over, and the tightest area lay at its
south-west corner (1131.6, 1932.0) at 115% of what detailed routing can
fill. At a map's south corners the east or west face pins (addr1[3:1] and
csb1, or addr0, csb0 and web0) meet the south face's dout0, din0 and
addr1[7:4], and the placement and repair at 10 ns had packed the register
block's and the ion layers' logic against them. Trial 2 spread the
placement and routed, and its tree stage met setup. Trial 3's
routability-driven placement routed as well but left the tree stage 0.11 ns
short. Trial 4 kept the lower density and added a soft blockage reaching
40 um (the channel mouth) around each south corner of the six maps, which
brought the tightest area down to 112%. The ECO stage then met setup and
hold with 0 DRC violations.

2  Sign-off of trial 4
----------------------

``signoff run signoff/kariba_dlr.toml --only timing,frozen -j 6`` on trial
4's final layout passed slack (42 of 42 items: setup, hold, recovery,
removal, gating and pulse width in both modes at all three corners),
parasitics, corners, electrical, clocks, sdc, constrained and exceptions,
with 0.095 ns of setup and 0.111 ns of hold slack. The frozen check failed
to run, because the first extract of release 2.2 held no cell and the check
reads its start as a netlist. With release 2.2's eight macros added to the
extract, the frozen check passed 4 of 4 (outline, pins, pin order and
ports).

3  Decision
-----------

Trial 4's floorplan settings stand for release 3.0, and the spare plan was
derived again from its placement (specification, section 9.5). No further
trial was needed for timing. The lane FIFO heads and the merger's pop
decision, which led the first placement's misses (run 027), met after
repair.

4  Stub trial on release 2.2's layout
-------------------------------------

The spare stub stage (``flow/spare_stubs.tcl``) was first run on a copy of
release 2.2's routed database (stage 13_fix of release 2.2's release run),
with 8 threads. A first version that drew a stub at every output's preferred
access point gave 334 checker markers (274 shorts, 33 metal spacing and 27
cut spacing). The stage as committed (9ffc8e1) tries up to 32 candidates per
output and leaves the rest to the router.

==============================================  ===========  ===========
Quantity                                        Release 2.2  With stubs
==============================================  ===========  ===========
Unused outputs with contact and stub            0 of 1,487   1,487
Placed clean, placed by the router              --           1,453, 34
Other nets that the router moved                --           21
Router checker markers                          0            0
Antenna nets, cells added                       0            0, 0
mcon contacts                                   263,031      264,518
Stage time                                      --           35 s
==============================================  ===========  ===========

Sign-off's structure (7 of 7), antenna (1 of 1), routing (6 of 6), LVS (11
of 11) and DRC (3 of 3, 0 violations) checks passed on the trial, with a
configuration of its own that named the trial's DEF and GDS. Timing, power,
IR and the frozen check were not run on it. The spare report with its stub
option failed on release 2.2 as built (0 of 1,487) and passed on the trial,
and its planted faults, a spare without its stub among them, were caught (10
of 10). A contact moved 1.38 um off its pin by hand was caught too. To show
the purpose, the stub net of spare_g03_27_buf_0/X was joined to
spare_g03_27_inv_0/A, which left its tie, and the tie net was routed again
whole: the per-layer comparison with the stubbed GDS showed met1 alone
changed (1.47 um2, 2 shapes) and no mcon added or removed. The same edit on
release 2.2 as built added one mcon contact at the buffer's output.
