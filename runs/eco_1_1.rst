==========================
Release 1.1 Functional ECO
==========================

1 Change and Runs
=================

Release 1.1 moves the engine to ring node 6, sets ``ID`` to 0x50464502 and
the IDCODE version to 2. The RTL and testbench changes are the two patches
in ``eco/``, and the layout change is an ECO on the routed database of
top-route-20, rebuilt bit for bit from release 1.0. The slice is the
released slice-route-14. ``make eco`` made the layout, run top-eco-1, in
67 seconds at eight threads. The sign-off read it with
``signoff/pfe_top_eco.toml``, whose frozen table starts from
top-route-20's final DEF.

==================================  ===========  ==========================================
Run                                 Layout       Checks
==================================  ===========  ==========================================
``so-1`` (``--out`` of its own)     top-eco-1    every check but lock, design, bench,
                                                 coverage, mutants, gatesim, power, ir, drc
``so-drc`` (``--out`` of its own)   top-eco-1    ``drc``, stopped after 12 minutes to free
                                                 the cores for the whole run
``pfe_top_eco`` (whole)             top-eco-1    every check, ``--record``: PASS
``drc-seed2`` to ``-4``             top-eco-1    ``--only drc --seed N``: PASS
==================================  ===========  ==========================================

2 Logic Comparison
==================

``scripts/eco_compare.py`` simulates the routed 1.0 netlist (written from
top-route-20's database) and the patched RTL's synthesized netlist together
on 65,536 random words. Registers, macros and input ports carry the same
words in both, paired by instance name, and ``scan_en`` is held low. Every
register, macro and output pin of the patched netlist has a partner in the
routed one. The inputs of 15 registers differ, and nothing else does:

=====================================  ==============================  =====
Registers                              Cause                           Cells
=====================================  ==============================  =====
``u_ring.served_read``                 node 6 decode                   4
``u_ring.served_write``                node 6 decode                   4
``u_ring.stage_out[0]`` to ``[8]``     answer of a served packet       35
``u_ring.read_value[0]``, ``[1]``      ``ID`` bits 0 and 1             10
``u_tap.data_shift[28]``, ``[29]``     IDCODE version bits             3
=====================================  ==============================  =====

For each of them the patched netlist's cone is copied back to the first
nets that the routed netlist already has with the same simulated function
(89 nets are reused so), and the routed cells that then drive nothing are
swept. Two of the copied cells serve two groups, so the patch adds 52 cells
and removes 68, six of which are repair buffers. The patched routed netlist
is simulated again on fresh words, and no register differs:

.. code-block:: text

   points of the patched netlist with no routed partner: 0
   changed points: 15
   cells added: 52
   pins moved: 15
   cells removed: 68
   routed nets reused: 89
   points that differ after the patch: 0
   eco_compare: PASS

3 Layout Patch
==============

``flow/eco.tcl`` applies the patch to the routed database. The swept cells
are deleted and the new cells created and joined. Each new cell starts at
the mean of the placed pins it connects to. Fill and decap cells in its row
and the rows beside it, up to 1 um either side, give way (271 of them), and
the detailed placer legalizes the new cells with every start cell locked.
The wires of the 194 touched nets are destroyed and routed again by
incremental global routing and detailed routing, whose violations fell from
29 to 0 in six passes in 2.7 seconds. Fill then closes the gaps (305 cells),
and the flow's own final stages extract the parasitics and write the GDS.
The scan chains that the layout traces are equal to release 1.0's, file for
file (``make eco`` compares them). The hand-off's chain definitions, traced
in the ECO's final netlists, equal those traced by the layout, and their
chains equal those of the release 1.0 hand-off from the release run of
``runs/release_1_0.rst``.

4 Sign-off
==========

The whole run gave SIGNOFF PASS, with 30 checks passed and the figures
recorded in ``runs/signoff.csv``. Its frozen and ECO figures are listed
below.

=============================  ========================  ==========================
Item                           Bound                     top-eco-1
=============================  ========================  ==========================
Ports, pins, pin order         unchanged                 0 changes
Outline, clock tree            unchanged                 0 changes
Placement                      no start cell moved       0 changes beyond the 68
                               or removed                swept cells under except
``cells_added``                at most 52                52
``cells_removed``              at most 68                68
``cells_resized``              0                         0
``cells_moved``                0                         0
``nets_rerouted``              at most 300               274
``equiv``                      patched synthesis         PASS
``rtl``                        patched RTL               PASS
Bench, gatesim                 patched testbench         17 of 17, 24 of 24
Mutants                        patched RTL               30 of 30 caught; control
                                                         19 of 20, its survivor
                                                         the one listed for 1.0
=============================  ========================  ==========================

The sign-off counts a net as rerouted when its wiring differs from the
start's: the 52 new nets, the 68 nets of the swept cells, the 142 existing
nets that the patch touched, and 12 neighbours whose wires the detailed
router mended, 274 in all. The worst functional path
(``u_counters.stray_ack_count``) is not among them, but the extracted
capacitance of its nets changed by up to 0.04 fF beside the new wires, and
it lost 0.6 ps. The worst setup and
hold slacks of each mode at each corner, before and after, are listed
below in ps.

=======  ======  ===========  ===========  ==========  ==========
Mode     Corner  Setup, 1.0   Setup, 1.1   Hold, 1.0   Hold, 1.1
=======  ======  ===========  ===========  ==========  ==========
func     SS      +60.1        +59.5        +23.8       +23.9
func     TT      +172.8       +172.6       +16.2       +16.2
func     FF      +237.7       +237.1       +9.2        +9.2
capture  SS      +60.1        +59.5        +23.8       +23.9
capture  FF      +237.7       +237.1       +9.2        +9.2
bist     SS      +60.1        +59.5        +23.8       +23.9
bist     FF      +237.7       +237.1       +9.2        +9.2
shift    SS      +923.6       +923.6       +23.8       +23.9
shift    TT      +991.2       +991.2       +13.2       +16.2
shift    FF      +1,025.5     +1,025.5     +9.2        +9.2
=======  ======  ===========  ===========  ==========  ==========

At the 15 changed registers themselves (``make eco-endpoints``, functional
mode) the setup slack stays above 2,381 ps at SS, and the least hold slack
is 27.4 ps at FF (``u_tap.data_shift[28]``, 39.0 ps before).

5 Own Checks
============

The project's own checks were run on the sign-off's final netlist of
top-eco-1 with the patched tests (``make checks-eco``), and on the ECO's
engine (``make targets-eco``):

- four-state reset: control outputs known in 10,088 samples;
- BIST over the TAP, which reads IDCODE 0x2F1E0001 first: clean, and each
  of six faulted macros fails alone;
- scan shift through all 16 chains of the engine and the 3 of the slice;
- IDCODE fields from the parameters on the patched RTL;
- flat timing across the hierarchy in all four modes at both corners,
  cells, SLVT share, IR drop, chains and floorplan targets (section 6);
- every bad input of these checks, and the two of the ECO's comparison
  (``make eco-compare-fault``), failed as it must.

6 What Failed on the Way
========================

- An equivalence run between the 1.0 netlist and the patched RTL paired
  none of the engine's registers (4,924 without a partner) and could not
  name the change, so the comparison script was written instead.
- The first patch left 11 registers different in the script's own second
  simulation. The sweep had not counted the new cells as loads, and removed
  cells whose nets the patch reused. It counts them now.
- The inserted scan outputs ``scan_out[12]`` to ``[15]``, which the RTL
  ties low, showed as changed. They are left out as in the sign-off's
  equivalence check.
- The first window for fill to give way (2 um and two rows) took out 925
  fill cells. One micron and one row is enough (271).
- ``frozen`` failed on placement for the 68 swept cells until they were
  listed under ``except``.
- The floorplan check looked for the slice abstract beside the DEF's level
  folder and found none for the ECO's DEF. It takes the path now, and fails
  when the abstract is missing instead of leaving the slices out.

The DRC deck read its default draw of the ECO's windows in the whole run,
and draws 2, 3 and 4 in runs of their own (``--only drc --seed N``), each
clean. The windows that no draw reached were not read.
