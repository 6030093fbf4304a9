================================
Timing Views Against Flat Timing
================================

1 Runs
======

The engine's and the slice's timing views of ``slice-route-14`` and
``top-route-20`` were compared with flat timing of the same routed layouts,
in the functional mode at SS, TT and FF. No layout was rebuilt. The commands
and their times on four threads are listed below.

=====================================================  ===========  ===================================
Command                                                Time         Result
=====================================================  ===========  ===================================
``make handoff`` on the released views                 3 min 15 s   views of 1.0, kept for the table
``make handoff`` with the corrected views              3 min 0 s    6 corner sessions, 4 SDC sessions
Engine comparison, three corners side by side          7 min 24 s   PASS at SS, TT and FF
Slice comparison, one corner                           40 s         PASS at SS, TT and FF
``make handoff handoff-check``                         10 min 27 s  every check PASS, no view rebuilt
``make handoff-check-faults``                          1 min 0 s    every check fails on its bad input
=====================================================  ===========  ===================================

The flat side of each engine comparison takes about 7 minutes, most of it
in one search from every input, which is needed to leave out the reset
paths' ends that have no check (section 3).

2 Cause and Fix
===============

The released views gave every check of the three reset pins the clock
tree's insertion delay, which the constraints leave out. Each reset pin is
bounded in the functional mode by ``set_max_delay 1111 -ignore_clock_latency``
to its synchronizer, but the layout tool's model writer subtracts the
insertion delay from every check at the clock pin, as it must for a
synchronous input. Under the same bound the view then showed the wire short
by that delay::

    setup at rst_n: the view is optimistic by 254.0ps
    setup at ring_rst_n: the view is optimistic by 120.4ps
    setup at por_n: the view is optimistic by 85.1ps
    before_SS: FAIL 1477 checks on 1046 ports compared

``rst_n`` also reaches the synchronizers inside the slices, whose own view
had the same fault on its ``rst_n`` (about 147 ps of the slice's insertion
delay at SS). ``flow/handoff_corner.tcl`` now writes a second model with
ideal clocks and takes the groups of the ports named in
``::pfe_view_unlatched_ports`` from it, with the table templates that they
use. The views' constraint files name the three reset pins of the engine and
the ``rst_n`` of the slice. The slice's hand-off view is written by the same
session as its parasitics, where it was a copy of the view that the top was
laid out with, and that copy stays unchanged. Every other port kept its
groups, and their comparison was the same before and after the fix.

The reset pins' differences in ps are listed below, before and after the
fix. A positive figure means that the view is optimistic.

==============  ======  ======  ======  ======  ======  ======
Port            SS      SS      TT      TT      FF      FF
                before  after   before  after   before  after
==============  ======  ======  ======  ======  ======  ======
``rst_n``       +254.0  -17.9   +192.5  -9.9    +157.7  -7.1
``ring_rst_n``  +120.4  -12.3   +91.2   -8.6    +74.3   -4.7
``por_n``       +85.1   -8.2    +65.8   -4.8    +54.7   -3.3
==============  ======  ======  ======  ======  ======  ======

After the fix the engine's views are at most 2.1 ps optimistic at any port
(SS and TT, ``ack_data`` hold) and at most 20.2 ps pessimistic
(``cmd_data`` hold at SS). The slice's views are at most 0.9 ps optimistic.
The table of every group is in the Integration Notes, section 7.3::

    timing_pfe_top_SS_clock_crossings: PASS 0 port paths between clocks
      rst_n          input  setup      1    -17.9    -17.9  view
    timing_pfe_top_SS_optimism: PASS +2.1ps with 0 checks over the limit <=5.0ps
    timing_pfe_top_SS: PASS 1477 checks on 1046 ports compared

3 Failures on the Way
=====================

The first comparison read each port's slack from the timer's pin property.
Three kinds of port gave a slack where nothing is checked: the 36
``cmd_data`` bits that are not connected, and ``scan_en`` and ``test_mode``,
which are held by case analysis, showed -500 ps or 0 ps on the flat side.
Those ports are now taken as untimed on both sides. After the fix,
``ring_rst_n`` and ``por_n`` were still 27.6 ps and 32.1 ps optimistic at
SS. Their worst flat paths ended at the synchronizers' test bypass gates,
which ``test_mode`` holds, and where the maximum delay ends without a check
(``_10187_/A (internal path endpoint)``, 118.1 ps after ``ring_rst_n``). No
view can hold such an end, so the inputs' slacks are now taken over the ends
that have a capturing clock.

4 Release 1.1 Views
===================

The engine's views of release 1.1 are written from the ECO's layout,
``top-eco-1``, and the slice's from ``slice-route-14``. The same comparison,
run by ``make handoff-check`` (12 min 6 s, four sessions side by side), gave
these figures:

=====  ================  ================
Level  Corner            Most optimistic
=====  ================  ================
top    SS, TT, FF        +2.1, +2.1, +1.9 ps
slice  SS, TT, FF        +0.8, +0.7, +0.9 ps
=====  ================  ================

Every read-back line of ``make handoff-check`` passed (103 lines).

5 Not Checked
=============

Only the functional mode was compared, which is the views' mode. The
capture, BIST and shift modes were not. The flat side reads the hand-off
netlists and the hand-off's own extraction, not the sign-off's parasitics,
and the kit's single set of extraction rules gives the same parasitics at
the three corners. The port delays count from the clock edge at the clock
pins on both sides, so the comparison does not cover the reference to the
mean clock arrival that the project's budgets use.
