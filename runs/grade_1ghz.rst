====================
1.0 GHz Grade Layout
====================

1 Grade and Runs
================

The 1.0 GHz grade is release 1.1's engine laid out again at a 1.000 ns core
clock, on the same outline, ports and pin places. Its sources are the ECO's
patched copy (``build/eco/src``), copied again into ``build/1ghz/src``; no
grade patch of the RTL was needed. ``tools/grade.mk`` runs the release
flow's rules in ``build/1ghz`` with the SDCs' period and budget variables set
to the grade's, and ``signoff/pfe_slice_1ghz.toml`` and
``signoff/pfe_top_1ghz.toml`` judge the result against the locked 1.0 GHz
limits. Every layout run was made at eight threads.

==============  ======================================  ================================================
Run             Change                                  Read by
==============  ======================================  ================================================
``reading``     none: release 1.1 at 1.0 ns             ``make grade-reading`` (sta, section 2)
slice-1ghz-1    flow at the grade's period              flow report; sign-off slack, clocks, sdc
slice-1ghz-2    chain-end lockups clocked early         whole sign-off, then ``--record``, ``--release``
top-1ghz-1      flow at the grade's period              sign-off without drc, drc alone, ir
top-1ghz-2      M8 straps 1.26 um wide                  sign-off timing and ir; rejected (section 6)
top-1ghz-3      third M7 strap over the north slices    ir, whole sign-off, ``--record``, ``--release``
==============  ======================================  ================================================

2 Reading of the Released Layouts
=================================

Before any change, release 1.1's routed databases were timed against the
grade's constraints (``make grade-reading``, ``scripts/grade_reading.tcl``):
the slice alone on slice-route-14's sign-off netlist and parasitics, the
top on top-eco-1's with the released slice views, and the flat engine with
each slice copy's parasitics stitched into the top's. The inputs were the
sign-off outputs of the release 1.1 run (``runs/release_1_1.rst``), whose
layouts are byte-identical to those in ``build/``. Each report groups the
failing endpoints by start and end register. Hold passes everywhere, and
shift passes at 10 ns. The setup groups at SS in the functional mode are
listed below; capture and BIST give the same lists.

==========  =====  =====  ===============================================================
Worst (ps)  Ends   Depth  Start and end registers
==========  =====  =====  ===============================================================
-51.5       2      31     top ``u_counters.stray_ack_count`` to itself
-50.9       2      21     slice ``u_expander.current_group`` to ``line_channel``
-48.5       32     19     slice ``u_ack_merger.u_picker.group_found_q`` to ``group_index_q``
-40.2       3      17     slice ``u_retire.r2_word`` to the acknowledged-count register file
-39.2       1      18     slice ``slice_id`` to ``u_range_count.entry_last``
-31.0       11     19     slice ``group_found_q`` to itself
-21.1       5      30     slice ``u_expander.current_group`` to itself
-21.0       1      24     top ``u_tracker.oldest`` to ``u_records.stored``
-19.4       1      17     slice ``slice_id`` to ``u_range_count.entry_lines``
-18.2       1      20     slice ``u_groups.closed_q`` to ``drain_error``
-7.8        1      20     top ``u_tracker.sequence_number`` to itself
-0.7        1      14     slice ``u_bist.running_q`` to the acknowledged-count register file
==========  =====  =====  ===============================================================

The slice alone fails on 57 endpoints in 9 groups and the flat engine on 224
(the slice's groups in all four copies and the top's three). The top timed
with the slice views fails only on its own three groups, so the writeback
ready inputs into the slices, ``wb_ready[1]`` into slice 1 among them, are
not among the failing paths at the grade's 550 ps budget. Every group is at
most 52 ps short, and every one is a path that synthesis and repair at the
new period can shorten: counters and comparators whose depth was set by
the 1111 ps target. The plan was therefore to close with the flow first,
synthesis and repair at 1.0 ns with the same floorplan, and to change the
RTL only for a path that the flow could not close.

3 Constraints
=============

The SDCs take the core period and the mesh ports' budgets as variables
(``PFE_PERIOD_PS`` and the ``PFE_TOP_*`` and ``PFE_SLICE_*`` budgets),
given by each configuration's modes and by ``tools/grade.mk`` to the flow.
Without them the values are release 1.0's, and the released synthesis and
views were seen to be unchanged. The grade's budgets keep the
specification's shares of the period at the top, and the slice's add the
top's wire and buffer allowance of Specification, section 7.4:

=====================  ===========  ==============  ========================================
Budget                 Release      1.0 GHz grade   Derivation
=====================  ===========  ==============  ========================================
``cmd_*``, ``rec_*``   500 ps       450 ps          45% of the period
``wb_*`` (top)         610 ps       550 ps          55% of the period
``ack_*`` (top)        555 ps       500 ps          50% of the period
slice ``wb_*`` out     790 ps       730 ps          top budget + 120 wire + 30 + 30 buffers
slice ``wb_ready``     760 ps       700 ps          top budget + 120 wire + 30 buffer
slice ``ack_*``        710 ps       650 ps          top budget + 120 wire + 30 buffer
=====================  ===========  ==============  ========================================

The exceptions that count periods were derived again. The reset pins' and
the crossings' maximum delays are one core period (1,000 ps, the locked
``max_delay_ns``). Layout's multicycle on ``scan_en`` stands for the 10 ns
shift period in whole core periods, ten at 1,000 ps (nine at 1,111 ps), with
a hold multiplier one less. The budgets that are not shares of the core
period stay: the ring's 2.0 ns, the TAP's 5 ns, the scan ports' 2.0 ns, the
slice's 400 ps spine budgets (derived from the spine's wires, section 7.4)
and the reset's 2.5 ns in shift.

4 Slice Closure
===============

slice-1ghz-1 ran the release flow unchanged at the grade's period. Synthesis
met the 1.0 ns estimate but for 11 ps (20,570 cells), and repair closed the
slice's register paths. The sign-off's timing read +4.5 ps of setup at SS
and +9.1 ps of hold at FF in every mode, and the three worst paths were the
scan outputs, from the chain-end lockup latches:

.. code-block:: text

   0.0045 scan_lockup_1_end -> scan_out[1]
   0.0048 scan_lockup_0_end -> scan_out[0]
   0.0049 scan_lockup_2_end -> scan_out[2]
   0.0221 u_expander.current_group[4] -> u_expander.line_channel[0]

A lockup latch launches on the falling edge, so its path to the 400 ps
scan_out budget has half a period less the budget and the uncertainty, 67 ps
at 1.0 GHz against 123 ps at 900 MHz. The latch is clocked from a leaf of
the tree, 23 ps after the mean arrival that the budget counts from, and its
own delay and the output buffer take 70 ps. The flow's layout constraints,
which count from a mean taken before repair, read the same paths at
-23.9 ps. slice-1ghz-2 therefore clocks the three latches from the input of
their leaf buffer, one tree stage earlier (``PFE_EARLY_CLOCK`` in
``flow/post_cts.tcl``, set by ``tools/grade.mk``). The latches stay within
the 50 ps that the sign-off allows around the mean. The earlier clock also
widens the latches' hold at the chain's last flop, whose data the latch must
not pass before it closes.

==========================  ==============  ==============
Figure (sign-off)           slice-1ghz-1    slice-1ghz-2
==========================  ==============  ==============
Setup at SS, every mode     +4.5 ps         +17.7 ps
Hold at FF, every mode      +9.1 ps         +9.9 ps
Worst setup path            scan_out[1]     register path
Flow's own final setup      -23.9 ps        +9.9 ps
Cells                       22,570          22,588
SLVT share                  1.9%            3.3%
==========================  ==============  ==============

The whole sign-off of slice-1ghz-2, run with ``--record``, gives SIGNOFF
PASS with 29 checks. Its drop is 0.253% on VDD and 0.381% on VSS against the
0.5% share, at 35.8 mW (31.0 mW of it in the four register files). The
frozen table holds ports, pins, pin order and outline against
slice-route-14, with no change, so no slice pin moved.

5 Slice Views at the Grade's Top
================================

The grade's top is laid out and signed off with the slice's flow views, and
those are written with the reset pin's checks taken from a second model
with ideal clocks (``flow/ideal_reset_pins.tcl``), as the hand-off views
are. ``make grade-slice-views`` compares them with flat timing of the
slice's final netlist in the functional mode, with the flow's own parasitics
on both sides, and ``make grade-slice-views-fault`` runs the same comparison
on release 1.0's flow views, which must fail. A positive difference is
optimism in the view.

===========================  ============  ==============  ==========================
View                         ``rst_n``     Most optimism   Result
===========================  ============  ==============  ==========================
Grade, SS                    -8.4 ps       +1.7 ps         pass, 393 checks, 199 ports
Grade, FF                    -4.7 ps       +0.2 ps         pass, 393 checks, 199 ports
Release 1.0 flow view, SS    +135.9 ps     +135.9 ps       fails, as it must
===========================  ============  ==============  ==========================

The grade's views are therefore pessimistic at ``rst_n`` by a few ps, and
the 136 ps optimism of the released flow view is not carried into the
grade's top.

6 Top Closure and Grid
======================

top-1ghz-1 ran the release flow unchanged on slice-1ghz-2's views. Synthesis
at 1.0 ns restructured the counters, and the sign-off read +40.4 ps of setup
at SS and +11.5 ps of hold at FF in every mode, with DRC clean on the
default draw. Its drop failed the top's share on VSS:

.. code-block:: text

   fail drop/VSS: 1.9979 % (at most 1.9), 14 mV at u_slice2 (71.793, 147.392)
   pass drop/VDD: 1.8574 % (at most 1.9), 13 mV at u_slice3 (225.67, 145.344)

The engine draws 159.7 mW at 1.0 GHz against 143.7 mW at 900 MHz, nearly all
of it in the slices (35.8 mW each, 31.0 mW of that in the register files,
whose clock pins take 1.345 pJ an edge). The sign-off draws each slice's
current at the centre line of its M6 pins, so the drop follows the distance
from that line to the nearest bump of each net. The map of the four slices
is listed below. The north-west slice's VSS bump and the north-east slice's
VDD bump are 35 um from the centre, twice as far as the nearest ones.

=========  ==============  ===================  ===================  =====================
Slice      Centre (um)     VDD (mV), bump away  VSS (mV), bump away  After top-1ghz-3 (mV)
=========  ==============  ===================  ===================  =====================
u_slice0   71.8, 34.0      10.7, 28.5 um        8.6, 21.5 um         10.7, 8.6
u_slice1   225.7, 34.0     9.3, 21.5 um         10.0, 28.5 um        9.3, 10.0
u_slice2   71.8, 147.4     7.9, 15 um           14.0, 35 um          8.0, 12.4
u_slice3   225.7, 147.4    13.0, 35 um          7.9, 15 um           11.2, 7.9
=========  ==============  ===================  ===================  =====================

Every layer of the grid above the slices was at its limit. M7 straps are
0.544 um, the widest in the kit's width table, on a 2.7 um pair pitch. M9
straps are 2 um, the widest allowed, on the bump pitch's eighth. M8 was the
only layer with room on paper, and top-1ghz-2 widened its straps from
0.96 um to 1.26 um with a 0.3 um gap, which took the drop to 1.78% on VSS and
1.63% on VDD. The router then left 110 M8 spacing violations, one along
every strap: the LEF's spacing table asks 1.0 um between straps over 1 um
wide, so at the 3.125 um pitch an M8 strap can be at most 0.99 um with its
0.5 um spacing, and M8 had no room after all. That layout was dropped.

top-1ghz-3 gives each north slice a third M7 strap of its far net in every
2.7 um pitch, in the middle of the gap between the core pairs, over the
slice alone (``PFE_SLICE_M7`` in ``flow/pfe_top/pdn.tcl``: VSS over
``u_slice2`` and VDD over ``u_slice3``). A slice can belong to one grid
only, so each of the two has a grid of its own that repeats the core pairs
over it and their connection to its M6 pins, and adds the third strap with
its V6 and V7 arrays at the core's cut pitches. The drop fell to 1.776% on
VSS and 1.606% on VDD, the other two slices did not change, the router
ended with no violation, and flat and sign-off setup stayed met. The
straps take a quarter of the M7 tracks over the two north slices, where the
top routes almost no wire of its own. Measured on the grade's abstract
(``make grade-handoff-tracks``), the free M7 length over ``u_slice2`` and
``u_slice3`` is 22.7% and 21.9%, against 48.6% and 48.5% in release 1.1,
and 465 and 466 tracks stay free over the whole slice, against 1,051 and
1,060. Integration Notes, section 11, gives the chip these figures.

==========================  ============  ============  =============
Figure (sign-off)           top-1ghz-1    top-1ghz-2    top-1ghz-3
==========================  ============  ============  =============
Setup at SS, every mode     +40.4 ps      +38.6 ps      +32.1 ps
Hold at FF, every mode      +11.5 ps      +10.5 ps      +11.3 ps
VDD drop                    1.857%        1.63%         1.606%
VSS drop                    1.998%        1.78%         1.776%
Router violations           0             110 (M8)      0
SLVT share of the top       10.2%         --            10.3%
==========================  ============  ============  =============

7 Sign-off and Own Checks
=========================

The checkout's build folder was emptied and ``make grade THREADS=8``
rebuilt slice-1ghz-2 and top-1ghz-3 from commit 3aef958. Both whole
sign-off runs then gave SIGNOFF PASS with the figures already recorded for
them in ``runs/signoff.csv``, unchanged to the last digit, and both passed
again with ``--release``, with the pending list's one row present:

.. code-block:: text

   SIGNOFF PASS pfe_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

The slice's mutant runs caught 29 of 30 drawn mutants and 18 of 20 of the
control draw. The three survivors are at places that the release's runs
also leave, and the reasons in the testbench notes hold for them
(``pfe_slice.sv:491``, ``pfe_slice_bist.sv:71`` and
``pfe_regfile_128x64.sv:32``). The testbench is locked for this release,
so no test was added.

The project's own checks ran on the grade's final netlists and parasitics,
with the grade's period in every session that reads a constraint file. The
results are listed below.

====================================  =============================================  ======================
Check                                 Result                                         Command
====================================  =============================================  ======================
Four-state reset                      control outputs known in 10,114 samples        ``make checks-1ghz``
BIST from the TAP at 1000 ps          18 macros pass; each faulted macro fails       ``make checks-1ghz``
Scan shift                            3 slice chains, then all 16 engine chains      ``make checks-1ghz``
IDCODE fields                         pass                                           ``make checks-1ghz``
Flat setup at SS                      +19.2 ps (func, capture, bist), +799.3 ps      ``make targets-1ghz``
                                      (shift)
Flat hold at FF                       +9.9 ps (func, capture, bist), +10.7 ps        ``make targets-1ghz``
                                      (shift)
Slice registers' clock arrival        within 18.3 ps of the top's mean               ``make targets-1ghz``
Placed cells                          slice 22,588, engine 107,017                   ``make targets-1ghz``
SLVT share                            slice 3.3%, top 10.3%, engine 4.4%             ``make targets-1ghz``
Slice utilization, channels           51.8%, 10.31 um north and south                ``make targets-1ghz``
Chains                                16, slice 0.00% and top 0.16% apart, no        ``make targets-1ghz``
                                      missing lockup
Engine drop at 1.25 times the power   2.32% VDD, 2.70% VSS                           ``make targets-1ghz``
====================================  =============================================  ======================

Every bad input of these checks failed as it must (``make check-faults-1ghz``
and ``make targets-faults-1ghz``), among them a BIST run whose clock is not at
1000 ps, a pair of drop reports that pass at the release's clock and read
3.19% once held to the grade's, and a flat session without the grade's
period, which reads 1111 ps. The DRC deck reads a drawn fifth of each
layout's windows in a run. Beside the whole runs' default draw, draws 2 and
3 of each level (``signoff run ... --only drc --seed N``) passed; the
windows that no draw reached were not read.
