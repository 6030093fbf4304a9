==============================
Slice Register File Pin Access
==============================

1 Runs
======

Runs ``slice-route-1`` to ``slice-route-7`` took the stitched slice from its
placement through the clock tree, global and detailed routing
(``make -f tools/tools.mk route-slice``). Each run changed only the placement
of the four register files in ``flow/pfe_slice/macros.tcl`` and was placed
again from the floorplan.

2 Failure
=========

Global routing of ``slice-route-1`` ended with no overflow, but detailed
routing stopped after five rounds with 751 violations, and the final report
could not extract parasitics (70 faults of the layout). All violations lay on
the pin columns of the register files, mostly at the two tag banks::

    337 Metal Spacing on M4, 96 Lef58SpacingEndOfLine on M4,
    92 Lef58EolKeepOut on M4, 79 Short on M4, 41 Corner Spacing on M4
    33 at ( 48.47 20.25 ) - ( 48.63 21.60 ): an obstruction takes the tracks

The violations by pin column are listed below.

==============  ============  ==========  ==========
Register file   Orientation   Pin column  Violations
==============  ============  ==========  ==========
u_tag_ram0      R0            48.543 um   355
u_tag_ram1      MY            65.239 um   346
u_acked_ram     R0            81.263 um   50
u_issued_ram    MY            97.959 um   0
==============  ============  ==========  ==========

3 Diagnosis
===========

Each register file has its signal pins on M4 in one column, 24 nm wide at the
edge of the macro, and M4 supply stripes that start 24 nm behind the pins. The
router enters a pin with a via to M5 where an M5 track crosses the column.
The M4 landing of that via reaches past the pin onto the supply stripe, which
gives the shorts and spacing violations. The distance of the pin column from
the nearest M5 track (pitch 48 nm) explains the counts: 3 and 5 nm for the
tag banks, 13 nm for the acknowledged counts and 21 nm for the issued counts,
whose pins the router entered from outside the macro.

4 Fixes Tried
=============

The table gives each run's change and its detailed-routing result.

=============  ===============================================  ==========
Run            Placement of the register files                  Violations
=============  ===============================================  ==========
slice-route-1  Back-to-back pairs, centred on the core          751
slice-route-2  Row shifted by 33 nm, pin columns within 12 nm   32
               of midway between M5 tracks
slice-route-3  As slice-route-2, with an M4 blockage between    2,040
               the pins and the files' M4 obstruction
slice-route-4  Channel a whole number of M5 pitches             74
slice-route-5  Files of a pair 8 nm apart, the second pair      35
               half a pitch off the first
slice-route-6  Files of a pair 8 nm apart, the second pair a    6
               whole number of pitches after the first, so
               that all four pin columns lie midway between
               M5 tracks
slice-route-7  Files of a pair 56 nm apart                      0
=============  ===============================================  ==========

The blockage of ``slice-route-3`` touched the pins, which the router then
could not reach, so it was taken out. In ``slice-route-6`` the 8 nm gap
between the files of a pair broke the M1 to M3 spacing between their
obstructions, six violations along their shared edge. In ``slice-route-7``
the gap is 56 nm, one M5 pitch more, and every pin column lies midway between
two M5 tracks. The script finds the pin column, the M5 track grid and the
files' size by query, so the rule holds if the floorplan changes.

5 Results
=========

The table compares the first and the last run. Timing is the flow's own
final report of ``slice-route-7``.

==================  =============  =============
Figure              slice-route-1  slice-route-7
==================  =============  =============
Routing violations  751            0
Overflow            0              0
Setup WNS (ps)      --             +35.6
Hold WNS (ps)       --             +10.3
Hold buffers        942            970
Cells with taps     --             24,347
Utilization         --             51.1%
==================  =============  =============

The first run gave no final timing, since extraction stopped on its faults.
Each run was placed again from the floorplan, and the hold buffers varied
from 663 to 1,112 between them with the placement alone.
