===============
Release 1.1 Run
===============

1 Commands
==========

The release 1.1 run was made on a clean clone of commit f155b23, the last
commit that changed a source, a script or a setting; later commits change
only documents and records. The clone was built with an empty ``HOME`` and
``build/`` linked to an empty folder, on a machine of 15 cores, with these
commands in turn:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_JOBS=12
   signoff run signoff/pfe_top_eco.toml --release -j 8 --out build/signoff/pfe_top_eco.release
   make handoff handoff-check THREADS=4
   make check-faults-eco handoff-check-faults THREADS=4 \
     NETLIST_SLICE=build/signoff/pfe_slice/layout/final.v NETLIST_TOP=build/signoff/pfe_top_eco/layout/final.v

``make signoff`` rebuilt release 1.0 from the committed files, judged both
levels and ran the own checks, then made the ECO (``make eco``), judged it
with ``signoff/pfe_top_eco.toml`` and ran the own checks on its final
netlist. The table lists the steps and their times.

==================================================  ===========================  ============
Step                                                Threads                      Time
==================================================  ===========================  ============
``make signoff``, release 1.0 and the ECO           8 (layout), 12 (sign-off)    70 min 45 s
``signoff run pfe_top_eco --release``               8                            23 min 37 s
``make handoff handoff-check``                      4                            16 min 35 s
``make check-faults-eco handoff-check-faults``      4                            2 min 45 s
==================================================  ===========================  ============

2 Verdicts
==========

The final DEFs of the slice and the release 1.0 top are equal byte for byte
to those of ``slice-route-14`` and ``top-route-20``, and the ECO's final DEF
to that of ``top-eco-1``, from which every figure of the README comes. The
sign-off command's whole runs ended::

    SIGNOFF PASS pfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each compared its figures with ``runs/signoff.csv`` (the ``record`` check)
and found them within 2%. The release run of the ECO, which fails on any
open item, ended::

    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's frozen figures were those of ``top-eco-1``: 52 cells added, 68
removed, none resized or moved, and 274 nets rerouted. The slack at the 15
registers that the ECO changed (``make eco-endpoints``) was equal, figure
for figure, to that of ``runs/eco_1_1.rst``.

3 Own Checks
============

Every own check passed on both final engine netlists, with the released
tests on release 1.0's and the patched tests on the ECO's, and every bad
input failed as it must. Flat timing across the hierarchy gave these worst
slacks, in ps:

=======  ==================  ==================  ==================  ==================
Mode     Setup at SS, 1.0    Setup at SS, 1.1    Hold at FF, 1.0     Hold at FF, 1.1
=======  ==================  ==================  ==================  ==================
func     +60.1               +59.5               +9.2                +9.2
capture  +60.1               +59.5               +9.2                +9.2
bist     +60.1               +59.5               +9.2                +9.2
shift    +923.6              +923.6              +7.3                +7.4
=======  ==================  ==================  ==================  ==================

``make handoff`` wrote every view, the engine's from the ECO's layout, and
``make handoff-check`` read each back: 103 lines, all PASS, among them the
abstract's coverage of 217,328 drawn shapes and the timing views against
flat timing (at most 2.1 ps optimistic). The bad inputs of the ECO's own
checks and of the hand-off read-back each failed as they must.

The first call of ``make check-faults-eco`` was given no ``NETLIST_SLICE``
and took the slice's synthesized netlist, which has no scan path. The scan
shift's bad input then stopped on a compile error, and the target failed,
since a check that cannot run is no catch. With the final netlists, as
``make signoff`` gives them, it passed.

4 Not Run
=========

The DRC deck read its default draw of each layout's windows in the whole
runs. The ECO's engine was also read on draws 2, 3 and 4 (``--seed``) in
the working build, whose layout is the same to the byte in its DEF; the
windows that no draw reached were not read.
