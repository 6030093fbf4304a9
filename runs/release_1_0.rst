==================
Release 1.0 Run
==================

1 Commands
==========

Release 1.0 is commit 3e8f986, tagged ``v1.0``. A clean clone of it was
built with an empty ``HOME`` and ``build/`` linked to an empty folder, on a
machine of 15 cores, with these commands in turn:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_JOBS=12
   signoff run signoff/pfe_slice.toml --release -j 6 --out build/release/pfe_slice
   signoff run signoff/pfe_top.toml --release -j 6 --out build/release/pfe_top
   make handoff handoff-check THREADS=4
   make handoff-check-faults

The table lists the steps, their threads and their times. The sign-off
command and the checks ran in the clone's own folder, and the release runs
beside ``make handoff``.

==========================================  ===========================  ============
Step                                        Threads                      Time
==========================================  ===========================  ============
``make signoff``                            8 (layout), 12 (sign-off)    49 min 34 s
``signoff run pfe_slice --release``         6                            15 min 25 s
``signoff run pfe_top --release``           6                            30 min 43 s
``make handoff handoff-check``              4                            5 min 55 s
``make handoff-check-faults``               4                            57 s
==========================================  ===========================  ============

A first clone, of commit c5f2f7a, had ended ``make signoff`` with one own
check failing: ``target-floorplan-fault`` waited for the message
``channel_south: FAIL 14.04um``, and its wide-channel layout, still drawn
for the old slice, read 16.96 um. The check itself failed on that input as
it must. Commit 3e8f986 moved the bad input onto the new outline, and the
release was built again from it. Both release runs of that first clone
had passed as well.

2 Verdicts
==========

``make signoff`` rebuilt both layouts from the committed files. Their final
DEFs are equal byte for byte to those of ``slice-route-14`` and
``top-route-20``, from which every figure of the README comes. The
sign-off command's whole runs ended::

    SIGNOFF PASS pfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both whole runs compared their figures with ``runs/signoff.csv`` (the
``record`` check) and found them within 2%.

The release runs, which fail on any open item, ended::

    SIGNOFF PASS pfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the mutants count by the design's own bench alone, and the
DRC deck reads its default draw of windows, as in the whole runs.

3 Own Checks
============

``make signoff`` then ran the project's own checks on the final netlists of
those runs (``build/signoff/NAME/layout/final.v``), each beside its bad
input::

    reset: PASS: control outputs known in 10088 samples through every reset
    bist: PASS: BIST done after 8 polls, fail bits 000000000000000000 as expected
    scan: PASS: 3 chains of up to 1434 flops, 96 output bits and 3224349 flop bits checked
    scan: PASS: 16 chains of up to 1434 flops, 3738 output bits and 15790798 flop bits checked
    idcode: PASS: IDCODE 1c3a5b6d, part c3a5 and manufacturer 5b6 in their fields
    slice_cells: PASS 22762 22000+-5%
    engine_cells: PASS 108018 106000+-5%
    slvt_share_engine: PASS 1.8% <=28%
    slice_utilization: PASS 51.9% 51..53%
    channel_south: PASS 10.31um <=12um
    scan_balance_top: PASS 0.16% <=2%
    ir_drop_engine_VDD: PASS 2.40% <=3%
    ir_drop_engine_VSS: PASS 2.51% <=3%
    flat_setup_func_SS: PASS 60.1ps >=0ps
    flat_hold_shift_FF: PASS 7.3ps >=0ps

Flat timing passed in all four modes at both corners, as in
``outline_closure.rst``, section 5. Each of the eleven bad inputs of these
checks (reset, BIST, IDCODE, scan, SLVT, floorplan, chains, cells, IR sum,
flat timing and the flat parasitics) failed as it must, and so did the
floorplan check's bad settings.

4 Hand-off
==========

``make handoff`` wrote every view of the Integration Notes, section 7, from
the routed databases of the clone, and ``make handoff-check`` read each back
with 64 passing lines and none failing. Each written SDC read without a
warning and constrains the same endpoints and input arrivals as the
project's constraints of its mode, as listed below.

=========  =======  ==================  ======================
Level      Mode     Checked endpoints   Input arrivals (ports)
=========  =======  ==================  ======================
pfe_slice  func     18,063              448 (112)
pfe_slice  shift    10,066              456 (114)
pfe_slice  capture  20,168              448 (112)
pfe_slice  bist     18,063              448 (112)
pfe_top    func     13,010              1,236 (317)
pfe_top    shift    11,086              1,284 (321)
pfe_top    capture  12,864              1,236 (317)
pfe_top    bist     13,010              1,236 (317)
=========  =======  ==================  ======================

The shift mode has one input more per reset pin than in
``handoff_views.rst``, whose views came from the layouts before the reset
pins were timed there. ``make handoff-check-faults`` showed each read-back
failing on its bad input.

5 IDCODE Parameters
===================

The IDCODE's part and manufacturer fields became parameters of ``pfe_top``
between ``top-route-19`` and ``top-route-20``. Synthesis of the top and the
slice before and after that change, with the same slice views, gave
netlists equal byte for byte, and the release run's ``rtl`` check proved the final netlist of
``top-route-20`` equal to the RTL with the parameters at their defaults
(``rtl  6 of 6 items passed`` in both the whole and the release run of
``pfe_top``). ``make idcode-rtl`` read the IDCODE through the TAP with other
values of both fields, as section 3 shows.

6 Differences from the README
=============================

None. The release run's layouts are those of ``slice-route-14`` and
``top-route-20`` byte for byte, and its sign-off figures lie within the 2%
of ``runs/signoff.csv`` that the ``record`` check allows, so every figure of
the README stands for the release.
