==========================
Release 1.1 Source Patches
==========================

Release 1.1 moves the engine to ring node 6, sets its ``ID`` register to
0x50464502 and the version field of its IDCODE to 2, so that the default
IDCODE reads 0x2F1E0001. The change is made as an ECO on the released
layout. The released RTL, testbench and scripts are left as they are, so
that ``make`` still rebuilds the release 1.0 layouts, and the changes to the
RTL and to the tests are kept as the two patches in this folder.

``make eco-source`` copies ``rtl/``, ``tb/``, ``tests/`` and ``model/`` to
``build/eco/src/``, applies both patches to the copy with ``patch -p1`` and
writes ``build/eco/design.json``, which the ECO's sign-off configuration
(``signoff/pfe_top_eco.toml``) reads. The copy is written again whenever
the content of a patch, of a copied file, of ``design.json`` or of
``scripts/eco_design.py`` changes. A patch that does not apply exactly fails
the target and leaves no ``build/eco/src``.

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
