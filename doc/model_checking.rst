==========================
Cazorla-PFE Model Checking
==========================

The engine's message protocol and the slice's retire pipeline are each held in
a small Murphi model and checked exhaustively with rumur. The protocol model
follows commands from the command port through the broadcast, the slices, the
memory side and the fence tracker to the record port. The pipeline model
follows one slice's retire pipeline cycle by cycle, with its macros, flops and
bypass. Both are sized at the smallest configuration in which requests
collide, and both run outside CI with ``make model``.

The models and the figures of one ``make model`` run, two threads each, are
listed below. The time includes the liveness checks.

==============  =====================  ==========  ============  =====
Model           File                   States      Rules fired   Time
==============  =====================  ==========  ============  =====
Message model   murphi/pfe_messages.m  1,386,682   12,009,050    108 s
Retire model    murphi/pfe_retire.m    89,552      514,116       27 s
==============  =====================  ==========  ============  =====

1 Message Model
===============

1.1 Contents
------------

The model holds the command port, the credit-based broadcast bus, two slices
and the fence tracker. Each slice has its command queue, range-word free list,
expander, tag allocator and issue queue, acknowledgment merger, retire step,
group counters with closed and error flags, and drain events. The memory side
holds each transferred request until it is acknowledged with a durable or an
error response. It also sends stray acknowledgments (tags with no line owed,
repeats of an acknowledged tag) and, after a core reset, the acknowledgments
still owed from before it. The TAP can request a BIST run at any time, and one
core reset can fall at any point of a run. A reference copy of the software's
view counts every group's lines that are not yet acknowledged and its error
responses, by its own count of fences.

Every step is one atomic rule. The retire step takes a whole range-count
update at once, since the retire model covers its timing. The sizes of the
model against those of the engine are listed below.

=================================  ==========  ================================
Item                               Engine      Model
=================================  ==========  ================================
Slices                             4           2
``FENCE_GROUPS``                   72          3
Slice command queue                8           1
Range words per slice              128         2 in slice 0, 1 in slice 1
Tags per slice                     256         1
Lines of a flush in one slice      0 to 256    0 or 1
Intake queue and record buffer     4 and 64    None
Core resets                        Any         One per run
Error responses in flight          Any         One at a time
=================================  ==========  ================================

1.2 Checks
----------

A message that its receiver does not expect in its state stops the run with an
assertion. The properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Property
     - Kind
     - Meaning
   * - Record before every line of its group is durable
     - Assertion
     - A group is released only after every line of every flush in it has
       been acknowledged, in every slice.
   * - Record out of fence order, record error flag
     - Assertion
     - Records leave in the order of their fences, and each reports an error
       exactly when some line of its group had an error response.
   * - Fence reopens a group that still waits for release
     - Assertion
     - The fence-acceptance rule never lets a group number alias a group in
       flight.
   * - Unexpected messages
     - Assertion
     - A flush or fence for a closed group, a second fence for a group, a
       drain event for a group that the top does not hold or has marked done,
       a broadcast into a full queue, a quiet-time configuration outside the
       reset sequence, a retire into a free range word, a count or counter
       underflow, a tag sent while its line is owed, and March C- with a line
       outstanding.
   * - Credits, group limit, distinct groups
     - Invariant
     - Each slice's credits and queue entries add up to the queue depth. At
       most ``FENCE_GROUPS`` - 1 closed groups wait, and they differ from each
       other and from the open group.
   * - Counter and range bookkeeping
     - Invariant
     - A group counter equals its live ranges. A range's issued lines less
       its retired lines equal the tags pointing at it, and every tag in use
       points at a live range.
   * - A line retires only on its own acknowledgment
     - Invariant
     - A tag is acknowledged in the slice exactly when the memory side has
       acknowledged that tag's current line.
   * - Closed groups released, BIST run ends, quiet time ends
     - Liveness
     - From every reachable state, a state is reachable in which no closed
       group waits, no BIST run is pending, and both slices are out of the
       quiet time.
   * - Deadlock
     - Checker
     - No state is left in which only stray acknowledgments can happen.

Five cover properties must each be reached, or the run fails: BIST waiting
while the open group has a line in flight, a pre-reset acknowledgment owed
while its tag is handed out again, ``FENCE_GROUPS`` - 1 closed groups waiting,
a flush waiting for a free range word, and a group with an error response
waiting for release.

1.3 Left Out
------------

The model leaves out the line addresses, the interleave and line counts,
channels, the writeback order, the record's address, cookie and line sum, the
fence sequence number, the counters, the register ring and the TAP protocol.
Ranges of more than one line in a slice and more than one tag are left to the
retire model. Release and the record port are one step, so a released record
waiting at the port counts as an unreleased group. This gives the same
acceptance limit, because a group counts as waiting until its record has left.
The record buffer's size is derived in Cazorla-PFE Specification, section 3.4,
and is not checked here. Only one error response can be outstanding at a time.
It is given back when its record leaves or at a core reset.

2 Retire Pipeline Model
=======================

2.1 Contents
------------

The model is synchronous: one rule is one core clock cycle, and its
parameters are the inputs of that cycle. These are the set of tags
acknowledged (any subset of the transferred ones, as three links allow),
``wb_ready``, the command at the head of the slice queue (none, a flush with 1
to 3 lines in the slice, or a fence), and the tag that the retire pick takes.
The pick may take any acknowledged tag, so every arbiter order is covered.

The model holds the tag states and the tag table, the issued-count macro (line
total and group), the acknowledged-count macro (remaining count), the
first-update and active flags per range word, the expander and free list, the
R1, R2 and R3 registers, the count written at the last edge for the bypass, and
the group counters with their closed flags. Every macro has a registered read
and returns the old word when the address is written at the same edge. The
stages follow Cazorla-PFE Specification, section 2.7. The only stalls are the
ones stated there: a flush waits for a free range word, the walk waits for
``wb_ready`` and a free tag, and a fence waits until the group that it opens
has drained. The only bypass is the one-deep count bypass.

The sizes are listed below.

=============================  ==========  ==========
Item                           Engine      Model
=============================  ==========  ==========
Tags                           256         3
Range words                    128         2
Groups                         72          2
Line total and count           10 bits     0 to 3
Acknowledgments per cycle      3 links     Any subset
=============================  ==========  ==========

Three tags and three lines are the smallest size at which three updates of one
range are in the pipeline at once, and two range words let a second range's
update sit between them.

2.2 Checks
----------

The properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Property
     - Kind
     - Meaning
   * - Range completes before all its lines are retired, range stays open
       after all its lines are retired
     - Assertion
     - Every update leaves the count equal to the range's lines not yet
       retired, so a range completes exactly at its last line, never earlier
       and never later. A range whose walk is stalled cannot complete.
   * - Remaining count underflows, group counter underflows
     - Assertion
     - No count is decremented below zero.
   * - Group drains before all its ranges complete
     - Assertion
     - A drain event is sent only when every range of the group is complete.
   * - Group counter holds the incomplete ranges
     - Invariant
     - Each group counter equals its incomplete ranges plus a completion
       still in R3.
   * - Outstanding tags match the lines issued and not retired
     - Invariant
     - Each range's lines issued less lines retired equal its tags in use,
       and every tag in use points at a live range.
   * - Every range completes and every closed group drains
     - Liveness
     - From every reachable state, a state without a live range or a closed
       group is reachable.

Three cover properties must each be reached: an update that takes its count
from the bypass, three updates of one range in flight at once, and a line
retiring while its range's walk is stalled.

2.3 Left Out
------------

The model leaves out error bits, which the message model carries, and the
command queue, whose order it takes from its input. Line addresses, channels,
the writeback request and acknowledgment links are abstracted to the tag
states. The drain event's path to the top, reset and BIST are left out. Tags
and range words are taken by find-first, as in the allocator and free list.

3 Decisions
===========

The models had to settle the points below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Question
     - Decision
   * - Which acknowledgments count
     - Only one for a tag whose request was transferred in an earlier cycle
       and not yet acknowledged. A tag that is allocated but whose request is
       still held by ``wb_ready`` has no line owed, and an acknowledgment for
       it is dropped.
   * - What the memory side may send
     - Exactly one acknowledgment per request, after the request. A stray
       acknowledgment may name a free tag, a tag whose request is not yet
       transferred, or a tag already acknowledged. A repeat that arrives
       after its tag has been retired and handed out again cannot be told from
       the new line's own acknowledgment, so the memory side must never send
       one.
   * - Quiet time against acknowledgment delay
     - Every acknowledgment owed from before a core reset arrives before the
       quiet time ends. This is the software's rule that ``QUIET_CYCLES``
       exceeds the longest acknowledgment delay.
   * - Release from reset
     - The top and both slices leave reset together. The top's first broadcast
       waits for the quiet time from the ring domain, which takes longer than
       the skew between the slices' reset synchronizers.
   * - BIST request in traffic
     - Only the command port closes at the request. Writebacks,
       acknowledgments and records go on until the engine is idle, and the
       open group with its lines stays open through the run.
   * - Count select in R2
     - The bypass of the count written at the last edge is tested before the
       first-update flag. A reused range word's first update comes several
       cycles after the completion that freed it, so the two never meet. With
       this order the flag may be read in R1 or in R2. A run with the flag read
       in R1 behind the bypass found no error in the same 89,552 states.
   * - Group counter in one cycle
     - An acceptance and a completion of the same group in one cycle leave
       the counter unchanged.
   * - Liveness
     - A liveness property holds when a state that satisfies it can be reached
       from every reachable state, so acknowledgments and ready links are
       assumed to come eventually. The one core reset per run keeps a reset
       from satisfying a liveness property.

4 Counterexamples
=================

Each broken variant below differs from its model in the ``FAULT`` constant
alone. ``make model-fail`` runs them all and passes only when each one gives
its counterexample, which each did within a second. The testbench runs that
cover these cases are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - Variant
     - Property that fails
     - Trace
     - Testbench run
   * - Messages 1: a fence is taken while ``FENCE_GROUPS`` - 1 closed groups
       wait
     - Fence reopens a group that still waits for release
     - Three fences are taken before any group is released. The third
       reopens group 0 while its record is outstanding.
     - ``+test=wrap``, with ``cmd_ready`` low at the fence that would reopen
       the oldest group
   * - Messages 2: the quiet time ends before every pre-reset acknowledgment
       arrived
     - A line retires only on its own acknowledgment
     - A line of slice 1 is sent with tag 0 and a core reset follows. After
       the quiet time a new line is sent with tag 0, and the old
       acknowledgment retires it.
     - ``+test=core_reset``, whose stale acknowledgments all arrive inside
       the programmed quiet time
   * - Messages 3: an acknowledgment counts for a tag whose request is still
       queued
     - A line retires only on its own acknowledgment
     - A line of slice 1 gets tag 0 and waits for the link. A stray
       acknowledgment for tag 0 retires it before it is written back.
     - ``+test=errors``, with stray acknowledgments for the tag shown on
       ``wb_data`` while ``wb_ready`` is low and in the cycle of the
       transfer
   * - Messages 4: every functional port closes at the BIST request
     - Deadlock
     - After a core reset a flush gets a tag in slice 1 and the TAP requests
       BIST before the writeback is transferred. The engine can never become
       idle.
     - ``+test=tap_bist``, which starts BIST with flushes in flight and a
       range not yet fenced
   * - Messages 5: the memory side repeats an acknowledgment after the tag is
       handed out again
     - A line retires only on its own acknowledgment
     - A line of slice 1 is sent with tag 0. An acknowledgment from an
       earlier use of tag 0 arrives first and retires it.
     - None, since the engine cannot detect it. The testbench's memory model
       drops a planned repeat once its tag is in use again.
   * - Retire 1: no bypass
     - Remaining count underflows
     - A two-line range whose two acknowledgments retire in consecutive
       cycles. The second update reads the count that the first one is
       writing at the same edge and gets the old word.
     - ``+test=workload`` and ``+test=latency``, in which the lines of one
       range retire in consecutive cycles
   * - Retire 2: issued-minus-acknowledged count
     - Range completes before all its lines are retired
     - A two-line range issues one line, ``wb_ready`` falls, and that line's
       acknowledgment completes the range.
     - ``+test=stall``
   * - Retire 3: first-update flag read in R1 and tested ahead of the bypass
     - Range stays open after all its lines are retired
     - The first two acknowledgments of a new range retire in consecutive
       cycles. The second update still sees the flag and takes the line total
       again.
     - ``+test=workload``

5 Running
=========

``make model`` turns each model into C with rumur, compiles it with
``cc -std=c11 -O2 -mcx16`` into ``build/model/`` and runs it with two threads.
A model fails when it finds an error, misses a cover property, or runs past
``MODEL_TIMEOUT`` (300 s). The rumur package must be installed, and the target
installs nothing. ``make model-fail`` builds and runs the broken variants of
section 4. Neither target is part of CI.
