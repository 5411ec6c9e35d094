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
