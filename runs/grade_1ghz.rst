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

==============  ======================================  =============================================
Run             Change                                  Read by
==============  ======================================  =============================================
``reading``     none: release 1.1 at 1.0 ns             ``make grade-reading`` (sta, section 2)
slice-1ghz-1    flow at the grade's period              flow report; sign-off slack, clocks, sdc
slice-1ghz-2    chain-end lockups clocked early         whole sign-off, then ``--record``
top-1ghz-1      flow at the grade's period              sign-off without drc, then drc alone
==============  ======================================  =============================================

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
