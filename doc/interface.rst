=======================================
Cazorla-PFE Interface and Register Map
=======================================

1 Ports
=======

The engine's top level is ``pfe_top``. Every port of the core domain is
sampled or launched on the rising edge of ``clk``. The table lists the ports
by interface.

==================  =====  ======  ========  ==========================================
Port                Dir    Width   Clock     Function
==================  =====  ======  ========  ==========================================
``clk``             in     1       --        Core clock, 1111 ps
``rst_n``           in     1       --        Core reset, active low, asynchronous assert
``ring_clk``        in     1       --        Register-ring clock, 5 ns
``ring_rst_n``      in     1       --        Ring reset, active low, asynchronous assert
``por_n``           in     1       --        Power-on reset of the TAP, active low
``cmd_valid``       in     1       clk       Command valid
``cmd_data``        in     128     clk       Command word (section 2)
``cmd_ready``       out    1       clk       Command ready
``wb_valid``        out    4       clk       Writeback request valid, one bit per slice
``wb_data``         out    384     clk       Writeback request, 96 bits per slice
``wb_ready``        in     4       clk       Writeback request ready
``ack_valid``       in     12      clk       Acknowledgment valid, one bit per channel
``ack_data``        in     144     clk       Acknowledgment, 12 bits per channel
``rec_valid``       out    1       clk       Completion record valid
``rec_data``        out    256     clk       Completion record (section 5)
``rec_addr``        out    52      clk       Completion record byte address
``rec_ready``       in     1       clk       Completion record ready
``ring_in``         in     9       ring_clk  Register ring input (section 6)
``ring_out``        out    9       ring_clk  Register ring output
``tck``             in     1       --        Test clock, 20 ns
``tms``             in     1       tck       Test mode select
``tdi``             in     1       tck       Test data in
``tdo``             out    1       tck       Test data out, changes on the falling edge
``test_mode``       in     1       --        Test mode, static in every mode
``scan_en``         in     1       clk       Scan shift enable
``scan_in``         in     16      clk       Scan chain inputs
``scan_out``        out    16      clk       Scan chain outputs
==================  =====  ======  ========  ==========================================

Slice ``s`` (0 to 3) owns writeback link ``s`` (``wb_valid[s]``,
``wb_data[96*s+95:96*s]``, ``wb_ready[s]``) and acknowledgment links ``3*s``
to ``3*s+2``. Acknowledgment link ``i`` is ``ack_valid[i]`` and
``ack_data[12*i+11:12*i]``.

The valid/ready ports (command, writeback, record) transfer a word at a rising
edge of ``clk`` at which both valid and ready are high. A source holds valid
and the word stable until the transfer. The engine's ``cmd_ready`` and
``rec_valid`` are register outputs, and ``wb_valid`` comes from a slice
register. ``cmd_ready`` does not wait for ``cmd_valid`` and does not depend
on it within a cycle.

2 Commands
==========

``cmd_data[127:126]`` is the operation. The other fields depend on it, and bits
that the table does not name are ignored.

==========  =========  =============================================================
Operation   Bits       Field
==========  =========  =============================================================
01 flush    [45:0]     First line address (byte address bits 51:6)
01 flush    [57:48]    Length in lines, 1 to 1023
10 fence    [51:0]     Record byte address, returned as ``rec_addr``
10 fence    [95:64]    Cookie, returned in the record
00, 11      --         Invalid
==========  =========  =============================================================

An invalid operation, or a flush of length 0, is accepted and dropped, and
counts in the ``BAD_COMMANDS`` register. It opens and closes no group.

A flush belongs to the group that is open when the engine accepts it. After a
core reset group 0 is open. A fence closes the open group and opens the next,
numbered modulo ``FENCE_GROUPS`` (72, set in ``pfe_pkg``). A fence is accepted only while fewer
than ``FENCE_GROUPS`` - 1 closed groups wait for release. While that many wait,
``cmd_ready`` is low for every command, flushes included. Once the oldest
group's record is transferred, the limit lets ``cmd_ready`` rise at the next
``clk`` edge. A fence that follows no flush closes an empty group, whose
record reports zero lines.

Commands are taken in order. A flush and a fence never overtake each other, so
a fence covers exactly the flushes that were accepted before it.

3 Line Interleave
=================

A line address ``A[45:0]`` belongs to slice ``A[1:0] ^ F``, where ``F`` is the
XOR of the 22 bit pairs ``A[3:2]``, ``A[5:4]``, ... ``A[45:44]``. Every aligned
group of four lines therefore has exactly one line in each slice. Within its
slice the line goes to channel ``A[45:2] mod 3``.

A flush of ``n`` lines starting at ``A`` covers lines ``A`` to ``A + n - 1``.
Addresses wrap modulo 2^46. Each slice issues exactly the covered lines that
belong to it, each once.

4 Writebacks and Acknowledgments
================================

Each slice sends its writeback requests on its own link. The request fields are
listed below.

========  ========================================================
Bits      Field
========  ========================================================
[45:0]    Line address
[47:46]   Channel within the slice, 0 to 2
[55:48]   Tag, 0 to 255
[57:56]   Slice number
[63:58]   Zero
[67:64]   Opcode, 0001 (clean to persistence)
[95:68]   Zero
========  ========================================================

Within a slice, lines leave in command order, and within one flush in the
order ``A``, ``A + 1``, ... modulo 2^46, where ``A`` is the flush's first
line. The order between slices is free. A tag is not reused until its line
has been acknowledged.

Each acknowledgment carries the tag in bits [7:0] and a response code in bits
[11:8]. Response 0000 means the line is durable. Any other code is an error
response: the line counts as written back, and its group's record reports an
error. Acknowledgments have no back-pressure. A slice takes an acknowledgment on
any of its three links, whatever the channel of the request. An acknowledgment
counts only from the cycle after its request was transferred.

An acknowledgment is dropped, and counts in ``STRAY_ACKS``, when its tag has no
request outstanding (not yet transferred, or already retired), when the tag is
already acknowledged, when it arrives in the same cycle as its request's
transfer, during the quiet time after a core reset, and during a BIST march.
The memory side must send exactly one acknowledgment for each request. A
repeated acknowledgment is dropped only until the tag is reused, and after
that it retires the new line. When two links of one slice acknowledge the same tag in one
cycle, the lower link is taken and the other is dropped and counted.

A slice sustains one line per cycle while every acknowledgment returns within
240 cycles of its request and ``wb_ready`` stays high, since it has 256 tags.

5 Completion Records
====================

The engine releases groups in the order of their fences. A group is released
once every line of every flush in it has been acknowledged, in every slice,
and its record is then sent on the record port. The record fields are listed
below.

==========  =============================================================
Bits        Field
==========  =============================================================
[31:0]      Cookie of the fence
[63:32]     Lines in the group: sum of its flush lengths, modulo 2^32
[95:64]     Fence sequence number, 0 for the first fence after a core reset
[102:96]    Group number
[103]       Error: some line of the group had an error response
[127:104]   Zero
[179:128]   Record address, equal to ``rec_addr``
[255:180]   Zero
==========  =============================================================

Without contention (record port ready, no other group pending, and no other
acknowledgment waiting to retire in the group's slices), the record's
``rec_valid`` rises at most 12 cycles after the cycle in which the group's last
acknowledgment is on ``ack_valid``.

Each slice retires one acknowledged line per cycle under any traffic, and
an acknowledged line waits for at most 256 others to retire in its slice.
The oldest pending group, once all its lines have retired in a slice, waits
there for at most 71 other groups. With the record port ready, the record
of the oldest pending group therefore has ``rec_valid`` high at most 339
cycles after the latest of the cycle in which its last acknowledgment is on
``ack_valid``, the cycle in which its fence is accepted and the cycle in which
the previous group's record is transferred, however many other
acknowledgments wait to retire. The record port's own stalls come on top of
this bound.

6 Register Ring
===============

The ring moves one 9-bit word per ``ring_clk`` cycle. Bit 8 marks the first
word of a packet, and an idle word is all zeros. Every word leaves on
``ring_out`` exactly two ``ring_clk`` cycles after it arrived on ``ring_in``.
A packet has six words, listed below.

======  ============================================================
Word    Bits 7:0
======  ============================================================
0       [7:4] node number, [3:2] operation (01 read, 10 write),
        [1] done, [0] error
1       Register byte address
2 to 5  Data, least significant byte first
======  ============================================================

The engine is ring node 6 from release 1.1, and was node 2 in release 1.0
(``RING_NODE`` in ``pfe_pkg``). A packet for the engine's node with done
clear is served: done is set, a read replaces the four data words with the
register's value, and a write updates the register after its last word. An
operation of 00 or 11, an unknown address, or a write to a read-only
register sets error and changes nothing, and the data words of such a packet
pass unchanged. An error bit that arrives set is kept. Packets for other
nodes, packets with done set, packets cut off before their address word,
and words outside a packet pass unchanged. A start word ends any packet in
progress, and a cut-off write changes nothing.

The registers are listed below. All are 32 bits.

=======  ================  ======  ===========  ==================================================
Address  Name              Access  Reset        Function
=======  ================  ======  ===========  ==================================================
0x00     ``ID``            RO      0x50464503   Engine identity, revision in [7:0] (section 10)
0x04     ``SCRATCH``       RW      0            No effect
0x08     ``QUIET_CYCLES``  RW      1024         [15:0] quiet time after a core reset,
                                                [31:16] read 0
0x0C     ``STATUS``        RO      --           [0] core out of reset, [1] BIST running,
                                                [2] BIST done, [3] intake open (not closed
                                                by a BIST run), [4] idle
0x10     ``LINES``         RO      0            Lines retired, all slices, errors included
0x14     ``RECORDS``       RO      0            Records transferred on the record port
0x18     ``ERROR_ACKS``    RO      0            Error responses taken
0x1C     ``STRAY_ACKS``    RO      0            Acknowledgments dropped
0x20     ``BAD_COMMANDS``  RO      0            Invalid commands dropped
0x24     ``ERROR_LOG``     RO      0            [6:0] group of the last error record
                                                transferred, [31] set once an error record
                                                was transferred
=======  ================  ======  ===========  ==================================================

``ID``, ``SCRATCH`` and ``QUIET_CYCLES`` sit in the ring domain and are reset by
``ring_rst_n`` alone. The others are counted in the core domain, cleared by
``rst_n``, and copied to the ring domain continuously. A read returns a copy
that is at most 64 ``ring_clk`` cycles old. Counters wrap modulo 2^32.

7 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. While a domain is in reset, its ports accept
no transfer, and its outputs are idle (``cmd_ready``, ``wb_valid``,
``rec_valid`` low, ``ring_out`` zero).

``rst_n`` alone clears the core domain: queued commands, open and closed
groups, outstanding tags and counters are lost. The ring registers keep their
values. After the reset ends, each slice fetches the programmed
``QUIET_CYCLES`` from the ring domain, and issues no writeback until that many
cycles have passed since the value arrived, which is at most 46 ``clk``
cycles and 8 ``ring_clk`` cycles after the later rise of ``rst_n`` and
``ring_rst_n``. Acknowledgments that arrive in that time are dropped, so
software must program a quiet time longer than the longest acknowledgment
delay. Commands can be accepted during the quiet time.

``ring_rst_n`` alone resets the ring node and its registers, so
``QUIET_CYCLES`` returns to 1024 and software must write it again before the
next core reset. A packet in flight is lost, and packets are decoded again
from the next start word. The core domain goes on, and keeps the quiet time
that it last received.

A reset must be held low for at least two cycles of its own domain's clock,
with that clock running. After ``rst_n`` rises, the core ports stay idle for
two ``clk`` edges. The first ring word after ``ring_rst_n`` rises is taken at
the third ``ring_clk`` edge. The TAP leaves Test-Logic-Reset no earlier than
two ``tck`` edges after ``por_n`` rises and, with ``tms`` low, by the fourth.

``por_n`` resets the TAP to Test-Logic-Reset, as does holding ``tms`` high for
five ``tck`` cycles. Neither ``rst_n`` nor ``ring_rst_n`` affects the TAP.

8 Test Access Port and BIST
===========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. Test-Logic-Reset selects ``IDCODE``. The instructions are listed below.

===============  =====  ======  ===================================================
Instruction      Code   Length  Data register
===============  =====  ======  ===================================================
``IDCODE``       0001   32      Identity code, fields below
``BIST_START``   1000   1       Update-DR with 1 starts a BIST run
``BIST_STATUS``  1001   21      Run status, fields below (20 bits before revision 3)
``BYPASS``       1111   1       Bypass; every other code selects it too
===============  =====  ======  ===================================================

The IDCODE register's fields are listed below. The part number and the
manufacturer identity are parameters of ``pfe_top``, which chip integration
sets. The version is the engine's revision (section 10), 3 in releases 1.4 and 1.5.
With the default parameters the register reads 0x3F1E0001, whose
manufacturer field of zero is not a JEDEC code.

=======  =====================  =======  ===============================================
Bits     Field                  Default  Source
=======  =====================  =======  ===============================================
[31:28]  Version                0x3      ``TAP_VERSION`` in ``pfe_pkg``
[27:12]  Part number            0xF1E0   Parameter ``IDCODE_PART``, 16 bits
[11:1]   Manufacturer identity  0x000    Parameter ``IDCODE_MANUFACTURER``, 11 bits
[0]      Fixed                  1
=======  =====================  =======  ===============================================

A BIST run first closes the command port (``cmd_ready`` low). Work already
accepted goes on: writebacks are issued, acknowledgments are taken and records
are sent. When the command queues are empty, no flush has a line that is
unacknowledged or not yet retired, every closed group has been released and
the record port and buffer are empty, the engine runs March C- on all 18
macros at the core clock. During the march no functional port transfers, and
acknowledgments are dropped and counted in ``STRAY_ACKS``. The engine then
sets done, leaves every macro cleared and reopens the command port. The open
group (its number, error flag and line sum), the fence sequence number and the
counters are kept. A start while a run is in progress is ignored. A start is
taken at the rising ``tck`` edge that leaves Update-DR, and the command port
is closed by the sixth ``clk`` edge after it. A start taken while ``rst_n`` is
low is ignored, except that one taken less than one ``clk`` cycle before
``rst_n`` rises may run. A start taken after ``rst_n`` rises runs. One that
meets a core reset or ``por_n`` before it reaches the core may be lost, and
one within two ``tck`` cycles of a run's end may be ignored or may start a new
run. A core reset ends a run and clears the status.
The march waits for ``STATUS`` bit 4 (idle) and, after a core reset, for the
end of the quiet time (section 7). The command port reopens at most 3,216 core
cycles after the latest of the start, the engine becoming idle (``STATUS`` bit
4) and, after a core reset, the end of the quiet time.

The ``BIST_STATUS`` fields are listed below. Capture-DR takes all 21 bits
at once, and Shift-DR moves ``tdi`` into bit 20 while bit 0 leaves first on
``tdo``.

=======  ===========  ==============================================================
Bits     Field        Value
=======  ===========  ==============================================================
[17:0]   Fail         1 for each macro that failed the last run, 0 while done is 0
[18]     Done         The last run has ended. Cleared when the next run starts.
[19]     Running      A run has been started and has not ended
[20]     Any fail     OR of bits [17:0] of the same capture
=======  ===========  ==============================================================

Bit 20 is therefore 0 before a run ends and after a run in which no macro
failed, and 1 after a run in which one or more macros failed. Revisions 1
and 2 have no bit 20, so their register is 20 bits long and ``tdi`` enters
at bit 19.

Macro numbers in ``BIST_STATUS`` are: slice ``s`` macros ``4*s`` (issued
counts), ``4*s+1`` (acknowledged counts), ``4*s+2`` (tag bank 0), ``4*s+3``
(tag bank 1); 16 the fence-order table; 17 the record buffer.

A core reset clears done, running and the fail bits, so ``BIST_STATUS``
reads 0 after it, and after a power-on reset that asserts ``rst_n`` together
with ``por_n``. The TAP takes done and the fail bits from the core domain
together: it samples the fail bits once it sees done, shows them with done
three ``tck`` edges later if done is still high, and clears both at one edge
once done falls. Running reads 1 until the result is shown. A capture
therefore gives either the run's held result or 0, also when a core reset
comes shortly before it, and never done with fail bits that the reset
cleared. A capture within about three ``tck`` cycles
after the core reset can still read the held result.

``por_n`` alone resets the TAP but not the run's result, which the core
domain holds. The TAP takes the result again within six ``tck`` edges after
``por_n`` rises, before the first Capture-DR that can follow an instruction
scan, so ``BIST_STATUS`` reads the same value as before the reset, bit 20
included.

9 Scan
======

``test_mode`` is high in the shift and capture modes and low otherwise.
Chains ``3*s`` to ``3*s+2`` run through slice ``s`` and chains 12 to 15 through
the top. ``scan_en`` selects shift. Clock gates take ``scan_en`` as their test
enable, so that their functional enables control the clock in capture.

10 Revisions
============

The engine's revision is read from the low byte of ``ID`` and from the
IDCODE version field, which always agree. The parts and their revisions are
listed below.

=======  ==================  ========  ==========  ==========  ===========  =========
Release  Core clock          Revision  ``ID``      IDCODE      BIST_STATUS  Ring node
=======  ==================  ========  ==========  ==========  ===========  =========
1.0      900 MHz             1         0x50464501  0x1F1E0001  20 bits      2
1.1      900 MHz             2         0x50464502  0x2F1E0001  20 bits      6
1.2      1.0 GHz             2         0x50464502  0x2F1E0001  20 bits      6
1.3      1.0 GHz             2         0x50464502  0x2F1E0001  20 bits      6
1.4      1.0 GHz             3         0x50464503  0x3F1E0001  21 bits      6
1.5      900 MHz or 1.0 GHz  3         0x50464503  0x3F1E0001  21 bits      6
=======  ==================  ========  ==========  ==========  ===========  =========

The IDCODE values are those of the default parameters. Revision 3 adds bit
20 of ``BIST_STATUS`` and changes nothing else in the register map.
Release 1.4 made revision 3 as a metal fix of release 1.3 and was not
issued. Release 1.5 is one layout of revision 3, signed off at both core
clocks, that also retires acknowledged tags in turn (section 5) and takes
the BIST result into the TAP as section 8 gives. Those two behaviours are not
told apart by the revision, since no revision 3 part was issued before
release 1.5.
Releases 1.2 and 1.3 carry the same revision as release 1.1, so a tester
tells them from it by the part's marking only.
