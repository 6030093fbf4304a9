=================================
Spare Cells of the 1.0 GHz Grade
=================================

1 Runs
======

The spare check, the spare lists and their bad inputs were run on the
grade's first layouts with spare groups, each DEF with the chain file beside
it. The calls are given below, with ``S`` and ``T`` the slice's and the
top's DEF.

.. code-block:: text

   make spares-1ghz SPARES_SLICE_DEF=$S SPARES_TOP_DEF=$T
   make spares-faults-1ghz SPARES_SLICE_DEF=$S
   make grade-spare-list SPARES_SLICE_DEF=$S SPARES_TOP_DEF=$T
   make grade-spare-list-check SPARES_SLICE_DEF=$S SPARES_TOP_DEF=$T

The inputs are listed below. The first three were written before the spare
flops' clock pins were connected, the last three after. Each check takes
about a second a level.

=====  ======  ======  ================  ==================================
Input  Level   Stage   DEF sum (sha256)  Spares, input ties, function cells
=====  ======  ======  ================  ==================================
A      slice   placed  (overwritten)     204, 24, 21,900
B      slice   routed  (overwritten)     204, 24, 22,691
C      top     placed  68471d7117f23499  346, 44, 14,589
D      slice   placed  13a5f3eee0c7f4c9  204, 24, 21,901
E      slice   routed  08f362e6dbf2dba6  204, 24, 22,610
F      top     routed  f8340f3e97a623db  358, 44, 16,767
=====  ======  ======  ================  ==================================

2 Results
=========

The check's lines are summarized below. Counts are against the plan's 204
spares and 12 groups in the slice, and 358 spares and 22 groups in the top.

==========================  ==========  ==========  ==========  ==========  ==========
Item                        A, B        C           D           E           F
==========================  ==========  ==========  ==========  ==========  ==========
Spares by type and group    pass        346 of 358  pass        pass        pass
Register to full group      17.70 um    23.07 um    17.70 um    17.70 um    52.18 um
Inputs on the hold nets     pass        pass        pass        pass        pass
Hold nets, outputs          pass        pass        pass        pass        pass
Spare flops on their trees  0 of 36     0 of 66     36 of 36    36 of 36    66 of 66
Spare flops in the chains   0           0           0           0           0
Revision ties and partners  0 of 0      0 of 12     0 of 0      0 of 0      12 of 12
==========================  ==========  ==========  ==========  ==========  ==========

The routed slice's spare flops sit four buffers from ``clk``, as its own
registers do. In the routed top the full groups' flops sit seven stages from
``clk``, the ring's four from ``ring_clk`` and the TAP's three from ``tck``.
Every revision tie of the routed top has a partner of the other value within
1.26 um, four of them in the same row. Legalization spreads each group over
three to six rows and up to 6.1 um of row, so the farthest cell of a group
is 3.55 um from the group's centre.

3 Findings
==========

In inputs A, B and C every spare flop's ``CLK`` pin was unconnected. The
insertion connected only input pins of signal use, and the kit's clock pins
are of clock use. With the clock pins connected the spare flops join their
trees in every later layout.

In the routed top, 72 registers of ``u_records`` (the record buffer's
landing and output registers) are placed in the south strip, between x =
172 and 197 um, and the farthest, ``landing_record[141]``, is 52.18 um from
the nearest full group (``c00``). The plan gives the strip no group because
it was to hold only the mesh port buffers. Release 1.0's routed top already
had 85 of these registers there, so the premise never held. Input C, from an
earlier placement, had none there and met the limit with 23.07 um. The item
stays open in ``signoff/pending`` until the plan gives the strip a group or
keeps the registers out of it.

The cell counts without spares were not held to the targets with
``make targets-1ghz``, because no sign-off report of these layouts exists.
From the DEFs, the routed engine has 4 x 22,610 + 16,767 = 107,207 function
cells (+1.1% from 106,000), and 108,521 cells with the spares and their
input ties.

4 Bad Inputs
============

Both bad inputs failed as they must on inputs A, B and E. The slice without
``spare_g03_flop_2`` gave ``spare_groups_slice: FAIL 11 complete =12`` with
``group g03: flop 1 of 2``, and the list with its fifth spare
(``spare_g00_flop_2``) a row higher gave ``spare_list_slice_places: FAIL 1 differ =0``. The lists of E
and F (204 and 358 rows) read back with every line passing. The cell check's
new bad input gave ``slice_cells: FAIL cannot read`` against input B, whose
22,919 cells differ from the report's 25,300.

5 Strip Groups and Final Layouts
================================

The plan now gives the south strip six full groups on a 49.58 um pitch
(Specification, section 8.4), and the top was placed and routed again from
the same floorplan with them (run top-1ghz-6). The revision partners were
then named for their unit and bit (``spare_revision_ring_0`` to ``_7``,
``spare_revision_tap_0`` to ``_3``), and the check pairs each revision tie
with its named partner instead of the nearest tie of the other value. The
first check with names failed on ``u_tap.u_revision.g_bit[0]``, whose
nearest partner was bit 2's, although its own was 0.81 um away. The placement
is unchanged by the names (run top-1ghz-7). A design review of the plan
(DR-19) then gave the TAP's group a falling-edge ``DFFLQNx1``, and the top was
placed and routed once more (run top-1ghz-8). The final layouts are
slice-1ghz-4 and top-1ghz-8.

=======================================  ==================  ===================
Item (``make spares-1ghz``)              slice-1ghz-4        top-1ghz-8
=======================================  ==================  ===================
Spares, complete full groups             204, 12             449 and 12 partners,
                                                             26 (and ring, TAP)
Input ties                               24                  56
Farthest register from a full group      17.70 um            23.47 um
Spare flops on their trees               36 of 36            85 of 85
Spare flops in the chains                0                   0
Revision ties paired with their partner  none in the slice   12 of 12, farthest
                                                             1.01 um, 5 in the
                                                             same row
=======================================  ==================  ===================

Both spare lists (204 and 461 rows) read back with every line passing, and
both bad inputs still fail.
