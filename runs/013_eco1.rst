.. -----------------------------------------------------------------------------
.. 013_eco1.rst : ECO 1, the STALL_PASS counter
.. -----------------------------------------------------------------------------

Run 013: ECO 1, the STALL_PASS counter
======================================

Release 1.1 (commit 8559d1b, run 012) is signed off. ECO 1 adds the
STALL_PASS counter at offset 0x2C of each detector's counter block
(Kariba-DLR interface, section 6.2). It counts each gather that passed step 1
with a lane that only the 64-cycle rule let through, a case that the
specification's section 12 listed as uncounted. The change is made on the
routed database of release 1.1, and the RTL, bench, constraints and flow
scripts of release 1.1 are unchanged, so ``make signoff`` still rebuilds it.

1  Plan
-------

1.1  RTL patch
~~~~~~~~~~~~~~

``eco/eco1.patch`` changes four RTL files and the bench. Make applies it to a
copy of ``rtl/``, ``tb/``, ``model/`` and ``design.json`` in
``build/eco1/src``.

==================  ===================================================================
File                Change
==================  ===================================================================
kdl_gatherer.v      Inputs lane_quiet0 and lane_quiet1 (the 4-cycle rule). A register
                    cnt_stall_pass is set in the cycle after a launch in which a lane
                    is neither passed nor quiet by the 4-cycle rule.
kdl_detector.v      Passes lane_quiet0/1 to the gatherer and cnt_stall_pass out.
kariba_dlr.v        A 2-bit cnt_stall bus from the detectors to the registers.
kdl_regs.v          Two counters appended as indices 38 and 39 at word addresses 0x08B
                    and 0x09B (bytes 0x022C and 0x026C). The existing 38 counters keep
                    their indices, so their registers keep their names.
==================  ===================================================================

A launch is the cycle in which the gatherer pops the queue head after step 1.
It includes a launch that is aborted at once because its start address is
being written (counted in MCP_EXPIRED too). Both lanes of one gather give one
count.

1.2  ECO stage
~~~~~~~~~~~~~~

The stage ``flow/eco1.tcl`` runs on ``build/layout/11_eco.odb``, the routed
database of release 1.1, and writes ``build/eco1/layout/12_eco1.odb``, its DEF
and ``final.def``. Its steps are:

1. The patched copy is synthesized with the synthesis script of release 1.1.
   ``scripts/eco_cone.py`` compares the two synthesized netlists and takes
   the 68 registers that the patch adds (two event registers and two
   counters of 33 flops).
2. The fan-in cone of each new register is taken from the new netlist back
   to ports, registers and macros. A net whose structure (gate types over the
   same sources, through buffers and inverter pairs) the old netlist has, on
   a cell that the layout still holds, is taken from that cell. The rest is
   new logic.
3. The registers whose function changes, the read data and error registers
   of the register block (ack_rdata, ack_error), keep their old cones. A
   patch module (``eco/eco1_read.v``), synthesized apart under its own
   budgets (``eco/eco1_read.sdc``), takes the old data nets, the address, the
   access start and the new counters, and drives the data pins in their
   place (``eco/eco1_read.map``). It passes the old data on except when
   0x022C or 0x026C is read.
4. Fill cells are removed. New cells start at the mean place of the cells
   they connect to. Global placement of the new cells alone, with every old
   cell fixed, spreads them, and they are legalized with every old cell
   locked.
5. Each new register takes the clock and reset nets of the nearest old
   register that synthesis drove from the same clock and reset, which hangs
   it on the nearest leaf of the existing tree that has fewer than 24 sinks.
   scan_en comes from the nearest leaf with fewer than 16. New registers are
   scan flops. Each goes into a core_clk chain after its nearest rising-edge
   flop, in a chain that stays at or below 1,100 flops.
6. The wires of every touched net are removed and those nets alone are
   routed again, with the antenna repair rounds of release 1.1.
7. The layout is extracted and timed at both corners. Where it misses the
   repair margins of release 1.1, the ECO's own cells and nets are repaired
   with every old cell and net marked untouchable, and the changes are
   legalized and routed again. The database is then refilled.

1.3  Bounds
~~~~~~~~~~~

The bounds below were derived before the first ECO run from the patch's
synthesized netlist (``build/eco1/synth/kariba_dlr.v``). The patched
synthesis holds 50,599 cells against 50,275, but an ECO replaces whole cones,
so the bounds follow the cone analysis of step 2, which found 1,716 new logic
cells and 68 new registers, reading 1,748 old nets.

====================  =======  ====================================================================
Figure                Bound    Derivation
====================  =======  ====================================================================
cells_moved           0        Every old cell is locked
cells_added           <= 1900  1,784 cone cells plus about 5% for antenna diodes
nets_rerouted         <= 4000  1,784 new nets, 1,748 old nets read, 66 released data nets, and at
                               most 4 clock, reset, scan_en and chain nets for each new register
====================  =======  ====================================================================

The cone is large because the read data register's cone is the whole read
multiplexer of 40 counters, and synthesis built it afresh.

The method of section 1.2 is the second plan. The first took the whole
fan-in cone of the read data and error registers from the new netlist, and
the bounds above were derived from it, before the first run of the stage.
They were kept, not derived again, when the plan changed (review row E1-23).
The adopted method needs 415 logic cells, 125 patch cells and 68 registers.

2  Trials
---------

The stage was run on the working tree while it was written. The runs that
decided something are listed below, with the stage's own figures (setup and
hold from its extraction at ss and ff, before sign-off's OCV).

===  ==============================================  ======================================================
Try  Stage                                           Outcome
===  ==============================================  ======================================================
1    Whole cones of ack_rdata and ack_error,         1,716 cone cells replaced 1,667 old ones. The new cells
     mean places, legalization only                  crowded the register block: global routing overflowed
                                                     by 2,217 and detailed routing stalled at 11,000 shorts.
                                                     Stopped.
2    As 1, with global placement of the new cells    Routed clean, but the raw cone missed setup by 8.7 ns
                                                     with 2,495 slew violations. The repair added 801 cells
                                                     and left -0.060 ns on the crossing path from req_addr.
                                                     Sign-off counted 2,473 cells added, 7,649 nets rerouted
                                                     and 1 cell moved, against bounds of 1,900 and 4,000.
3    Read data patch module built for area           Cells and nets within the bounds, but the patch put two
                                                     gates behind the old read multiplexer, and ack_rdata[31]
                                                     missed the 12.5 ns crossing bound by 0.53 ns.
4    Patch under eco1_read.sdc, legalization only    1,100 tracks of global routing overflow where the new
                                                     cells met, 5,500 shorts in detailed routing. Stopped.
5    As 4, with global placement                     697 cells added, 0 moved, setup +0.243 ns, hold
                                                     +0.143 ns, no DRC violation. Sign-off's equiv check and
                                                     the project's proof both failed on
                                                     g_detector[1].u_detector.u_gatherer.cnt_stall_pass.
6    Cones matched against the layout's netlist      The adopted stage, section 3.
===  ==============================================  ======================================================

The moved cell of try 2 was u_regs._12353_, shifted by one site. The old
cells were locked only during legalization, and the antenna repair's diode
placement later pushed it aside. The stage now keeps every old cell locked
until the database is refilled.

The failure of try 5 was a false match. The cone script had named the nets of
release 1.1's synthesized netlist by structure. In the layout, repair had
rebuffered the net _0849_ of the electron detector's gatherer with an
inverter (rebuffer1764) and turned the old inverter
g_detector[1].u_detector.u_gatherer._1144_ into the second inverter of the
pair, so its output carried _0849_ and no longer its complement. Its name was
kept, and the cone took its output for the inverted signal. A random
simulation of both cones (65,536 patterns, by a scratch script that is not
part of the project) differed in 4 patterns. The
script now reads the layout's own netlist, in which the inverter pair is
seen as a buffer, and the simulation and both proofs agree.

3  Whole run
------------

``make eco-signoff SIGNOFF_ARGS="--record -j 7" RUN=013`` was run in a
clean clone of commit a4aff34 with an empty HOME, from 10:42 to 12:09 UTC
(86 minutes 32 seconds). It rebuilt release 1.1, applied the ECO and ran the
sign-off command on ``signoff/kariba_dlr_eco1.toml`` beside the project
checks on the ECO's layout. It printed::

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
    FAIL  views-check (see build/eco1/checks/views-check.log)
    PASS  lef-check
    make eco-signoff: failed: views-check

Release 1.1's final DEF is rebuilt unchanged, and the ECO's final DEF equals
the one that the stage wrote on the working tree. The views-check failure was
a fault of the project's read-back script. It takes sign-off's report as its
reference only if the DEF that the report names is the views' layout, and it
took the last DEF among the report's inputs. The ECO's run reads two, its
own and the frozen start of release 1.1, so the check compared the views of
the ECO with release 1.1's DEF::

    FAIL  reference func               sign-off's DEF 8e835a824f5d, the views' b0ff557eac12
    PASS  setup func ss_100C_1v60      0.436950 ns read back, 0.436950 ns at sign-off (tolerance 0.002)

Every other item of the read-back passed. The script now accepts the
reference when any DEF that the run read is the views' layout (commit
5aa9050). On run 013's build it then passed (``VIEWS CHECK PASS``). The
whole run was repeated on that commit as run 014.

The ECO's LEF equals release 1.1's: ``diff build/views/kariba_dlr.lef
build/eco1/views/kariba_dlr.lef`` printed nothing (``LEF PASS``).

The picture below shows the ECO's cells of run 013 among the macros, with
every other standard cell left out (``make eco-picture``): the two counters
and the read patch in the register block below the north maps, and each
gatherer's event logic beside its ring. The repair's 98 buffers are not
drawn.

.. image:: ../doc/images/kariba_dlr_eco1.png
   :width: 480
   :alt: ECO 1 cells of run 013 among the macros

3.1  Frozen check and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check against release 1.1's final DEF gave::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 68 changes

The ECO's figures against its goals are given below. Sign-off counts no fill
cell in cells_added, and the stage counts the same 710.

=============  ======  =======  ============================================
Figure         Run     Goal     Parts
=============  ======  =======  ============================================
cells_added    710     <= 1900  415 cone cells, 129 patch cells, 68 flops,
                                98 repair buffers (113 new or resized)
cells_removed  0
cells_resized  0
cells_moved    0       0
nets_rerouted  1,612   <= 4000  918 touched by the ECO, the rest by the
                                repair and by the router
=============  ======  =======  ============================================

3.2  Before and after
~~~~~~~~~~~~~~~~~~~~~

The table below compares run 012 (release 1.1) with run 013 (release 1.1
with ECO 1). Slack is sign-off's, in ns, with extracted parasitics and 5%
OCV.

======================================  ==========================  ==========================
Figure                                  Run 012                     Run 013
======================================  ==========================  ==========================
Setup, func, ss / tt / ff               +0.436 / +1.637 / +1.739    +0.437 / +1.637 / +1.739
Hold, func, ss / tt / ff                +0.523 / +0.240 / +0.108    +0.523 / +0.218 / +0.104
Setup, shift, ss / tt / ff              +1.313 / +5.313 / +5.672    +0.701 / +5.297 / +5.662
Hold, shift, ss / tt / ff               +0.584 / +0.240 / +0.108    +0.583 / +0.218 / +0.104
core_clk insertion / skew, ss           3.257 / 0.477 ns            3.257 / 0.474 ns
core_clk insertion / skew, ff           1.191 / 0.170 ns            1.191 / 0.170 ns
Clock-pin slew, worst                   119.41 ps                   138.87 ps
Lane figures (doc/lane_capture*.rst)    see run 012                 equal within 1 ps
Latency, last beat to ring write        97.542 ns                   105.681 ns
bench_mcp_rate_khz                      4464                        4489
bench_mcp_rate_worst_khz                1662                        1662
Registers                               16,894                      16,962
Power                                   139.7 mW                    140.1 mW
Static IR drop, VPWR                    0.446%                      0.447%
DRC, LVS                                0, clean                    0, clean
Mutants, all / control                  29/30, 17/20                29/30, 17/20
Coverage, lines / branches              99.2% / 96.4%               99.2% / 96.4%
======================================  ==========================  ==========================

The worst func setup path is release 1.1's and did not move. The shift
mode's worst setup is now the crossing path from u_ahb.req_addr[10] to
u_regs.ack_rdata[30] under its 12.5 ns bound, which the read patch
lengthened (+0.701 ns at ss). In the stage's own timing at ss that path had
+1.024 ns in release 1.1 and +0.241 ns after the ECO. The worst clock-pin
slew is on a leaf that took new flops up to its 24 sinks. New flops are at
most 66 um from the register whose clock leaf they took, and at most 482 um
from the scan flop whose scan_en leaf they took, since the scan_en leaves
near the register block were full.

The latency rose because the bench changed, not the RTL. The patched bench
reads twelve counters per detector, which moves the start of the workload's
traffic against the lane clocks, and its worst word waited 8.15 cycles
against 7.50. The patched RTL under release 1.1's bench gives release 1.1's
93.745 ns in simulation. The same shift explains bench_mcp_rate_khz.

The scan chains of release 1.2 are those of release 1.1 with the new flops
inserted: chain 9 holds 1,051 flops, chain 10 1,095, chains 12 and 17 1,041
each, and the others are unchanged (301 per lane chain, 94 on hclk, 1,039 to
1,040 per core chain).

3.3  Tests of the patch
~~~~~~~~~~~~~~~~~~~~~~~

The new test was run on release 1.1's RTL and on the patched copy, with the
patched bench (``make sim TEST=stallcount`` with the copy's bench files and
either RTL)::

    release 1.1:  test stallcount: 909 checks, 86 failed   BENCH FAIL
                  7753700 ERROR read 022c answered 1
    patched:      test stallcount: 909 checks, 0 failed    BENCH PASS

The gatherer's unit bench (``make unit UNIT=gather_tb`` on the copy) passes
its tests 8 and 9, which count STALL_PASS pulses, including gathers aborted
at once. A mutant that counts only gathers that are not aborted at once
passes the top-level bench and fails the unit bench. Sign-off drew no mutant
in the new logic, so the configuration plants one as a fault (every gather
counted, ``tests/faults/eco1_every_gather.patch``), which the bench caught
(``PASS faults 1 of 1``).

3.4  Not checked
~~~~~~~~~~~~~~~~

The clear of STALL_PASS in the cycle of an increment, and its 16-bit carry
and wrap, are not reached by a test at the ports, as for the other eleven
counters. The top-level bench does not provoke a gather aborted at once, which
only the unit bench covers.

The patch of this run left the register block's unit bench (``ahb_tb``)
expecting 0x022C to be refused, and that bench failed on the patched copy.
The record of run 015 gives the miss, the changed patch and the unit tests
of STALL_PASS that it adds (the clear in the cycle of an increment and the
carry among them).
