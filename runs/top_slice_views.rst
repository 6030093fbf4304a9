============================================
Top Sign-off with the Slice's Sign-off Views
============================================

1 Cause
=======

The 900 MHz engine tops, top-route-20 (release 1.0) and top-eco-1 (release
1.1), are timed in sign-off as the levels rule asks, with the slice as a
hardened block read through its timing views. Both configurations read the
views that ``route-slice`` writes into ``build/pfe_slice/views``, which are
the ones the tops were synthesized and laid out with. Those views keep the
timing model's own check at ``rst_n``. The slice bounds ``rst_n`` with
``set_max_delay 1111 -ignore_clock_latency`` to its reset synchronizer, but
the model writer subtracts the slice's clock insertion delay from every check
at the clock pin. The view therefore accepts ``rst_n`` later than the bound
allows, by 147.2 ps at SS with an ideal clock edge (Cazorla-PFE Design
Review, DR-18). The hand-off views and the 1.0 GHz grade's slice views
already take this check from a second model with ideal clocks. The sign-off
of the two 900 MHz tops did not.

2 Fix
=====

``make views-slice-signoff`` writes a second set of slice views into
``build/pfe_slice/views_signoff``, one session per corner (slow, typical,
fast), from the routed slice-route-14 (``6_final.odb`` with its
``6_final.spef``, as ``views-slice`` reads them) with
``PFE_VIEW_IDEAL_RESET=1``. A session whose log does not report the
ideal-clock checks of ``rst_n`` fails and leaves no view. ``flow/views.tcl``
takes its output folder from ``PFE_VIEWS``, whose default is ``views``. The
flow views written again with the changed script are byte for byte equal to
the released ones at all three corners.

The ``[[macro]] pfe_slice`` Liberty entries of ``signoff/pfe_top.toml`` and
``signoff/pfe_top_eco.toml`` name the new views through the configuration
variable ``slice_views``. The LEF entry and ``build/pfe_slice/views`` stay as they
were, so neither top layout changes. ``make signoff`` writes the new views
after the top is routed and before the sign-off runs, and then runs
``make signoff-slice-views`` (section 3). CI's early check of the top has no
routed slice, so it reads the placed slice's views with
``-D slice_views=build/pfe_slice/views`` (2 min 10 s, SIGNOFF PARTIAL with
lock, constrained, exceptions and sdc passed).

3 Reset Check of the Views
==========================

The new views differ from the flow views only in the group of ``rst_n`` and
one added table template. In both views ``rst_n`` has one arc, a
``setup_rising`` check against ``clk`` with a ``rise_constraint`` table of
8 x 8 entries over the clock transition (index 1) and the ``rst_n``
transition (index 2), with the same indices in both. Neither view has a hold
or removal arc at ``rst_n``, because the constraints cut hold from it. The
tables were compared entry by entry. The ideal-clock table does not change
with the clock transition, so the difference grows with it. The table lists
the entry at zero transitions and the range of the difference over all 64
entries, in ps.

=========  =========  =============  ===========  ================
Corner     Flow view  Sign-off view  Difference   Difference range
=========  =========  =============  ===========  ================
slow (SS)  -13.88     133.32         +147.2       +147.2 to +178.1
typical    -12.82     92.67          +105.5       +105.5 to +126.0
fast (FF)  -13.48     70.11          +83.6        +83.6 to +97.2
=========  =========  =============  ===========  ================

``make signoff-slice-views`` compares the new views with flat timing of the
slice's final netlist in the functional mode, with the flow's parasitics on
both sides, as ``make grade-slice-views`` does for the grade. A positive
figure means that the view is optimistic. The flow views were compared in
the same way for the table below. ``make grade-slice-views-fault``, which
runs this comparison on the flow view at SS, failed as it must
(``release_slice_view_SS_optimism: FAIL +135.9ps``).

=========  ============  ==================  ==============================
Corner     ``rst_n``,    ``rst_n``,          Most optimism, sign-off view
           flow view     sign-off view
=========  ============  ==================  ==============================
SS         +135.9 ps     -17.6 ps            +0.8 ps, 393 checks, PASS
FF         +79.0 ps      -6.9 ps             +0.9 ps, 393 checks, PASS
=========  ============  ==================  ==============================

At the top, the setup slack of the path from ``rst_n`` to each slice's
``rst_n`` pin falls by the difference at the slice's clock transition. The
worst of the four slices (``u_slice3``) in the functional mode, from the
sign-off's timing reports, is listed below in ps. Both tops give the same
figures, the BIST mode gives them too, and the capture mode holds ``rst_n``
high.

======  ===========  ==============  ======
Corner  Flow view    Sign-off view   Change
======  ===========  ==============  ======
SS      +739.8       +585.0          -154.7
TT      +858.1       +747.5          -110.6
FF      +926.0       +838.7          -87.3
======  ===========  ==============  ======

The views are those of the functional mode. In the shift mode the slice
times ``rst_n`` as an input of ``clk``, and there the ideal-clock check is
pessimistic by the insertion delay. Its slack at the top is +7,277.6 ps at
SS, 154.7 ps less than before.

4 Runs
======

Both whole runs were made from the project's root, one after the other,
with the commands below. Each started from an empty output folder. They are
the runs top-views-1 and top-views-2 of the table of runs.

.. code-block:: sh

   make views-slice-signoff THREADS=4
   signoff run signoff/pfe_top.toml --record -j 6 --out build/signoff/pfe_top
   signoff run signoff/pfe_top_eco.toml --record -j 6 --out build/signoff/pfe_top_eco

The three view sessions took 26 s. A ``--only slack`` run of the top
(4 min 29 s) came before the whole runs. The verdicts and times are listed
below.

===========  =================  =============  ============  =========================
Run          Configuration      Layout         Time          Verdict
===========  =================  =============  ============  =========================
top-views-1  ``pfe_top``        top-route-20   48 min 54 s   SIGNOFF PASS, 29 passed
top-views-2  ``pfe_top_eco``    top-eco-1      50 min 49 s   SIGNOFF PASS, 30 passed
===========  =================  =============  ============  =========================

The runs ended::

    SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pfe_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the ``record`` check writes the run's figures into
``runs/signoff.csv`` and compares none, so it counts as not applicable.
The release 1.2 runs were made without ``--record`` and passed it, which
gives each of them one passed check more.

5 Figures
=========

Every figure of both reports was compared with the report of the release
1.2 run of the same configuration, which read the flow views. Of the 131
figures of ``pfe_top`` only ``rtl_simulation_s``, the simulator's run time,
changed (3.25 s to 3.55 s). Of the 136 figures of ``pfe_top_eco`` only the
same one changed (3.83 s to 4.12 s). No slack changed in any mode at any
corner, because the worst paths do not end at a slice's ``rst_n``. The 15
figures that ``--record`` wrote equal the previous rows of
``runs/signoff.csv`` to the printed digit, so the file has no change. The
slacks of top-route-20, in ps, are listed below (setup, then hold).

========  ===============  ===============  ===============
Mode      SS               TT               FF
========  ===============  ===============  ===============
func      +60.1, +23.8     +172.8, +16.2    +237.7, +9.2
capture   +60.1, +23.8     +172.8, +16.2    +237.7, +9.2
bist      +60.1, +23.8     +172.8, +16.2    +237.7, +9.2
shift     +923.6, +23.8    +991.2, +13.2    +1,025.5, +9.2
========  ===============  ===============  ===============

The slacks of top-eco-1 are listed in the same way.

========  ===============  ===============  ===============
Mode      SS               TT               FF
========  ===============  ===============  ===============
func      +59.5, +23.9     +172.6, +16.2    +237.1, +9.2
capture   +59.5, +23.9     +172.6, +16.2    +237.1, +9.2
bist      +59.5, +23.9     +172.6, +16.2    +237.1, +9.2
shift     +923.6, +23.9    +991.2, +16.2    +1,025.5, +9.2
========  ===============  ===============  ===============

6 Layouts
=========

No layout was made. The final DEFs that the runs read have the SHA-256 sums
listed in Release 1.2 Run, section 5, before and after both runs:

.. code-block:: text

   46f0f9d6f573642678808deb6b63f64998ad2a954ba2a8c1109dd0bf573ffad4  build/pfe_top/final.def
   2cea86d494acca0698a461a34f273761b34618c1d42cd1ce706e9938855e055f  build/eco/pfe_top/final.def

The flow views in ``build/pfe_slice/views``, which the layouts were made
with, kept the sums that the release 1.2 run's reports list as its inputs.

7 Not Checked
=============

Only the functional mode's slice views were written, and the top reads them
in every mode. The shift mode's ``rst_n`` check is then pessimistic by the
insertion delay (section 3). The comparison with flat timing was run at SS
and FF, not TT. The 1.0 GHz grade's configurations were not run, because
their slice views already bound ``rst_n`` with ideal clocks. The DRC deck
read its default draw of windows in each run.
