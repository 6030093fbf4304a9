===================
Top Power Grid
===================

1 Runs
======

Runs ``top-route-4`` to ``top-route-6`` and ``top-route-9`` to
``top-route-11`` changed the top's power grid (``flow/pfe_top/pdn.tcl``) and
the core's south edge (``flow/pfe_top/config.mk``). Each was placed and
routed again, the last three in a scratch build folder. The first drop was
estimated in the router's own session (``analyze_power_grid`` with the
bumps' feed points as sources) at the typical corner, with 32.2 mW for each
slice (its own sign-off run), 2.5 mW and 3.5 mW for the fence-order table and
the record buffer, and the top's cells at an input activity of 0.2
(20.5 mW). The engine then draws 150 mW. These are estimates, not the
sign-off's figures, whose power comes from the workload.

2 Failure
=========

The grid of ``top-route-4`` had one VDD and one VSS strap of 1.6 um on M9
under each bump column, 1.6 um M8 straps on a 25 um pitch and 0.544 um M7
straps on a 10.8 um pitch. It read::

    Worstcase IR drop: 3.52e-02 V   Percentage drop: 5.03 %   (VDD)
    Worstcase IR drop: 4.87e-02 V   Percentage drop: 6.95 %   (VSS)

The drop was spread over the whole die, 10 to 35 mV, with a worst place of
48.7 mV on VSS along the south edge.

3 Diagnosis
===========

Each VDD bump feeds about 5,000 um2 at 2.8 uW/um2, some 20 mA. For a mesh
fed at points, the drop is about I/(2 pi) times the mesh's sheet resistance
times ln(r/a), with r near 50 um and a the pad's half width, or 5.8e-3 ohm
times the sheet resistance in ohms. M7 to M9 are about 0.4 ohm a square. The
grid's own sheet resistance was 6.3 ohm across (M8) and 4.8 ohm along
(M9 and M7 together), which predicts 32 mV, as measured. The limit of
1.9% (13.3 mV) needs about 2 ohm.

The deck allows M8 and M9 no wider than 2 um, so the straps cannot simply
be widened. The south edge's rail at y = 0 had via stacks at three places
only, because the mesh pins on M5 along that edge took the stacks' sites.

4 Fixes
=======

``top-route-5`` made M8 and M9 sheets of 2 um straps in VDD and VSS pairs
on a 6.25 um pitch, an eighth of the bump pitch, so each bump column has the
same pair centred under it and two straps of each net lie wholly under each
16 um pad. The sheet resistance is 1.25 ohm on each layer. The feed points
are five along each such strap, ten a bump. The core starts one row above
the south edge, clear of the pins. The drop fell to 1.91% and 2.06%, now
along the thin M2 rails beside the memories, which ran up to 5.4 um to a via
stack of their net.

``top-route-6`` halves the M7 pitch to 5.4 um, so each rail reaches a stack
within 2.7 um.

5 Results
=========

The table gives the estimate and the flow's timing for each run.

===================  ============  ============  ============
Figure               top-route-4   top-route-5   top-route-6
===================  ============  ============  ============
VDD drop (estimate)  5.03%         1.91%         1.05%
VSS drop (estimate)  6.95%         2.06%         1.03%
Mean VDD drop        15.0 mV       3.1 mV        2.6 mV
Setup WNS (ps)       +75.9         +89.5         +43.3
Hold WNS (ps)        +8.4          +11.2         +9.5
Routing violations   0             0             0
===================  ============  ============  ============

The M7 straps take a fifth of the M7 tracks in ``top-route-6``. The mesh
links of the north slices, which cross the lower slices on M7, lost about
45 ps, and the worst setup path is ``u_slice2`` to ``wb_data[240]``.

6 The Sign-off's Reading
========================

The whole sign-off of ``top-route-7``, which has the grid of
``top-route-6``, read::

    fail drop/VDD: 3.0757 % (at most 1.9), 21.5 mV at u_slice3 (229.797, 145.344)
    fail drop/VSS: 2.8183 % (at most 1.9), 19.7 mV at u_slice2 (73.251, 147.392)

The sign-off's analysis draws each slice's 32.2 mW at the centre line of
its M6 pins, and takes 0.38 ohm a square for M6 and 0.401 for M7 to M9,
8.2 ohm a cut for V6 and V7. The router's own estimate spreads a block's
current over its pins and read 1.1% on the same layout, so the sign-off's
analysis scripts of that run were run again on the scratch layouts. Each slice
pin's current ran 1 to 4 um along the 0.288 um M6 pin to the nearest M7
strap of its net and through a V6 array of six cuts. With all of M8 and M9
taken as ideal, 4.9 mV of the VSS drop at ``u_slice2`` remained, and with
M7 ideal 5.8 mV.

``top-route-9`` places the M7 straps in VDD and VSS pairs, one pair
straddling each slice's centre line, and spreads the V6 and the stacked vias
at a 78 nm pitch, which also clears the one rule that the first grid broke
beyond a stock block's (V6.S.1-2-3, 45 nm between cuts). ``top-route-10``
halves the M8 pitch with 0.96 um straps. ``top-route-11`` halves the M7
pitch to 2.7 um and feeds each bump on all three straps of its net under
its pad. Shifting the bump columns by 25 um was also tried and evened the
slices at 2.1% on both nets, so the columns stay at 25 um from the west
edge.

The table gives the sign-off's analysis for each step.

====================  =============  ============  ============  ============
Figure                top-route-7    top-route-9   top-route-10  top-route-11
====================  =============  ============  ============  ============
VDD drop              3.08% s        1.80%         1.65%         1.42%
VSS drop              2.82% s        2.06%         2.13%         1.80%
Worst place           slice centre   slice centre  slice centre  slice centre
Setup WNS, flow (ps)  +40.1          +53.5         +60.3         +36.5
Routing violations    0              0             0             0
====================  =============  ============  ============  ============

The whole sign-off of ``top-route-15``, which has the grid of
``top-route-11``, read 1.42% on VDD and 1.79% on VSS, 144 mW in all, against
the limit of 1.9%.

The M7 straps take two fifths of the M7 tracks in ``top-route-11``. The
figures marked s are the sign-off's own, the others its analysis scripts run again
on the scratch layouts.
