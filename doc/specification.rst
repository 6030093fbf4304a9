=========================
Cazorla-PFE Specification
=========================

1 Design
========

Cazorla-PFE is the persistent-flush engine of a server processor. Software
sends it flush-range and fence commands. The engine expands each range into
64-byte line writebacks and sends each line to the memory channel that its
address interleaves to. It counts the persistence acknowledgments, and once
all lines of a fence's group are durable in all four slices it writes the
fence's completion record. The chip's twelve DDR5 and CXL channels interleave
over four identical slices, three channels to a slice.

The engine is built in ASAP7 for a 900 MHz core clock, in two levels. The slice
(``pfe_slice``) is the hardened partition and is placed four times. The top
(``pfe_top``) holds the command intake and broadcast, the fence tracker, the
completion-record builder, the register-ring node, the TAP and the BIST
controller. Each slice issues and retires one line per cycle, so the engine
moves four lines per core cycle.

The ports, the command and record formats, the interleave, the registers, the
resets as seen at the ports, the TAP and the scan ports are specified in
Cazorla-PFE Interface and Register Map, and are not repeated here. Cell counts,
areas and delays given below are plan figures unless a run is named. They are
replaced by measured results as the runs are recorded.

The engine is released at two core clocks, 900 MHz and 1.0 GHz, and in three
revisions. The revision is the low byte of the ring register ``ID`` and the
version field of the IDCODE. The releases are listed below.

=======  ==================  ========  ==========  ==========  ==============================================================
Release  Core clock          Revision  ``ID``      IDCODE      Change
=======  ==================  ========  ==========  ==========  ==============================================================
1.0      900 MHz             1         0x50464501  0x1F1E0001  First release
1.1      900 MHz             2         0x50464502  0x2F1E0001  Ring node 6, new identity
1.2      1.0 GHz             2         0x50464502  0x2F1E0001  Release 1.1 laid out at 1.0 GHz
1.3      1.0 GHz             2         0x50464502  0x2F1E0001  Spare cells and revision ties
1.4      1.0 GHz             3         0x50464503  0x3F1E0001  ``BIST_STATUS`` bit 20, new identity, not issued
1.5      900 MHz or 1.0 GHz  3         0x50464503  0x3F1E0001  Revision 3 laid out, rotating retire pick, settled BIST result
=======  ==================  ========  ==========  ==========  ==============================================================

The IDCODE values are those of the default parameters. Revision 3 lengthens
``BIST_STATUS`` from 20 to 21 bits. The new bit 20 is the OR of the 18 fail
bits in the same capture, so it is set after a run in which any macro failed
and reads 0 otherwise. Release 1.4 was made by a change of metal and vias on
release 1.3's layout, with the spare cells and revision ties of section 8.4,
and was not issued. Release 1.5 lays out revision 3 from its sources, with
the rotating retire pick of section 2.6 and the TAP's settled capture of the
BIST result (section 3.5), and one layout of each level is signed off at
both core clocks.

2 Slice
=======

2.1 Units
---------

A slice receives all commands on the broadcast bus and keeps the lines that
the interleave gives it. Its units and their planned cell counts at synthesis
are listed below.

=====================================  =====================================================  ======
Unit                                   Function                                               Cells
=====================================  =====================================================  ======
Port registers                         Broadcast, drain, writeback and acknowledgment ports   1,000
Command queue                          Eight broadcast entries, credit return                 1,500
Range expander                         Range words, line count, eight waiting ranges          4,500
Tag allocator                          256 tags, free vector and find-first                   1,500
Issue queue                            Writeback requests toward the link                     2,500
Acknowledgment merger                  Acknowledged and error bit per tag, retire pick        2,800
Retire pipeline and range scoreboard   Tag-table read, count reads, one-cycle update          1,400
Group counters                         ``FENCE_GROUPS`` counters with closed and error flags  4,000
Drain                                  One group-done event per cycle                         400
BIST engine                            March C- on the slice's four macros                    1,500
Clock gates, reset, quiet timer                                                               500
Total at synthesis                                                                            21,600
=====================================  =====================================================  ======

2.2 Ports
---------

The slice's ports are listed below. All ports other than ``clk``, ``rst_n``,
``slice_id``, ``test_mode`` and the scan ports are registered inside the slice.
The top registers the broadcast and drain buses on its side as well, so no
combinational path crosses the boundary.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
``clk``            in   1      Core clock
``rst_n``          in   1      Core reset from the top, synchronized again in the slice
``slice_id``       in   2      Slice number, tied in the top
``bc_valid``       in   1      Broadcast valid
``bc_op``          in   2      01 flush, 10 fence, 11 configuration
``bc_addr``        in   46     First line of a flush, or the quiet time in [15:0]
``bc_len``         in   10     Length of a flush in lines
``bc_group``       in   7      Open group of a flush, or the group that a fence closes
``bc_credit``      out  1      One-cycle pulse for each command-queue entry freed
``dr_valid``       out  1      Drain event valid
``dr_group``       out  7      Group that is done in this slice
``dr_error``       out  1      The group had an error response in this slice
``dr_retired``     out  1      A line retired in this cycle
``dr_error_acks``  out  2      Error responses taken in this cycle
``dr_stray_acks``  out  2      Acknowledgments dropped in this cycle
``dr_busy``        out  1      Commands, ranges or lines outstanding
``dr_quiet``       out  1      Quiet time after a core reset in progress
``wb_valid``       out  1      Writeback request valid
``wb_data``        out  58     Writeback request bits 57:0 (the top adds the fixed fields)
``wb_ready``       in   1      Writeback request ready
``ack_valid``      in   3      Acknowledgment valid, one bit per link
``ack_data``       in   36     Acknowledgments, 12 bits per link
``bist_start``     in   1      Held high for the length of a BIST run
``bist_done``      out  1      BIST run finished, held until ``bist_start`` falls
``bist_fail``      out  4      Fail flag per macro, bit ``i`` for macro ``4*s+i``
``test_mode``      in   1      Test mode
``scan_en``        in   1      Scan shift enable
``scan_in``        in   3      Scan chain inputs
``scan_out``       out  3      Scan chain outputs
=================  ===  =====  ==========================================================

2.3 Interleave and Line Count
-----------------------------

A line address ``A[45:0]`` belongs to slice ``A[1:0] ^ F``, where ``F`` is the
XOR of the 22 bit pairs ``A[3:2]`` to ``A[45:44]``. Within an aligned group of
four lines the group number ``g = A[45:2]`` is fixed and so is ``F(g)``. The
four lines therefore fall in four different slices, and the line of group
``g`` that belongs to slice ``s`` has the offset ``s ^ F(g)``.

A slice computes its share of a flush when it accepts the flush. The flush
starts at ``A``, has ``n`` lines and ends at ``E = A + n - 1`` (modulo 2^46).
The first group and offset are ``g0 = A[45:2]`` and ``o0 = A[1:0]``, and the
last are ``g1 = E[45:2]`` and ``o1 = E[1:0]``. Slice ``s`` has the offsets
``k0 = s ^ F(g0)`` and ``k1 = s ^ F(g1)`` in the two end groups. With ``[x]``
equal to 1 when ``x`` holds and 0 otherwise, the slice's line count is::

    g0 = g1:   c(s) = [o0 <= k0 <= o1]
    g0 != g1:  c(s) = [k0 >= o0] + [k1 <= o1] + (g1 - g0 - 1)

The first two terms are the partial end groups, and each whole group between
them gives one line to each slice. ``g1 - g0`` is taken modulo 2^44, so a
flush that wraps the address space is counted in the same way. The four counts
add up to ``n``. The largest count is 257 (1022 lines from offset 3 to offset
0, for example), so all counts fit in the 10-bit count fields.

The first line of the slice is ``4*g0 + k0`` when ``k0 >= o0``, and otherwise
the line of group ``g0 + 1``. The expander then steps one group per line and
computes ``F`` afresh for each group. The channel within the slice is
``A[45:2] mod 3``. Because 4 is 1 modulo 3, this is the sum of the 22 two-bit
digits of ``A[45:2]`` modulo 3. The channel is only a field of the request,
because a slice takes acknowledgments on any of its three links.

2.4 Commands, Range Words and Credits
-------------------------------------

The slice queues broadcast commands in an eight-entry queue and pulses
``bc_credit`` each time an entry leaves it. The top holds eight credits per
slice after a core reset and broadcasts a command only when all four slices have
a credit. Entries leave the queue in order.

A flush leaves the queue when the slice accepts it as a range. The slice
computes its line count (section 2.3) and its first line, takes a range word
from a free list of 128, writes the line total and the group to the
issued-count macro at that word, sets the word's first-update flag, clears its
error flag and adds one to the group's incomplete-range counter. A range with
no line in the slice completes at acceptance and takes no range word. While
the free list is empty the flush stays at the head of the queue, so its credit
is withheld. Ranges complete from acknowledgments alone and need no fence,
so the stall always clears.

Up to eight accepted ranges wait in the expander, which walks them in order
and produces one line of the slice per cycle. Each range's first line and
count are ready from acceptance, so there is no idle cycle between ranges.

A fence leaves the queue only after all flushes ahead of it have been accepted
and counted in their group, and then closes that group. A configuration command
(``bc_op`` 11) loads the quiet time (section 6.2).

2.5 Tags and Writebacks
-----------------------

The tag allocator holds 256 tags in a free vector and hands out one tag per
cycle by find-first. When a line is issued, the tag-table row for its tag
(bank ``tag[7]``, row ``tag[6:0]``) is written with the range word. The issue
queue passes requests to the writeback link, with the word held stable while
``wb_ready`` is low. The request format and the order of lines are given in
Cazorla-PFE Interface and Register Map, section 4. A tag is freed in the
retire pipeline and is not handed out again before that.

2.6 Acknowledgment Merging
--------------------------

Acknowledgments have no back-pressure, so the merger keeps their state per
tag, as an acknowledged bit and an error bit (response other than 0000). This
state cannot overflow. Each of the three links is registered, and each
acknowledgment sets the bits of its tag when the tag's request was transferred
in an earlier cycle and the tag is not yet acknowledged. The merger drops an
acknowledgment and counts it on ``dr_stray_acks`` in the cases below:

* its tag has no request outstanding,
* its tag is already acknowledged,
* it arrives during the quiet time after a core reset,
* a lower link of the slice acknowledges the same tag in the same cycle.

One tag is picked for retirement per cycle, the first acknowledged tag after
the tag picked last, wrapping from tag 255 to tag 0. A fixed find-first from
tag 0 would starve a tag: the allocator hands out the lowest free tag, so low
tags come back acknowledged all the time, and a higher tag would wait behind
them while the traffic lasted. The pick has the two levels of the allocator's
find-first, 16 groups of 16 tags, each level one cycle. The search above the
last pick within that pick's own group reads the registered acknowledged
bits, because a select of that group from the bits being written would lie
on the retire pick's critical path. A tag newly acknowledged above the last
pick in that pick's group can therefore be passed over once, and an
acknowledged tag waits for at most 256 other picks. The slice retires every pick, so the wait is at most 256
cycles.

2.7 Retire Pipeline
-------------------

The retire pipeline turns one acknowledged tag per cycle into a range-count
update. Its stages are listed below.

=====  ====================================================================
Stage  Work
=====  ====================================================================
R0     Pick a tag and present it to the tag table
R1     The tag-table read data (range word) addresses both count macros
R2     Select, bypass, decrement, zero test and write back the count
R3     Decrement the group counter of a range that completed in R2
=====  ====================================================================

In R2 the remaining count is taken from the issued-count macro when the
range's first-update flag is set, and from the acknowledged-count macro
otherwise. The count is decremented and tested for zero, and the result is
written back to the acknowledged-count macro. The stage also clears the
first-update flag, frees the tag, and sets the range's error flag when the
tag's error bit is set. When the count reaches zero the range is complete, and
its range word is freed. R2 is fixed to one cycle.

A count macro returns the old word when an address is read at the edge at
which it is written. When two tags of one range retire in consecutive cycles,
the second read in R1 therefore misses the first one's write. R2 compares its
range word with that of the update one cycle ahead, and on a match it takes
the count just computed in place of the macro's word. A write two cycles
ahead is already in the macro, so a one-deep bypass is enough. The bypass is
checked before the first-update flag, because the flag read in R1 is stale
when the update ahead was the range's first.

The R2 path is budgeted below at the slow corner. These are plan figures.

=====================================================  ========
Step                                                   Delay
=====================================================  ========
Count macro read, 218 ps with the 10% derate           240 ps
Select of total, count or bypass                       60 ps
10-bit decrement and zero test                         120 ps
Write setup at the acknowledged-count macro            50 ps
Uncertainty                                            33 ps
Total, of a 1111 ps period                             503 ps
=====================================================  ========

Because the line total is written at acceptance, a range whose walk is held
up by ``wb_ready`` cannot reach zero before its last line is acknowledged.

2.8 Group Counters and Drain
----------------------------

Each of the ``FENCE_GROUPS`` groups has an 8-bit counter of incomplete ranges,
a closed flag and an error flag, all in flops. A counter can hold the 128
ranges that the range words allow. Acceptance adds one and completion in R3
subtracts one, and both in the same cycle leave the counter unchanged. A
completed range's error flag sets its group's error flag. A fence sets the
closed flag.

A closed group whose counter is zero sends one drain event (``dr_valid``,
``dr_group``, ``dr_error``) and then clears its closed and error flags. The
drain sends one event per cycle, and groups may drain in any order. The top
never reuses a group before its record has been sent, so no flush arrives for
a closed group. The drain pick is a find-first over the ready groups. It
needs no rotation, because a group is ready again only after the top has
sent its record and opened it anew, and the top sends records in group
order. A group younger than a waiting group therefore drains at most once
while that group waits, and an older one at most twice. The oldest pending
group, whose record the top sends next, waits for at most 71 other drains,
and any ready group for at most 142. The status outputs (``dr_retired``, ``dr_error_acks``,
``dr_stray_acks``, ``dr_busy``, ``dr_quiet``) are registered and
feed the top's counters and its BIST idle test.

3 Top
=====

3.1 Units
---------

The top's units and their planned cell counts, slices apart, are listed below.

===========================  =========================================================  ======
Unit                         Function                                                   Cells
===========================  =========================================================  ======
Command intake               Input register, decode, four-entry queue, ``cmd_ready``    1,500
Broadcast                    Group numbering, credit counters, bus to four slices       1,700
Fence tracker                Done bits per group and slice, in-order release            2,000
Drain receivers              Four registered drain buses                                600
Completion-record builder    Record assembly, record buffer, output register            4,500
Mesh port buffers            South-edge buffers and repeaters for the mesh links        1,500
Register-ring node           Ring, packet decode, registers, ring-to-core handshake     2,500
TAP and BIST controller      IEEE 1149.1 TAP, BIST on the top's macros, slice results   2,600
Counters and error capture   Lines, records, acknowledgments, error log                 1,000
Total at synthesis                                                                      17,900
===========================  =========================================================  ======

With four slices the engine plans 104,300 cells at synthesis. The
specification counts cells as placed, about 22,000 per slice and 106,000 for
the engine.

3.2 Intake and Broadcast
------------------------

The intake registers each command, decodes it and queues it in four entries.
Invalid commands and flushes of length 0 are dropped and counted. The intake
numbers the groups modulo ``FENCE_GROUPS``, starting at group 0 after a core
reset, and sums the flush lengths of the open group in 32 bits for its record.

A fence is accepted only while fewer than ``FENCE_GROUPS`` - 1 closed groups
wait for release, counting fences still in the queue. The group that the fence
opens is then free. While the limit is reached ``cmd_ready`` is low for all
commands, and a group counts as waiting until its record has been sent.

The broadcast bus is one registered bus to all four slices. After each core
reset the first broadcast is a configuration that carries ``QUIET_CYCLES``.
The value is fetched from the ring domain through the ring-to-core handshake,
and the core has no default of its own.

3.3 Fence Tracker and Release
-----------------------------

Each fence writes its record address, cookie and the group's line sum to the
fence-order table, as two 64-bit words at address ``{group, word}``. The table
holds up to 128 groups. The tracker keeps a done bit per group and slice, set
from the four registered drain buses, and an error flag per group, which is
the OR of the slices' ``dr_error``. It releases the oldest closed group once
all four slices have reported it. The oldest group's table entry and record
fields are read ahead, so that release adds only the final status merge and
the output register.

3.4 Completion-Record Builder
-----------------------------

A released group's record goes to the output register directly when the
record buffer is empty, and into the buffer otherwise. The buffer holds 64
records of 256 bits, address field included. The output register holds
``rec_valid``, ``rec_data`` and ``rec_addr`` stable while ``rec_ready`` is low.
Because a group counts as waiting until its record has been sent, at most
``FENCE_GROUPS`` - 1 records are held, and the 64 entries suffice up to
``FENCE_GROUPS`` = 65. A larger value makes release wait for a free entry.

3.5 Ring Node, TAP and BIST Controller
--------------------------------------

The ring node runs on ``ring_clk`` and serves the packets and registers of
Cazorla-PFE Interface and Register Map, section 6. ``ID``, ``SCRATCH`` and
``QUIET_CYCLES`` live in the ring domain. The core-domain counters and status
are copied to it continuously through a request and acknowledge handshake
with the data held stable. Both handshakes recover when either side is reset
alone in mid-transfer.

The TAP runs on ``tck`` and is reset by ``por_n``. A ``BIST_START`` crosses to
the core domain by handshake. The BIST controller then closes the intake and
waits until the intake and slice command queues are empty, no slice is busy,
all closed groups have been released, the record buffer and output register
are empty, and the quiet time after a core reset has ended (section 6.2). It
raises ``bist_start`` to the slices, runs March C- on the top's two macros,
collects the slices' ``bist_done`` and ``bist_fail``, holds the 18 fail bits
and done, drops ``bist_start`` and reopens the intake.
The open group keeps its number, its line sum and its error flag. Done and
running cross back to ``tck`` through two-flop synchronizers. The fail bits
never change while done is high, except at the edge at which a core reset
clears both, so the TAP samples them once the synchronized done is high and
shows them with done only after done has stayed high for three more ``tck``
edges. A core reset near the sample drops it, and done and the fail bits
clear at one edge, so a capture never shows done with fail bits that the
reset cleared. Running is shown until the result is, so that no capture at
the end of a run reads neither.
The TAP's capture adds the OR of the fail bits that it has taken.

4 Sizing Parameter
==================

``FENCE_GROUPS`` in ``pfe_pkg`` sets the number of fence groups. Its planned
value is 64, and the accepted range is 32 to 96. It sizes the slices' group
counters, the tracker's done bits and the fence-acceptance limit. Because
cells are counted as placed, the value is chosen from the first trial
placement's cell counts, so that the placed slice comes nearest 22,000 cells
and the engine nearest 106,000, with room left for the clock tree and hold
buffers. The first trial placement set it to 72 (Trial Placement and Sizing
Parameter, in the run records), and the first full pass confirmed the
choice: the routed slice holds 22,804 placed cells, 3.7% over 22,000, and
the engine 4 x 22,804 + 16,401 = 107,617, 1.5% over 106,000 (runs
slice-route-12 and top-route-15 in the run records). The signed-off engine
holds 4 x 22,804 + 16,382 = 107,598 (run top-route-17).

5 Memories
==========

The engine holds 18 macros, listed below. Each macro sits behind a wrapper
(instance ``u_macro`` inside the named wrapper) that also holds its BIST
multiplexers.

=====================  =====  =====  ===================  =====  ========  ============
Use                    Level  Total  Cell                 Ports  Words     Size (um)
=====================  =====  =====  ===================  =====  ========  ============
Issued counts          slice  4      fakeregfile_128x64   1R1W   128 x 64  8.36 x 33.6
Acknowledged counts    slice  4      fakeregfile_128x64   1R1W   128 x 64  8.36 x 33.6
Tag table bank 0       slice  4      fakeregfile_128x64   1R1W   128 x 64  8.36 x 33.6
Tag table bank 1       slice  4      fakeregfile_128x64   1R1W   128 x 64  8.36 x 33.6
Fence-order table      top    1      fakeram_256x64       1RW    256 x 64  16.72 x 42.0
Record buffer          top    1      fakeram7_64x256      1RW    64 x 256  33.25 x 46.8
=====================  =====  =====  ===================  =====  ========  ============

The wrappers are ``u_issued_ram``, ``u_acked_ram``, ``u_tag_ram0`` and
``u_tag_ram1`` in each slice, and ``u_fence_ram`` and ``u_record_ram`` in the
top. Their BIST numbers are given in Cazorla-PFE Interface and Register Map,
section 8. The regfiles' write masks are tied high in the wrapper, so their
pins need no hold buffers. All macro pins are on the west edge, on M4.

The kit provides these macros with a typical-only timing view. Their timing
carries a 10% derate, and figures that rest on them (read paths, macro
power, IR drop) are estimates. A read's clock-to-output is 218 ps typical and
240 ps with the derate. The project writes its own simulation model of each
macro with a fault hook for the BIST tests, because the kit's Verilog models do
not match the Liberty pins.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The engine has three clocks, asynchronous to one another. Their periods are
listed below.

============  ============  ==========  ==========  ===============================================
Clock         Port          Functional  Shift       Domain
============  ============  ==========  ==========  ===============================================
Core          ``clk``       1111 ps     10 ns       Slices, intake, tracker, record builder, BIST
Ring          ``ring_clk``  5 ns        10 ns       Register-ring node and its registers
Test          ``tck``       20 ns       20 ns       TAP
============  ============  ==========  ==========  ===============================================

Single-bit crossings use the two-flop synchronizer ``pfe_sync2``. Multi-bit
transfers use a request and acknowledge handshake with the data held stable.
Crossings are timed to at most one core period and are excluded from hold
checks, because the clocks have no phase relation.

6.2 Resets
----------

Each reset is asserted asynchronously and released through ``pfe_reset_sync``
in its own domain, and each slice synchronizes ``rst_n`` again. The
synchronizer's output also gates the valid and ready signals of its domain,
so no port accepts a transfer while the logic behind it is in reset. Outside
the TAP all other flops have a synchronous reset or none, so that each of them
can become a scan flop. The effect of each reset alone is given below.

==============  ============================================  ==============================================
Reset           Clears                                        Keeps
==============  ============================================  ==============================================
``rst_n``       Commands, groups, tags, counters, a BIST run  Ring registers with ``QUIET_CYCLES``, the TAP
``ring_rst_n``  Ring node, its registers, a packet in flight  Core domain with the quiet time last received
``por_n``       TAP, which goes to Test-Logic-Reset           Core and ring domains
==============  ============================================  ==============================================

After a core reset an acknowledgment of a writeback sent before the reset can
still arrive, and must not retire a new line with the same tag. Each slice
therefore keeps its writeback link closed for a quiet time. The programmed
``QUIET_CYCLES`` is kept in the ring domain through ``rst_n``. After the reset
ends, the top fetches it and sends it to the slices as the first broadcast
(section 3.2). Each slice issues no writeback until the configuration has
arrived and that many cycles have passed, and drops all acknowledgments that
arrive in that time. ``dr_quiet`` is high during the quiet time. If the ring domain is
still in reset, the fetch waits for it. Commands are accepted and queued
during the quiet time. Software must program a quiet time longer than the
longest acknowledgment delay.

The TAP has no TRST pin. Only ``por_n`` and five ``tck`` cycles with ``tms``
high reset it, so that a core reset cannot disturb a test access in progress.

6.3 Modes
---------

The engine is closed in four modes, listed below.

===========  =============  ===========  ===========================  ==========================================
Mode         ``test_mode``  ``scan_en``  Clocks                       Use
===========  =============  ===========  ===========================  ==========================================
``func``     0              0            Functional                   Normal operation
``shift``    1              1            ``clk`` and ``ring_clk`` at  Loading and unloading the scan chains
                                         100 MHz from their pins
``capture``  1              0            Functional                   Capture pulses at the functional rate
``bist``     0              0            Functional                   March C- run under TAP control
===========  =============  ===========  ===========================  ==========================================

In test mode the reset synchronizers pass the reset pins straight through, so
that a pattern can drive the reset nets. A pattern that tests the reset logic
pulses a reset pin only at the 10 ns test period, and the shift mode times
each reset pin as a tester-driven input of the clock that it resets
(``rst_n`` of ``clk``, ``ring_rst_n`` of ``ring_clk``, ``por_n`` of ``tck``),
with a 2.0 ns budget. This covers recovery and removal at every register
that the pin resets, the slices' included, and the paths to the slices'
gated port valids. The tester holds the reset pins high through at-speed
capture, which takes them as constants. The clock gates take ``scan_en`` as their
test enable. In capture their functional enables control the clock, and the
clock-gating checks are timed in the capture mode.

7 Budgets
=========

7.1 Latency
-----------

From the cycle in which a group's last acknowledgment is on ``ack_valid`` to
``rec_valid``, the specification allows 12 core cycles without contention. The
planned cycles are listed below.

======  =================================================
Cycle   Stage
======  =================================================
1       Slice acknowledgment register
2       Acknowledged bit set and retire pick (R0)
3       Tag-table read (R1)
4       Count reads and update, zero test (R2)
5       Group counter update, zero test (R3)
6       Slice drain register
7       Top drain register
8       Release of the oldest group
9       Record output register
10-12   Margin
======  =================================================

The testbench run ``+test=latency`` measures the largest latency seen.

7.2 Throughput
--------------

Four slices issuing one 64-byte line per cycle at 900 MHz move
4 x 64 B x 900 MHz = 230.4 GB/s. The target of 230 GB/s therefore needs
230 / 230.4 = 99.83% of slice cycles busy, which is one lost slice-cycle in
576. A slice holds a tag from issue until R2 of its retirement. With 256 tags
it keeps one line per cycle while each acknowledgment returns within 240 cycles
of its request, which leaves 16 cycles for the slice's own stages on the way
out and back. The writeback links must also stay ready. The testbench run
``+test=workload`` keeps inside this bound and measures the throughput over its
steady window.

7.3 Port Budgets of the Top
---------------------------

The top's port budgets are listed below. They count from the mean clock
arrival at the port registers, so the clock tree's insertion delay is not
charged to the port. Minimum delays are zero. Each input is driven by a
``BUFx4_ASAP7_75t_R``, and each output is loaded with 10 fF.

==============  ==========================================  ========  ======  ======
Interface       Ports                                       Clock     Input   Output
==============  ==========================================  ========  ======  ======
Command         ``cmd_valid``, ``cmd_data``, ``cmd_ready``  clk       500 ps  500 ps
Writeback       ``wb_ready``, ``wb_valid``, ``wb_data``     clk       610 ps  610 ps
Acknowledgment  ``ack_valid``, ``ack_data``                 clk       555 ps
Record          ``rec_ready``, ``rec_valid``,               clk       500 ps  500 ps
                ``rec_data``, ``rec_addr``
Register ring   ``ring_in``, ``ring_out``                   ring_clk  2.0 ns  2.0 ns
TAP             ``tms``, ``tdi``, ``tdo``                   tck       5 ns    5 ns
Scan            ``scan_in``, ``scan_en``, ``scan_out``      clk       2.0 ns  2.0 ns
==============  ==========================================  ========  ======  ======

``tdo`` is launched on the falling edge of ``tck``. ``rst_n``, ``ring_rst_n``
and ``por_n`` are asynchronous inputs, and ``test_mode`` is static in each
mode.

7.4 Port Budgets of the Slice
-----------------------------

The mesh links pass through the top between the slice pins on the spine and
the engine's south edge. The longest run is from a north slice, across the
56 um spine, the 56 um south slice and the 6 um south strip, about 120 um with
the jog to the pin. On M7 at the slow corner with repeaters, a wire is taken
as 1 ps/um. A mesh port buffer in the south strip adds 30 ps, and an output
buffer driving the 10 fF port load adds another 30 ps. The slice's budget is
the top's budget plus this path, as shown below.

==================  ===  ===  ====  ======  ====  =====  ========
Ports               Dir  Top  Wire  Buffer  Load  Slice  In slice
==================  ===  ===  ====  ======  ====  =====  ========
``wb_valid``        out  610  120   30      30    790    288
``wb_data``         out  610  120   30      30    790    288
``wb_ready``        in   610  120   30            760    318
``ack_valid``       in   555  120   30            710    368
``ack_data``        in   555  120   30            710    368
==================  ===  ===  ====  ======  ====  =====  ========

All figures are in ps. The acknowledgment sum of 705 ps is rounded up to
710 ps. The last column is what remains in the slice, 1111 - 33 - budget. For
``wb_data`` the slice then has 288 ps from its clock to its pin, and the top's
path of 180 ps brings the word to the port at 468 ps, which with the 610 ps
budget and 33 ps of uncertainty fills the 1111 ps period. The south slices'
shorter wires leave them about 60 ps of extra margin, but one abstract serves
all four copies, so the north slices set the budget.

The broadcast and drain buses run inside the spine and are registered at both
ends. From the broadcast register at the spine's centre to the farthest
slice's ``bc_`` pins is about 60 um, and the path of clock-to-output (50 ps),
two fan-out buffers (60 ps) and the wire (60 ps) takes about 170 ps. The
drain path is the same in reverse, with a 25 ps setup. Both sides therefore
fit easily in a budget of 400 ps each, which is set for ``bc_*``,
``dr_*``, ``bist_*``, ``scan_in``, ``scan_out``, ``scan_en`` and ``slice_id``.
The slice then has 678 ps for each of these paths.

These budgets hold only if the slices' registers see the clock at the top's
mean arrival. The top's clock tree must therefore reach the slice's clock pin
earlier by the slice's own insertion delay, or the difference is taken from
these margins.

8 Floorplan
===========

8.1 Outline
-----------

The first outline is derived from the kit's cell areas. A scan flop is
0.36 um2 (``SDFHx1``), and a two-input gate of usable drive is 0.09 um2
(``NAND2x1``, ``AND2x2``). Cell area grows about 15% from the scan netlist to
routing. The derivation below uses plan figures and is replaced by the first
placement's areas.

=========================================================  ============
Step                                                       Figure
=========================================================  ============
Slice cells, about a fifth of them flops                   22,000
Flops, 4,700 x 0.36 um2                                    1,692 um2
Other cells, 17,300 x 0.09 um2                             1,557 um2
Routed cell area with 15% growth                           3,740 um2
Area at 52% utilization                                    7,190 um2
Four regfile macros, 8.36 x 33.6 um                        1,124 um2
Slice core area                                            8,310 um2
Slice outline, 8,400 um2                                   150 x 56 um
Spine height, for the 46.8 um record buffer with halos     56 um
Engine width, two slices and a 10 um channel               310 um
Engine height, two slices, spine and a 6 um south strip    174 um
=========================================================  ============

Utilization in the slice is the standard-cell area, taps included and fill
excluded, over the core area less the macros. The spine's height is set by the
record buffer, not by the top's cells, which fill only part of it.

At RTL freeze the outline is derived again from the routed slice of run
slice-route-12, whose standard cells with taps take 3,387 um2. The core keeps
its height of 54 um (200 rows) and its margin of 1.08 um on every side, and
its width is rounded to the 0.054 um site. The channel is the narrowest of at
least 10 um that puts the centre lines of both slices of a row on the 2.7 um
pitch of the top's M7 straps, which feed each slice at its centre line.

=========================================================  ==============
Step                                                       Figure
=========================================================  ==============
Standard cells with taps, slice-route-12                   3,387 um2
Core less the macros, at 52% utilization                   6,513 um2
Core area, with the four regfile macros (1,124 um2)        7,637 um2
Core width at 54 um, rounded to 2,619 sites                141.426 um
Slice outline, with the 1.08 um margin                     143.586 x 56.16 um
Slice die area, within the 8,070 um2 goal                  8,064 um2
Channel, 57 M7 pitches less a slice width                  10.314 um
Engine width, two slices and the channel                   297.486 um
Engine height, 6.48 um strip, two slices and the spine     174.96 um
=========================================================  ==============

The outline is set in the slice's layout settings, and the engine's is
computed from it by the top's settings.

8.2 Placement and Pins
----------------------

The engine is a rectangle with a horizontal spine of top logic across its
middle. Two slices sit above the spine and two below it, each with its long
edge against the spine. The slice is drawn once with all its ports on its north
edge and the broadcast and drain ports at the east end of that edge. The
copies are placed as follows:

* south-west in R0,
* south-east in MY,
* north-west in MX,
* north-east in R180.

Each copy then faces the spine, with its broadcast and drain ports at the
spine's centre. The channel between the left and right slices is 10.314 um,
within the specification's 12 um. A strip of top rows along the south edge holds the
mesh port buffers.

The slice has about 240 pins on its 143.6 um north edge, one per 0.6 um. The
engine has about 990 mesh pins (command, writeback, acknowledgment and record)
on its 297.5 um south edge, and the ring, TAP, scan, clock, reset and
``test_mode`` pins on the west edge.

The record buffer and fence-order table sit in the spine next to the record
builder, with their pin edges toward it. The ring node and TAP sit at the
spine's west end, next to their pins, and the intake and broadcast at the
spine's centre. In the slice the four regfiles are placed unrotated or
mirrored, with their pin edge toward the logic that uses them, and with room
for hold buffers at their inputs. The mesh links run on M7 from the slice
ports southward, over the spine and the south slices, to the south strip.

8.3 Routing Layers
------------------

The slices route signals on M1 to M6. The uncore's fabric passes over the
engine, so the top keeps a third of each slice's M6 tracks for its own wiring.
They are kept free as horizontal routing blockages in bands, which the slice
abstract shows as free. The top routes signals on M1 to M7, and M8 and M9
carry only power.

8.4 Spare Cells
---------------

The 1.0 GHz grade is the tapeout base, and a logic fix to it must be
possible by changing metal only. Both of its levels therefore carry groups of
spare cells, placed after the first global placement and kept through repair,
clock tree synthesis and routing as dont_touch cells on dont_touch nets.
Every spare is counted apart from the function's cells in each cell figure.
The 900 MHz releases have no spares.

A full group holds the cells below, enough for a small fix of a datapath or
control bit: a gate or two of logic, a buffer, a multiplexer and a flop.

==========================  =====  =============================================
Cell                        Count  Use
==========================  =====  =============================================
``INVx2``                   2      Inversion, and the select complement of a mux
``BUFx2``                   1      Buffering, and hold delay with an inverter pair
``NAND2x1``, ``NOR2x1``     2, 2   Two-input logic, and a synchronous reset term
``AOI21x1``, ``OAI21x1``    1, 1   Three-input logic
``AOI22x1``, ``OAI22x1``    1, 1   Four-input logic
``AO22x1``                  1      2:1 multiplexer, with one group inverter
``SDFHx1``                  2      Flop of the design's main type
``DFFASRHQNx1``             1      Flop with asynchronous set and reset
``TIEHIx1``, ``TIELOx1``    1, 1   Constants for a fix
==========================  =====  =============================================

The design's flops outside the TAP have a synchronous reset or none
(section 6.2), so a fix in the core uses an ``SDFHx1`` with one of the
group's NAND2 or NOR2 gates on its data input for a reset. The
``DFFASRHQNx1`` is the reset synchronizers' type, for a fix at a
synchronizer, and must not be used for core state, which would leave a
register with an asynchronous reset that scan cannot load. The kit's only
2:1 multiplexers are half-drive cells, which the design does not use for
routability, so the multiplexer is an ``AO22x1`` whose second select comes
from an inverter.

Each group also has a low tie, which holds every data, scan-enable, scan-in
and logic input of its spares low (36 pins), and a high tie, which holds the
set and reset pins inactive. The kit and the sign-off set no fanout limit,
and a tie net has no timing. A fix frees a spare input by moving that pin's
connection from the hold net to its own net, and the rest of the hold net
stays driven. Spare outputs are left unconnected. Logic and flops are SLVT,
the fastest flavour, because a metal fix cannot change a cell's threshold
and may have to meet a 1.0 GHz path with under 20 ps of slack. The ties are
LVT, as the design's are.

A group is 9.2 um of row, 2.5 um2, placed in two rows of about 4.6 um. The
groups are spread so that no register is farther than 25 um from a full group,
measured in a straight line from the register's centre to the group's
centre, which is the mean of its cells' centres. Only a full group with all
of its cells and both ties counts. On a grid of pitch p by q the farthest
point of a cell's area is sqrt((p/2)^2 + (q/2)^2) from a centre, and
p/2 + q/2 along the routing directions. The pitch of each region is chosen as
below, and a group whose grid point falls on a macro or its halo is moved to
the nearest free rows.

==================  ==============  ================  ===========  ===========  ======
Region              Grid            Pitch             Farthest     Farthest     Groups
.                   .               .                 (straight)   (routed)     .
==================  ==============  ================  ===========  ===========  ======
Slice core          6 x 2           23.57 x 27.0 um   17.9 um      25.3 um      12
Top spine           8 x 2           37.19 x 28.08 um  23.3 um      32.6 um      16
Top channel halves  1 x 2 each      10.31 x 28.08 um  15.0 um      19.2 um      4
Top south strip     6 x 1           49.58 x 6.21 um   25.0 um      27.9 um      6
==================  ==============  ================  ===========  ===========  ======

The strip's rows are 6.21 um high, from the core's lower edge at 0.27 um to
the south slices at 6.48 um. A fix that reaches a far group pays for the
detour, about 1 ps per um of repeated wire at SS and more on the slice's
lower metals, so a fix on a path with little slack must use a near group.
The distance limit rests on the straight line, which the grid meets with a
margin in the slice and in the channels.

The south strip holds the mesh port buffers, and the record builder's output
and landing registers are placed there too, beside the record ports, so it
has groups of its own. The ring node and the TAP's corner get a group each
of flops on their own clocks, placed at the centroid of each clock's flops.
The ring's group has two ``SDFHx1`` and one ``DFFASRHQNx1`` on ``ring_clk``,
the types of the ring node and its reset synchronizer. The TAP's group has
two ``DFFASRHQNx1`` and one ``DFFHQNx1`` on ``tck``, the types of the TAP's
registers and of its synchronizers, and one ``DFFLQNx1`` that takes the
falling edge, as ``tdo`` does, without a change to the tree.

Each spare flop is clocked from the ungated root of the clock of the logic
around it, ``clk`` in every full group, and joins that clock's tree, so that a
fix never needs a change to the tree. A fix to a register behind a clock gate
rebuilds the gating as an enable with the group's multiplexer. There is no
spare clock gate. Each spare flop's data input and reset are tied inactive,
and it stays off the scan chains, so the chains keep their lengths and
balance. The spares are untested spare logic: the spare lists of the
Cazorla-PFE Integration Notes, section 12, name every one of them, and a
coverage figure must leave them out. An ``SDFHx1`` that a fix uses can be
stitched into the nearest chain by metal, through its ``SI`` and ``SE``
pins, since one more flop changes a chain's length by under 0.1%.

The counts follow from the groups, with the ties that hold the spares' inputs
and the revision partners (below) listed apart.

==================  ==========  ===========  ===========  ========  ==================
Level               Groups      Spares       Input ties   Partners  Share of function
==================  ==========  ===========  ===========  ========  ==================
Slice               12 full     204          24           none      0.9%, 1.0% with ties
Top                 26 full,    449          56           12        2.7%, 3.1% with ties
                    ring, TAP                                       and partners
==================  ==========  ===========  ===========  ========  ==================

The shares are of the grade's function cells in release 1.2 (22,588 in the
slice, 16,665 in the top). The slice's 25 um limit would be met by a 4 x 2
grid, so its 12 groups are set by the aim of about 1% of its cells, and the
margin lets a group move off a macro. The top's groups are set by the
distance limit. Its standard cells lie in four regions (spine, two channel
halves and strip), and its grid covers the whole spine, much of which holds
only scattered cells, so its share is above the 2% aimed at.

Before the spares, the grade's slice had 51.8% utilization and 3.3% SLVT, and
its top 10.3% SLVT (release 1.2). The slice's 12 groups add 29.7 um2 of
cells, 0.5 points of utilization, within the 51 to 53% window. The SLVT
spares (15 in a full group, three or four in the ring's and the TAP's) are
0.8% of the slice's cells and 2.4% of the top's. Their leakage is part of the
power that the sign-off measures on the final netlist, and of the drop
analysis that uses it.

The ``ID`` register's revision byte and the IDCODE version field come from
kept tie cells, one per bit, behind a wrapper in the ring node and the TAP.
Each is placed beside its read logic with a spare tie of the other value next
to it (the 12 partners), at most 3 um from centre to centre, so that one M1
or M2 connection can change a bit. The Cazorla-PFE Integration Notes give the
cells' names and places.

The 25 um reach is a property of the base as built. A fix that takes a
group leaves it incomplete, and the spare check of each revision reports
the reach of the complete groups that remain. A fix whose paths have time to
spare, such as one on ``tck``, takes groups that keep the reach where it
can, so that the groups nearest the core's logic stay for fixes on 1 GHz
paths. A fix on such a path takes the group that its slack needs, even
where the reach then shrinks.

A metal fix is signed off with a frozen table that keeps the base layers
(the same cells in the same places) against the base's final layout, so a
fix that moves or adds a cell fails. The spare check (``make spares-1ghz``)
measures every claim above on the routed layouts: the counts by type and
group, the distance from each register to the nearest full group, the tied
inputs and unloaded outputs, the flops' clocks and their absence from the
chains, and each revision tie's partner.

9 Power Grid and IR Drop
========================

Power enters from bumps on a 50 um pitch over the whole engine. The bumps
alternate between VDD and VSS, and M9 straps run under the bump columns. For
analysis each bump feeds the grid over its pad footprint on those straps. The
top's grid runs from M9 down to M7, and the slice's supply pins are M6 straps
that the top reaches through M7. On the plan outline the engine has about 18
bumps, in six columns and three rows.

The specification limits the static drop to 3% on VDD and on VSS at 1.25 times
the flush workload's power. Drop is linear in current, so at the workload's
own power the limit is 3% / 1.25 = 2.4%. It is shared between the levels,
whose drops add, as below.

========================================================  =====
Share                                                     Drop
========================================================  =====
Slice, from its M6 pins to its cells and macros           0.5%
Top, from the bumps to the slice pins and its own cells   1.9%
Engine at the workload's power                            2.4%
Engine at 1.25 times the workload's power                 3.0%
========================================================  =====

The top takes the larger share because it carries the current of all four slices. The
macros are taken at 2.0 mW for each 128x64, 2.5 mW for the 256x64 and 3.5 mW
for the 64x256, 38 mW in all. The standard-cell share comes from the
activity of the ``+test=workload`` run on the routed design. Both rest on the
macros' typical-only views and are estimates.

10 Test
=======

10.1 Scan
---------

The engine has 16 scan chains. Chains ``3*s`` to ``3*s+2`` run through slice
``s`` and chains 12 to 15 through the top. Each chain is stitched in placement
order, and within each level the longest chain is within 2% of the shortest.
All four slice copies share one chain order, and the slice and top clock trees
are skewed, so a lockup latch sits at the end of each slice chain. Another
sits at each clock crossing within a chain. No chain ends on the first stage
of a synchronizer. The TAP's flops are not scanned. In the 1.0 GHz grade the spare
flops (section 8.4) are not scanned either, and their logic is untested
spare logic.

10.2 Memory BIST
----------------

A ``BIST_START`` through the TAP runs March C- on all 18 macros at the core
clock, through the wrappers' multiplexers. Each slice's BIST engine tests its
four macros, and the top's controller tests the other two and collects the
slices' results. The TAP reads one pass or fail bit per macro, a done bit, a
running bit and, from revision 3, a bit that is set when any macro failed
(Cazorla-PFE Interface and Register Map, section 8). All macros end the run
cleared. The flops, the group counters among them, keep their values.

11 Targets
==========

The specification's targets are listed below.

=====================  =========================================================
Target                 Value
=====================  =========================================================
Setup corner           SS, 0.63 V, 100 C
Hold corner            FF, 0.77 V, 0 C
Clocks                 900 MHz core, 200 MHz ring, 50 MHz TCK, asynchronous
Uncertainty            33 ps setup, 8 ps hold
Variation              5% early and late, 10% on typical-only macros
Modes                  ``func``, ``shift`` at 100 MHz, ``capture`` and ``bist``
                       at 900 MHz, all closed
Port budgets           Section 7.3
Record latency         At most 12 core cycles without contention
Throughput             At least 230 GB/s over the sustained workload
Cells as placed        About 22,000 per slice and 106,000 for the engine
Vt mix                 SLVT at most 28% of cells, LVT unrestricted
Utilization            52% in the slice
Channels               At most 12 um between slices
Static IR drop         At most 3% on VDD and VSS at 1.25 times workload power
Scan                   16 chains, balanced within 2% per level, lockup latches
Memory BIST            March C- on 18 macros, pass or fail per macro on the
                       final netlist
=====================  =========================================================

12 Model Checking
=================

The message protocol and the retire pipeline are model-checked before their
RTL is settled. The models, what they check and what they leave out are
described in Cazorla-PFE Model Checking.

13 RTL Freeze
=============

The RTL was frozen at commit 3009bf2, after the first full pass at both
levels. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and its commit names that reason.

