.. -----------------------------------------------------------------------------
.. 031_address_margin.rst : address margin check and its ECO fix
.. -----------------------------------------------------------------------------

Runs 031 and 032: map address margin
====================================

Design review finding T-8 left the margin of each layer's address register
over map_look and we0 at a map access's accept edge to no check. A check
that times it with on-chip variation (``make addr-margin``, specification,
section 12.1) found it negative on release 3.0's signed layout. This record
gives the rerun of release 3.0 on a new build machine, the check's finding,
the ECO stage's fix and the first whole run with it.

1  Run 031: release 3.0 on a new machine
----------------------------------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=031 THREADS=8`` ran from a
clean clone of commit fcecc07 with an empty HOME, on a build machine with a
new operating system and the same tool versions (``tools/README.rst``),
from 15:46:29 to 16:54:41 UTC (68 minutes). The final DEF had run 029's
sha256 (prefix f1495571f80c), every figure of the sign-off report equalled
run 029's, and the run ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

2  Margin of release 3.0's layout
---------------------------------

The committed check (commit 448cb10) on run 031's final DEF and sign-off
parasitics fails in every layer at both corners, each time at an address
enable pin (DE). The worst pair of each layer is listed below.

==============  ==========  ==========  ============================
Layer           ss (ns)     ff (ns)     Worst pair
==============  ==========  ==========  ============================
det0 layer0     -0.117      -0.022      we0 against addr0[0] DE
det0 layer1     -0.098      -0.023      we0 against addr0[0] DE
det0 layer2     -0.164      -0.048      we0 against addr0[1] DE
det1 layer0     -0.117      -0.038      we0 against addr0[0] DE
det1 layer1     -0.182      -0.072      we0 against addr0[7] DE
det1 layer2     -0.626      -0.208      we0 against addr0[0] DE
==============  ==========  ==========  ============================

The terms of the worst layer at ss show the cause. Its data delays from
map_req are nearly equal (2.429 ns to we0, 2.413 ns to DE), but addr0's clock
arrives late through the engine gate (3.209 ns against we0's 2.705 ns, on
trees that share only the port), and the DE pin's setup-to-hold window is
0.321 ns::

    Layer         Margin  d_look  d_enab  C_look  C_enab    CRPR su_look su_enab  window  uncert
    det1 layer2   -0.626   2.429   2.413   2.705   3.209   0.000   0.665   0.930   0.321   0.050

The first form of the check (commit e58d71a), which took the enable's setup
time as its sampling point and counted no uncertainty, gave -0.254 ns at ss
and -0.158 ns at ff in this layer, and passed the other layers at ss. The
review of the check (design review, section 7) asked for the window and the
hold uncertainty. Finding T-8 had given +0.78 to +0.97 ns at ss on trial 4,
which could not be reproduced.

3  The fix and its trial
------------------------

The ECO stage puts one dlygate4sd3_1 ahead of each group of DE pins that
share a net (commit 142a26b). In the layer units the enable of addr0 has
more than 4 ns of setup slack at ss, so about 1.4 ns of delay at ss (0.4 ns
at ff) costs nothing. One layer's enable had been split by repair into
groups of 5 and 3, so the stage inserted seven cells::

    eco: map address enable delay addr_enable_delay_0_0_027882, 8 enable pins, at 1425.7 1941.1 um
    eco: map address enable delay addr_enable_delay_1_1_427886, 4 enable pins, at 2052.9 1868.6 um
    eco: map address enable delay addr_enable_delay_1_1_527887, 4 enable pins, at 2042.9 1855.0 um
    eco: map address enable delay addr_enable_delay_1_2_627888, 8 enable pins, at 2028.8 1563.7 um

The stage's worst setup and hold, +0.06 and +0.11 ns, did not change, and
the router left no violation. The trial build of the whole flow took 2
minutes 35 seconds and wrote the final DEF with sha256 prefix 9a7cca936595.
The check's planted faults, each on that layout and sign-off's parasitics
of run 032, failed as they should:

=========================================  ==========================================
Input                                      Result
=========================================  ==========================================
ADDR_MARGIN_PLANT=1.5 (late net delay      FAIL, det0 layer0 -0.217 ns at ss,
into det0 layer0's map_look D)             -1.143 ns at ff
SPEF without the net of                    FAIL, no parasitics on
addr_enable_delay_1_2 (both corners)       addr_enable_delay_1_2_627888/X, 5 of 6
                                           layers timed
Release 3.0's earlier layout (section 2)   FAIL, 6 of 6 layers at each corner
=========================================  ==========================================

4  Run 032: whole run with the fix
----------------------------------

``make signoff SIGNOFF_ARGS="--record -j 4" RUN=032 THREADS=8`` ran from a
clean clone of commit c51f39d with an empty HOME, from 16:09:07 to 17:18:52
UTC (70 minutes, beside run 031 for most of it). It rebuilt the final DEF
of the trial (prefix 9a7cca936595) and ended::

    SIGNOFF PASS kariba_dlr: 31 passed; not applicable: rebuilt, levels, record
    make signoff: every check passed

Its setup and hold slack, power, bench and area figures equal run 029's
within the report's rounding (cell area 9.6588e5 against 9.658e5 um2). Its
``addr-margin`` check was the first form, which passed with +0.563 ns at ss
and +0.198 ns at ff, both at det1 layer2's engine gate copy. The committed
check gives +0.453 ns and +0.132 ns on the same layout and parasitics (run
034 gives the whole run with it).

5  Not run
----------

No simulation with back-annotated delays was run around the accept edge,
and the metastability of map_look and we0 was not analysed. tt and the
other library corners were not timed on matching parasitics.
