==========================
Slice Scan Chain Stitching
==========================

1 Runs
======

Runs ``slice-scan-1`` and ``slice-scan-2`` placed the slice at 72 fence
groups with the chains stitched after the first global placement
(``flow/scan_stitch.tcl`` as ``POST_GLOBAL_PLACE_TCL``), through
``make -f tools/tools.mk place-slice FROM=place``. Timing is the slow
corner in the functional mode with ideal clocks and estimated parasitics.

2 Chains
========

The 4,302 scan flops form three chains of 1,434 flops each. The flops are cut
by x into three groups of equal count, and each chain runs out from its ports
along the north half of its group and back along the south half, in strips of
3 um walked up and down. The chain wire is about 2.3 mm a chain. The two
reset synchronizer flops have an asynchronous reset, stay plain and are on no
chain. A DLLx1 lockup ends each chain, and the RTL's tie on ``scan_out`` gives
way to an output buffer. ``flow/scan_chains.tcl`` traces the chains back
from the database and writes ``build/pfe_slice/scan_chains.json``. The proof
of the placed netlist against the RTL still passes, with ``scan_en`` held low
and ``scan_out`` left out of both sides.

3 Lockup Latch Placement
========================

In ``slice-scan-1`` the lockups stood beside the last flop of each chain, which
lies anywhere in its group. The latch opens on the falling edge, so its path
to ``scan_out`` has half a period less the 400 ps port budget::

    scan_lockup_2_end/CLK (DLLx3, falling edge)   555.5
    scan_lockup_2_end/Q                            618.0
    scan_out_buffer_2/Y                            671.5
    scan_out[2] (out)                              673.3   data arrival time
    1111 - 33 - 400                                678.0   data required time
                                                     4.7   slack (MET)

The latch drove about 40 um of wire to the port buffer. In ``slice-scan-2``
the lockup is placed at the port beside the output buffer and hangs on the
clock root ahead of any clock gate. The long wire now lies on the latch's D
input, which has half a period to spare.

The table compares the two runs.

===============  ============  ============
Figure           slice-scan-1  slice-scan-2
===============  ============  ============
WNS (ps)         +4.7          +55.9
Worst endpoint   scan_out[2]   scan_out[1]
Hold WNS (ps)    +20.3         +20.2
Shift WNS (ps)   +109.5        +134.6
Cells with taps  23,213        23,213
Utilization      49.3%         49.4%
===============  ============  ============

4 Not Checked Here
==================

No clock tree was built in these runs, and no shift simulation was run on the
chains.
