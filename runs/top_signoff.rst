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
whole run, stopped in the same way at 32 minutes. ``top-route-14`` tried a
bound on the reset path in a scratch folder, and ``top-route-15`` took the
last chain fix and was read by a third whole run.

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

4 Second Run
============

The run of ``top-route-13`` passed crossings, lvs, electrical and ir
(the drop below), and failed one check::

    FAIL  constrained  fail crossings/func: clk to ring_clk: no bound on the
                       paths to u_ring.core_copy[10]$_SDFF_PP0_/SI,
                       u_ring.core_copy[72]$_SDFF_PP0_/SI

With the ring flops first, chains 12 and 13 began on a ring flop, and the
scan input, timed against ``clk`` and cut for setup outside shift, reached
a ``ring_clk`` register with no bound. In ``top-route-15`` every chain
begins and ends on ``clk`` flops, and the ring flops stand between the two
halves of the ``clk`` run, with a lockup latch at each change (four in
all).

The deck had read 88 of its 112 windows when the run was stopped. Seven
rules that stock blocks do not break had markers, listed below with one
place each.

=============  =======  =====================  ===========================
Rule           Markers  Place (um)             Cell or shape
=============  =======  =====================  ===========================
GCUT.AUX.1     96       18.90, 2.27            DECAPx10 fill in the strip
M5.W.3         200      249.05, 66.69          grid vias beside the record
                                               buffer's pins
M4.W.5         52       127.72, 101.44         router wire at an OA33x2
M4.S.2         34       232.98, 82.48          router wires in the spine
V1.M2.EN.2     6        137.45, 78.14          V1 on a rail
M2.A.1         2        235.21, 84.62          M2 patch
M5.W.5         2        204.24, 67.44          router wire in the spine
=============  =======  =====================  ===========================

The router's own checker finds none of these, and they were not traced
further in this pass.

5 Reset Path in the Test Modes
==============================

The project's flat timing (``make -j 4 flat-timing``) on ``top-route-13``
failed setup in the shift and capture modes at the slow corner::

    flat_setup_shift_SS: FAIL -317.9ps >=0ps
    rst_n -> u_slice3 ... -> wb_valid[3]: 546 ps to the slice's pin,
    117 ps in the slice, 155 ps to the port, against 501 ps

In these modes ``test_mode`` passes ``rst_n`` through each slice's
synchronizer bypass, both to ``wb_valid`` and to every register of the
slice, within the 1111 ps bound on ``rst_n``. The slice's timing views of
``slice-route-12`` are written in the functional mode and no longer carry an
arc from ``rst_n`` to ``wb_valid``, so neither the top's repair nor its
sign-off timing sees these paths, and the top's reset tree to the far
slices grew to 546 ps. ``top-route-14`` bounded the top's part to each
slice's pin at 200 ps in the layout constraints. The flow reached 273 ps
(-73 ps), and flat timing still read -100.4 ps in shift, with a new
-21.7 ps path in the functional mode, so the bound was not taken. The
reset path in the test modes needs either the slice's share of the bound
to change or the top's ``rst_n`` pin nearer the slices. On ``top-route-15``
flat timing reads -307.4 ps in shift and capture at the slow corner, and
passes in the functional and BIST modes (setup +20.4 ps at SS, hold +9.1 ps
at FF), with the slices' registers within 5.7 ps of the top's mean clock
arrival. Every flat run also fails ``flat_unannotated_nets`` (752 drivers,
the nets on the slices' bus pins, which the flat session does not match to
the parasitics).

6 Results
=========

The table compares the whole runs.

====================  ==============  ==============  ==============
Check                 top-route-7     top-route-13    top-route-15
====================  ==============  ==============  ==============
crossings             FAIL (3)        PASS            PASS
lvs                   FAIL            PASS            PASS
electrical            FAIL (1)        PASS            PASS
ir, VDD / VSS         3.08% / 2.82%   PASS            1.42% / 1.79%
constrained           PASS            FAIL (3)        PASS
drc                   not finished    not finished    FAIL (1 rule)
slack                 PASS            PASS            PASS
Setup WNS, SS (ps)    --              +41.0           +24.8
Hold WNS, FF (ps)     --              --              +11.2
====================  ==============  ==============  ==============

The worst setup path of ``top-route-15`` runs from ``wb_ready[1]`` into
``u_slice1``. Its whole run ended ``SIGNOFF FAIL pfe_top: 28 passed;
failed: drc, record``. The deck ran on 112 of the die's 558 windows and
found one rule beyond a stock block's::

    fail rule/M5.W.3: 180 of 'M5 horizontal width may not be an even
         integer multiple of its minimum width' at (249.05, 73.14) in
         pfe_top and 177 more

The places lie beside the record buffer's pin edge, on the VSS M7 strap at
x = 249.10 um, where the stacked vias from the rails reach M7. The record
check needs the first run recorded with ``--record``. Power was 143.6 mW.
