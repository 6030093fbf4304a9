====
Runs
====

1 Table of Runs
===============

Each layout run of the engine is listed below, in the order in which it was
made. Timing is at the slow corner for setup and the fast corner for hold,
in ps. It is the sign-off tool's where a run was read by it (marked s),
else the flow's own (f): placement with ideal clocks and estimated wires,
global routing or the final report. Overflow is global routing's at its end,
DRC the detailed router's violations, and area the standard cells with taps
in um2 (utilization in brackets). A run that decided something has a record,
named in the last column.

==============  =============  ==========  =========  ===========  ========  =====  ============  ========================
Run             Stage reached  WNS         TNS        Hold         Overflow  DRC    Area          Record
==============  =============  ==========  =========  ===========  ========  =====  ============  ========================
trial-place-72  placed         +51.6 f     0          +20.2 f      --        --     3,299 (49.4)  ``trial_placement.rst``
slice-scan-1    placed         +4.7 f      0          +20.3 f      --        --     3,289 (49.3)  ``slice_scan.rst``
slice-scan-2    placed         +55.9 f     0          +20.2 f      --        --     3,294 (49.4)  ``slice_scan.rst``
slice-route-1   routed         +17.9 f     0          --           0         751    --            ``slice_pin_access.rst``
slice-route-2   routed         --          --         --           0         32     --            ``slice_pin_access.rst``
slice-route-3   routed         --          --         --           0         2,040  --            ``slice_pin_access.rst``
slice-route-4   routed         --          --         --           0         74     --            ``slice_pin_access.rst``
slice-route-5   routed         --          --         --           0         35     --            ``slice_pin_access.rst``
slice-route-6   routed         --          --         --           0         6      --            ``slice_pin_access.rst``
slice-route-7   GDS, views     +38.4 s     0          +10.0 s      0         0      3,408 (51.1)  ``slice_clock_tree.rst``
slice-route-8   GDS, views     +40.8 s     0          +9.4 s       0         0      3,392 (50.8)  ``slice_signoff.rst``
slice-route-9   GDS, views     +30.0 f     0          +10.3 f      0         0      --            ``slice_ir_drop.rst``
slice-route-10  GDS, views     +30.1 f     0          +10.2 f      0         0      --            ``slice_ir_drop.rst``
slice-route-11  GDS, views     +51.5 s     0          +10.6 s      0         0      3,389 (50.8)  ``slice_signoff.rst``
slice-route-12  GDS, views     +33.2 s     0          +9.0 s       0         0      3,387 (50.8)  ``slice_signoff.rst``
slice-route-13  GDS, views     +17.8 f     0          --           0         0      3,398 (52.2)  ``outline_closure.rst``
slice-route-14  GDS, views     +60.1 s     0          +9.5 s       0         0      3,383 (51.9)  ``outline_closure.rst``
top-route-1     placed         -1,704.4 f  -42,748 f  +44.7 f      --        --     --            ``top_constraints.rst``
top-route-2     GDS            +99.8 s     0          -78.6 s      0         0      2,213 (12.4)  ``top_constraints.rst``
top-route-3     GDS            +83.3 f     0          -30,972 f    0         0      --            ``top_constraints.rst``
top-route-4     GDS            +85.2 s     0          +8.7 s       0         0      2,208 (12.4)  ``top_power_grid.rst``
top-route-5     GDS            +89.5 f     0          +11.2 f      0         0      2,217 (12.5)  ``top_power_grid.rst``
top-route-6     GDS            +47.4 s     0          +9.8 s       0         0      2,205 (12.4)  ``top_power_grid.rst``
top-route-7     GDS            +40.1 f     0          +10.4 f      0         0      2,235 (12.6)  ``top_signoff.rst``
top-route-8     GDS            +57.4 f     0          +8.8 f       0         0      2,270 (12.8)  ``top_signoff.rst``
top-route-9     GDS            +53.5 f     0          +9.3 f       0         0      2,286 (12.9)  ``top_power_grid.rst``
top-route-10    GDS            +60.3 f     0          +9.9 f       0         0      --            ``top_power_grid.rst``
top-route-11    GDS            +36.5 f     0          +8.9 f       0         0      2,315 (13.0)  ``top_power_grid.rst``
top-route-12    GDS            +36.5 f     0          +8.9 f       0         0      2,315 (13.0)  ``top_signoff.rst``
top-route-13    GDS            +37.0 f     0          +8.5 f       0         0      2,316 (13.0)  ``top_signoff.rst``
top-route-14    GDS            -73.1 f     -183 f     +11.3 f      0         0      2,330 (13.1)  ``top_signoff.rst``
top-route-15    GDS            +24.8 s     0          +11.2 s      0         0      2,333 (13.1)  ``top_signoff.rst``
top-route-16    GDS            +62.5 s     0          +11.3 s      0         0      2,332 (13.1)  ``top_closure.rst``
top-route-17    GDS            +41.5 s     0          +8.8 s       0         0      2,311 (13.0)  ``top_closure.rst``
top-route-18    GDS            +27.6 f     0          --           0         0      --            ``outline_closure.rst``
top-route-19    GDS            +25.6 s     0          +10.4 s      0         0      --            ``outline_closure.rst``
top-route-20    GDS            +60.1 s     0          +9.2 s       0         0      2,321 (13.3)  ``outline_closure.rst``
top-eco-1       GDS, ECO       +59.5 s     0          +9.2 s       --        0      2,320 (13.3)  ``eco_1_1.rst``
slice-1ghz-1    GDS, views     +4.5 s      0          +9.1 s       0         0      --            ``grade_1ghz.rst``
slice-1ghz-2    GDS, views     +17.7 s     0          +9.9 s       0         0      3,337 (51.8)  ``grade_1ghz.rst``
top-1ghz-1      GDS            +40.4 s     0          +11.5 s      0         0      --            ``grade_1ghz.rst``
top-1ghz-2      GDS            +38.6 s     0          +10.5 s      0         110    --            ``grade_1ghz.rst``
top-1ghz-3      GDS            +32.1 s     0          +11.3 s      0         0      2,330 (13.4)  ``grade_1ghz.rst``
top-views-1     sign-off       +60.1 s     0          +9.2 s       0         0      2,321 (13.3)  ``top_slice_views.rst``
top-views-2     sign-off       +59.5 s     0          +9.2 s       --        0      2,320 (13.3)  ``top_slice_views.rst``
slice-1ghz-3    GDS, views     --          --         --           0         0      --            ``base_1_3.rst``
slice-1ghz-4    GDS, views     +19.4 s     0          +10.8 s      0         0      3,410 (52.4)  ``base_1_3.rst``
top-1ghz-4      placed         --          --         --           --        --     --            ``base_1_3.rst``
top-1ghz-5      GDS            +17.2 f     0          --           0         0      --            ``base_1_3.rst``
top-1ghz-6      GDS            --          --         --           0         0      --            ``base_1_3.rst``
top-1ghz-7      GDS            --          --         --           0         0      --            ``base_1_3.rst``
top-1ghz-8      GDS            +29.3 s     0          +9.9 s       0         0      --            ``base_1_3.rst``
top-1ghz-eco-1  GDS, ECO       --          --         --           --        0      --            ``rev3_eco.rst``
top-1ghz-eco-2  routed, ECO    --          --         --           --        0      --            ``rev3_eco.rst``
top-1ghz-eco-3  GDS, ECO       +29.3 s     0          +9.9 s       --        0      --            ``rev3_eco.rst``
slice-1ghz-5    GDS, views     +15.0 s     -29.1 f    +10.2 s      0         0      3,601 (55.3)  ``release_1_5.rst``
slice-1ghz-6    GDS, views     -9.5 f      -28.2 f    --           0         0      3,504 (53.8)  ``release_1_5.rst``
slice-1ghz-7    GDS, views     -18.5 f     -55.2 f    --           0         0      3,478 (53.4)  ``release_1_5.rst``
slice-1ghz-8    GDS, views     +14.6 s     0          +8.9 s       0         0      3,451 (53.0)  ``release_1_5.rst``
top-1ghz-9      GDS            +30.5 s     0          +9.8 s       0         0      --            ``release_1_5.rst``
top-1ghz-10     GDS            -13.2 s     -17.8 s    +9.1 s       0         0      --            ``release_1_5.rst``
top-1ghz-fix-1  GDS, fix       +12.2 s     0          +9.1 s       --        0      --            ``release_1_5.rst``
top-1ghz-11     GDS            +14.4 f     0          +10.3 f      0         0      --            ``release_1_5.rst``
slice-1ghz-9    GDS, views     +16.9 s     0          +9.2 s       0         0      3,433 (52.7)  ``release_1_5.rst``
top-1ghz-12     GDS            +38.9 s     0          +9.3 s       0         0      --            ``release_1_5.rst``
==============  =============  ==========  =========  ===========  ========  =====  ============  ========================

``slice-route-1`` gives the timing of global routing, since its final
report stopped on the layout's faults. ``slice-route-2`` to
``slice-route-6`` were judged by detailed routing alone.

The top's area is its own cells with taps, and its utilization is taken
over the core less the four slices and the two memories. ``top-route-1`` was
stopped in detailed routing, and its figures are those of placement.
``top-route-8`` to ``top-route-11`` and ``top-route-14`` were built in a
scratch folder, and only the settings of the first four were taken over.
``top-route-17`` was built in a scratch folder from the database of
``top-route-16`` and copied into ``build/`` before the sign-off read it. Its
global routing ended with 37 gcell edges over the adjusted capacity, every
one with free tracks, and the detailed router with no violation.

The hand-off views of ``slice-route-12`` and ``top-route-17``, and their
read-back, are recorded in ``handoff_views.rst``. The comparison of the
timing views of ``slice-route-14`` and ``top-route-20`` with flat timing, and
the correction of the reset pins' checks, are recorded in
``views_timing.rst``.

The release run of release 1.0, which rebuilt ``slice-route-14`` and
``top-route-20`` from a clean clone, is recorded in ``release_1_0.rst``.

``top-eco-1`` is the release 1.1 ECO on the database of ``top-route-20``,
recorded in ``eco_1_1.rst``. Its global routing was incremental, over the
194 nets that the patch touched, and reports no overflow figure. Its
timing was judged on the final layout only, and its views, which the
hand-off now writes from it, are compared with flat timing in
``views_timing.rst``. The release run of release 1.1 is recorded in
``release_1_1.rst``. The timing views of the shift, capture and BIST modes
from ``slice-route-14`` and ``top-eco-1``, and the 1.0 GHz grade's hand-off
from ``slice-1ghz-2`` and ``top-1ghz-3``, are recorded in ``views_modes.rst``.

``top-views-1`` and ``top-views-2`` made no layout. They are the whole
sign-off runs of ``top-route-20`` and ``top-eco-1`` with the slice read
through its sign-off views, whose ``rst_n`` check is taken with ideal
clocks, and the other columns are those of the layouts.

The release run of release 1.2, which rebuilt all five signed-off layouts
(``slice-route-14``, ``top-route-20``, ``top-eco-1``, ``slice-1ghz-2`` and
``top-1ghz-3``) from a clean clone and signed each off again, is recorded in
``release_1_2.rst``.

The 1.0 GHz grade's own checks were first run on release 1.1's final files,
before the grade had a layout. That run is recorded in
``checks_1ghz_dev.rst``.

The spare check and spare lists of the grade's first layouts with spare
groups are recorded in ``spares_1ghz.rst``.

The release 1.3 base, the grade laid out again with spare groups and
revision cells, is recorded in ``base_1_3.rst`` (runs ``slice-1ghz-3`` to
``-4`` and ``top-1ghz-4`` to ``-8``). The clean rebuild of the three 900 MHz
layouts whose DEF sums were compared with release 1.2's record is in the
same record, section 6. The release run of release 1.3, which rebuilt all
five signed-off layouts (``slice-route-14``, ``top-route-20``,
``top-eco-1``, ``slice-1ghz-4`` and ``top-1ghz-8``) from a clean clone of
commit 0c0c911 and signed each off again, is recorded in
``release_1_3.rst``.

``top-1ghz-eco-1`` to ``top-1ghz-eco-3`` are revision 3's metal fix on the
database of ``top-1ghz-8``, recorded in ``rev3_eco.rst``. Each routed only
the 51 changed nets, with every other wire held, and reports no overflow
figure. ``top-1ghz-eco-1`` was read by the sign-off's structure, frozen,
equivalence, routing and goal checks and by the spare check, and
``top-1ghz-eco-2`` was routed in a scratch folder and judged by its wire
length alone. ``top-1ghz-eco-3`` is revision 3's layout. The base's two
levels, ``slice-1ghz-4`` and ``top-1ghz-8``, were built again from the
same commit with DEFs equal to the signed-off ones and signed off again
with their record checks passing, so that the fix's timing could be
compared with the base's endpoint by endpoint.

``slice-1ghz-5`` to ``-9`` and ``top-1ghz-9`` to ``top-1ghz-12`` are
release 1.5's layouts of revision 3 with the two repairs, recorded in
``release_1_5.rst``. The flow's negative figures of the slice runs are the
three ``scan_out`` ports, which the sign-off times in the shift mode.
``top-1ghz-fix-1`` is the scripted fix of two port buffer chains on the
routed ``top-1ghz-10``. ``top-1ghz-11`` balances the top's tree to the
slices' mean register arrival, and its hold figure is flat timing's.
``slice-1ghz-9`` and ``top-1ghz-12`` are release 1.5, signed off at both
clocks, and their setup figures in the table are the 1.0 GHz
configurations'.
