==================
Top Sign-off Runs
==================

1 Runs
======

``top-route-7`` was the first top built on the slice that signs off
(``slice-route-12``), and the first read by the whole sign-off
(``signoff run signoff/pfe_top.toml -j 4 --out build/signoff/pfe_top``).
That run was stopped after 30 minutes, with every check but ``drc`` and
``mutants`` read, once the failures below were known. ``top-route-8`` to
``top-route-12`` took the fixes, and ``top-route-13`` was read by a second
whole run.

2 Failures of top-route-7
=========================

The whole run of ``top-route-7`` failed four checks::

    FAIL  crossings  fail synchroniser/u_bist.done: u_ring.quiet_ready
                     reaches scan_out[13], which is no flip-flop
    FAIL  lvs        fail gds/cells: 1 cells differ between the GDS and the
                     database: pfe_slice is not drawn as in its library
    FAIL  electrical fail port_buffers: 1 ports meet logic with no buffer or
                     pad between: rec_ready
    FAIL  ir         fail drop/VDD: 3.0757 % (at most 1.9)
                     fail drop/VSS: 2.8183 % (at most 1.9)

Two more crossing items named entries of the configuration that matched no
crossing of this layout. The drop is taken up in ``top_power_grid.rst``.
The deck's windows that had run showed one rule beyond a stock block's,
V6.S.1-2-3, in the grid's stacked vias, also fixed there.

3 Causes and Fixes
==================

Chain 13 ended on ``u_ring.quiet_ready``, the request flop of a
synchronized handshake, whose output then drove ``scan_out[13]``. The end
of a chain depends on the placement, and the previous runs had ended on
other ring flops. ``flow/scan_stitch.tcl`` now ends no chain on a flop
whose output reaches a flop of another clock within three gates, and
``PFE_SCAN_END_CLOCK = clk`` puts the ring flops first in the top's chains,
so that each chain ends on a core flop, the clock that times
``scan_out``. The slice has one clock, and a scratch placement of it gave
the same chains as ``slice-route-12``.

The flow's GDS merge read the slice's GDS into the layout that held the
kit's cells, and added the shapes of the slice's own copies of the standard
cells to them, so that every standard cell was drawn twice. One via of the
slice, ``VIA_VIA45_1_2_58_58``, also has another drawing of the same name in
the top. The slice is now an empty cell in the flow's GDS, and
``flow/merge_gds.py`` fills it from the slice's GDS, sharing only cells that
are drawn alike and renaming the top's copy of the via.

Port buffering in placement left ``rec_ready`` bare, with an inverter and
an AND gate as its loads (``top-route-6`` had met the check because a
repair buffer stood there). ``flow/pfe_top/port_buffers.tcl`` gives such
inputs a buffer after detailed placement, and setup repair keeps port
buffers (``SKIP_BUFFER_REMOVAL``).

4 Results
=========

The table compares the two whole runs.

====================  ==============  ==============
Check                 top-route-7     top-route-13
====================  ==============  ==============
crossings             FAIL (3)        --
lvs                   FAIL            --
electrical            FAIL (1)        --
ir, VDD / VSS         3.08% / 2.82%   --
drc                   not finished    --
slack                 PASS            --
====================  ==============  ==============
