.. -----------------------------------------------------------------------------
.. 024_eco2_tries.rst : tries of the metal-only fix of release 2.2
.. -----------------------------------------------------------------------------

Run 024: tries of the metal-only fix
=====================================

Release 2.2 fixes release 2.1's first known limitation, a map write that
core_rst_n cut off after the map took it being answered ERROR, with the
spare cells of release 2.1 (specification, sections 7 and 9.6). Each try
below changed the RTL and the table of the fix, was routed by the fix stage
on release 2.1's database, rebuilt from commit 85f3e21 with its final DEF at
sha256 3307168539dc, and was then reviewed (design review, section 5). The
figures are the fix stage's own timing on its extraction, and they are not
sign-off's.

1  Tries
--------

Try 1 rewired the D inputs of the slave's three state registers through
muxes in groups g34_39 and g34_44, and gathered the six layers' we0 by OR2,
NOR2 and buffers. The first route had two antenna nets, which two of the
groups' diodes cured, and a setup path of -1.978 ns from the record to its
synchronizer, which the constraints then bounded as a crossing. Using each
west group's single OR2 and BUF_8 put the nearest unused ones 1,225 and
1,212 um from a cell at the north-west edge, over the plan's 1,200 um, so
the strobes were gathered by NOR2, inverters and BUF_2 relays instead. The
slave's old next-state nets are driven by NOR3, NOR3B and A22O gates 100 to
200 um from either group, and their slews reached 1.07 to 1.37 ns against
the 0.75 ns limit, with no spare near enough to buffer them. Review A found
a race at the write edge (R-1): the macro and the record sampled we0, which
the reset cleared at any time, through delays that differ by 0.7 to 2.8 ns
at ss.

Try 2 left the state machine as release 2.1 built it and took over the two
port buffers with answer logic in the groups (section 7). It read state[1],
state[2] and held at their existing buffers. Rerouting whole every net that
had gained a pin left net1988 with a met2 antenna violation, so the stage
now routes again only the nets that lost a pin, and repairs antennas by
layer jumps alone: 4 nets were repaired in one round, and no diode was
needed. Two BUF_2 legs of the strobes, of about 465 um, had 0.76 and
0.81 ns of slew and took each group's BUF_8. Review B found R-1's race still
there (B-1).

Try 3 put each detector's map access stages on a synchronized map port
reset, so they change on clock edges alone, and took each layer's strobe as
we0 and map_look together. The first form left map_read and map_ack on the
direct reset, so a waiting access could be taken twice during the reset
(B-2, C-2), and map_look and we0 could take a late map_req differently
(C-1). The final form moved all four stages and gathered the strobes by an
AOI22 beside each pair of layers and a NAND2 beside the third. Gathering the
electron strobes in g42_27 and g42_39 gave the map_look nets of those layers
slews of 0.75 to 1.09 ns, so they are gathered beside their map_look
registers in g42_33 and g39_39. The removal check of ion layer 1's map_look
was -0.013 ns at ff until an inverter pair and a buffer followed the ion
detector's reset synchronizer. Using both BUF_2 of g15_37 put the nearest
unused BUF_2 1,206 um from the north-west edge, so we0 of ion layer 1 drives
its relay directly.

The table gives the last route of each try.

================================  ==========  ==========  ===========  ===========  ===========
Figure                            Try 1       Try 2       Try 3 first  Try 3 final  Release 2.1
================================  ==========  ==========  ===========  ===========  ===========
Spares used                       40          46          62           63           --
Nets routed again whole           32          16          24           24           --
Antenna nets after routing        2 (diodes)  4 (jumps)   4 (jumps)    3 (jumps)    --
DRC markers                       0           0           0            0            0
Worst setup, ns                   +0.45       +0.45       +0.45        +0.45        +0.45
Worst hold or removal, ns         +0.09       +0.086      +0.063       +0.087       +0.12
Nets over the slew limit          5           0           0            0            0
================================  ==========  ==========  ===========  ===========  ===========

Try 1's worst setup was -1.978 ns until the constraints bounded the record's
crossing, and its hold held only with a buffer after the record's reset
synchronizer (+0.015 ns without it).

2  Equivalence
--------------

The job that proves a netlist against the RTL with free registers ended
without an answer (exit 2) on the patched netlist, as it did on every final
netlist since run 008, because of the clock tree's copies of clock gates. It
also ended with exit 2 with the copies merged back, and with release 2.1's
synthesis stages as hints. The proof of release 2.2 therefore goes through
the synthesized netlist of the fixed RTL: that netlist against the RTL (20
s), then the final netlist against it register by register (25 s), with the
used spare flops named as their registers and the unused spares dropped.
Both ended EQUIVALENT on try 2. With one NAND2 of the answer changed to a
NOR2 in the final netlist, the second step ended with exit 2.

3  Sign-off checks on the tries
-------------------------------

On try 2, sign-off's frozen check passed 7 of 7 items with 0 cells added,
removed, resized or moved and 84 nets rerouted, and its structure, equiv,
rtl and crossings checks passed, the record's crossing found through its
output net u_regs.map_toggle. With met1 to met4 and their vias named as
frozen layers, as the request for the fix put them, the check failed on
every one of them, because it holds the layers that it names unchanged. The
configuration names via4 and met5 instead. With li1 and mcon named, it
failed on 54 contacts at the used spares' pins, because the kit's cell pins
are on li1 and a spare's output has no contact until a fix uses it.

4  Not run
----------

No simulation with back-annotated delays and no pattern generation were
run. The tries were timed by the fix stage in functional mode alone, and
sign-off timed the final layout in both modes (run 025).
