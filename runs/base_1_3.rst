=====================================
Release 1.3 Base: Spares and Revision
=====================================

1 Change
========

Release 1.3 lays out the 1.0 GHz grade again as a tapeout base that a
metal-only fix can change. Both levels carry spare groups (Specification,
section 8.4), and the ``ID`` register's revision byte and the IDCODE
version field come from kept tie cells behind a wrapper (Source Patches,
section 6), each with a spare tie of the other value beside it. The
floorplan, macro places, pin places, grid, chains and flow settings are
those of release 1.2. Two flow settings are added for the grade alone and
change nothing else: a hook after global placement that places the spare
groups once the chains are stitched, and a hook before the floorplan that
holds the revision ties and their nets against the floorplan's tie repair.
``make grade`` builds the base, and release 1.2's grade is rebuilt from its
own commit (a3b9beb).

2 Runs
======

The layout runs of the base are listed below. Every run used 8 threads and
started from release 1.2's floorplan settings.

==============  ===========================================  ====================================
Run             Change                                       Result
==============  ===========================================  ====================================
slice-1ghz-3    12 spare groups                              spare flops' clock pins unconnected
slice-1ghz-4    Clock pins connected                         base slice, signed off
top-1ghz-4      22 groups, before the revision patch         stopped after placement, clock pins
                                                             unconnected
top-1ghz-5      Revision patch, clock pins connected         72 ``u_records`` registers in the
                                                             south strip 52.18 um from a group
top-1ghz-6      Six strip groups                             spare check passes, partners
                                                             numbered
top-1ghz-7      Partners named for their unit and bit        placement unchanged
top-1ghz-8      ``DFFLQNx1`` in the TAP group (DR-19)        base top, signed off
==============  ===========================================  ====================================

The first spare flops were not clocked. The insertion connected only input
pins of signal use, and the kit's flop clock pins are of clock use, so the
tree builder counted 4,307 sinks in the slice instead of 4,343. With the
clock pins connected, every spare flop is four buffers from ``clk`` in the
slice, as its neighbours are.

The plan first gave the top's south strip no group, on the premise that it
held only the mesh port buffers. In top-1ghz-5 the record builder's landing
and output registers were placed there beside the record ports, as they were
in release 1.0, and the farthest was 52.18 um from a full group. The strip
now has six groups on a 49.58 um pitch, and the farthest register of
top-1ghz-8 is 23.47 um from a full group (``runs/spares_1ghz.rst``).

The placed layouts were read before routing, with the groups drawn in
``doc/images/pfe_slice_1ghz_spares.png`` and
``doc/images/pfe_top_1ghz_spares.png`` (``make grade-spare-pictures``). In
the slice two grid points of each row fell on the register files, and those
groups moved to the channel between them. In the top the spine's groups
cover the whole spine, most of whose rows hold few cells, and the ring and
TAP groups sit at their clocks' centroids near the spine's centre.

3 Slice Bench
=============

The slice's sign-off runs the engine's testbench with the top as RTL. Its
first run on the base failed to build the bench, the gate-level runs and the
activity run: the revision wrapper in the top instantiates
``TIEHIx1_ASAP7_75t_R`` and ``TIELOx1_ASAP7_75t_R``, and the sign-off models
kit cells only in the slice's own RTL. A ``[sim]`` model entry was tried and
was not read into the bench. The grade slice's description now lists the
wrapper and a model of the two tie cells (``tests/models/revision_ties.sv``)
ahead of the bench files, and the bench, gate-level runs and activity pass.

4 Sign-off
==========

Both grade configurations were run whole with ``--record``. The figures
below are the recorded ones, against release 1.2's grade.

=====================  ================  ================  ================  ================
Figure                 slice-1ghz-2      slice-1ghz-4      top-1ghz-3        top-1ghz-8
=====================  ================  ================  ================  ================
Verdict                PASS              PASS, 29 checks   PASS              (see below)
Setup slack, SS        +17.7 ps          +19.4 ps          +32.1 ps
Hold slack, FF         +9.9 ps           +10.8 ps          +11.3 ps
Power                  35.78 mW          35.88 mW          159.7 mW
Cell area              3,336.6 um2       3,374.1 um2
Wire length            105,181 um        105,477 um
=====================  ================  ================  ================  ================

The slice's whole run took 31 min at ``-j 5``. Equivalence with the
synthesized netlist, the match with the RTL, structure and crossings pass
with the spares in, and the sign-off needed no entry for them.
