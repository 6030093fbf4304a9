==============
Source Patches
==============

Release 1.1 moves the engine to ring node 6, sets its ``ID`` register to
0x50464502 and the version field of its IDCODE to 2, so that the default
IDCODE reads 0x2F1E0001. The change is made as an ECO on the released
layout. The released RTL, testbench and scripts are left as they are, so
that ``make`` still rebuilds the release 1.0 layouts, and the changes to the
RTL and to the tests are kept as two patches in this folder. The 1.0 GHz
grade's own patches follow in section 6.

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to
``build/eco/src/``, applies both release 1.1 patches to the copy with
``patch -p1`` and writes ``build/eco/design.json``, which the ECO's sign-off
configuration (``signoff/pfe_top_eco.toml``) reads. The copy is written
again whenever the content of a patch, of a copied file, of ``design.json``
or of ``scripts/eco_design.py`` changes. A patch that does not apply exactly
fails the target and leaves no ``build/eco/src``.

1 Patches
=========

The patches are applied in the order below.

=======================  ===================================================
Patch                    Change
=======================  ===================================================
``pfe_top_rtl.patch``    ``RING_NODE`` 6, ``ENGINE_ID`` 0x50464502 and
                         ``TAP_VERSION`` 2 in ``rtl/pfe_pkg.sv``
``pfe_top_bench.patch``  The reference model, the case files written from
                         it, the testbench and the simulator checks that
                         read the IDCODE
=======================  ===================================================

No port, register, flop, scan chain, macro, clock or constraint changes. The
slice imports ``pfe_pkg`` but reads none of the three parameters (only
``rtl/top/pfe_top_ring.sv`` and ``rtl/top/pfe_top_tap.sv`` name them), so
the slice keeps its released netlist and layout.

The bench patch changes the files below.

=================================  ==========================================
File                               Change
=================================  ==========================================
``model/pfe_model.py``             ``ENGINE_ID`` 0x50464502, ``RING_NODE`` 6,
                                   and ``FORMER_NODE`` 2
``model/make_cases.py``            The ring run sends a read and a write to
                                   every node other than 6, node 2 first,
                                   then reads ``SCRATCH``
``tests/cases/ring.txt``,          Written again by ``model/make_cases.py``
``tests/cases/core_reset.txt``     from the patched model
``tb/pfe_tb.sv``                   IDCODE 0x2F1E0001, and the case folder
                                   taken from ``PFE_CASE_DIR``
``tb/pfe_tb_ring.sv``              Start words of the ring agent's own reads
                                   and writes for node 6
``tests/bist/pfe_bist_tb.sv``      IDCODE 0x2F1E0001
``tests/idcode/pfe_idcode_tb.sv``  Version field 2
=================================  ==========================================

2 Tests of the Change
=====================

Every changed item is tested through the ports by the runs below.

======================================  =====================================
Item                                    Run
======================================  =====================================
Node 6 served: read, write, done set    ``+test=ring``, and the ring writes
in the answer                           and reads that every run makes
Node 2 and every other node passed      ``+test=ring``
unchanged, writes not taken
Node 6 packets with done set passed     ``+test=ring``
unchanged
``ID`` reads 0x50464502                 ``+test=ring``
IDCODE 0x2F1E0001 through the TAP       ``+test=tap_bist``, ``make
                                        checks-eco`` (BIST and IDCODE)
======================================  =====================================

3 Design Description
====================

``scripts/eco_design.py`` writes ``build/eco/design.json`` from
``design.json``. The RTL, bench, bench data and model paths point into
``build/eco/src/``, and the specification, flow configuration and
constraints keep their own paths. The key ``generated_by`` names the script,
because JSON has no comments, and the sign-off command's design check
accepts it. The bench always runs from the repository root, so the design
description also sets the bench define ``PFE_CASE_DIR`` to the copy's case
folder. Without the define the testbench reads ``tests/cases``.

The folder is ``build/eco`` whatever ``BUILD`` is set to, because the
ECO's sign-off configuration names it.

4 Own Checks
============

``make checks-eco`` runs the four-state reset check, BIST over the TAP, the
IDCODE check and the scan shift through every chain with the patched RTL and
tests, on the ECO's final netlist of the top (``NETLIST_TOP``, by default
``build/eco/pfe_top/final.v``). ``NETLIST_SLICE``,
``SCAN_CHAINS_SLICE`` and ``SCAN_CHAINS_TOP`` are given as for the released
netlists. ``make check-faults-eco`` runs the released bad inputs against the
copy, and ``tests/faults/eco_tap_version_released.patch``, which sets the
copy's IDCODE version back to 1, against the patched IDCODE check.

5 Changing a Patch
==================

A patch is written again with ``diff -ruN`` between a clean copy of the four
folders and an edited one, with ``a/`` and ``b/`` as their names. After a
change to the model, the case files are written again by running
``python3 model/make_cases.py`` inside the edited copy, and the result goes
into the bench patch.

6 1.0 GHz Grade Patches
=======================

The 1.0 GHz grade builds from release 1.1's patched copy. ``make
grade-source`` copies ``build/eco/src`` to ``build/1ghz/src``, applies every
``grade_1ghz_*.patch`` of this folder to it in name order and writes the
grade's design descriptions. The released RTL and release 1.1's copy are
left as they are.

6.1 Revision Cells
------------------

``grade_1ghz_revision.patch`` moves the revision fields out of the read
logic into tie cells, so that a later revision of the grade can change them
by metal alone. It adds ``rtl/lib/pfe_revision.sv``, a wrapper that places
one kit tie cell for each bit of its ``VALUE`` parameter: ``TIEHIx1`` for a
1 and ``TIELOx1`` for a 0. The cells are RVT, the flavour for which the kit
has simulation models. The ring node reads the ``ID`` register's revision
byte from one wrapper, and the TAP captures the IDCODE version field from
another. Both take their values from ``pfe_pkg``, so ``ID`` still reads
0x50464502 and the IDCODE 0x2F1E0001, and the testbench passes unchanged.

The two fields are given below.

====================  ========  =====  =====================  ===========================
Field                 Bits      Value  Wrapper instance       Read by
====================  ========  =====  =====================  ===========================
``ID`` revision byte  7 to 0    0x02   ``u_ring.u_revision``  ``u_ring.read_value[7:0]``
IDCODE version        31 to 28  2      ``u_tap.u_revision``   ``u_tap.data_shift[31:28]``
====================  ========  =====  =====================  ===========================

The flattened netlist holds the twelve ties below, each with the net that it
drives. Every name matches ``*u_revision*``, and each net keeps the name of
the RTL's wire.

==========================================  ===========  ======================
Instance                                    Cell         Net
==========================================  ===========  ======================
``u_ring.u_revision.g_bit[0].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[0]``
``u_ring.u_revision.g_bit[1].g_tie.u_tie``  ``TIEHIx1``  ``u_ring.revision[1]``
``u_ring.u_revision.g_bit[2].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[2]``
``u_ring.u_revision.g_bit[3].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[3]``
``u_ring.u_revision.g_bit[4].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[4]``
``u_ring.u_revision.g_bit[5].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[5]``
``u_ring.u_revision.g_bit[6].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[6]``
``u_ring.u_revision.g_bit[7].g_tie.u_tie``  ``TIELOx1``  ``u_ring.revision[7]``
``u_tap.u_revision.g_bit[0].g_tie.u_tie``   ``TIELOx1``  ``u_tap.version[0]``
``u_tap.u_revision.g_bit[1].g_tie.u_tie``   ``TIEHIx1``  ``u_tap.version[1]``
``u_tap.u_revision.g_bit[2].g_tie.u_tie``   ``TIELOx1``  ``u_tap.version[2]``
``u_tap.u_revision.g_bit[3].g_tie.u_tie``   ``TIELOx1``  ``u_tap.version[3]``
==========================================  ===========  ======================

Every cell name ends in ``_ASAP7_75t_R``. Bit N of the IDCODE version is
IDCODE bit 28 + N. Each ring net drives one inverter of the read
multiplexer in front of ``read_value[N]``, and each TAP net two inputs of the
capture gate in front of ``data_shift[28 + N]``.

6.2 Changing a Bit
------------------

The layout places a spare tie of the other value beside each revision tie,
named for its unit and bit (``spare_revision_ring_0`` to ``_7`` and
``spare_revision_tap_0`` to ``_3``).
A bit is changed by moving its net from the revision tie's output to the
spare's, which takes one via or one M1 or M2 wire. The revision tie is then
left without a load, and no other net changes. The next RTL change sets
``ENGINE_ID[7:0]`` or ``TAP_VERSION`` in ``pfe_pkg`` to the new value, and
the wrapper then places the other cell, so that source and layout agree
again. A version step from 2 to 3, for example, moves ``u_tap.version[0]``
to a spare ``TIEHIx1``.

6.3 Synthesis and Layout
------------------------

Synthesis keeps every cell whose name matches ``*u_revision.*`` and the net
that it drives, and puts no buffer on that net, so the tie's output enters
the read logic as a signal and its value is never folded into the gates.
The releases have no such cells, and their synthesized netlists are the same
byte for byte with and without this rule.

The floorplan step of the layout gives each load of a tie cell a new tie of
its own and removes the old one, and later steps may resize or rebuild
cells. The grade's top therefore runs ``flow/revision_ties.tcl`` before the
floorplan (``PRE_FLOORPLAN_TCL``), which marks the twelve ties and their
nets dont_touch and lists them in the log. The script stops the layout if
the netlist has no revision tie. Without the marks the tie repair replaced
all twelve ties by sixteen new ones, one for each load. With them, each tie
kept its name, net and loads through ``2_1_floorplan.odb`` and
``3_place.odb``.

6.4 Design Description and Checks
---------------------------------

``scripts/eco_design.py --file rtl/lib/pfe_revision.sv`` adds the wrapper to
the engine's description (``build/1ghz/design.json``), after the last file of
``rtl/lib``. The slice's sign-off runs the engine's testbench with the top as
RTL, and models kit cells only in the slice's own RTL, so the slice's
description takes the wrapper and ``tests/models/revision_ties.sv``, a model
of the two tie cells, as bench files (``--bench-file``).

The project's RTL runs of the grade read the copy's own file list and the
kit's RVT models of the tie cells (``make checks-rtl-1ghz`` for the reset,
BIST and IDCODE runs, ``make checks-1ghz`` for the IDCODE run beside the
netlist checks). The releases' runs read the same files as before.
``make revision-flip-fault`` turns the tie of IDCODE bit 28 into a
``TIEHIx1`` in a copy of the grade's top netlist and runs the BIST
testbench, which reads the IDCODE first. The run on the netlist as built
must pass, and the run on the copy must fail with ``IDCODE reads 3f1e0001,
expected 2f1e0001``. It reads the sign-off's final netlists of both levels
where they exist, else the synthesized ones, unless ``REVISION_NETLIST_TOP``
and ``REVISION_NETLIST_SLICE`` name others. The layout's partner ties are
listed in the Cazorla-PFE Integration Notes, section 12.2.
