.. -----------------------------------------------------------------------------
.. README.rst : table of runs
.. -----------------------------------------------------------------------------

Runs
====

Each run that decided something has a record in this folder. The table below
lists every run with the stage it reached and its main figures (setup at
ss_100C_1v60, hold at ff_n40C_1v95, in ns).

===  ===========================  =========  =======  ======  =======  ========  =========  ==================
Run  What                         Stage      WNS      TNS     Hold     Overflow  DRC        Cells
===  ===========================  =========  =======  ======  =======  ========  =========  ==================
001  first synthesis, D = 8/7/6   synthesis  -1.69*   --      --       --        --         53,392 (D = 8)
002  placement, D = 6             placement  +0.17    0.00    --       --        --         46,605
003  first route and GDS, D = 8   route      -0.18    -1.17   +0.09    0         40         53,392
004  mutant check, 12 bench runs  bench      --       --      --       --        --         26 of 30 caught
005  clock trees, route and ECO   ECO        +0.23    0.00    +0.11    0         0          46,859
006  first whole sign-off run     sign-off   +0.301   0.00    +0.091   0         9 (npc.2)  46,859
007  RTL changes after freeze     placement  +0.23†   0.00†   --       --        --         50,313
008  clock closure, fixed L       ECO        +0.650   0.00    +0.110   0         0          46,859
009  views and lane report, 006   views      +0.301   --      --       --        --         46,859
010  whole sign-off and release   sign-off   +0.436   0.00    +0.108   0         0          50,275
011  whole sign-off, PASS         sign-off   +0.436   0.00    +0.108   0         0          50,275
012  whole sign-off, release 1.1  sign-off   +0.436   0.00    +0.108   0         0          50,275
013  ECO 1 on release 1.1         sign-off   +0.437   0.00    +0.104   0         0          +710 (ECO)
014  whole ECO run, release 1.2   sign-off   +0.437   0.00    +0.104   0         0          +710 (ECO)
015  ECO unit benches, whole run  sign-off   +0.437   0.00    +0.104   0         0          +710 (ECO)
016  release 1.2 rebuilt, power   route      +0.48    0.00    +0.11    1         0          50,599
017  merger unit bench            bench      --       --      --       --        --         --
018  clock gate trials A and B    route      +0.64    0.00    +0.10    3         0          50,612
019  whole run, stopped           sign-off   +0.64    0.00    +0.10    3         0          50,612
020  whole sign-off, release 2.0  sign-off   +0.665   0.00    +0.102   1         0          50,612
021  whole sign-off, PASS         sign-off   +0.665   0.00    +0.102   1         0          50,612
022  spare cell trials 1 to 6     ECO        +0.45‡   0.00‡   +0.09‡   1         0          50,612 + 1,650
023  whole sign-off, release 2.1  sign-off   +0.549   0.00    +0.112   1         0          50,612 + 1,650
024  metal-only fix, tries 1-3    ECO        +0.45‡   0.00‡   +0.09‡   --        0          + 63 spares used
025  whole sign-off, release 2.2  sign-off   +0.549   0.00    +0.081   --        0          + 63 spares used
026  SRAM margin, 2.2 at 10 ns    timing     +1.569§  0.00§   +0.762§  --        --         + 63 spares used
027  paths at 10 ns, 2.2 / RTL    placement  -1.876   -210.9  --       --        --         52,079
028  layout trials 1 to 5, 10 ns  ECO        +0.095   0.00    +0.111   0         0          52,079 + 1,716
029  whole sign-off, release 3.0  sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716
030  release run of ebb7b27       sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716
031  release 3.0, new machine     sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716
032  address enable delay ECO     sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716 + 7
034  whole sign-off, release 3.0  sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716 + 7
035  release run of b0d64c5       sign-off   +0.064   0.00    +0.102   --        0          52,332 + 1,716 + 7
036  3.1 repairs, whole run       sign-off   +0.225   0.00    +0.104   --        0          53,877 + 1,716 + 9
037  release 3.1, whole run       sign-off   +0.274   0.00    +0.108   --        0          53,877 + 1,716 + 9
038  release run of 75161e3       sign-off   +0.274   0.00    +0.108   --        0          53,877 + 1,716 + 9
039  start-mark list trials       ECO        +0.059   0.00    +0.109   0         0          61,070 + 1,716
040  whole run of 9083f4e         sign-off   --       --      --       0         0          61,070 + 1,716
041  whole run of e403a8a         route      --       --      --       1         --         60,916 + 1,716
042  whole sign-off, release 3.2  sign-off   +0.179   0.00    +0.104   0         0          60,916 + 1,716 + 7
043  release run of 31e998b       sign-off   +0.179   0.00    +0.104   0         0          60,916 + 1,716 + 7
044  start table, RTL and stop    ECO        --       --      --       0         0          55,566 + 1,716 + 7
045  release run of 2fd4c77       sign-off   +0.238   0.00    +0.100   0         0          55,566 + 1,716 + 7
046  whole sign-off, release 3.3  sign-off   +0.238   0.00    +0.100   0         0          55,566 + 1,716 + 7
047  release run of 00acfc0       sign-off   +0.238   0.00    +0.100   0         0          55,566 + 1,716 + 7
048  reset cut test, whole run    sign-off   +0.238   0.00    +0.100   0         0          55,566 + 1,716 + 7
049  whole sign-off, release 3.4  sign-off   +0.085   0.00    +0.104   0         0          55,297 + 1,716 + 7
050  release run of 9075256       sign-off   +0.085   0.00    +0.104   0         0          55,297 + 1,716 + 7
051  whole run, spare report      sign-off   +0.061   0.00    +0.101   0         0          58,492 + 1,716 + 6
052  whole sign-off, release 3.5  sign-off   +0.061   0.00    +0.101   0         0          58,492 + 1,716 + 6
053  release run of 23b66cc       sign-off   +0.061   0.00    +0.101   0         0          58,492 + 1,716 + 6
===  ===========================  =========  =======  ======  =======  ========  =========  ==================

\* synthesis's own layout estimate, not a placed figure.

§ macro paths only, at ss_100C_1v60 with the macros' slow-corner factor
(specification, section 6.1). The hold figure is at ss, not ff.

† placement of the RTL at commit 0ed41c4, before the review fixes of run 007.

‡ the layout's own timing report of try 6 at the ECO stage, not sign-off's.
The cell count is the synthesis of the final RTL of the run.
