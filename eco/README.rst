==============
Source Patches
==============

Release 1.1 moves the engine to ring node 6, sets its ``ID`` register to
0x50464502 and the version field of its IDCODE to 2, so that the default
IDCODE reads 0x2F1E0001. The change is made as an ECO on the released
layout. The released RTL, testbench and scripts are left as they are, so
that ``make`` still rebuilds the release 1.0 layouts, and the changes to the
RTL and to the tests are kept as two patches in this folder. The 1.0 GHz
grade's own patches follow in section 6, and those of its revision 3 in
section 7.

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
spare's, and the spare is placed so that one via or one M1 or M2 wire can
make the change. The revision 3 stage routes the two nets that it changes
again with the fix's other nets, on M2 and M3 (section 8.5). The revision tie is then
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

7 Revision 3 Patches
====================

Revision 3 of the 1.0 GHz grade is release 1.4. It sets the ``ID`` register
to 0x50464503 and the IDCODE version to 3, so that the default IDCODE reads
0x3F1E0001, and lengthens ``BIST_STATUS`` to 21 bits. The new bit 20 is set
when any macro failed the last run. ``make rev3-source`` copies the grade's
patched copy (``build/1ghz/src``) to ``build/1ghz_eco/src``, applies the two
patches below in order with ``patch --fuzz=0`` and writes
``build/1ghz_eco/design.json``, which ``signoff/pfe_top_1ghz_eco.toml``
reads. The grade's copy is left as it is, so release 1.3 still builds.

7.1 Patches
-----------

The patches are listed below.

=====================  ======================================================
Patch                  Change
=====================  ======================================================
``rev3_rtl.patch``     ``ENGINE_ID`` 0x50464503 and ``TAP_VERSION`` 3 in
                       ``rtl/pfe_pkg.sv``, and the 21-bit ``BIST_STATUS`` in
                       ``rtl/top/pfe_top_tap.sv``
``rev3_bench.patch``   The reference model, the case files written from it,
                       the testbench and the simulator checks that read the
                       IDCODE and ``BIST_STATUS``
=====================  ======================================================

The revision fields still come from the wrappers of section 6.1. The RTL
patch therefore places a ``TIEHIx1`` for ``ID`` bit 0 and for IDCODE bit 28,
which the layout makes by moving each net to its partner tie (section 6.2).
Bit 20 is captured as the OR of the 18 fail bits that the TAP holds, and
Shift-DR moves ``tdi`` into bit 20 instead of bit 19. No port, macro, clock,
scan chain or constraint changes, and the slice is the grade's.

The bench patch changes the files below.

=================================  ==========================================
File                               Change
=================================  ==========================================
``model/pfe_model.py``             ``ENGINE_ID`` 0x50464503, and
                                   ``bist_status``, the register's value
                                   after a run with given fail bits
``model/make_cases.py``            The TAP runs' cases carry the value of
                                   ``BIST_STATUS`` after their run
``tests/cases/ring.txt``,          Written again by ``model/make_cases.py``
``tests/cases/tap_bist.txt``,      from the patched model
``tests/cases/bist_fault.txt``
``tb/pfe_tb.sv``                   IDCODE 0x3F1E0001 and the 21-bit
                                   ``BIST_STATUS``, read with a fill shifted
                                   in behind it
``tests/bist/pfe_bist_tb.sv``      IDCODE 0x3F1E0001, 21 bits read, bit 20
                                   against the expected fail bits
``tests/idcode/pfe_idcode_tb.sv``  Version field 3
=================================  ==========================================

7.2 Tests of the Change
-----------------------

Every changed item is tested through the ports by the runs below. The
testbench checks the whole register by shifting 32 bits, so the 11 bits of
fill that follow bit 20 out of ``tdo`` show that ``tdi`` enters at bit 20.

==============================================  ==================================
Item                                            Run
==============================================  ==================================
``ID`` reads 0x50464503                         ``+test=ring``
IDCODE 0x3F1E0001 through the TAP               ``+test=tap_bist``, ``make
                                                checks-rev3`` (BIST and IDCODE)
``BIST_STATUS`` 21 bits, ``tdi`` at bit 20      ``+test=tap_bist``,
                                                ``+test=bist_fault``
Bit 20 clear after the power-on reset           ``+test=tap_bist``, ``make
                                                checks-rev3`` (BIST)
Bit 20 clear until a run ends                   Every status read of
                                                ``+test=tap_bist`` and
                                                ``+test=bist_fault``, ``make
                                                checks-rev3`` (BIST)
Bit 20 clear after a run without a fault        ``+test=tap_bist``, ``make
                                                checks-rev3`` (BIST)
Bit 20 set with ten macros faulted              ``+test=bist_fault``
Bit 20 set with one macro faulted               ``make checks-rev3`` (BIST, macros
                                                0, 5, 10, 15, 16 and 17 in turn)
Bit 20 clear after a core reset                 ``+test=tap_bist``,
                                                ``+test=bist_fault``
Result and bit 20 kept through ``por_n`` alone  ``+test=bist_fault``
==============================================  ==================================

The testbench's fault run is the grade's (``+ram_fault=_ram.u_macro``, macros
0, 1, 4, 5, 8, 9, 12, 13, 16 and 17), and the design description already
holds the twelve runs that the sign-off allows. Only the BIST check of
``make checks-rev3`` therefore faults a single macro other than macro 0. A
bit 20 taken from macro 0 alone passes the testbench and fails that check.

The bench patch also ends ``+test=core_reset`` with a train of short core
resets against back-to-back ring reads of LINES and RECORDS, which must read
zero throughout (``check_reset_train`` in ``tb/pfe_tb.sv``). It catches the
mutant that holds the ring's copy clock gate enabled, which loads the
counters' old values after a core reset (``tests/README.rst``, section 2).

7.3 Own Checks
--------------

``make checks-rev3`` runs the grade's checks (section 6.4) with revision 3's
copy: the four-state reset check, BIST over the TAP and the scan shift
through all 16 chains on revision 3's final top netlist
(``build/signoff/pfe_top_1ghz_eco/layout/final.v``) with the grade slice's
(``build/signoff/pfe_slice_1ghz/layout/final.v``), and the IDCODE check on
the RTL. The top's chains are read from
``build/1ghz_eco/pfe_top/scan_chains.json``, which the metal fix writes and
which must equal the grade's. ``NETLIST_TOP`` and ``NETLIST_SLICE`` given on
the command line replace the final netlists, such as the synthesized top
``build/1ghz_eco/synth/pfe_top.v`` (``make rev3-synth``) before the layout
exists. ``make checks-rtl-rev3`` runs the reset, BIST and IDCODE checks on
the RTL alone.

``make check-faults-rev3`` runs the grade's bad inputs with revision 3's
copy, except the revision flip, whose tie revision 3 no longer reads, and
two of its own from ``tests/faults``.
``rev3_status_any_fail_first_macro.patch`` takes bit 20 from macro 0 alone,
and the BIST check must fail with ``bit 20 reads 0`` on a fault in macro 5.
``rev3_tap_version_former.patch`` sets the version back to 2, and the
IDCODE check must fail with ``version field reads``.

8 Revision 3 Metal Fix
======================

Revision 3 is made on the routed base top (run top-1ghz-8) by moving pins
between nets. Every cell stays as it is, where it is: the fix uses spare
cells of two groups, the two revision partners, and six pins of logic that
the base already has. Only the changed nets are routed again, on M2 to M5,
so the masks of M6 to M9 and of the vias above M5 are made again unchanged.
The slice does not change, and slice-1ghz-4 is revision 3's slice.

8.1 Revision 3 RTL and Synthesis
--------------------------------

``rev3_rtl.patch`` (section 7) changes ``ENGINE_ID`` and ``TAP_VERSION`` in
``rtl/pfe_pkg.sv``, and in ``rtl/top/pfe_top_tap.sv`` lengthens
``BIST_STATUS`` by one bit and captures the OR of the fail copies into it.
``make rev3-synth`` synthesizes the patched top as the grade's top is
synthesized, at the grade's clock and against the grade slice's views, into
``build/1ghz_eco/synth/pfe_top.v``. That netlist is the sign-off's
``files.synth``, so the equivalence check proves the fix against the new
RTL. The revision wrappers of the new netlist place a ``TIEHIx1`` on
``u_ring.revision[0]`` and on ``u_tap.version[0]``.

8.2 Logic Difference
--------------------

``scripts/eco_compare.py`` simulates the base's routed netlist and the
revision 3 netlist together on random words, with registers paired by name.
It finds four changed register inputs: ``u_ring.read_value[0]`` and
``u_tap.data_shift[28]``, which differ only by the two revision bits, and
``u_tap.data_shift[19]`` and ``u_tap.data_shift[20]``. No register is added
or removed. The data shift register is 32 bits long for the IDCODE, so bit
20 is an existing register that ``BIST_STATUS`` did not use before, and the
fix needs no spare flop.

The base computes the two changed inputs with the gates below. Flops of the
TAP keep their complement (``QN``), and the names are those of the routed
netlist.

======================  ============================================================
Net                     Function in the base
======================  ============================================================
``_08427_``             State is Shift-DR
``_08433_``             Shift-DR with ``IDCODE`` or ``BIST_STATUS`` selected
``_08486_``             Shift-DR with ``IDCODE`` selected
``_08425_``             Capture-DR with ``BIST_STATUS`` selected
``_08434_``             Capture-DR with ``IDCODE`` selected
``_08480_``             ``data_shift[20]``
``_08485_``             ``data_shift[21]``
``_08481_``             ``AO32 _15379_``: ``IDCODE`` and bit 20, or ``BIST_STATUS``
                        and ``tdi``
``_08484_``             ``AO21 _15382_``, input of bit 19: ``_08427_`` and
                        ``_08481_``, or the hold and capture terms
``_08487_``             ``AO221 _15385_``, input of bit 20: bit 20 held, or
                        ``_08486_`` and bit 21, or ``_08434_``
======================  ============================================================

Revision 3 shifts bit 20 into bit 19 under both instructions, shifts
``tdi`` into bit 20 under ``BIST_STATUS``, and captures the OR of the fail
copies into bit 20. Six pin moves on the three gates above make the shift
paths, and the AND-OR that ``_08481_`` already computes becomes bit 20's
shift input once its bit 20 is replaced by bit 21.

====================  ====  ==============  ===================  ==================================
Instance              Pin   From            To                   Effect
====================  ====  ==============  ===================  ==================================
``_15379_`` (AO32)    A2    ``_08480_``     ``_08485_``          ``_08481_`` is now ``IDCODE`` and
                                                                 bit 21, or ``BIST_STATUS`` and
                                                                 ``tdi``
``_15382_`` (AO21)    A1    ``_08427_``     ``_08433_``          Bit 19 shifts bit 20 under either
                                                                 instruction
``_15382_`` (AO21)    A2    ``_08481_``     ``_08480_``
``_15385_`` (AO221)   B1    ``_08485_``     ``_08481_``          Bit 20 shifts ``_08481_`` in
                                                                 Shift-DR
``_15385_`` (AO221)   B2    ``_08486_``     ``_08427_``
``_15385_`` (AO221)   C     ``_08434_``     ``rev3_capture_20``  Capture term of bit 20
====================  ====  ==============  ===================  ==================================

The capture term is ``_08434_`` or ``_08425_`` and the OR of the 18 fail
copies. The OR is a tree of 17 two-input spare gates, with the fail copies'
``QN`` nets as its leaves, so that NAND-type gates take the leaves and
NOR-type gates their outputs. Gates with more inputs than the tree needs
keep their spare inputs on the group's hold net, low, which turns an AOI21,
an AOI22, an OAI21 and an OAI22 into a NAND2 and an AO22 into an AND2. Three
inverters, two of c10 and one of s14, mend the polarity where three branches
meet. The
group's AO22 makes the capture term, with both of its B inputs on
``_08434_``. The spare cells used are listed below.

==================  ========  =====  =======================================  =====================
Instance            Type      Group  Function                                 Output net
==================  ========  =====  =======================================  =====================
spare_s14_nand2_1   nand2     s14    fail 4 or 5                              ``rev3_or_45``
spare_s14_nand2_2   nand2     s14    fail 6 or 7                              ``rev3_or_67``
spare_s14_nor2_1    nor2      s14    none of 4 to 7                           ``rev3_nor_4to7``
spare_s14_oai21_1   oai21     s14    fail 12 or 13 (A2 low)                   ``rev3_or_1213``
spare_s14_oai22_1   oai22     s14    fail 14 or 15 (A2, B2 low)               ``rev3_or_1415``
spare_s14_nor2_2    nor2      s14    none of 12 to 15                         ``rev3_nor_12to15``
spare_s14_mux_1     mux       s14    neither 16 nor 17 (B1, B2 low)           ``rev3_nor_1617``
spare_s14_aoi21_1   aoi21     s14    any of 4 to 7 or 12 to 15 (B low)        ``rev3_or_4to15``
spare_s14_inv_1     inv       s14    none of 4 to 7 or 12 to 15               ``rev3_nor_4to15``
spare_s14_aoi22_1   aoi22     s14    any of 4 to 7 or 12 to 17 (B1, B2 low)   ``rev3_or_east``
spare_c10_nand2_1   nand2     c10    fail 0 or 1                              ``rev3_or_01``
spare_c10_nand2_2   nand2     c10    fail 2 or 3                              ``rev3_or_23``
spare_c10_nor2_1    nor2      c10    none of 0 to 3                           ``rev3_nor_0to3``
spare_c10_oai21_1   oai21     c10    fail 8 or 9 (A2 low)                     ``rev3_or_89``
spare_c10_oai22_1   oai22     c10    fail 10 or 11 (A2, B2 low)               ``rev3_or_1011``
spare_c10_nor2_2    nor2      c10    none of 8 to 11                          ``rev3_nor_8to11``
spare_c10_aoi21_1   aoi21     c10    any of 0 to 3 or 8 to 11 (B low)         ``rev3_or_west``
spare_c10_inv_1     inv       c10    none of 0 to 3 or 8 to 11                ``rev3_nor_west``
spare_c10_inv_2     inv       c10    none of the east bits                    ``rev3_nor_east``
spare_c10_aoi22_1   aoi22     c10    any fail bit (B1, B2 low)                ``rev3_any_fail``
spare_c10_mux_1     mux       c10    capture term of bit 20                   ``rev3_capture_20``
==================  ========  =====  =======================================  =====================

The two revision bits move to their partner ties (section 6.2):
``u_ring.revision[0]`` from ``u_ring.u_revision.g_bit[0].g_tie.u_tie``
(``TIELOx1``) to ``spare_revision_ring_0`` (``TIEHIx1``), and
``u_tap.version[0]`` from ``u_tap.u_revision.g_bit[0].g_tie.u_tie`` to
``spare_revision_tap_0``. The two former ties are left without a load.

``eco/rev3_edits.txt`` holds all 72 pin moves, each with the net that the pin
leaves and the net that it joins: 41 spare inputs moved off the hold nets
``spare_c10_low`` and ``spare_s14_low``, 21 spare outputs and two partner
outputs connected, the six pins above, and the two former ties' outputs
left open. No pin moves onto a hold-high net. ``make rev3-plan-check``
applies the list to the base's routed netlist (``scripts/eco_edits.py``)
and runs the comparison again, which finds no changed register input.
``make rev3-plan-fault`` shows the comparison finding the four changed
inputs on the base's netlist as it is. Random words almost never leave all
18 fail bits low, so the comparison cannot tell the OR from a constant; the
sign-off's equivalence check proves it.

8.3 Nets Rerouted
-----------------

The fix changes the pins of 51 nets, which are all routed again:

=====================================  =====  ==========================================
Nets                                   Count  Change
=====================================  =====  ==========================================
New nets of the spare outputs          21     Joined to the tree and the capture term
Fail copies' ``QN`` nets               18     Each joins one input of the tree
``_08425_``, ``_08427_``, ``_08433_``  8      Each gains or loses a pin of the six moves
``_08434_``, ``_08480_``, ``_08481_``
``_08485_``, ``_08486_``
``spare_c10_low``, ``spare_s14_low``   2      Used inputs leave the hold nets
``u_ring.revision[0]``,                2      Driven by the partner tie
``u_tap.version[0]``
=====================================  =====  ==========================================

The bound of the sign-off's ``nets_rerouted`` goal is this count with no
margin. The layout stage holds every other net's wires as fixed shapes while
it routes, so the router cannot mend a neighbour, and a net that it would
have to move fails the stage instead.

8.4 Choice of Spares
--------------------

The fail copies sit in two clusters, 12 of them around the TAP's own
registers (x 131 to 137 um, y 98 to 105 um) and six further east (x 143.6 to
146.7 um, y 93.2 to 95.9 um). A full group has nine gates that can merge two
inputs, and the tree and the capture term need 18, so the fix takes two
groups. The TAP's own group holds flops only. The distances from each
candidate group's centre to the fail copies of the two clusters are given
below.

======  ===============  ===============
Group   West cluster     East cluster
======  ===============  ===============
s13     4.0 to 9.4 um    17.2 to 21.2 um
s14     29.0 to 34.8 um  21.7 to 23.7 um
s03     22.7 to 28.9 um  24.5 to 25.6 um
c10     31.0 to 37.3 um  36.9 to 39.4 um
======  ===============  ===============

The 25 um reach of the spare plan is built into the base, and a group
that a fix uses no longer counts as complete (Cazorla-PFE Specification,
section 8.4). A fix whose paths have time to spare takes groups that keep
the reach where it can, so that the near groups stay for fixes on 1 GHz
paths. Each pair was routed by the layout stage and read by the spare check
(``make spares-rev3``):

================  ====================  ==============================================
Groups            Changed nets' length  Farthest register from a complete group
================  ====================  ==============================================
s13 and s14       533 um                29.71 um, and 84 registers around the TAP over
                                        25 um
s13 and s03       564 um                not read, because s13 is used
s14 and c10       950 um                23.57 um
================  ====================  ==============================================

Every path through the tree runs from ``tck`` registers to ``tck``
registers, whose period is 20 ns, so the fix uses s14 and c10. They cost
417 um more wire than the nearest pair and keep the reach. Group s13, the
nearest to the spine's logic around the TAP, stays complete for a fix on a
``clk`` path there, which may take it even though the reach then shrinks.
Other pairs with s14 were read in the same way and leave a register further
than 25 um from a complete group: s03 (30.15 um), s12 (30.78 um), s02 (36.78
um) and s04 (38.22 um). The sign-off's slacks of the changed endpoints,
among them the shortened path from bit 20 to bit 19, one AO32 less than
before, are given in the run record (``runs/rev3_eco.rst``).

8.5 Layout Stage
----------------

``make grade-eco`` writes the revision 3 sources and synthesis, and then
the layout in ``build/1ghz_eco/pfe_top``:

#. ``flow/rev3_fix.tcl`` reads the base's routed database, makes the pin
   moves of ``eco/rev3_edits.txt`` (clearing the dont_touch marks of the
   used spares, ties and hold nets for the move), and takes the wires off
   the 51 changed nets. Every other net becomes a special net whose wires
   are special shapes, so that the router holds them where they are, and
   the changed nets are routed globally and in detail on M2 to M5. The stage
   fails on a routing violation or an unrouted net. The two revision nets
   are routed with the others and took an M2 and an M3 wire each, so a
   change of the revision alone by this stage would make the M3 and V2
   masks again too (section 6.2).
#. ``scripts/def_splice.py`` writes the base's final DEF with the entries
   of the changed nets taken from the routed one and the new nets added. It
   fails if the two DEFs' via definitions differ or a changed net has no
   route. Every other line is the base's.
#. ``flow/def_db.tcl`` reads the spliced DEF into a database and writes the
   final DEF from it. The scan chains are read from the database and must
   equal the base's file byte for byte, and the floorplan check runs on the
   routed DEF.
#. The flow's GDS step writes the top's GDS from the final DEF, and the
   slice's GDS is merged in. ``flow/handoff_netlists.tcl`` writes the final
   netlist.

The stage takes about 20 seconds.
