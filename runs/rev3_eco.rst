=======================================
Revision 3 Metal Fix of the 1.0 GHz Top
=======================================

1 Runs
======

Revision 3 of the 1.0 GHz engine (Cazorla-PFE Source Patches, sections 7
and 8) was laid out three times on the routed base top, run top-1ghz-8,
whose DEF in ``build/1ghz/pfe_top`` equals the signed-off one. Each run
moved the same 72 pins and routed the same 51 nets on M2 to M5 with every
other net held. They differ only in the second spare group.

==============  ============  ================  ============  ==============================
Run             Groups        Changed nets      Router DRC    Read by
==============  ============  ================  ============  ==============================
top-1ghz-eco-1  s13, s14      533 um            0             sign-off, structure, frozen,
                                                              equiv, routing and goals
top-1ghz-eco-2  s03, s14      564 um            0             routed length only
top-1ghz-eco-3  c10, s14      950 um            0             every check (sections 3 to 8)
==============  ============  ================  ============  ==============================

The spare check with the used spares left out found 84 registers around the
TAP over 25 um from a complete group on top-1ghz-eco-1, the farthest
``u_drain.drain_group[20]`` at 29.71 um, and none on top-1ghz-eco-3
(23.57 um). Source Patches, section 8.4, gives the choice, and design review
DR-29 its reason. top-1ghz-eco-2 was routed in a scratch folder.
top-1ghz-eco-3 is revision 3's layout, and everything below is read on it.

``make grade-eco`` takes about 20 seconds: the stage's log ends with

.. code-block:: text

   rev3_fix: 72 pins moved, 51 nets changed, 21 of them new
   rev3_fix: 18064 nets held as special wires
   [INFO DRT-0199]   Number of violations = 0.
   rev3_fix: 51 nets routed
   def_splice: 30 nets replaced, 21 added, 18064 held
   [INFO FLW-0982] scan_chains: 4 chains of 627 to 628 flops (0.16% apart)

and the chain file equals the base's byte for byte. ``make rev3-plan-check``
finds no changed register input between the base's netlist with the pin
moves and the revision 3 synthesis, and ``make rev3-plan-fault`` finds the
four changed inputs on the base's netlist as it is. ``make
rev3-components`` finds all 78,312 components of the two DEFs equal, and
its bad input, one spare moved by a site, fails.

2 Routes of the Changed Nets
============================

The 51 changed nets are the plan's (Source Patches, section 8.3), and no
other net differs between the base's DEF and the fix's. The routes by layer,
in um, are given below for the nets longer than 2 um. Nets not listed use
M2 and M3 only.

=====================  ====  ====  ====  ====  ====  ====
Net                    Base  Fix   M2    M3    M4    M5
=====================  ====  ====  ====  ====  ====  ====
``_02073_`` (fail 0)   0.8   50.3  3.2   15.0  13.2  18.9
``_02074_`` (fail 1)   0.9   45.4  0.2   0.9   11.6  32.7
``_02075_`` (fail 2)   1.7   46.7  1.5   1.1   11.3  32.7
``_02076_`` (fail 3)   0.5   43.9  0.1   0.8   9.9   33.1
``_02077_`` (fail 4)   11.2  36.2  24.1  9.3   2.8
``_02078_`` (fail 5)   8.3   36.0  0.3   9.0   26.7
``_02079_`` (fail 6)   6.8   33.9  3.4   8.6   21.9
``_02080_`` (fail 7)   9.8   34.5  4.8   4.1   20.6  5.0
``_02081_`` (fail 8)   0.5   41.9  0.1   0.5   12.7  28.6
``_02082_`` (fail 9)   2.4   41.9  0.2   29.4  12.4
``_02083_`` (fail 10)  1.0   43.6  0.1   6.7   13.6  23.3
``_02084_`` (fail 11)  1.7   43.9  0.7   1.1   13.6  28.6
``_02085_`` (fail 12)  0.2   32.3  0.1   1.2   30.9  0.1
``_02086_`` (fail 13)  1.9   32.6  0.7   1.9   30.0
``_02087_`` (fail 14)  0.2   31.4  0.3   1.6   29.4
``_02088_`` (fail 15)  1.6   31.9  0.7   2.1   29.1
``_02089_`` (fail 16)  15.9  40.5  0.5   7.1   29.0  3.9
``_02090_`` (fail 17)  7.6   33.9  2.6   11.2  20.0  0.1
``_08425_``            5.8   50.8  1.9   33.1  15.8
``_08427_``            3.9   4.4   2.7   1.7
``_08433_``            7.7   8.5   3.0   2.3   3.3
``_08434_``            3.0   50.3  1.1   27.6  17.6  3.9
``_08480_``            0.9   2.1   1.3   0.8
``_08485_``            1.9   2.7   0.6   2.1
``_08486_``            4.1   4.3   2.3   2.0
``rev3_capture_20``    --    49.2        0.3   18.8  30.0
``rev3_or_east``       --    48.0  0.0   0.2   19.8  28.0
``spare_c10_low``      7.2   5.5   2.2   1.1   2.2
``spare_s14_low``      7.0   6.5   3.3   1.7   1.5
=====================  ====  ====  ====  ====  ====  ====

The changed nets are 950.5 um long against 115.9 um before. The 18 fail
copies' nets and the two capture terms run 30 to 50 um to groups s14 and
c10 and back, on M4 and M5, as the plan chose. ``u_ring.revision[0]`` and
``u_tap.version[0]`` were routed again on M2 and M3 (0.4 um and 1.0 um,
design review DR-31). The picture ``doc/images/pfe_top_1ghz_rev3_fix.png``
(``make rev3-picture``) shows the region from the TAP to both groups, with
the shapes that differ from the base drawn over the faint layout.

3 Sign-off
==========

``signoff run signoff/pfe_top_1ghz_eco.toml -j 6 --record`` on
top-1ghz-eco-3 took 19 minutes and ended::

    SIGNOFF OPEN pfe_top_1ghz_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every check but ``goals`` passed. The frozen table's 14 items (base layers,
ports, pins, pin order, outline, clock tree, and M6, M7, M8, M9, V5, V6, V7,
V8 and V9) found 0 changes against top-1ghz-8's final DEF, ``equiv`` proved
the final netlist equal to the revision 3 synthesis, and ``nets_rerouted``
was 51 against its bound of 51. The goals read::

    fail cells_added: 2 (at most 0) [open: tool: ...]
    fail cells_removed: 2 (at most 0) [open: tool: ...]

The two rows of ``signoff/pending`` give the cause: the command counts a
placed cell with no connection as absent, so the revision partners,
placed with nothing connected in the base, count as added once they drive
the revision nets, and the former ties as removed once they drive nothing.
The frozen table's base-layer item and ``make rev3-components`` stand in.
The run wrote its figures to ``runs/signoff.csv``.

The base's top, top-1ghz-8, was signed off again in the same session
(``signoff run signoff/pfe_top_1ghz.toml -j 6``, SIGNOFF PASS, 31 checks,
its record check 17 of 17), so that both runs read the same slice report
and the same tools. The figures below compare the two.

==========================  ===============  ===============
Figure                      top-1ghz-8       top-1ghz-eco-3
==========================  ===============  ===============
Setup at SS, func           +29.3 ps         +29.3 ps
Hold at FF, func            +9.9 ps          +9.9 ps
Setup at SS, shift          +837.2 ps        +837.3 ps
Power                       160.380 mW       160.380 mW
Leakage                     0.3037 mW        0.3038 mW
Drop on VDD                 1.610%           1.610%
Drop on VSS                 1.781%           1.781%
Wire length                 190,432 um       191,266 um
==========================  ===============  ===============

``make rev3-slack-moves`` (``scripts/slack_moves.py``) compares every
endpoint's worst slack in the two runs, setup at SS and hold at FF, in
every mode. In the functional mode 238 of 6,399 setup endpoints and 94 of
6,405 hold endpoints moved by more than 0.1 ps. Outside the TAP no endpoint
moved by more than 1.0 ps, and the lowest that moved are the error
counter's top bits (+125.8 ps to +126.1 ps at SS) and
``u_counters.lines[12]``'s scan input (+11.6 ps to +11.5 ps at FF). The
TAP's endpoints moved as the plan expects:

===============================  ======  ===============================  ===============================
Endpoint                         Check   top-1ghz-8                       top-1ghz-eco-3
===============================  ======  ===============================  ===============================
``u_tap.data_shift[19]``         hold    +51.5 ps from ``running_copy``   +37.6 ps from bit 20
``u_tap.data_shift[20]``         hold    +43.8 ps from bit 21             +45.6 ps from bit 20
``u_tap.data_shift[19]``         setup   +14,667 ps from ``tdi``          +19,445 ps from the TAP's state
``u_tap.data_shift[20]``         setup   +19,539 ps from the TAP's state  +14,658 ps from ``tdi``
===============================  ======  ===============================  ===============================

Bit 19 now shifts bit 20 through one AO32 less, and its hold slack fell
by 13.9 ps to +37.6 ps. Bit 20 now takes ``tdi`` under ``BIST_STATUS``, so
its worst setup path starts at ``tdi`` with the port's 5 ns budget. The
capture paths through the OR tree are not any endpoint's worst.

4 Own Checks
============

``make checks-rev3 check-faults-rev3`` on the sign-off's final netlists of
revision 3's top and the base's slice:

=========================================  ====================================================
Check                                      Result
=========================================  ====================================================
Four-state reset                           PASS, control outputs known in 10,114 samples
BIST over the TAP                          PASS, IDCODE 0x3F1E0001 first, fail bits 0 and bit
                                           20 0 after a clean run
BIST with one faulted macro (six runs)     PASS, bit 20 set with the macro's fail bit
Scan shift                                 PASS, 16 chains, 3,738 output bits
IDCODE fields (RTL)                        PASS, version field 3
Bad inputs                                 each of the eight fails as it must, among them bit
                                           20 from macro 0 alone and the version set back to 2
=========================================  ====================================================

``make targets-rev3`` read the flat engine (revision 3's top with the
base's slice stitched in) in four modes at both corners: setup +33.8 ps
(func, capture, bist) and +837.3 ps (shift) at SS, hold +9.9 ps (+10.5 ps in
shift) at FF, and the slices' registers within 8.6 ps of the top's mean clock
arrival, as in the base.
The engine's drop at 1.25 times its power is 2.51% on VDD and 2.53% on VSS.
The SLVT shares (4.5%, 12.4%, 5.8%), the cell counts without spares
(22,610 and 107,432), the slice's utilization (52.4%), the channels
(10.31 um) and the chains (16, 0.16% apart) equal the base's.


5 DRC Draws
===========

The DRC deck reads 108 of the engine's 540 windows in a draw, and the
sign-off's report gives their count, not which windows they are. Beside the
whole run's default draw, eleven more draws were run, seeds 2 to 12
(``signoff run signoff/pfe_top_1ghz_eco.toml --only drc --seed N``, 9 to 13
minutes each), and all twelve passed with no violation. ``make
rev3-drc-coverage`` (``scripts/drc_coverage.py``) cuts the shapes that differ
from the base into 1 um squares and counts a square as read by a draw when
the window files that the draw's deck ran on hold all of its changed shapes:

=====  =======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========
Layer  Changed  Default  S2   S3   S4   S5   S6   S7   S8   S9   S10  S11  S12  Any draw
=====  =======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========
V1     24       1        1    1    3    1    1    1    1    1    1    1    1    3
M2     81       8        4    24   39   11   34   4    11   34   31   34   31   41
V2     51       5        4    6    17   8    11   4    8    11   10   11   10   19
M3     198      25       74   127  133  98   103  14   38   103  53   103  53   157
V3     56       12       3    13   24   15   21   2    14   21   21   21   21   36
M4     284      108      33   186  186  158  184  2    110  184  187  201  200  251
V4     30       7        2    9    15   10   13   0    7    13   12   14   13   27
M5     127      27       56   95   99   85   85   0    27   85   39   86   39   123
=====  =======  =======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ========

The draws read 657 of the 851 changed squares, and the draws after seed 8
read no square that the earlier ones had not. Seeds 6 and 9 read as many
changed squares as each other on every layer, and so did seeds 10 and 12. The other 194 squares were not
read by any draw. They lie at the ends of the changed nets, where the wires
drop to the cells' pins: 64 around the east fail copies (x 140 to 150 um, y
90 to 100 um), 59 and 18 around the TAP's registers and gates (x 130 to 140
um, y 90 to 110 um), 17 west of them (x 120 to 130 um), 14 at group s14, 12
at group c10 and 10 elsewhere near the TAP. Most of the changed V1 vias (21
of 24) are among them. The table's file lists each square
(``build/1ghz_eco/plan/drc_coverage.tsv``). The detailed router found no
violation on the changed nets, and the sign-off's routing check passed on
the whole layout.

6 Spare Check
=============

``make spares-rev3`` reads revision 3's top with the 23 used spares of
``build/1ghz_eco/plan/used_spares.txt``, which make writes from
``eco/rev3_edits.txt``, and the base's slice:

.. code-block:: text

   spare_used_top: PASS 23 in use =23 listed
     group s14: 7 of 17 left (inv 1, buf 1, flop 2, flop_sr 1, tiehi 1, tielo 1)
     group c10: 6 of 17 left (buf 1, flop 2, flop_sr 1, tiehi 1, tielo 1)
     2592 registers, 0 farther than 25 um, farthest u_tracker.done[11][0]$_SDFF_PP0_ at (182.98, 93.56) um, 23.57 um from group s04
   spare_distance_top: PASS 23.57um <=25um
   spare_revision_bits_top: PASS 12 driven as listed (2 by their partner) =12
   spare_distance_slice: PASS 17.70um <=25um

Its bad inputs fail: the used list without ``spare_s14_mux_1`` (``FAIL 23
in use =22 listed``), the list with the idle ``spare_s03_nand2_1`` added
(``FAIL 23 in use =24 listed``), and the base's spare list read back against
revision 3 (``spare_list_top_used: FAIL 23 rows``). ``make rev3-spare-list
rev3-spare-list-check`` wrote the top's list with 438 spares and the
slice's with 204, equal to the base's, and read both back.

7 Hand-off
==========

``make grade-handoff grade-handoff-check`` and then ``make rev3-handoff
rev3-handoff-check`` (48 minutes for both at four threads) wrote the
grade's and revision 3's views and read each back: 316 lines each, every
one PASS, and no timing view more than 2.9 ps optimistic against flat
timing in any mode. The slice's views of revision 3 equal the grade's file
for file (``make rev3-slice-views``), and so do the engine's chain
definitions. ``make rev3-handoff-check-faults`` shows each of the nine
read-back checks failing on its bad input with revision 3's views. ``make
rev3-masks`` found eight layers made again, M2 to M5 and V1 to V4, and the
other 42 equal, and read the list back against the plan's eight with
``masks: PASS made again as expected`` (Integration Notes, section 13.3).

The final DEF's SHA-256 sum is
``b68609b67c96b32b10bad6330b9a9ea49826aa484a29975816420166df78b105``. The
stage's routing was run again in a scratch folder at four and at eight
threads, and both routed DEFs equal the build's byte for byte.

8 Release Bars
==============

``signoff run signoff/pfe_top_1ghz_eco.toml --release -j 6`` ended::

    SIGNOFF FAIL pfe_top_1ghz_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The release bars leave nothing open, so the two ``tool:`` goal rows fail
there. Every other check passed, and the record check found the run's 17
figures within 2% of those that the whole run wrote.

9 Function with the Final Bench
===============================

The bench patch gained the reset train of ``+test=core_reset`` after the
whole run (``tests/README.rst``, section 2). ``signoff run
signoff/pfe_top_1ghz_eco.toml --only lock,design,bench,coverage,mutants,gatesim
-j 6`` on the final sources passed all six: the bench 17 of 17 at the
grade's period, coverage, the gate-level runs on the synthesized and the
final netlist 24 of 24, and the mutant check 30 of 30 drawn (100%) and 19 of
20 of the control draw, whose survivor is the quiet timer's mutant that
``make mutant-proofs`` proves. The layout does not depend on the bench, so
the other checks of section 3 stand.

10 Not Run
==========

The release run of release 1.4 was not made, and ``v1.4`` is not tagged,
because the revision's sign-off cannot pass its release bars while the two
``tool:`` rows are open. The protocol models were not run for revision 3,
whose change does not reach them. The 194 changed squares of section 5 were
not read by the DRC deck in twelve draws.
