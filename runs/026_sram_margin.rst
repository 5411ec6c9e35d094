.. -----------------------------------------------------------------------------
.. 026_sram_margin.rst : SRAM macro paths at the slow corner, release 2.2
.. -----------------------------------------------------------------------------

Run 026: SRAM macro margin at the slow corner
=============================================

The SRAM macros have a typical view only, and the constraints give their
arcs a 10% derate. For the 100 MHz grade a slow-corner factor was derived
for them, and a new check, ``make sram-margin``, times every path into and
out of the macros at ss_100C_1v60 with it. This run derived the factor and
tried the check on release 2.2's routed layout at 10 ns.

1  Factor
---------

``python3 scripts/sram_factor.py`` compared the kit's seven views of the
related macro sram_1rw1r_32_256_8_sky130 and the kit's cells at
ss_100C_1v60 and tt_025C_1v80. Both temperature views of the macro were left
out as not credible (13.2 times the typical read access at 100 C, 0.765
times at 0 C, against 1.008 for the cells from 25 C to 100 C), and the views
hold the same setup and hold times at every corner. The script ended::

    Read access, macro views (process x voltage x temperature): 1.247
    Read access, standard cells (ss_100C_1v60 / tt_025C_1v80): 1.741
    Read access factor: 1.75, late derate with the cells' 1.05: 1.84
    Setup factor: 2.4
    Hold factor: 1.0 (a scaled hold is more negative, so the typical one is kept)

The check therefore sets a late cell derate of 1.84 on the macros in place
of the constraints' 1.10, and a late check derate of 2.4 on their setup
times. The derivation is in the specification, section 6.1.

2  Release 2.2 at 10 ns
-----------------------

The inputs were the final DEF (sha256 prefix e4fa64da3952) and the
ss_100C_1v60 SPEF that a sign-off run of release 2.2 exported, and the
committed functional constraints at 10 ns. Release 2.2's layout names the
map write record's first stage spare_g34_44_sdfrtp_0, which the committed
constraints do not match (see section 3), so a copy in the build folder
named that flop's D pin instead of ``*u_toggle_sync.stage1*/D``. The run
took 44 s on 8 threads::

    make sram-margin SRAM_MARGIN_DB=.../final.def SRAM_MARGIN_SPEF=.../ss_100C_1v60.spef \
        SRAM_MARGIN_SDC=build/record22/func_r22.sdc

It timed 852 of the 956 macro data pins in 72 groups and ended::

    PASS  timed                        0 pin checks without a constrained path
    PASS  macro setup                  worst 1.569 ns at g_detector[1].u_detector.u_ring.u_macro/dout1[7], 0 failing paths
    PASS  macro hold                   worst 0.762 ns at g_detector[1].u_detector.u_ring.u_macro/addr1[8], 0 failing paths
    SRAM MARGIN PASS

The other 104 pins have no path: every wmask0 pin and two din0 bits of each
ring are tied, and each ring's dout0 (the write port) and two of its dout1
bits are left open. The worst slack of each kind of pin over the six maps
and over the two rings is listed below, with the constraints' derate of 1.10
(``SRAM_READ_FACTOR=1.10 SRAM_SETUP_FACTOR=1.0``) and with the factor. Hold
does not change between the two. No path fails in either.

=====  =====  ==============  ==============  ==========
Macro  Pins   Setup at 1.10   Setup, factor   Hold
=====  =====  ==============  ==============  ==========
Maps   addr0  5.904           5.760           1.136
Maps   addr1  5.712           5.568           1.381
Maps   csb0   6.437           6.293           1.354
Maps   csb1   6.063           5.919           1.640
Maps   web0   6.839           6.695           1.376
Maps   din0   4.679           4.534           1.432
Maps   dout0  2.458           2.198           4.678
Maps   dout1  3.144           2.874           4.195
Rings  addr0  6.811           6.666           0.935
Rings  addr1  7.381           7.237           0.762
Rings  csb0   5.965           5.821           1.569
Rings  csb1   7.010           6.866           1.043
Rings  web0   5.965           5.821           1.568
Rings  din0   6.855           6.711           0.980
Rings  dout1  1.869           1.569           5.272
=====  =====  ==============  ==============  ==========

Every input loses 0.144 ns, its 0.103 ns setup time scaled by 2.4. The
read data, which the macros launch on the falling clock edge, loses 0.26 to
0.30 ns. The worst path runs from the electron ring's dout1[7] (0.746 ns of
read access with the factor) through four cells into the gatherer's
read_time[7] register. It would reach zero slack at a read factor of about
5.7. The macros do not limit the 10 ns grade on this layout. The same
layout read as sign-off's openroad database (final.odb) gave the same
figures.

3  Planted failures
-------------------

The check was run on four bad inputs and failed on each, with exit status 2
from make. The result lines are listed below.

==============  ===========================================================
Input           Result
==============  ===========================================================
Planted delay   ``SRAM_MARGIN_PLANT=7.0``, a net delay of 7 ns into map0u's
                addr1[0]: ``FAIL  macro setup  worst -1.334 ns at``
                ``...u_map.u_macro/addr1[0], 1 failing paths``
Constraints     The committed constraints on release 2.2's layout:
                ``FAIL  read constraints  [WARNING STA-0363] pin``
                ``'*u_toggle_sync.stage1*/D' not found.``
Missing SPEF    ``FAIL  input parasitics  ... cannot be read``
Cut SPEF        The SPEF cut off after 30 MB: ``FAIL  read parasitics``
                ``[ERROR STA-1670] ... line 987337, syntax error``
==============  ===========================================================

The planted delay is kept in the Makefile as ``SRAM_MARGIN_PLANT``. The
second row is expected. Release 2.2's layout names that stage after a spare
flop, and the committed constraints name it without -quiet, so they fit
only a layout built from the current RTL.

4  Not checked
--------------

The factor rests on a related macro's views and on the cells, not on a
characterization of the project's macros, so every figure here is an
estimate. The check does not time the minimum period and pulse width of
the macro clock pins, which at the read factor reach 3.60 ns and 1.80 ns
on the rings against 10 ns and 5 ns (specification, section 6.1). It is not part of ``make signoff``,
and its default SPEF is the one that sign-off writes, so it can run only
after a sign-off run. Release 2.2's layout has 1,739 drivers without
parasitics (spare cell outputs, tie cells, antenna loads and the htrans[0]
port). None of them drives a macro pin, which the check verifies.
