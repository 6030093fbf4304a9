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

3 Sign-off
==========

The four whole runs of the sign-off command were made at commit c1bf289
(the layouts' sources; the later commits change no layout, see below), with
``--record``, at 4 to 6 jobs, the slices' two side by side and then the
tops'. Each ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS pfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS pfe_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Their main figures are below (setup at SS, hold at FF, in ps; power in mW;
IR drop in % of the supply).

==============  =======  =====  =====  =====  ==========  =====================
Configuration   Setup    Hold   Power  IR     Throughput  Mutants (control)
==============  =======  =====  =====  =====  ==========  =====================
pfe_slice       +70.1    +8.9   32.6   0.411  230.42      27 of 30 (18 of 20)
pfe_slice_1ghz  +14.6    +8.9   36.2   0.456  256.00      27 of 30 (18 of 20)
pfe_top         +63.2    +9.1   160.5  1.798  230.42      30 of 30 (19 of 20)
pfe_top_1ghz    +12.2    +9.1   162.2  1.798  256.00      30 of 30 (19 of 20)
==============  =======  =====  =====  =====  ==========  =====================

The slice's new survivors and their reasons are in ``tests/README.rst``,
section 2; the top's control survivor is the quiet timer's, proved by
``make mutant-proofs``, which passed again with its bad input failing.
Each run made the DRC deck's default draw only. The frozen table is not
applicable: release 1.5 is a new layout and its 1.0 GHz configurations no
longer compare it with release 1.1's.

After the runs, ``flow/spares.tcl`` joins the spare cells to the supplies
where they are placed, for CI's check after global placement. Both levels
were laid out again with it in a scratch folder, and both DEFs were
byte-identical to slice-1ghz-8 and top-1ghz-10 (the GDS differ only in
their time stamps), so the signed-off layouts stand for the later commits.


4 Own Checks
============

The own checks ran on the sign-off's final netlists and the layouts, at
the 1.0 GHz grade's period (``make checks-1ghz check-faults-1ghz
targets-1ghz targets-faults-1ghz spares-1ghz spares-faults-1ghz
grade-spare-list grade-spare-list-check spares-clock-1ghz
spares-clock-fault-1ghz grade-slice-views bumps-check mutant-proofs
mutant-proofs-faults``). The four-state reset check, BIST from the TAP with
six single faulted macros, the scan shift through all 16 chains and the
IDCODE fields passed, and every bad input failed, the revision flip
reading 0x7F1E0001. The spare check passed on both levels (farthest
register 17.61 and 24.65 um from a complete group), and the spare flops'
clock arrival lies within 5.8 ps of their neighbours' in the slice and
within 7.4 ps at the top, at SS. The slice views are within 0.2 ps of flat
timing.

``make targets-1ghz`` failed three targets:

.. code-block:: text

   flat_hold_func_FF: FAIL -9.4ps >=0ps
   flat_hold_func_SS: FAIL -1.2ps >=0ps
   flat_hold_shift_FF: FAIL -8.4ps >=0ps
   clock_skew_u_slice0_func_SS: FAIL 52.0ps <=50.0ps
   clock_skew_u_slice2_func_SS: FAIL 52.1ps <=50.0ps
   slice_cells: FAIL 23134 22000+-5%

and passed the rest: flat setup +16.2 ps at SS (+759.3 ps in shift), IR
drop of the engine at 1.25 times its power 2.60% VDD and 2.55% VSS, SLVT
4.5%, 10.9% and 5.5%, chains within 0.07% and 0.16%, 109,634 engine cells,
53.0% slice utilization and 10.31 um channels. All 20 failing hold paths
start at input ports and end at top registers, such as:

.. code-block:: text

   Startpoint: cmd_data[77] (input port clocked by clk)
   Endpoint: u_intake.input_cookie[13]$_DFFE_PP_
                           163.4  163.4   clock network delay (propagated)
                             0.0  163.4 v input external delay
                                  217.0   data arrival time
                           210.2  210.2   clock network delay (propagated)
                                  226.5   data required time
                                   -9.4   slack (VIOLATED)

The flat engine's port delays count from the register nearest its mean
clock arrival, and the top's registers are clocked late against the
slices': at FF the top's mean is 198.7 ps and the slices' 172.3 to 175.3 ps,
at SS 326.0 against 274.0 to 277.7 ps. The top's own sign-off, which times
its ports against the top's own mean, passes hold by 9.1 ps. A fix brings
the top's tree back to the slices' latency, by a new top layout or a clock
fix on the routed top, with both tops signed off again; neither was made in
this session, and the three targets stand in ``signoff/pending``.


5 Not Run
=========

No release run was made, and release 1.5 is not tagged. The DRC deck made
its default draw of each level only. The protocol models were not run. The
own flat timing and targets were run at the 1.0 GHz grade's period only; at
900 MHz the sign-off command's runs are the check. ``make grade-handoff
grade-handoff-check`` (48 min at four threads) wrote the views and read each
back, 316 lines all PASS and at most 2.8 ps optimistic; its bad inputs were
not run.

