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
