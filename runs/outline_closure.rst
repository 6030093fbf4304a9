=====================================
Closure at the Frozen Outline
=====================================

1 Runs
======

With the RTL frozen, the slice's outline was set again from the cells of
``slice-route-12`` so that its utilization comes out at 52%
(Cazorla-PFE Specification, section 8.1), and both levels were rebuilt and
closed on it. Each layout was made with ``make route-slice`` or
``make route-top`` at eight threads, and judged at global routing and at
the flow's last report before the sign-off read it. The sign-off runs were
these, each with an ``--out`` of its own unless it was the whole run:

==========================  ===============  ==============================================
Run                         Layout           Checks
==========================  ===============  ==============================================
``pfe_slice`` (timing)      slice-route-12   crossings and timing, new shift constraints
``pfe_top`` (timing)        top-route-17     crossings and timing, new shift constraints
``slice14-timing``          slice-route-14   timing
``pfe_slice`` (whole)       slice-route-14   every check, ``--record``: failed ``sdc``
``top19-part``              top-route-19     timing, crossings, structure, power, ir
``pfe_slice`` (whole)       slice-route-14   every check, ``--record``: PASS
``pfe_top`` (whole)         top-route-19     every check, ``--record``: failed ``levels``
``pfe_slice`` (whole)       slice-route-14   every check, ``--record``, after the IDCODE
                                             parameters: PASS
``slice14-drc2`` to ``-6``  slice-route-14   ``--only drc --seed N -j 1``
``pfe_top`` (whole)         top-route-20     every check, ``--record``
``top20-drc2`` to ``-6``    top-route-20     ``--only drc --seed N``
==========================  ===============  ==============================================

2 Slice Outline
===============

The slice's standard cells with taps took 3,387 um2 on ``slice-route-12``,
which at 52% need 6,513 um2 of core besides the four register files. With
the core kept 54 um high and its width rounded to the site, the slice is
143.586 x 56.16 um, 8,064 um2 against the goal of 8,070. The engine's
outline is computed from the slice's by the top's settings: the channel is
the narrowest of 10 um or more that puts both slices of a row on the 2.7 um
pitch of the M7 straps, 10.314 um, and the engine is 297.486 x 174.96 um.
The routed utilization check now accepts 51 to 53%.

The table compares the two slices. Both were read by the sign-off's whole
run.

=========================  ================  ================
Figure                     slice-route-12    slice-route-14
=========================  ================  ================
Die                        146.502 x 56.16   143.586 x 56.16
Die area                   8,228 um2         8,064 um2
Utilization                50.8%             51.9%
Placed cells               22,804            22,762
Setup at SS                +33.2 ps          +60.1 ps
Hold at FF                 +9.0 ps           +9.5 ps
Static drop, VDD and VSS   0.234%, 0.220%    0.249%, 0.214%
Power                      32.2 mW           32.2 mW
=========================  ================  ================

``slice-route-13`` was the first layout on the new outline (52.2%, +17.8 ps
at the flow's last report). It was built before the reset pins' new layout
constraint (section 3), and was replaced by ``slice-route-14`` before the
sign-off read it.

3 Reset Pins in the Shift Mode
==============================

The shift and capture modes had held ``rst_n``, ``ring_rst_n`` and
``por_n`` high, so no mode timed the paths from those pins through the
synchronizers' bypass. The shift mode now times each pin as a tester-driven
input of the clock that it resets, with a 2.0 ns budget at the engine and
2.5 ns at the slice, and capture still holds them high. Read on
``slice-route-12`` with the new constraints, the slice failed removal in
the shift mode at its own synchronizer, whose two flops take ``rst_n``
directly::

    fail removal/shift/SS: -0.039898 ns (at least 0), rst_n to
         u_reset_sync.stage1$_DFF_PN0_/RESETN; 2 of 2 endpoints miss

The layout constraints had cut the hold check from the reset pins, so the
flow never saw it. They now give each reset pin a minimum input delay of
zero against its clock's mean arrival and keep the 1111 ps bound on the
wire, so that repair treats removal as shift times it. ``slice-route-14``
passes removal in every mode at every corner, and the engine on
``top-route-17`` passed the shift mode's slack as it stood. The first whole
run of ``slice-route-14`` failed the ``sdc`` check alone::

    fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns

The sign-off configurations now give each reset pin its shift-mode budget.

4 Engine on the New Slice
=========================

``top-route-18`` placed the engine on ``slice-route-13`` with the old
constraints (+27.6 ps at the flow's last report), and showed that the
floorplan scripts derive the new places by query: the east slices stand at
153.9 um, and the memories moved to clear the M7 straps as before.
``top-route-19`` on ``slice-route-14``, with the new constraints, passed
every check of its whole run but ``levels``, because the slice's whole run
had read the RTL before the IDCODE parameters were added::

    fail pfe_slice: build/signoff/pfe_slice/report.json says PASS, but
         changed since: rtl/pfe_pkg.sv, rtl/top/pfe_top.sv, rtl/top/pfe_top_tap.sv

Its setup was +25.6 ps and its hold +10.4 ps. The hand-off read-back then
found four M7 straps in the channel reaching 27 nm beyond the die's north
edge (to 174.987 um): the grid's via stacks on the north rail of the
channel's top row. The top row is now removed once the macros stand, and
``top-route-20`` has no supply shape beyond the die.

5 Flat Timing and Targets
=========================

``make targets`` read ``slice-route-14`` and ``top-route-20`` with the
sign-off's parasitics, the slices' stitched in. Flat timing across the
hierarchy passed in every mode at both corners, with every cell linked and
every net annotated. The figures are listed below, in ps.

=========  ===========  ==========  ===========  ==========
Mode       Setup at SS  Hold at SS  Setup at FF  Hold at FF
=========  ===========  ==========  ===========  ==========
func       +60.1        +23.8       +233.7       +9.2
shift      +923.6       +23.8       +1,025.5     +7.3
capture    +60.1        +23.8       +233.7       +9.2
bist       +60.1        +23.8       +233.7       +9.2
=========  ===========  ==========  ===========  ==========

The slices' registers lie within 14.1 ps of the top's mean clock arrival at
either corner. The shift mode's hold at FF, 7.3 ps, is removal at the ring
reset synchronizer's first flop from ``ring_rst_n``, which the new shift
constraints time.
The other targets passed: SLVT 1.5% in the slice, 3.6% in the top and 1.8%
in the engine (at most 28%), 22,762 cells in the slice and 108,018 in the
engine (22,000 and 106,000, within 5%), utilization 51.9%, channels
10.31 um, chains within 0.00% and 0.16%, and the engine's drop at 1.25 times
the workload's power 2.40% on VDD and 2.51% on VSS (at most 3%).

6 DRC Draws
===========

The deck reads a drawn fifth of each layout's windows in every run: 36 of
the slice's and 108 to 112 of the engine's. More draws were read on each
final layout beside the whole run's default draw, each with an ``--out``
of its own. The table lists them.

==========  ===============  ============  ===============  =============
Draw        slice-route-14   Time          top-route-20     Time
==========  ===============  ============  ===============  =============
default     pass             whole run     pass             whole run
seed 2      pass             29 min, -j 1  pass             27 min, -j 3
seed 3      pass             28 min, -j 1  pass             28 min, -j 3
seed 4      pass             27 min, -j 1  pass             43 min, -j 2
seed 5      pass             28 min, -j 1  pass             43 min, -j 2
seed 6      pass             26 min, -j 1  not read
==========  ===============  ============  ===============  =============

Every draw found no rule beyond those a stock block breaks. The draws
overlap, since each favours the windows with most wires, and the windows
that no draw reached were not read. The engine's sixth draw was stopped to
leave the cores to the release run.

7 Open Items
============

The register files and memories have typical timing views only, so every
slack on a path through them is an estimate. The deck's windows that no
draw reached were not read. The engine's timing views leave out exceptions
with ``-through`` or ``-to`` points and were not compared with flat timing.
