=====================================
Trial Placement and Sizing Parameter
=====================================

1 Purpose
=========

The first full-size synthesis and placement of both levels at 1111 ps set
``FENCE_GROUPS``, the one sizing parameter of the specification. The
requirements count cells as placed, so the counts below exclude tap cells,
as the sign-off's ``placed_cells`` does.

2 Cell Counts by Group Count
============================

The slice was synthesized at three group counts. Each group costs about 76
cells at synthesis (registers, counter and drain logic). The table gives the
synthesized counts.

=============  ===========  =========  ==========
FENCE_GROUPS   Slice cells  Registers  Area (um2)
=============  ===========  =========  ==========
32             17,624       3,864      3,562
64             20,027       4,216      3,859
96             22,504       4,568      4,159
=============  ===========  =========  ==========

Placement (``make place-slice``, ``make place-top``) grew the slice by 7.0%
from synthesis, in repair buffers and tie cells. The clock tree and hold
buffers still to come are allowed for at about 430 cells a slice and 250 at
the top, from a trial tree on the placed slice (280 hold buffers and the tree
buffers).

The table gives the expected placed counts with that allowance. The top's own
cells change by about 30 per group.

=============  ===========  ==========  =============  =============
FENCE_GROUPS   Slice        Engine      Slice vs goal  Engine vs goal
=============  ===========  ==========  =============  =============
64             21,850       101,700     -0.7%          -4.1%
68             22,200       103,200     +0.9%          -2.6%
72             22,550       104,750     +2.5%          -1.2%
=============  ===========  ==========  =============  =============

``FENCE_GROUPS`` is set to 72, which keeps both counts within 2.5% of the
specification's 22,000 and 106,000. A lower value brings the slice closer
but leaves the engine further short, because the top's own logic came out
at about 14,000 cells against the plan's 17,900 and no logic is added to
reach a size. The first full pass checks the choice.

3 Placed Results at 72 Groups
=============================

The table gives the measured placed results at the slow corner in the
functional mode, with ideal clocks and estimated parasitics.

=========================  ==========  ==========
Figure                     pfe_slice   pfe_top
=========================  ==========  ==========
Cells at synthesis         20,678      9,660
Cells placed, with taps    23,348      16,985
Tap cells                  1,229       2,998
Cells placed, no taps      22,119      13,987
Flops                      4,304       2,588
SLVT share                 0.5%        4.1%
Utilization                49.4%       --
Die (um)                   146.5x56.2  303.0x175.0
WNS / TNS (ps)             +51.6 / 0   -23.0 / -23
Hold WNS (ps)              +20.2       +41.5
=========================  ==========  ==========

Both levels are within 5% of the period (the goal at this stage is -56 ps).
The engine places 4 x 22,119 + 13,987 = 102,463 cells before the clock
trees.

4 Worst Paths
=============

The slice's worst paths run inside the tag allocator's two-level find-first
(``u_tag_allocator.u_picker.group_found_q`` to ``group_index_q``) with
+51.6 ps, and through the expander's group step.

The top's worst path is the asynchronous reset gating of the writeback
valids, from ``rst_n`` on the west edge through the north-east slice's
synchronizer and output gate to ``wb_valid[3]`` on the south edge::

    rst_n (in)                               7.2
    u_slice3/wb_valid (pfe_slice)          417.6
    wb_valid[3] (out)                      524.0   data arrival time
    max_delay 1111 - output delay 610      501.0   data required time
                                           -23.0   slack (VIOLATED)

The slice's view gives 201 ps from ``rst_n`` to ``wb_valid``, through the
synchronizer's clear arc, the test-mode multiplexer and the output gate. The
gate must stay behind the synchronizer, since the raw reset may reach only
synchronizer chains. The layout is to place the slice's synchronizer next to
its writeback pins and drive the reset on the upper layers.

5 Not Checked Here
==================

No clock tree, routing or extraction was run, and scan was swapped but not
stitched. Both levels were timed with ideal clocks.
