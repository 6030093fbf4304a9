===============
Release 1.2 Run
===============

1 Commands
==========

The release 1.2 run was made on a clean clone of commit dba85fa. The last
commit before it that changed a source, a script or a setting is ba7f24c,
which added the ``grade-handoff-tracks`` target; the commits between change
only documents and records, and later commits change only documents and
records too. The clone was built with an empty ``HOME`` and ``build/``
linked to an empty folder, on a machine of 15 cores, with these commands:

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_JOBS=12
   # then side by side:
   signoff run signoff/pfe_slice_1ghz.toml --release -j 4 --out build/signoff/pfe_slice_1ghz.release
   signoff run signoff/pfe_top_1ghz.toml --release -j 6 --out build/signoff/pfe_top_1ghz.release
   signoff run signoff/pfe_top_eco.toml --release -j 6 --out build/signoff/pfe_top_eco.release
   make handoff handoff-check THREADS=4 && make grade-handoff grade-handoff-check THREADS=4
   # last:
   make check-faults-eco handoff-check-faults grade-handoff-check-faults THREADS=4 \
     NETLIST_SLICE=build/signoff/pfe_slice/layout/final.v NETLIST_TOP=build/signoff/pfe_top_eco/layout/final.v

``make signoff`` rebuilt all five layouts from the committed files: release
1.0's slice and top, the release 1.1 ECO on the routed top (``make eco``)
and the 1.0 GHz grade's two levels (``make grade``). It ran the sign-off
command's whole run on each of the five configurations, and the own checks,
targets and their bad inputs on each engine netlist: release 1.0's, the
ECO's with the patched tests, and the grade's at its clock. The table lists
the steps and their times. The clone's CI, ``.ci/run`` with an empty
``HOME``, ran beside the first ten minutes of ``make signoff``.

==================================================  ===========================  ============
Step                                                Threads                      Time
==================================================  ===========================  ============
``make signoff``, all five layouts                  8 (layout), 12 (sign-off)    2 h 53 min
``signoff run pfe_slice_1ghz --release``            4                            42 min 17 s
``signoff run pfe_top_1ghz --release``              6                            51 min 27 s
``signoff run pfe_top_eco --release``               6                            54 min 2 s
``make handoff handoff-check``                      4                            65 min 52 s
``make grade-handoff grade-handoff-check``          4                            51 min 56 s
``make check-faults-eco handoff-check-faults ...``  4                            9 min 33 s
==================================================  ===========================  ============

The three release runs and ``make handoff handoff-check`` started together
when ``make signoff`` ended. ``make grade-handoff grade-handoff-check``
started 56 minutes later, while ``make handoff-check`` was in its last nine
minutes, and the bad inputs ran last, alone.

The wrapper script that timed the steps was replaced twice while they ran,
to start steps side by side, so two figures are read differently: the time
of ``make signoff`` runs from the clone's start to the end of its process,
and that of ``make handoff handoff-check`` from the end of ``make signoff``
to the end of its process. Neither process's exit status was caught by a
wrapper; both logs end without a failed make step (no ``make: ***`` line),
and every later step that reads their outputs passed. The other steps' exit
statuses were caught, each 0.

2 Verdicts
==========

The five whole runs of the sign-off command ended::

    SIGNOFF PASS pfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfe_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Each one's ``record`` check compared its figures with ``runs/signoff.csv``
and passed (17 of 17 items). All 15 recorded figures of each configuration,
among them the setup and hold slack, cell area, wire length and power, were
then compared with the record to its printed digits, and none differs: the
run rebuilt ``slice-route-14``, ``top-route-20``, ``top-eco-1``,
``slice-1ghz-2`` and ``top-1ghz-3``. The working build that held those
layouts was gone when this run was made, so the final DEFs were not compared
byte for byte; their SHA-256 sums are listed in section 5 for the next
release run to compare.

The release runs, which fail on any open item, ended::

    SIGNOFF PASS pfe_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

3 Own Checks
============

Every own check passed on the three engine netlists, and every bad input
failed as it must. Flat timing across the hierarchy gave these worst
slacks in ps:

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup SS     Setup SS     Hold FF      Hold FF      Hold FF
         release 1.0  release 1.1  grade        release 1.0  release 1.1  grade
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +60.1        +59.5        +19.2        +9.2         +9.2         +9.9
capture  +60.1        +59.5        +19.2        +9.2         +9.2         +9.9
bist     +60.1        +59.5        +19.2        +9.2         +9.2         +9.9
shift    +923.6       +923.6       +799.3       +7.3         +7.4         +10.7
=======  ===========  ===========  ===========  ===========  ===========  ===========

The release 1.0 and 1.1 columns equal those of the release 1.1 run, and the
grade's those of ``runs/grade_1ghz.rst``, section 7.

``make handoff handoff-check`` wrote release 1.1's views, the engine's from
the ECO's layout, and read each back: 316 lines, all PASS, among them the
comparison of every mode's timing view with flat timing at SS, TT and FF,
at most 2.6 ps optimistic. ``make grade-handoff grade-handoff-check`` did the
same for the grade from its own layouts: 316 lines, all PASS, at most 2.9 ps
optimistic. These equal the figures of ``views_modes.rst``. The bad inputs
of the ECO's own checks and of both hand-off read-backs each failed as they
must.

4 Not Run
=========

The DRC deck read its default draw of each layout's windows in the whole
runs. The other draws of each level that the README lists were read on the
same layouts in working builds; the windows that no draw reached were not
read. The protocol models (``make model``) are outside ``make signoff`` and
were not run here.

5 Final DEFs
============

SHA-256 sums of the five final DEFs of this run, for the next release run
to compare byte for byte:

.. code-block:: text

   a065742751f3bdeaf0889bd7100db2c5ddfd4338a4e09753ee4fdedd51fa6d90  build/1ghz/pfe_slice/final.def
   121ca6e3793acc3eb60eb4541f2b865a1b39ed24e1903dd5ad6530fb7e489795  build/1ghz/pfe_top/final.def
   2cea86d494acca0698a461a34f273761b34618c1d42cd1ce706e9938855e055f  build/eco/pfe_top/final.def
   c6255505ae4086615953dcdd3681410f04f5692618d4d46bd4e822c7569a6558  build/pfe_slice/final.def
   46f0f9d6f573642678808deb6b63f64998ad2a954ba2a8c1109dd0bf573ffad4  build/pfe_top/final.def
