==========================================
Clock Arrival of the 1.0 GHz Spare Flops
==========================================

1 Cause
=======

The spare flops of the base's layouts have their data inputs tied, so no
timing report shows them, and design review DR-24 left their clock latency
against the registers around them unmeasured. That difference sets the hold
margin that a metal fix will start from. It was measured on the signed-off
layouts slice-1ghz-4 and top-1ghz-8, whose DEFs in ``build/1ghz`` equal the
ones that the sign-off exported (``layout/final.def`` of both runs).

2 Method
========

``scripts/spare_neighbours.py`` reads a level's routed DEF and lists every
spare flop with the registers (flops and latches, spares left out) whose
cell centres lie within 25 um of its own. ``scripts/spare_clock.tcl`` then
times the level in sta, one session per corner, on the sign-off's netlist
and extracted parasitics, with the functional mode's constraints, the
grade's variables and propagated clocks. The top reads the slice's timing
views from ``build/1ghz/pfe_slice/views``. The parasitics read were these:

=====  ==========================================================
Level  Parasitics (SS and FF, one extraction)
=====  ==========================================================
slice  ``build/signoff/pfe_slice_1ghz/parasitics/SS.spef``, ``FF.spef``
top    ``build/signoff/pfe_top_1ghz/parasitics/SS.spef``, ``FF.spef``
=====  ==========================================================

A register's arrival is the latency of the clock edge that its setup check
starts from, midway between early and late. An inverting tree is told apart
by its transitions, which come half a period after the other edge's. Each
spare flop is compared with the mean of its neighbours that capture on the
same clock and edge, and with the mean of all the level's registers on that
edge. The session fails when an input cannot be read, the clock period is
not the grade's, a driven net has no parasitics, a spare flop of the layout
is missing from the netlist or is clocked from another port than its tree
traces to, or a listed neighbour is not a register of the netlist. It does
not judge the differences, for which no limit is set.

3 Runs
======

Both targets were run from the project's root. The four sessions took 20 to
28 s each and 29 s side by side, and the bad input 29 s.

.. code-block:: sh

   make -j 4 spares-clock-1ghz
   make spares-clock-fault-1ghz

Lines of the top's session at FF:

.. code-block:: text

   spare_clock_period_top_FF: PASS 1000ps =1000ps
   spare_clock_unannotated_nets_top_FF: PASS 0 <=0
   spare_clock_flops_top_FF: PASS 85 =85
   spare_clock_registers_unmatched_top_FF: PASS 0 <=0
     difference -6.1 to +4.4 ps over 46 flops, largest -6.1 ps at spare_s15_flop_1
     39 flops with no register of their clock and edge within the radius

4 Results
=========

The figures of each session are listed below in ps. The difference is a
spare flop's arrival minus its neighbours' mean, so a negative figure is an
early spare flop.

=====  ======  =====  ========  =============  ===========================  ==============
Level  Corner  Flops  Compared  Difference     Largest                      ``clk``, level
.      .       .      .         range          .                            mean
=====  ======  =====  ========  =============  ===========================  ==============
slice  SS      36     36        -2.7 to +2.1   -2.7, ``spare_g14_flop_1``   153.4
slice  FF      36     36        -1.4 to +1.6   +1.6, ``spare_g13_flop_1``   92.2
top    SS      85     46        -10.6 to +6.5  -10.6, ``spare_s15_flop_1``  279.2
top    FF      85     46        -6.1 to +4.4   -6.1, ``spare_s15_flop_1``   165.0
=====  ======  =====  ========  =============  ===========================  ==============

The slice's 36 flops each have 400 to 1,440 neighbours. In the top, the 39
flops of 13 groups have none on their clock and edge: ``c10`` and ``c11``
in the north channel, ``s00``, ``s01``, ``s10`` and ``s11`` in the spine's
west part, ``s07`` and ``s17`` at its east end, and ``t0``, ``t1``, ``t2``,
``t4`` and ``t5`` in the south strip. Against the level's mean these are within 8.6 ps at FF
(``t4``), and every top flop is within 10.2 ps (``s16``). The figures by
group are in Integration Notes, section 12.3.

5 Bad Input
===========

``make spares-clock-fault-1ghz`` deletes ``spare_g03_flop_2`` from a copy
of the slice's netlist (``tests/faults/spare_flop_unlisted.awk``) and times
it at FF against the layout's list. It failed as it must:

.. code-block:: text

   spare_clock_flops_slice_FF: FAIL 35 =36
     spare_g03_flop_2: not a register of the netlist

6 Not Measured
==============

Only the functional mode was timed, at SS and FF. The top's neighbours are
its own registers, because the slices are timing views there, so a top
group beside a slice edge is not compared with the slice's registers, and
the groups without neighbours are compared with the level's mean only. A
flat measurement across the levels, as the flat timing check makes, was
not run. The neighbourhood is a straight 25 um, not the distance along the
routing directions (design review DR-21). No hold slack of a fix was
computed, because no fix exists.
