==========================================
Slice Clock Tree and Register File Clocks
==========================================

1 Runs
======

Runs ``slice-route-7`` and ``slice-route-8`` built the slice's clock tree
and were read by the sign-off tool's timing checks (``signoff run
signoff/pfe_slice.toml --only slack,electrical,clocks,sdc,constrained,exceptions``).
``slice-route-8`` was rebuilt from the clock tree (``FROM=cts``).

2 Tree
======

The tree is built with LVT buffers (BUFx4, BUFx8, BUFx12f at the root), with
``-max_skew 30`` and ``-max_slew 60``, and clock wires estimated on M5. The
register files' clock pins are taken off the clock net before the build,
because the builder would give them a tree of their own, and are put back
after it. The builder reported the tree below for ``slice-route-8``::

    Clock net "clk" has 4307 sinks
    Latency 160.5 - 179.9 ps, skew 19.4 ps, largest slew at a register 59.6 ps

3 Failure
=========

In ``slice-route-7`` each register file's two clock pins were hung on the
leaf net nearest to them. The sign-off's clock check failed::

    fail slew/func/TT: 162.31 ps (at most 60), u_retire.r3_word[2]$_DFF_P_/CLK;
         126 of 4307 pins over

The leaves that took the files had the worst slews at the typical corner.

==================  =====  ==========  =========
Leaf net            Loads  File pins   Slew (ps)
==================  =====  ==========  =========
clknet_leaf_47_clk  57     4           163.1
clknet_leaf_48_clk  41     2           98.2
clknet_leaf_41_clk  39     2           95.5
clknet_leaf_29_clk  54     0           41.9
==================  =====  ==========  =========

Each file clock pin is 25 fF, against about 0.6 fF for a flop, and the files
lie up to 19 um from the leaf buffer. Four such pins on one BUFx8 leaf tripled
its slew.

4 Fix
=====

Each register file now gets a buffer of its own, of the leaf buffer's size,
1.5 um outside its pin edge, driven from the net that feeds the nearest leaf
(``flow/post_cts.tcl``). The file is then one buffer below the same branch
point as the registers around it.

5 Results
=========

The table gives the sign-off tool's timing figures for both runs (setup at
SS, hold at FF, extracted parasitics, 5% derates).

=====================  =============  =============
Figure                 slice-route-7  slice-route-8
=====================  =============  =============
Setup WNS (ps)         +38.4          +40.8
Hold WNS (ps)          +10.0          +9.4
Worst clock slew, TT   162.3 ps       under 60 ps
Clock pins over 60 ps  126            0
Port register skew     --             8.2 ps (SS)
Hold buffers           970            721
Cells with taps        24,347         24,041
Routing violations     0              0
Utilization            51.1%          50.8%
=====================  =============  =============

All six timing checks pass on ``slice-route-8``.
