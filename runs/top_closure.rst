==================
Top Closure Runs
==================

1 Runs
======

This record follows ``top_signoff.rst``. ``top-route-15`` had failed the
sign-off's ``drc`` and ``record`` checks, and the project's flat timing in
the shift and capture modes. Two layouts came after it, each rebuilt from
the floorplan or the placement with ``make place-top`` and
``make route-top`` (eight and six threads):

* ``top-route-16`` moves the two memories off the M7 straps' rows (section 2).
* ``top-route-17`` changes the scan chain order (section 3).

The sign-off command read them in these runs, each with an ``--out`` of its
own unless it was the whole run:

========================  ==============  =================================================
Run                       Layout          Checks
========================  ==============  =================================================
``pfe_top.drc-seed2``     top-route-15    ``--only drc --seed 2``: another draw of windows
``pfe_top.layout16``      top-route-16    every layout and timing check, no ``drc``
``pfe_top.timing17``      top-route-17    crossings and the timing checks
``pfe_top.drc17``         top-route-17    ``--only drc``, the default draw
``pfe_top.drc17-seed2``   top-route-17    ``--only drc --seed 2 -j 3``
``pfe_top.drc17-seed3``   top-route-17    ``--only drc --seed 3 -j 12``
``pfe_top`` (whole)       top-route-17    every check, with ``--record``
========================  ==============  =================================================

2 DRC
=====

The whole run of ``top-route-15`` found 180 markers of M5.W.3 ("M5
horizontal width may not be an even integer multiple of its minimum
width"), and a second draw of windows (``--seed 2``) found 78 more at the
same place and no other rule. Each marker is the edge of an M5 pad 336 nm
wide, from x = 248.879 to 249.215 um, at y = 66.7 to 114.8 um. The DEF
showed the cause: the rows stop 1.0 um west of the record buffer
(``MACRO_ROWS_HALO_X``), at x = 249.26 um, under the VSS M7 strap centred
at 249.10 um, and the grid's 90 stacked vias from the M2 rails to that strap
were cut to the rails' overlap: five cuts in place of seven
(``VIA45_1_5_78_78``, ``VIA23_1_6_78_78``), with a pad of exactly seven
minimum widths. No other cut stack stood in the layout.

``flow/pfe_top/grid.tcl`` now holds the M7 strap geometry, which
``pdn.tcl`` and ``macros.tcl`` share, and the macro placement moves the
record buffer and the fence-order table a site at a time until every row end
beside them is 0.1 um clear of a strap. On ``top-route-16`` the record
buffer stands 0.27 um further east and the record builder's gap is
17.334 um in place of 17.28 um, and the DEF holds the full stacks alone.
``pfe_top.drc17`` read ``top-route-17`` with the default draw and found no
rule beyond a stock block's; ``pfe_top.drc17-seed2`` (30 minutes at three
cores) and ``pfe_top.drc17-seed3`` (10 minutes at twelve) passed on two more
draws. The draws overlap, since each favours the windows with most wires,
and the rest of the 558 windows were not read.

``top_signoff.rst`` lists six more rules seen on ``top-route-13``
(GCUT.AUX.1, M4.W.5, M4.S.2, V1.M2.EN.2, M2.A.1, M5.W.5). That list was read
from the deck's own marker files of a run stopped before its end, and those
files also hold markers that the sign-off does not count: markers outside
the window that was checked, and markers inside the memories' pin shapes.
The same rules stand in the marker files of ``pfe_top.drc-seed2``, which the
command judged with M5.W.3 alone. One was traced: a GCUT.AUX.1 marker at
(49.46, 1.19) um is the right-hand gate cut of a DECAPx6 whose gate lay
just beyond the window's 0.6 um margin and was left out of the window's
layout.

3 Scan Chains
=============

``pfe_top.layout16`` failed crossings::

    fail synchroniser/u_bist.done: u_ring.quiet_ready to
         u_crossing.u_quiet_ready_sync.stage1: stage 1 of 2 must feed one
         flip-flop of its own clock and nothing else, and feeds
         scan_lockup_12_170, u_crossing.u_quiet_ready_sync.stage2

The new placement put the synchronizer's first stage last in chain 12's
run of ``clk`` flops, so that it fed the lockup latch at the change to
``ring_clk``. ``flow/scan_stitch.tcl`` now swaps a first stage at the end
of any run with the nearest earlier flop of that run that is no first stage,
as it already did at a chain's end. ``top-route-17`` passed crossings.

4 Reset Path in the Test Modes
==============================

In shift and capture ``test_mode`` takes each reset pin past its
synchronizer to every register of the slices and to their gated port
valids. On ``top-route-15`` flat timing read 1,269 ps at SS from ``rst_n``
to a slice register and 808 ps to ``wb_valid[3]``, against the 1111 ps bound
on the reset wires (501 ps after the port's budget). Three attempts were
made:

#. ``top-route-14`` bounded the top's part to each slice pin at 200 ps in the
   layout constraints. The flow reached 273 ps, and flat timing still read
   -100.4 ps (``top_signoff.rst``, section 5).
#. The shift and capture constraints bounded the reset pins by the tester's
   10 ns cycle. ``pfe_top.layout16`` failed the sdc check: the locked limit
   ``max_delay_ns = 1.111`` holds every ``set_max_delay``
   (``limits/shift: set_max_delay: 10 (at most 1.111)``).
#. The shift and capture constraints hold ``rst_n``, ``ring_rst_n`` and
   ``por_n`` high, the tester's rule while it shifts and in at-speed capture
   (Specification, section 6.3; Integration Notes, section 5). A pattern that
   tests the reset logic drives a pin low only in a capture cycle at the
   10 ns test period, and no mode times these pin paths; the functional mode
   times the same reset nets from the synchronizers at 1111 ps.

With the third, the capture entry for the resets under ``[[crossing]]``
matched nothing, and the false path from ``ring_rst_n`` to ``ring_out``
matched no path in any sign-off mode (``pfe_top.timing17``). Both were taken
out of the sign-off modes; the false path stays in the layout constraints,
where ``test_mode`` is free.

5 Flat Timing
=============

Read with ``read_spef -path`` for each slice copy, every net that crosses a
slice's edge kept two networks, and its loads inside the slice were left
unannotated (752 drivers). ``scripts/merge_spef.py`` now writes one SPEF a
corner in which each such net is one network, the slice's part joined to
the top's at the slice pin, and ``make flat-timing`` reads it. A slice SPEF
without the net of ``bc_addr[0]`` makes the stitch fail, as it must
(``make flat-spef-fault``).

On ``top-route-17`` (``make -k targets`` and ``make -k -j 4 flat-timing``, on
the whole run's netlist and parasitics) every flat run passed with no
unannotated driver:

=======  ==================  ==================  ===========================
Mode     Setup, SS (ps)      Hold, FF (ps)       Slice registers to the top's
                                                 mean arrival, worst (ps)
=======  ==================  ==================  ===========================
func     +27.0               +8.8                14.4 at SS (bar 55.6)
shift    +916.8              +9.0                13.2 at SS (bar 5,000)
capture  +27.0               +8.8                14.4 at SS (bar 55.6)
bist     +27.0               +8.8                14.4 at SS (bar 55.6)
=======  ==================  ==================  ===========================

With the nets whole, the slices' clock pins read their wires, and the spread
rose from the 5.7 ps read on ``top-route-15``. The flat setup is 14.5 ps
below the sign-off's, which times the slices by their views.

6 Results
=========

=====================  ==============  ==============  ==============
Check                  top-route-15    top-route-16    top-route-17
=====================  ==============  ==============  ==============
drc                    FAIL (M5.W.3)   not run         PASS
crossings              PASS            FAIL (1)        PASS
sdc                    PASS            FAIL (2)        PASS
exceptions             PASS            PASS            PASS
Setup WNS, SS (ps)     +24.8           +62.5           +41.5
Hold WNS, FF (ps)      +11.2           +11.3           +8.8
IR, VDD / VSS          1.42% / 1.79%   1.42% / 1.79%   1.43% / 1.79%
Power (mW)             143.6           143.6           143.6
Verdict                FAIL            --              PASS
=====================  ==============  ==============  ==============

The whole run of ``top-route-17`` (``signoff run signoff/pfe_top.toml
--record -j 12``, 21 minutes) ended ``SIGNOFF PASS pfe_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record`` and wrote the top's
figures to ``runs/signoff.csv``. Its drc item read::

    PASS  drc          3 of 3 items passed, 959 s
            note: the deck ran on 112 of the die's 558 windows; --seed draws others
            note: 432875 markers lie in 18 rules that stock blocks break too

The top's own cells with taps cover 2,311 um2 (13.0% of the core less the
slices and memories), and the engine holds 107,598 placed cells. The
project's netlist checks on ``top-route-17`` passed: the four-state reset
check, BIST from the TAP with each fault reported on its own macro alone,
and the shift of all 16 chains (3,738 output bits, 15,790,798 flop bits).

7 Rebuild from a Clean Clone
============================

``make signoff THREADS=8 SIGNOFF_JOBS=12`` ran in a clean clone of commit
02ffd58 with an empty ``HOME`` and an empty ``build/``. It synthesized and
laid out both levels in about seven minutes, and the final DEFs were equal,
byte for byte, to those of ``slice-route-12`` and ``top-route-17`` (the
GDS files differ in their time stamps alone). The placement also came out
equal at four and at six threads. Both whole sign-off runs ended::

    SIGNOFF PASS pfe_slice: 27 passed; not applicable: lock, frozen, antenna,
                 rebuilt, levels, goals, faults
    SIGNOFF PASS pfe_top: 29 passed; not applicable: lock, frozen, antenna,
                 rebuilt, faults

``lock`` is not applicable outside the project's own checkout, and
``record`` passed: the figures lay within 2% of ``runs/signoff.csv``. The
own-check step then failed on three faults of the Makefile, none of the
design: it ran the scan shifts and the bad-input checks a second time on the
synthesized netlists, and the floorplan check's bad input read a placed DEF
that only CI writes. Commit d6fe37a mended them; on the same build the
mended steps passed (the four-state reset check, BIST with each fault on its
own macro, the scan shift of all 16 chains, every target and flat run as in
section 5, every bad input failing as it must), and ``make handoff``
collected the views.

A second clean clone, of commit d6fe37a, then ran ``make signoff
THREADS=8 SIGNOFF_JOBS=12`` end to end: 41 minutes 21 seconds, exit status
0. It gave the same DEFs byte for byte, the same two SIGNOFF PASS lines, and
passed every own check on the final netlists, each bad input failing as it
must.
