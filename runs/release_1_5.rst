=====================
Release 1.5 Layout
=====================

1 Slice: the Retire Pick's Area
===============================

Release 1.5 lays out revision 3 from its own sources, with the rotating
retire pick and the TAP's settled capture of the BIST result (Cazorla-PFE
Specification, sections 2.6 and 3.5). Both levels are laid out once with
the 1.0 GHz grade's settings (``make grade``) and signed off at both clocks.
The slice's outline is fixed by the die-area limit (8,064 of 8,070 um2), so
the new pick had to fit in the 51 to 53% utilization window of the
floorplan check. Four slice runs were made, each from a synthesis of its
own RTL. The timing column is the flow's final report (f), whose only
failing endpoints are the three ``scan_out`` ports, which the sign-off
times in the shift mode, or the sign-off tool's (s).

==============  =========================================  ======  ==============  =============  ============
Run             Retire and drain picks                     Synth   WNS             Hold           Cells and taps
==============  =========================================  ======  ==============  =============  ============
slice-1ghz-5    second search of every group above the     4102.2  -9.8 f,         +10.2 s        3,601 (55.3)
                last pick, drain pick rotating too                 +15.0 s
slice-1ghz-6    one search above the last pick in its own  4031.2  -9.5 f          --             3,504 (53.8)
                group, drain pick rotating too
slice-1ghz-7    as slice-1ghz-6, drain pick fixed          3996.3  -18.5 f         --             3,478 (53.4)
slice-1ghz-8    as slice-1ghz-7, that search on the        3983.0  -8.9 f,         +8.9 s         3,451 (53.0)
                registered vector                                  +14.6 s
==============  =========================================  ======  ==============  =============  ============

The synthesis column is gatesyn's area estimate in um2; release 1.3's slice
synthesized to 3940.5. The first run failed the floorplan check:

.. code-block:: text

   FAIL  utilization                  55.3% (3601 um2 over 6513 um2), routed window 51 to 53%

Its 16 second searches and their 80 registers cost 71 um2 over the single
search of slice-1ghz-6, and the rotating drain pick another 35. The drain
pick needs no rotation, because a group is ready again only after its record
has been sent and records are sent in group order (Specification, section
2.8), so slice-1ghz-7 keeps it. Its search above the last pick muxed the
last pick's group out of the vector being written, which put the mux on the
retire pick's path and its loads on every acknowledged bit. slice-1ghz-8
reads that group from the registered vector instead. A tag acknowledged in
that group above the last pick can then be passed over once, and the bound
rises from 255 to 256 other picks. slice-1ghz-8 is release 1.5's slice:

.. code-block:: text

   PASS  utilization                  53.0% (3451 um2 over 6513 um2), routed window 51 to 53%

slice-1ghz-8 was made in a scratch folder at six threads, and ``make grade``
at eight threads wrote a byte-identical DEF. Against release 1.3's slice
(slice-1ghz-4, 52.4%) it has 445 more logic cells, 104 more hold buffers,
24 more clock buffers, 13 more registers and 62 fewer repair buffers.

2 Top: a Port Path Fixed on the Routed Database
===============================================

top-1ghz-9 was laid out on slice-1ghz-8 with the TAP's first version of the
capture, and the sign-off's timing read setup +30.5 ps and hold +9.8 ps at
1.0 GHz. Design review DR-32 then found that a capture at a run's end could
read neither running nor done, and the TAP was changed. top-1ghz-10, its
layout, missed setup at SS in the three core-clock modes:

.. code-block:: text

   fail setup/func/SS: -0.013249 ns (at least 0), wb_ready[2] to u_slice2/wb_ready;
        2 of 5886 endpoints miss, by 0.01785 ns in all

Both failing paths, ``wb_ready[2]`` into ``u_slice2`` (-13.2 ps) and
``wb_ready[3]`` into ``u_slice3`` (-4.6 ps), cross a south slice and the
spine on five buffers, and the first three of each stand within 11 um of
one another in the south strip:

.. code-block:: text

   wb_ready[2] (in)                          0.9023
   rebuffer1366/Y (BUFx6f_ASAP7_75t_SL)      0.9202   at ( 48.7,   0.3) um
   rebuffer2247/Y (BUFx6f_ASAP7_75t_SL)      0.9369   at ( 40.8,   2.4) um
   rebuffer6078/Y (BUFx12f_ASAP7_75t_SL)     0.9532   at ( 39.8,   2.4) um
   rebuffer8899/Y (BUFx12f_ASAP7_75t_SL)     0.9727   at ( 27.3,   5.1) um
   rebuffer8900/Y (BUFx6f_ASAP7_75t_SL)      1.0126   at ( 26.4,  65.6) um
   u_slice2/wb_ready                         1.0160   required 1.0027

The second and third buffer of each path drive nothing but the next one.
The fix (``eco/pfe_top_timing.tcl``, applied by ``flow/eco.tcl`` as the last
stage of ``make grade``, into ``build/1ghz/pfe_top_fix``) removes them and
lets the first drive the fourth: 4 cells removed, 2 pins moved and 2 nets
rerouted, with no router violation. The flow's final report then shows no
failing endpoint, and the sign-off's timing of the fixed top, run
top-1ghz-fix-1, read setup +12.2 ps and hold +9.1 ps. The chains file of
the fixed top equals the routed top's.

==============  ============================  =============  ===========
Run             Change                        Setup at SS    Hold at FF
==============  ============================  =============  ===========
top-1ghz-9      first capture                 +30.5 s        +9.8 s
top-1ghz-10     running held (DR-32)          -13.2 s        +9.1 s
top-1ghz-fix-1  two buffer chains shortened   +12.2 s        +9.1 s
==============  ============================  =============  ===========

3 Top: the Clock Tree Balanced to the Slices
============================================

The first sign-off of slice-1ghz-8 and top-1ghz-fix-1 (sources of commit
c1bf289) passed the sign-off command at every level, but the project's flat
timing failed hold at the engine's input ports and the clock skew between
the levels:

.. code-block:: text

   flat_hold_func_FF: FAIL -9.4ps >=0ps
   clock_skew_u_slice0_func_SS: FAIL 52.0ps <=50.0ps
   clk at top registers: 326.0ps mean over 2261
   clk at u_slice0: pin 127.1ps, inside 146.9ps, registers 274.0ps mean over 4357

The tree builder clocks a hardened block's pin early by the max clock tree
path of the block's view at zero input slew, and write_timing_model gives
that path as the latest register's late arrival: 192 ps at SS, against a
mean register arrival of 142 ps inside the slice. The slices' registers
were therefore balanced 50 ps early at SS and 26 ps early at FF. The
engine's port budgets and the lockup latches count from the mean arrival,
so ``flow/slice_tree_view.tcl`` now writes a copy of the slow and fast
views whose max clock tree path of ``clk`` is shifted by the difference,
measured on the routed slice in a session of its own for each corner:

.. code-block:: text

   slice_tree_view: slow registers 4357, mean 142.2 ps, latest 205.9 ps, max clock tree path less 50.1 ps
   slice_tree_view: fast registers 4357, mean 86.3 ps, latest 117.4 ps, max clock tree path less 25.8 ps

The top's flow reads the copies; every other line of the views is the
same, so the flow times the top as before. top-1ghz-11 was laid out from
the clock tree on with the copies, on slice-1ghz-8. The tree to the top's
registers became shorter, since the slices no longer set its depth, and
the flow's final setup was +14.4 ps with no failing endpoint, so the
port-path fix of section 2 was not needed. The sign-off's slack check
passed at both clocks. Flat timing with the flow's parasitics of the top
gave:

=======================================  ====================  ====================
Figure                                   top-1ghz-fix-1        top-1ghz-11
=======================================  ====================  ====================
Top registers, mean arrival at FF / SS   198.7 / 326.0 ps      171.2 / 282.2 ps
Slice registers, mean at FF / SS         172.3 to 175.3 /      176.0 to 179.1 /
                                         274.0 to 277.7 ps     278.8 to 282.7 ps
Flat hold, functional, FF / SS           -9.4 / -1.2 ps        +10.3 / +29.9 ps
Flat hold, shift, FF                     -8.4 ps               +10.3 ps
Flat setup, functional, SS               +16.2 ps              +22.7 ps
=======================================  ====================  ====================

The fix of section 2 (``eco/pfe_top_timing.tcl`` applied by
``flow/eco.tcl``) is out of the build and runs at commit 550ca2e.

4 Slice: Delay Cells for Hold
=============================

slice-1ghz-8 had 23,134 function cells against the window's 23,100. Its
hold repair had inserted 552 buffers, 104 more than release 1.3's slice,
all BUFx2 and BUFx4, because the platform's bar on weak (xp) cells also
bars the kit's delay cells. After global routing the repair added 164 of
them to bring 29 endpoints from +7.4 ps to the 10 ps margin, several to an
endpoint. ``flow/hold_cells.tcl`` frees the four RVT delay cells
(``PFE_HOLD_CELLS`` in the slice's settings) before the repair after the
clock tree and before the one after global routing. slice-1ghz-9 is
slice-1ghz-8 laid out again from the clock tree on with them:

=================================  ==============  ==============
Figure                             slice-1ghz-8    slice-1ghz-9
=================================  ==============  ==============
Hold buffers, tree / global route  387 / 164       240 / 203
Hold buffers in the layout         552             443
Delay cells in the layout          0               290
Repair buffers                     862             835
Placed cells                       24,282          24,144
Function cells                     23,134          22,996
Utilization (floorplan check)      53.0%           52.7%
Setup at SS, 1.0 GHz (sign-off)    +14.6 ps        +16.9 ps
Hold at FF (sign-off)              +8.9 ps         +9.2 ps
=================================  ==============  ==============

top-1ghz-12 is the top laid out again on slice-1ghz-9, with the views of
section 3 (flow's final setup +29.1 ps, no hold violation, no router
violation). ``make grade`` in a clean clone of commit 9bde1f7, at four
threads, wrote DEFs of both levels that are byte-identical to
slice-1ghz-9 and top-1ghz-12.

slice-1ghz-9 was first routed in a scratch folder, whose GDS was streamed
with the platform's LEF paths counted from the wrong folder. Each cell in a
flipped row then stood a row too low in the GDS, and the first whole runs
of both slice configurations failed DRC and LVS on that GDS (58,542 cells
not at their place). The GDS of the clean clone's build, whose DEF is the
same, replaced it, and the runs below were made on it.

5 Outline and Pins against Release 1.1
======================================

Each configuration's frozen table compares the layout with release 1.1's
floorplan: its die, rows, macros and pins, which ``scripts/pin_plan.py``
writes to ``signoff/released/`` from the DEFs that ``make eco`` builds at
commit 37eba41. Ports, pins, pin order and outline are held, and all four
configurations passed with no change. The command compares the signal pins
only: release 1.1's top has M9 supply pins at its bumps, and release 1.5's
the M7 supply pins of the grade's grid, and the pins item still found no
change.

6 Sign-off
==========

The four whole runs of the sign-off command were made on slice-1ghz-9 and
top-1ghz-12 from the sources of commit 9bde1f7, with ``--record``, four jobs
each, the slices' two side by side and then the tops'. Each ended SIGNOFF
PASS, with the frozen table of section 5 passing:

.. code-block:: text

   SIGNOFF PASS pfe_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS pfe_top_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

Their main figures are below (setup at SS, hold at FF, in ps; power in mW;
IR drop in % of the supply). The first runs of slice-1ghz-8 and
top-1ghz-fix-1 (commit c1bf289) are given for comparison.

==============  ===============  ==============  =====  ===========  ===========  =====================
Configuration   Setup            Hold            Power  IR           Throughput   Mutants (control)
==============  ===============  ==============  =====  ===========  ===========  =====================
pfe_slice       +72.4 (+70.1)    +9.2 (+8.9)     32.6   0.412        230.42       27 of 30 (18 of 20)
pfe_slice_1ghz  +16.9 (+14.6)    +9.2 (+8.9)     36.2   0.458        256.00       27 of 30 (18 of 20)
pfe_top         +89.9 (+63.2)    +9.3 (+9.1)     160.4  1.796        230.42       30 of 30 (19 of 20)
pfe_top_1ghz    +38.9 (+12.2)    +9.3 (+9.1)     162.1  1.796        256.00       30 of 30 (19 of 20)
==============  ===============  ==============  =====  ===========  ===========  =====================

Each run made the DRC deck's default draw only.

7 Own Checks
============

The own checks ran on the sign-off's final netlists and the layouts at the
1.0 GHz grade's period (``make bumps-check grade-slice-views floorplan-fault
checks-1ghz check-faults-1ghz targets-1ghz targets-faults-1ghz spares-1ghz
spares-faults-1ghz grade-spare-list grade-spare-list-check
spares-clock-1ghz spares-clock-fault-1ghz mutant-proofs
mutant-proofs-faults``). Every check passed and every bad input failed:
the four-state reset check, BIST from the TAP with faulted macros and bit
20, the scan shift through all 16 chains, the IDCODE fields, the revision
flip (0x7F1E0001), the slice views against flat timing (within 0.2 ps at SS
and FF), the spare check (farthest register 17.61 um from a complete group
in the slice and 24.72 um at the top), the spare flops' clock arrival and
the mutant proof of the quiet timer. ``make targets-1ghz`` passed every
target:

===================================  ===================  ===================
Target                               top-1ghz-fix-1       top-1ghz-12
===================================  ===================  ===================
Flat hold, func/capture/BIST, FF     -9.4 ps              +7.4 ps
Flat hold, func/capture/BIST, SS     -1.2 ps              +21.5 ps
Flat hold, shift, FF / SS            -8.4 / -1.3 ps       +7.8 / +22.1 ps
Flat setup, func, SS                 +16.2 ps             +25.6 ps
Flat setup, shift, SS                +759.3 ps            +751.0 ps
Top against slices, func, SS         up to 52.1 ps        up to 6.6 ps
Slice function cells                 23,134               22,996
Engine function cells                109,634              108,945
Slice utilization                    53.0%                52.7%
SLVT, slice / top / engine           4.5 / 10.9 / 5.5%    2.8 / 13.2 / 4.4%
Engine IR drop at 1.25 x, VDD / VSS  2.60 / 2.55%         2.60 / 2.54%
===================================  ===================  ===================

Chains stay within 0.07% (slice) and 0.16% (top), and the channels at
10.31 um. ``make grade-handoff grade-handoff-check`` wrote the views of
both levels and read each back: 316 lines, all PASS, no timing view more
than 2.7 ps optimistic against flat timing (49 min at four threads). ``make
grade-handoff-check-faults`` then failed on each of its 18 bad inputs.

8 Not Run
=========

No release run was made, and release 1.5 is not tagged. The DRC deck made
its default draw of each level only. The protocol models were not run. The
own flat timing and targets were run at the 1.0 GHz grade's period only; at
900 MHz the sign-off command's runs are the check.
