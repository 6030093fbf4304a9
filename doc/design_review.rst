=========================
Cazorla-PFE Design Review
=========================

1 Findings
==========

The plan for the engine was reviewed against the requirements by reviewers who
had no part in it. They worked concrete cases through it and reported only the
faults that they could show, each with its failing case. A second review of
the specification later added four cases (DR-11 to DR-14), and a read of the
signed-off layouts and their constraints added two more (DR-15 and DR-16),
and a read of the release 1.0 hand-off views two more (DR-17 and DR-18). A
reviewer given only the requirements and the specification then checked the
spare plan of the 1.0 GHz base (section 8.4) and reported ten findings (DR-19
to DR-28). The figures of the plan's tables were recomputed and agree. A
reviewer then read the revision 3 metal-fix plan (Cazorla-PFE Source Patches,
section 8) with the specification and reported three findings (DR-29 to
DR-31). A reviewer given the requirements, the specification and the
interface last checked release 1.5's two repairs, the rotating retire pick
with the drain pick's bound and the TAP's capture of the BIST result, and
reported seven findings (DR-32 to DR-38). The reviewer recomputed the bounds
of 256 picks, 71 and 142 drains and 339 cycles, and swept a core reset over
1,460 offsets against the capture, and found them right. Each finding is listed below with its severity, the fix now in
Cazorla-PFE Specification and the testbench run or check that covers it.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 1023-line range is the last of its group. Slice 0 issues 22 of its
       lines, then ``wb_ready[0]`` is held low for 400 cycles. The 22
       acknowledgments bring the issued-minus-acknowledged count to zero, the
       range completes, and the record leaves with about 234 lines never
       issued.
     - Serious
     - Each slice computes its line total at acceptance from the four-line
       interleave and writes it to the issued-count macro. The first update
       takes the total and later ones the remaining count, and a range
       completes only when that count reaches zero.
     - ``+test=stall``, and the retire-pipeline model
   * - DR-2
     - Software sends 129 flushes and then a fence. The 128 range ids all
       belong to the open group, so range 128 either reuses id 0 while its
       lines are outstanding, or waits for a fence that cannot close the
       group.
     - Serious
     - Each slice allocates range words from its own free list of 128 and
       frees a word when its range completes, without waiting for a fence.
       While the list is empty the slice withholds broadcast credit. The top
       sends no range id.
     - ``+test=ranges``, and the message model with two range words
   * - DR-3
     - Tag 17 returns an error response, but with one bit per tag the line
       retires as durable and the record reports success. An acknowledgment
       for tag 200, which is not allocated, retires a stale tag-table row and
       completes range 5 early.
     - Serious
     - An error bit per tag is carried through the range, the group and the
       drain event to the record. Bits are set only for tags with a request
       outstanding and not yet acknowledged. Other acknowledgments are dropped
       and counted in ``STRAY_ACKS``.
     - ``+test=errors``
   * - DR-4
     - With 64 groups and slice 2's acknowledgments held back, fences F0 to
       F62 leave groups 0 to 62 waiting. F63 closes group 63 and opens group
       0, which is still in flight. Slice 1 reports the new group 0 done
       early, and slice 2 never reports it.
     - Serious
     - A fence is accepted only while fewer than ``FENCE_GROUPS`` - 1 closed
       groups wait, so the group that it opens is free. A slice clears a
       group's closed and error flags when it sends the drain event.
     - ``+test=wrap``, with ``cmd_ready`` low at F63 until group 0 is released
   * - DR-5
     - ``rst_n`` falls in a cycle in which ``cmd_valid`` and ``cmd_ready``
       are high, and the command is lost. After a reset with 256 tags
       outstanding, a stale acknowledgment of tag 0 retires the new line that
       has tag 0. The TAP starts BIST during traffic, and March C- overwrites
       the tag tables and counts.
     - Serious
     - The reset synchronizer's asynchronously asserted output gates the
       valid and ready signals. After a core reset the slices issue nothing for a
       quiet time and drop acknowledgments. A BIST start closes the intake and
       waits for the engine to be idle, and the macros are cleared when BIST
       ends.
     - ``+test=core_reset`` and ``+test=tap_bist``, each with a transfer in
       the first cycle after the reset or the run ends
   * - DR-6
     - At an estimated 70 to 80 mW over 0.05 mm2, one feed point per bump
       gives a drop of 2.2 to 3.0% at the top against its share of 1.6%,
       while the slice drops about 0.2% against 0.8%.
     - Serious
     - The split is 0.5% in the slice and 1.9% in the top at the workload's
       power, 2.4% in all, which is 3% at 1.25 times that power. Bumps
       alternate VDD and VSS on the 50 um pitch over M9 straps under the bump
       columns, and each bump feeds over its pad footprint.
     - The ``ir`` check at each level, and the project's sum of the two
       levels' drops at 1.25 times the workload's power
   * - DR-7
     - At 0.12 um2 a cell the slice came out at 120 x 56 um. A scan flop is
       0.36 um2 and a usable two-input gate 0.09 um2, and cell area grows 8 to
       24% from the scan netlist to routing, so the routed slice would sit well
       above 52% utilization.
     - Serious
     - The outline is derived from the kit's areas with 15% growth, about
       150 x 56 um per slice and 310 x 174 um for the engine, and is replaced
       by the first placement's areas.
     - The floorplan check on the placed slice in CI, and the utilization of
       the routed slice
   * - DR-8
     - Cells were counted at synthesis, and the slice's unit table did not add
       up. With ``FENCE_GROUPS`` set from synthesis alone, the tree, hold and
       repair buffers take each slice to 24,000 to 27,000 placed cells and the
       engine well past 106,000.
     - Serious
     - ``FENCE_GROUPS`` is set from the first trial placement's counts, with
       room for the tree and hold buffers, and checked at the first full pass.
       The regfiles' write masks are tied high in their wrappers, so they need
       no hold buffers.
     - The placed-cell counts at each level (``placed_cells``,
       ``all_levels_cells``) against 22,000 and 106,000
   * - DR-9
     - The retire pipeline put the count read and the update in one stage,
       while the latency table gave them two cycles, which would separate the
       update from the tag-table read.
     - Minor
     - The two rows are merged, giving 9 planned cycles of the 12.
     - ``+test=latency``
   * - DR-10
     - With 256 tags a slice keeps one line per cycle only while
       acknowledgments return within about 240 cycles, and 230 GB/s allows
       one lost slice-cycle in 576. The throughput budget assumed this without
       stating it.
     - Minor
     - The specification states the round-trip bound, and the sustained
       workload runs within it with the writeback links always ready.
     - ``+test=workload``
   * - DR-11
     - Software programs ``QUIET_CYCLES`` above the longest acknowledgment
       delay, and the next ``rst_n`` returns it to 1024 at the reset that
       needs it. A stale acknowledgment arriving after 1024 cycles then
       completes a line of a new fence.
     - Serious
     - The programmed value lives in the ring domain and survives ``rst_n``.
       After each core reset the slices wait for the value from the ring
       domain before they open their writeback links.
     - ``+test=core_reset``
   * - DR-12
     - BIST starts while a flushed range is not yet fenced. Waiting for all
       groups to be released hangs the engine, because the open group does
       not close, and clearing the tables destroys a flush that was accepted.
     - Serious
     - BIST waits for empty command queues, no incomplete range, all closed
       groups released and an empty record path. It keeps the open group's
       number and error flag.
     - ``+test=tap_bist``
   * - DR-13
     - ``rst_n`` also resets the TAP, which IEEE 1149.1 does not allow, so a
       core reset breaks a test access in progress.
     - Serious
     - A separate power-on reset input, ``por_n``, resets the TAP, and
       ``rst_n`` does not.
     - ``+test=tap_bist``
   * - DR-14
     - Clock gates held open by ``test_mode`` in capture hide all defects in
       their enable logic from the scan test.
     - Serious
     - The clock gates' test enable is ``scan_en``, so their functional
       enables control the clock in capture. The clock-gating checks are timed
       in the capture mode.
     - The capture-mode timing run
   * - DR-15
     - In the shift and capture modes the reset pins were held high, so no
       mode timed the paths from ``rst_n``, ``ring_rst_n`` and ``por_n``
       through the synchronizers' bypass (1,269 ps from ``rst_n`` to a slice
       register at SS). A pattern that pulses a reset was untimed.
     - Serious
     - The shift mode times each reset pin as a tester-driven input of the
       clock that it resets, with a 2.0 ns budget at the 10 ns test period,
       which covers recovery and removal at every reset pin. Layout repairs
       removal from the reset pins, which the slice's own synchronizer missed
       by 40 ps. Capture holds the reset pins high.
     - The shift-mode timing runs of both levels and flat timing
   * - DR-16
     - The DRC deck reads a drawn fifth of a layout's windows, and the slice
       had been read on one draw only, so a fault in the other windows could
       pass.
     - Minor
     - Five more draws of the slice and four of the engine were read on the
       final layouts, each clean. The windows that no draw reached stay
       unread and are listed as a known limit.
     - ``signoff run --only drc --seed N`` on both levels
   * - DR-17
     - The uncore's fabric is to pass over the engine, but the engine's
       abstract blocked M1 to M9 over its whole outline, so a chip router
       could take no track across it.
     - Serious
     - The abstract's obstructions on M6 and M7, and on V6 to V8, follow the
       drawn shapes of the top and the slices, grown by the kit's spacing
       table, and M8 and M9 carry only the supply straps, written as the
       supply pins. Integration Notes, section 2.4, gives the free tracks.
     - ``make handoff-check`` (abstract coverage, open layers, supply pins)
       and its three bad abstracts
   * - DR-18
     - Each reset pin is bounded only by a maximum delay that ignores clock
       latency, and the written timing views subtracted the clock tree's
       insertion delay from that bound anyway. The engine's view of
       ``rst_n`` was 254 ps optimistic at SS, the slice's 147 ps.
     - Serious
     - The views take the reset pins' checks from an ideal-clock model
       written in the same session. Each view is compared with flat timing
       at SS, TT and FF, and no arc is optimistic by more than 2.1 ps. The
       sign-off of the 900 MHz tops reads slice views written in the same
       way.
     - ``make handoff-check`` (view against flat timing) and
       ``make handoff-timing-fault``; ``make signoff-slice-views`` and
       ``make grade-slice-views-fault``
   * - DR-19
     - Every full group carries a ``DFFASRHQNx1``, but the core's flops have
       a synchronous reset or none. A fix that used it for core state would
       leave an asynchronously reset register that scan cannot load. The
       TAP group had no falling-edge flop, though ``tdo`` takes the falling
       edge of ``tck``.
     - Serious
     - Section 8.4 states that a core fix uses ``SDFHx1`` with a NAND2 or
       NOR2 for its reset, and keeps the ``DFFASRHQNx1`` for a fix at a
       reset synchronizer. The TAP group gains a ``DFFLQNx1``.
     - ``make spares-1ghz`` (counts by type and group) on top-1ghz-8
   * - DR-20
     - The plan claimed distances, complete groups, clocks and chain
       membership that nothing measured, and did not say how a fix is held
       to metal only.
     - Serious
     - The spare check measures each claim on the routed layouts and has a
       bad input. Section 8.4 states that a fix is signed off with a frozen
       table that keeps the base layers. The sign-off's equivalence proofs
       pass with the spare flops in.
     - ``make spares-1ghz``, ``make spares-faults-1ghz``, sign-off
       ``equiv`` and ``frozen`` on slice-1ghz-4 and top-1ghz-8
   * - DR-21
     - The 25 um limit is a straight line, but wires run along the routing
       directions: the spine's farthest point is 32.6 um away that way, and
       a detour there and back costs far more than a 20 ps slack.
     - Moderate
     - Section 8.4 gives both distances for every region and states that a
       fix with little slack must use a near group. The grid was not made
       denser, since the spine would need about twice its groups.
     - Section 8.4; the measured worst register is 24.05 um in a straight
       line (``make spares-1ghz``)
   * - DR-22
     - The plan did not say where on a gated clock the spare flops sit, and
       there is no spare clock gate, so an enable fix has to rebuild gating
       in logic.
     - Moderate
     - The flops sit on the ungated root, and a gated register is rebuilt
       with an enable through the group's multiplexer (section 8.4). No
       spare clock gate was added; this stays a stated limit.
     - ``make spares-1ghz`` (flops traced to their clock port through
       buffers only)
   * - DR-23
     - The spares were called untested with no list, so a coverage figure
       would count them undetected, and a used spare flop would stay off
       the chains.
     - Moderate
     - The spare lists name every spare, a coverage figure leaves them out,
       and a used ``SDFHx1`` can be stitched into a chain by metal
       (section 8.4, Integration Notes section 12).
     - ``make grade-spare-list grade-spare-list-check`` and
       ``make spare-list-fault``
   * - DR-24
     - With its data input tied, a spare flop has no timing path, so nothing
       shows the hold margin that a fix will meet, and a group has one
       buffer for hold delay.
     - Moderate
     - Not changed. A fix closes its own timing in all four modes at both
       corners, with the group's buffer and inverter pairs for hold delay.
       The spare flops' clock latency against their neighbours was not
       measured and is listed as open.
     - Not covered; listed in the README's known limits
   * - DR-25
     - The SLVT and utilization claims gave no base figure, so a grade near
       28% SLVT or 53% utilization could pass the plan and fail the target.
     - Moderate
     - Section 8.4 gives release 1.2's figures (51.8%, 3.3% and 10.3%) and
       the spares' share, and notes that their leakage is in the measured
       power.
     - ``make target-vt target-floorplan`` on slice-1ghz-4 and top-1ghz-8
   * - DR-26
     - One low tie drives 36 spare inputs, which repair might split, and the
       plan did not say how the spares are kept or how one input is freed.
     - Moderate
     - Spares, input ties and hold nets are dont_touch. No fanout limit
       applies to a tie net, and a fix moves one pin off the hold net, which
       stays driven (section 8.4).
     - ``make spares-1ghz`` (inputs on the hold nets, hold nets driven by
       their ties alone); sign-off ``electrical``
   * - DR-27
     - There is no spare latch for a lockup at a new chain crossing, and no
       drive stronger than x2 for a long detour.
     - Minor
     - Not changed. A fix that needs a lockup latch or a strong driver
       takes a spare of the base's function cells only by changing cells,
       which a metal fix cannot, so such a fix is out of the plan's reach.
     - Not covered; listed in the README's known limits
   * - DR-28
     - The plan said the 12 slice groups followed from distance, which a
       4 x 2 grid already meets, gave a wrong reason for the top's larger
       share, counted the revision partners as spares and gave the strip two
       heights.
     - Minor
     - Section 8.4 sets the slice's count by the 1% aim, the top's by
       distance over four regions, lists the partners apart, and gives the
       strip's rows as 6.21 um from the core's edge.
     - Section 8.4
   * - DR-29
     - Revision 3 turns down group s13 because a used group no longer counts
       as complete and a register would then lie over 25 um from a complete
       group. By that rule no fix can ever use s13, which the plan keeps for
       the next fix near the TAP. Taken alone, s13 leaves 81 registers (36 of
       them the TAP's) up to 29.71 um from a complete group. The rule also
       bars 11 more of the top's 26 full groups on the base itself (c01, s02
       to s06, s11, s12, s15, s16 and t3), and s04 alone leaves 233 registers
       up to 32.48 um away. After revision 3 the nearest group that a fix at
       the TAP may take is c11, 62 um from the TAP's group.
     - Moderate
     - Section 8.4 now says that the 25 um reach is built into the base and
       is not a rule for a fix. A fix that takes a group leaves it
       incomplete, the spare check of a revision reports the reach that
       remains, and a fix whose paths have time to spare takes groups that
       keep the reach where it can, so that the near groups stay for fixes
       on 1 GHz paths. Revision 3's paths are all on ``tck`` (20 ns), so it
       takes s14 and c10 and keeps the reach (23.57 um). A fix on a fast path
       near the TAP may still take s13, and the spare check then reports the
       reach without it. Source Patches section 8.4 gives this reason.
     - ``make spares-rev3`` (reach 23.57 um after the fix); Source Patches,
       section 8.4
   * - DR-30
     - Source Patches section 8.4 places s14, s03 and c10 25 to 35 um from
       both clusters of fail copies. Centre to centre, s14 is 21.8 to 23.8 um
       from the six east copies and c10 is 37.1 to 39.6 um from them.
       Section 8.2 takes two inverters from each group, but the pin list
       uses ``spare_c10_inv_1``, ``spare_c10_inv_2`` and ``spare_s14_inv_1``
       only. The slack of the new paths and the hold margin from bit 20 to
       bit 19 are said to be in ``runs/rev3_eco.rst``, which does not exist.
       An extraction of the fix's DEF with the kit's RC rules (an estimate,
       functional mode at FF) gives 35.6 ps of hold slack from bit 20 to bit
       19 and 11.5 ps from ``tdi`` to bit 20.
     - Minor
     - Source Patches section 8.4 gives each group's distance from the two
       clusters, and section 8.2 the three inverters. The run record gives
       the sign-off's slacks of the changed endpoints at SS and FF: hold from
       bit 20 to bit 19 is +37.6 ps at FF (+51.5 ps in the base, from
       ``running_copy``), and the worst hold into bit 20 is +45.6 ps.
     - Whole sign-off run of revision 3 (``runs/rev3_eco.rst``);
       ``scripts/slack_moves.py``
   * - DR-31
     - Source Patches section 6.2, Integration Notes section 12.2 and
       Specification section 8.4 say that a revision bit is changed by one
       via or one M1 or M2 connection. The revision 3 stage routes
       ``u_ring.revision[0]`` and ``u_tap.version[0]`` again as whole nets,
       and each now has an M3 wire and two V2 vias where the base had one M2
       wire. A later change of the revision alone, made by the same stage,
       can therefore change the M3 and V2 masks too.
     - Minor
     - Source Patches sections 6.2 and 8.5, Integration Notes section 12.2
       and Specification section 8.4 now say that the partner is placed so
       that one M1 or M2 wire can make the change, and that the revision 3
       stage routed both revision nets again with the fix's other nets, on
       M2 and M3. Revision 3 makes the M2, M3, V1 and V2 masks again for its
       other nets anyway. A change of the revision alone needs a stage that
       routes those nets on M1 and M2, which is not written, and this stays a
       known limit.
     - ``make rev3-masks`` (section 13.3 of the Integration Notes); README,
       Known limits
   * - DR-32
     - At the end of every BIST run, ``running`` falls and ``done`` rises at
       one core edge. The TAP showed running one ``tck`` edge after it fell
       but done only after its three settle edges, so three captures read
       ``BIST_STATUS`` as 0, neither running nor done, and a tester waiting
       for running to fall saw an apparent abort.
     - Moderate
     - The TAP shows running until the result is shown, with one more edge
       for done seen an edge late (Interface, section 8; Specification,
       section 3.5).
     - ``+test=tap_bist``, ``+test=bist_fault``; ``make checks-1ghz``
   * - DR-33
     - Interface section 5 gave 71 other groups as the wait of any group
       that had retired in a slice. With group 71 ready and older groups 1 to
       70 ready after it, group 1's record can leave and a fence close a new
       group 0 before group 71 drains, which puts group 71 past 71 drains.
     - Moderate
     - The bound is stated for the oldest pending group, whose record the
       top sends next and which alone feeds the 339 cycles. The
       Specification gives 142 for any ready group (section 2.8).
     - Reasoning of the Specification, section 2.8
   * - DR-34
     - The Interface said that release 1.4 was not issued and release 1.5
       alone has the two repairs, while the Specification's release table
       still gave 1.4 as the metal fix and had no 1.5 row. The Interface also
       said that revision 3 changes nothing else at the ports, which DR-32
       contradicts.
     - Moderate
     - Both release tables list 1.5 and give 1.4 as not issued. Revision 3
       is said to change nothing else in the register map.
     - Interface, section 10; Specification, section 1
   * - DR-35
     - The search above the last pick reads the registered vector in every
       cycle, not only in a cycle with a pick: after tag 0 is picked and idle
       cycles pass, tags 1 and 20 acknowledged together are taken as 20 and
       then 1. The Interface's "in turn from the one after the tag retired
       last" said more than the RTL does. The bound is unaffected.
     - Minor
     - The Specification says that a tag newly acknowledged above the last
       pick in that pick's group can be passed over once, and the Interface
       gives the bound alone.
     - Reasoning; ``+test=stall`` (case 1), ``+test=workload``
   * - DR-36
     - "The fail bits change only together with done" is not exact: a core
       reset during a run clears the previous run's fail bits while done
       stays low.
     - Minor
     - The Specification and the RTL's comment say that the fail bits never
       change while done is high, except at the edge at which a core reset
       clears both.
     - ``+test=bist_fault``
   * - DR-37
     - The 339 cycles counted from the last acknowledgment, which can come
       long before the group's fence: one line acknowledged at cycle 100
       and the fence accepted at cycle 1,000 cannot give a record by cycle
       439.
     - Minor
     - The bound counts from the latest of the last acknowledgment, the
       fence's acceptance and the transfer of the previous group's record.
     - Interface, section 5
   * - DR-38
     - The command port closes after a BIST start within 5 ``clk`` cycles
       only if the request arrives early in its one-period crossing budget:
       synchronizer, controller state and ``ready_q`` take four edges, a
       late synchronizer edge one more, and a late request another.
     - Minor
     - The Interface says that the port is closed by the sixth ``clk`` edge
       after the start.
     - Interface, section 8
