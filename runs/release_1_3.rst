===============
Release 1.3 Run
===============

1 Commands
==========

The release 1.3 run was made on a clean clone of commit 0c0c911, beside the
project's checkout, with an empty ``HOME`` and ``build/`` linked to an empty
folder, on a machine of 15 cores and 47 GB. The last commit before it that
changed a source, a script or a setting is def348c; the commits between
change only documents and records. One command ran it:

.. code-block:: sh

   scripts/release_run.sh 0c0c911 /work/rel13 /var/cache/rel13/build /var/cache/logs/rel13

The script ran these steps, kept each one's log, and wrote each one's exit
status to ``status.tsv``. It was not edited or replaced while it ran.

.. code-block:: sh

   make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_WAVE=3
   make def-sums
   # side by side:
   signoff run signoff/pfe_slice_1ghz.toml --only drc --seed 4 -j 6
   signoff run signoff/pfe_top_1ghz.toml --only drc --seed 4 -j 6
   # side by side:
   signoff run signoff/pfe_slice_1ghz.toml --release -j 4
   signoff run signoff/pfe_top_1ghz.toml --release -j 6
   signoff run signoff/pfe_top_eco.toml --release -j 6
   make handoff handoff-check THREADS=4, then
   make grade-handoff grade-handoff-check grade-spare-list THREADS=4
   # last:
   make check-faults-eco handoff-check-faults grade-handoff-check-faults THREADS=4 \
     NETLIST_SLICE=build/signoff/pfe_slice/layout/final.v NETLIST_TOP=build/signoff/pfe_top_eco/layout/final.v

``status.tsv`` as the run wrote it (times UTC on 2026-12-22):

.. code-block:: text

   step                  exit  start     end       seconds
   signoff               0     04:44:53  06:56:10  7877
   defs                  0     06:56:10  06:56:11  1
   drc-slice-1ghz-seed4  0     06:56:11  07:04:07  476
   drc-top-1ghz-seed4    0     06:56:11  07:19:47  1416
   release-slice-1ghz    0     07:19:47  08:01:22  2495
   release-top-1ghz      0     07:19:47  08:13:27  3220
   release-top-eco       0     07:19:47  08:16:18  3391
   handoff               0     07:19:47  08:29:51  4204
   grade-handoff         0     08:29:51  09:21:21  3090
   faults                0     09:21:21  09:31:47  626

Every step exited 0. The ``faults`` log ends with ``FAIL`` lines: those are
the bad inputs failing as they must, and the step's exit status is that of
the checks that expect them to fail. The logs lay on the run's machine in
``/var/cache/logs/rel13``; that machine was replaced after the run, so the
logs are gone and this record, written from them before the replacement,
is what remains.

``make signoff`` rebuilt all five layouts from the committed files (release
1.0's slice and top, the release 1.1 ECO, and the 1.0 GHz base's two
levels), wrote and compared the 900 MHz tops' slice sign-off views, ran the
sign-off command's whole run on the five configurations in two waves (the
two slices, then the three tops), and then every own check, target, spare
check and bad input on the three engine netlists, ending with
``signoff-verdicts-fault`` and ``signoff-verdicts``. Its exit status 0 means
that every one of those steps passed.

2 Verdicts
==========

The five whole runs ended::

    SIGNOFF PASS pfe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's ``lock`` check compared the locked files and passed, and each
run's ``record`` check compared its figures with ``runs/signoff.csv`` and
passed (17 of 17 items): the run rebuilt slice-route-14, top-route-20,
top-eco-1, slice-1ghz-4 and top-1ghz-8. ``make signoff-verdicts`` read the
five reports and printed PASS for each.

The release runs, which fail on any open item, ended::

    SIGNOFF PASS pfe_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top_1ghz: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS pfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

3 Final DEFs
============

``make def-sums`` compared the three 900 MHz DEFs with release 1.2's record
(``runs/release_1_2.rst``, section 5), and all three are equal. The base's
two DEFs equal the signed-off layouts' sums in ``runs/base_1_3.rst``,
section 8. The sums of this run:

.. code-block:: text

   c6255505ae4086615953dcdd3681410f04f5692618d4d46bd4e822c7569a6558  build/pfe_slice/final.def
   46f0f9d6f573642678808deb6b63f64998ad2a954ba2a8c1109dd0bf573ffad4  build/pfe_top/final.def
   2cea86d494acca0698a461a34f273761b34618c1d42cd1ce706e9938855e055f  build/eco/pfe_top/final.def
   08f362e6dbf2dba65a40d007973a12629842ad0cc99387c02a905e3b0c2e1126  build/1ghz/pfe_slice/final.def
   ea03ccb6074e4f02d1065635b6277c933e590460432716653b98603d20efe746  build/1ghz/pfe_top/final.def

4 Own Checks
============

Every own check passed on the three engine netlists, and every bad input
failed as it must. Flat timing across the hierarchy gave these worst
slacks in ps:

=======  ===========  ===========  ===========  ===========  ===========  ===========
Mode     Setup SS     Setup SS     Setup SS     Hold FF      Hold FF      Hold FF
         release 1.0  release 1.1  1.3 base     release 1.0  release 1.1  1.3 base
=======  ===========  ===========  ===========  ===========  ===========  ===========
func     +60.1        +59.5        +33.8        +9.2         +9.2         +9.9
capture  +60.1        +59.5        +33.8        +9.2         +9.2         +9.9
bist     +60.1        +59.5        +33.8        +9.2         +9.2         +9.9
shift    +923.6       +923.6       +837.2       +7.3         +7.4         +10.5
=======  ===========  ===========  ===========  ===========  ===========  ===========

The release 1.0 and 1.1 columns equal those of the release 1.2 run. The
base's engine drop at 1.25 times its power was 2.51% on VDD and 2.53% on
VSS, under 3%; its cells without spares were 22,610 in the slice and
107,432 in the engine, SLVT 4.5% (slice), 12.4% (top) and 5.8% (engine),
slice utilization 52.4% and both channels 10.31 um. The spare check passed
at both levels: 204 spares in 12 complete groups in the slice, the farthest
register 17.70 um from a complete group; 461 spares (12 of them revision
partners) in 28 complete groups at the top, the farthest register 23.47 um
from one. Each of its bad inputs failed. The spare list was written and read back.

``make handoff handoff-check`` wrote release 1.1's views, the engine's from
the ECO's layout, and read each back: 316 lines, all PASS, the timing views
of every mode at most 2.6 ps optimistic against flat timing. ``make
grade-handoff grade-handoff-check`` did the same for the base from its own
layouts: 316 lines, all PASS, at most 2.9 ps optimistic. Its spare list had
been written and read back by ``make signoff`` from the same layouts, so
``grade-spare-list`` had nothing left to do.

5 DRC Draws
===========

The whole runs read the deck's default draw: 36 of the slice's 90 windows
and 108 of the top's 540. The run read a fourth draw of each level of the
base, ``--seed 4``, and both passed (``drc`` 3 of 3 items). Seeds 2 and 3
of both levels were read on the same layouts in the working build
(``runs/base_1_3.rst``). Windows that no draw reached were not read.

6 Not Run
=========

The protocol models (``make model``) are outside the release run and were
not run here. The clone's CI was not run during this run; CI of the same
sources is recorded in the README.
