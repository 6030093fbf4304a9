============================================
Top Scan Ports, Crossing Hold and Exceptions
============================================

1 Runs
======

Runs ``top-route-1`` to ``top-route-4`` took the engine top from its
floorplan through placement, scan stitching, the clock tree, routing and
GDS (``make place-top FROM=floorplan`` then ``make route-top``). Each run
changed only the top's constraints (``constraints/pfe_top.sdc``). The slice
was the routed ``slice-route-11`` throughout, read through its abstract and
timing views.

2 Scan Port Budgets
===================

The specification gives the scan ports a budget of 2.0 ns against ``clk``.
The slice views of ``slice-route-11`` carry the timing of the slice's scan
pins, so the top's scan paths were timed in every mode for the first time.
Placement of ``top-route-1`` read::

    scan_out[4] (output)     -922.00  782.43  -1704.43 (VIOLATED)
    u_slice3/scan_in[2]       929.90 2194.84  -1264.94 (VIOLATED)

The 2.0 ns budgets cannot fit the 1111 ps period. The chains shift only in
the shift mode, at 10 ns. In the functional, capture and BIST modes
``scan_en`` is held low, so every scan flop takes D and not SI, and the
tester strobes no ``scan_out``. Setup from ``scan_in`` and to ``scan_out`` is
therefore false in every mode but shift, and their hold stays timed. The run
was stopped in detailed routing.

3 Crossing Hold in Shift
========================

The sign-off's timing checks on ``top-route-2`` failed hold in the shift mode
only::

    fail hold/shift/SS: -0.078621 ns (at least 0),
         u_ring.quiet_ready$_SDFFE_PP0P_/QN to
         u_crossing.u_quiet_ready_sync.stage1$_DFF_P_/D;
         18 of 5873 endpoints miss

In shift the tester drives ``clk`` and ``ring_clk`` together, so the
crossings between them are timed as synchronous paths. The ring tree has
165 ps of latency and the core tree about 275 ps, and layout had left these
paths without hold repair, because the layout constraints cut their hold as
the functional modes do.

``top-route-3`` kept the crossings' hold in layout. The functional periods
of 1111 ps and 5 ns have no common edge in reach of the timer (STA-1010),
and the flow's hold slack read -30,972 ps. ``top-route-4`` holds the
crossings in layout with ``set_min_delay 0`` in each direction instead,
which times them as in shift, with both clocks rising together.

4 Exception Comments
====================

The exceptions check of ``top-route-2`` failed on three exceptions of a
block whose comment stood above its ``if``. Every exception now has a
comment of its own directly above it.

5 Results
=========

The table compares the runs. Figures marked s are the sign-off tool's
(setup at SS, hold at FF or the worst corner), the others the flow's own.

=====================  =============  =============  ============  ============
Figure                 top-route-1    top-route-2    top-route-3   top-route-4
=====================  =============  =============  ============  ============
Stage reached          detail route   GDS            GDS           GDS
Setup WNS (ps)         -1,704.4       +99.8 s        +83.3         +85.2 s
Hold WNS (ps)          +44.7          -78.6 s        -30,972       +8.7 s
Hold buffers (CTS+GR)  --             --             182 + 141     221 + 260
Routing violations     --             0              0             0
=====================  =============  =============  ============  ============

The worst setup path of ``top-route-4`` is the reset gating path from
``rst_n`` through ``u_slice3`` to ``wb_valid[3]``.
