==============================
Timing Views of the Test Modes
==============================

1 Runs
======

Release 1.1's timing views were written for all four modes, and each view
was compared with flat timing of its level under the constraints of its
mode. The same hand-off was then run for the 1.0 GHz grade on the grade's
own layouts (section 5). Every layout was first built again in an empty
build folder, each at eight threads, and the final DEFs and chain files
equal those of ``slice-route-14``, ``top-route-20``, ``top-eco-1``,
``slice-1ghz-2`` and ``top-1ghz-3`` byte for byte. The hand-off ran at four
threads, with at most four timing sessions at once, while sign-off runs of
other work took most of the machine's other cores. The commands and their
times are listed below.

=====================================================  ============  ==================================================
Command                                                Time          Result
=====================================================  ============  ==================================================
``make route-slice THREADS=8``                         2 min 24 s    ``slice-route-14``
``make route-top THREADS=8``                           3 min 2 s     ``top-route-20``
``make eco THREADS=8``                                 1 min 32 s    ``top-eco-1``
``make grade THREADS=8``                               5 min 57 s    ``slice-1ghz-2`` and ``top-1ghz-3``
``make handoff``                                       7 min 42 s    49 files in ``build/handoff/``
``make handoff-check``                                 43 min 48 s   316 read-back lines, every one PASS
``make handoff-check-faults``                          5 min 17 s    every check fails on its bad input
``make grade-handoff grade-handoff-check``             50 min 33 s   49 files, 316 read-back lines, every one PASS
``make grade-handoff-check-faults``                    4 min 22 s    every check fails on its bad input
=====================================================  ============  ==================================================

``make handoff`` was run whole, because the build was fresh. Its first
step, ``make eco``, found the ECO up to date, and the rest is
``make handoff-views``. The functional comparison gave the figures of
Cazorla-PFE Integration Notes, section 7.3, again, port group by port group.

The first comparison of the engine's nine test-mode views, before the
fixes of section 3, was made on the same layouts in an earlier build
folder. It took 24 min 35 s and failed in shift at SS, TT and FF.

2 Reset Pins by Mode
====================

The reset pins' checks are taken with ideal clocks in the modes that bound
their wires with ``-ignore_clock_latency``. Those are the functional and
BIST modes at both levels and the slice's capture mode, in which the test
bypass passes ``rst_n`` to every reset pin of the slice under the same
bound. Shift times each reset pin as an input of its own clock, so its
checks keep the clock tree's delay like any other input's. Capture holds
the engine's three reset pins high, and its views have no arcs there. The
BIST views equal the functional views but for their library names.

Each case that has arcs was written once more at SS with the other choice,
in a scratch folder of the build, and compared with the same flat timing.
The figures below are the view's slack less the flat slack in ps, for the
views as issued and for the other choice. A positive figure is optimism in
the view.

======================  ==========================  =====  ==========  ============
View                    Check                       Limit  As issued   Other choice
======================  ==========================  =====  ==========  ============
slice, shift            ``rst_n`` removal (hold)    +5.0   -0.4        +170.1
slice, capture          ``rst_n`` recovery, inside  +5.0   -16.1       +133.4
engine, shift           ``rst_n`` removal (hold)    +5.0   0.0         +157.9
engine, shift           ``ring_rst_n`` removal      +5.0   -0.2        +147.8
engine, shift           ``por_n`` removal           +5.0   -0.1        +103.5
======================  ==========================  =====  ==========  ============

In the slice's capture mode ``rst_n`` also reaches the gated port valids
through the bypass, and that path to the output ports (146.9 ps of slack at
SS) is the port's worst on both sides. The port's figures were therefore
the same for both capture views, +0.3 ps. The comparison now also compares
each input over its ends inside the level alone (section 3), which gives
the recovery checks in the table.

The engine's shift view must also be written with the slice's shift view.
Written with the functional slice view, it failed the comparison at SS with
seven checks over the limit::

    e4_optimism: FAIL +2073.7ps with 7 checks over the limit <=5.0ps
      setup at wb_valid[3]: the view is optimistic by 2073.7ps
      setup at rst_n: the view is optimistic by 320.1ps
      hold at wb_valid[0]: the view is optimistic by 116.6ps

In shift the worst path to each ``wb_valid`` starts at ``rst_n`` and passes
the slice's test bypass to its gated port valid (6,621.9 ps of setup slack
at ``wb_valid[3]``, equal to that of ``rst_n``). The functional slice view
holds ``test_mode`` low and has no such arc, so the engine's view lost these
paths and took a register path of 8,695.6 ps in their place.

3 Cause and Fix
===============

The first comparison of the shift views failed at both levels and every
corner::

    timing_pfe_slice_shift_SS_arcs: FAIL 12 checks timed on one side only
      setup at bist_done timed in the view only
    timing_pfe_top_shift_SS_arcs: FAIL 8 checks timed on one side only
      setup at scan_in[2] timed in the view only
    timing_pfe_top_shift_SS_clock_crossings: FAIL 2 port paths between clocks
      2 paths from rst_n between clocks

The one-sided checks were all at registers behind clock gates:
``bist_done`` and ``bist_fail`` come from the BIST's gated registers, and
each slice's chain 2 starts at ``u_expander.g_range[0].range_q[17]``. The
kit's clock gate gives its rising clock arc without a condition and its
falling one under ``ENA + !ENA*SE``. With ``scan_en`` held high that
condition holds, and sta then disables the arc without a condition
(``Disabled by constant``), so the registers behind all 75 gates of the
engine took no rising clock edge on the flat side. The view's writer passes
the clock, as the silicon does. The flat side now holds each gate's test
enable low where the mode holds it high, which leaves both arcs with the
enable unknown. The functional, capture and BIST modes hold no test enable
high, so their comparison is unchanged.

The two crossing paths run from ``rst_n`` to
``u_ring.u_core_alive_sync.stage1$_DFF_P_/D``, a ``ring_clk`` register,
with 213.5 ps of hold slack at SS. Shift times ``clk`` and ``ring_clk`` in
step without an exception, and the shift view holds the path with checks of
``rst_n`` against ``ring_clk``. The comparison now counts a path between
clocks only where an exception bounds it, as a maximum delay does.

The capture case of section 2 showed that a port's figures can hide its
checks. Each input's slacks are now also written and compared over the ends
inside the level, with the same 5 ps limit and the same rule for checks
found on one side only.

Two bad inputs were added to the small design of the comparison faults. The
crossing fault puts input ``a`` on a clock of its own under a maximum delay
and ``b`` on another clock without one, and must report the bounded path
from ``a`` alone. The hidden fault adds a 100 ps path from ``a`` to ``y`` to
the optimistic view, so that the port's figures pass and the ends inside
fail::

    view_crossing_clock_crossings: FAIL 1 port paths between clocks
      1 paths from a between clocks
    view_hidden_optimism: PASS +0.0ps with 0 checks over the limit <=5.0ps
    view_hidden_inside: FAIL +40.0ps with 1 checks over the limit, 1 timed on one side only <=5.0ps

The comparison before and after the fixes, at SS, is listed below. The
figures after the fixes are those of this run.

=====================  ===============================  ===============================
View                   Before                           After
=====================  ===============================  ===============================
slice, shift           FAIL, 12 one-sided checks        PASS, 394 checks
engine, shift          FAIL, 8 one-sided checks and     PASS, 1,512 checks
                       2 crossing paths
slice, capture with    PASS at the port (+0.4 ps)       FAIL, +133.4 ps inside
the latched reset pin
=====================  ===============================  ===============================

4 Comparison
============

The differences of every view, over its ports and its inputs' ends inside
the level, are listed below in ps. Each entry gives the most pessimistic
and the most optimistic check, and the last column the number of compared
port checks, which is the same at the three corners. Every comparison
passed.

=======  =======  ==============  ==============  ==============  ======
Level    Mode     SS              TT              FF              Checks
=======  =======  ==============  ==============  ==============  ======
slice    func     -17.6 to +0.8   -9.7 to +0.7    -6.9 to +0.9       393
slice    shift    -10.8 to +0.4   -7.9 to +0.4    -6.2 to +0.5       394
slice    capture  -16.1 to +0.4   -13.7 to +0.4   -6.2 to +0.5       393
slice    bist     -17.6 to +0.8   -9.7 to +0.7    -6.9 to +0.9       393
engine   func     -20.2 to +2.1   -14.4 to +2.1   -9.9 to +1.9     1,477
engine   shift    -20.2 to +2.1   -14.4 to +2.1   -9.9 to +1.9     1,512
engine   capture  -20.2 to +2.6   -14.4 to +2.1   -9.9 to +1.9     1,474
engine   bist     -20.2 to +2.1   -14.4 to +2.1   -9.9 to +1.9     1,477
=======  =======  ==============  ==============  ==============  ======

The most optimistic figure of every view is on the hold side: the early
delay of ``wb_valid`` in the slice's functional and BIST views, of
``dr_quiet`` and ``scan_out`` in its shift and capture views, the hold
check of ``ack_data[76]`` in the engine's views, and the early delay of
``ring_out[7]`` in the engine's capture view at SS. The most pessimistic
are the slice's ``rst_n`` recovery with ideal clocks in its functional and
BIST views and in capture at SS and TT, its ``slice_id`` hold in shift and
in capture at FF, and the engine's ``cmd_data[21]`` hold in every mode. In shift the reset pins'
checks differ from flat timing by at most 0.5 ps at both levels.

5 The 1.0 GHz Grade
===================

The grade's hand-off ran on the grade's own layouts, ``slice-1ghz-2`` and
``top-1ghz-3``, whose sign-off is recorded in 1.0 GHz Grade Layout,
sections 4 and 6. ``make grade-handoff`` runs the Makefile's
``handoff-views`` in ``build/1ghz`` with the grade's variables
(``PFE_PERIOD_PS=1000`` and the port budgets) in the environment of every
session, and it wrote the same
49 files as the release into ``build/1ghz/handoff/`` in 9 min 19 s. The
engine's views come from ``top-1ghz-3`` itself, because the grade has no
ECO, and its GDS holds the grade's slice. The grade's SDC files carry
``create_clock -period 1000.0000`` for ``clk`` in the functional, capture
and BIST modes and 10 ns in shift.

``make grade-handoff-check`` then read every file back, 316 lines, every
one PASS, and compared each view with flat timing of the grade's layouts
under the grade's constraints of its mode. The differences are listed below
in ps, in the form of section 4.

=======  =======  ==============  ==============  ==============  ======
Level    Mode     SS              TT              FF              Checks
=======  =======  ==============  ==============  ==============  ======
slice    func     -12.5 to +1.7   -10.0 to +1.4   -7.2 to +0.2       393
slice    shift    -12.5 to +2.9   -10.0 to +1.5   -7.2 to +0.3       394
slice    capture  -16.6 to +0.4   -12.8 to +0.3   -7.2 to +0.2       393
slice    bist     -12.5 to +1.7   -10.0 to +1.4   -7.2 to +0.2       393
engine   func     -20.2 to +1.7   -14.4 to +1.8   -10.1 to +1.8    1,477
engine   shift    -20.2 to +1.8   -14.4 to +1.8   -10.1 to +1.8    1,512
engine   capture  -20.2 to +1.7   -14.4 to +1.8   -10.1 to +1.8    1,474
engine   bist     -20.2 to +1.7   -14.4 to +1.8   -10.1 to +1.8    1,477
=======  =======  ==============  ==============  ==============  ======

No grade view is optimistic by more than 2.9 ps, the late clock-to-output
delay of the slice's ``bc_credit`` in shift at SS. The slice's late delays
of ``dr_valid`` and ``bc_credit`` are optimistic in the grade (+1.7 and
+1.3 ps at SS in the functional view), where release 1.1's are pessimistic
(-1.2 and -1.0 ps). The engine's most optimistic checks are the hold of
``ack_data[40]`` and the early delays of ``ring_out[7]`` and
``cmd_ready``, and its most pessimistic is the hold of ``cmd_data[43]`` in
every mode. The slice's ``rst_n`` is pessimistic by 8.4 ps at SS in the
functional and BIST views, and by up to 16.6 ps at its ends inside the
slice in capture. ``make grade-handoff-check-faults`` ran the bad inputs
against the grade's hand-off, and every check failed on its bad input as
it must.

6 Not Checked
=============

The comparison reads each port's and each input's worst slack only, so an
end that is neither an input's worst nor behind a worse port path is
compared only through those figures. The flat side's release of the clock
gates' test enable stands for what the silicon does in shift and was not
compared with another timer. The sign-off's own shift timing was not
examined. The kit's single set of extraction rules gives the same
parasitics at the three corners. The other reset treatment and the
engine's shift view with the functional slice view (section 2) were tried
at SS only, and for release 1.1 only. The failing figures of the first
comparison (section 3) come from the earlier build folder and were not
made again here, because the fixes are part of the scripts.
