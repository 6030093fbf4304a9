=============================
Cazorla-PFE Integration Notes
=============================

1 Design
========

Cazorla-PFE is delivered as one hard block, ``pfe_top``, that contains four
copies of the hardened slice ``pfe_slice``. It is built in ASAP7 for a 900 MHz
core clock and a 0.7 V nominal supply. The plan outline is 310 x 174 um, a
plan figure that the first placement replaces. The function, budgets and
floorplan are given in Cazorla-PFE Specification, and the ports, formats and
registers in Cazorla-PFE Interface and Register Map.

2 Hand-off Views
================

``make`` builds all views from a clean checkout. The views are listed below.

========================  ===========  ==========================  ==============================================
View                      Level        Corner or mode              Content
========================  ===========  ==========================  ==============================================
GDS                       engine                                   Top merged with the four slices
Netlist                   slice, top                               Final netlists, scan included
LEF                       slice                                    Abstract, with the M6 bands shown free
Liberty                   slice        SS, FF                      Timing view of the slice
SPEF                      slice, top   SS maximum RC, FF minimum   Parasitics of the routed design
                                       RC
SDC                       slice, top   func, shift, capture, bist  Constraints, one file per level and mode
Scan chain definitions    engine                                   Delivered with the netlist
TAP and BIST map          engine                                   Cazorla-PFE Interface and Register Map,
                                                                   section 8
========================  ===========  ==========================  ==============================================

3 Ports
=======

The ports are grouped by interface below, with their edge, clock and budget.
The budgets count from the mean clock arrival at the engine's port registers.
The engine is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
10 fF load on each output. The chip must drive each input at least as strongly
and load each output with no more than 10 fF.

==============  ====================================  =====  ========  ===============
Group           Ports                                 Edge   Clock     Budget
==============  ====================================  =====  ========  ===============
Command         ``cmd_*``                             south  clk       500 ps
Writeback       ``wb_*``                              south  clk       610 ps
Acknowledgment  ``ack_*``                             south  clk       555 ps
Record          ``rec_*``                             south  clk       500 ps
Register ring   ``ring_in``, ``ring_out``             west   ring_clk  2.0 ns
TAP             ``tck``, ``tms``, ``tdi``, ``tdo``    west   tck       5 ns
Scan            ``scan_in``, ``scan_out``,            west   clk       2.0 ns
                ``scan_en``
Clocks, resets  ``clk``, ``ring_clk``, ``rst_n``,     west
                ``ring_rst_n``, ``por_n``,
                ``test_mode``
==============  ====================================  =====  ========  ===============

Writeback link ``s`` and acknowledgment links ``3*s`` to ``3*s+2`` belong to
slice ``s``. The mesh stop must return each acknowledgment on one of the
three links of the slice that sent the request.

4 Clocks and Resets
===================

``clk`` runs at 900 MHz, ``ring_clk`` at 200 MHz and ``tck`` at up to 50 MHz.
The three need no phase relation. In the shift mode ``clk`` and ``ring_clk``
are driven at 100 MHz from their pins.

All three resets are active low and asserted asynchronously. Each must be held
for at least two cycles of its own clock while that clock runs, so that the
synchronous resets behind its synchronizer act. At power-up the resets are
applied in the order below:

#. Hold ``por_n``, ``rst_n`` and ``ring_rst_n`` low with the clocks running.
#. Release ``por_n`` and ``ring_rst_n``.
#. If the longest acknowledgment delay of the mesh can reach 1024 core cycles,
   write a larger ``QUIET_CYCLES`` over the ring.
#. Release ``rst_n``. Commands are accepted once ``cmd_ready`` rises, and
   writebacks start after the quiet time.

The quiet time must exceed the longest acknowledgment delay, because the
slices drop acknowledgments only during it. ``QUIET_CYCLES`` survives
``rst_n``, but ``ring_rst_n`` returns it to 1024, so it must be written again
after a ring reset and before the next core reset. A core reset loses the
commands, groups and records in flight, and software must issue them again.
Only ``por_n`` and the TAP's own reset sequence reset the TAP.

5 Modes
=======

The engine is constrained and closed in the four modes below, with one SDC file
per level and mode.

===========  =============  ===========  ==================================================
Mode         ``test_mode``  ``scan_en``  Use
===========  =============  ===========  ==================================================
``func``     0              0            Normal operation
``shift``    1              1            Scan load and unload, ``clk`` and ``ring_clk``
                                         at 100 MHz
``capture``  1              0            Scan capture at the functional clock rates
``bist``     0              0            Memory BIST under TAP control
===========  =============  ===========  ==================================================

In test mode the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight
through, so that a pattern can drive the reset nets from the pins. The tester
holds ``rst_n``, ``ring_rst_n`` and ``por_n`` high while it shifts and through
at-speed capture, and the shift and capture constraints take them as
constants: a reset pin reaches every register of the slices and their gated
port valids with no register between, 1.27 ns from the pin at the slow corner,
which no core period holds. A pattern that tests the reset logic drives a
reset pin low only in a capture cycle at the 10 ns test period. No mode times
these paths from the pins; the functional mode times the same reset nets from
the synchronizers at 1111 ps.

6 Scan
======

The engine has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 11 run through the slices, three per slice, and chains 12 to 15
through the top. The chain definitions, with each chain's length, order and
lockup latches, are delivered with the netlist. The kit's scan flop has only an
inverted output, so a chain can invert its data, and patterns must take each
chain's polarity from the netlist.

7 TAP and BIST
==============

The TAP follows IEEE 1149.1 with the instructions of Cazorla-PFE Interface and
Register Map, section 8. A BIST run is started and read as follows:

#. Reset the TAP with ``por_n`` or five ``tck`` cycles with ``tms`` high. The
   IDCODE register then reads 0x1F1E0001.
#. Load ``BIST_START`` (1000) into the instruction register, shift a 1 into its
   data register and pass Update-DR to start the run.
#. The engine closes its command port and completes the work that it has
   accepted, then runs March C- on all 18 macros. An open group that has not
   been fenced stays open, with its number and error flag kept.
#. Load ``BIST_STATUS`` (1001) and read its 20 bits until done (bit 18) is set.
#. Bits 17 to 0 are the fail flags per macro. The command port reopens when
   done is set.

The March C- run itself takes about 2,600 core cycles, about 3 us, set by the
256-word fence-order table. This is a plan figure, and the wait for accepted
work to finish comes on top of it.

8 Routing and Power
===================

Inside its outline the engine routes signals on M1 to M7 and uses M8 and M9
for power. Over each slice a third of the M6 tracks is kept free, as
horizontal bands that the slice abstract shows, and the top uses these bands
and M7 for its wiring across the slices.

The supply nets are VDD and VSS. They must be fed from bumps on a 50 um pitch
over the whole engine, alternating VDD and VSS, with the bump columns over the
engine's M9 straps. The engine keeps its static drop within 2.4% from the
bumps to its cells at the flush workload's power, which is 3% at 1.25 times
that power. Drop above the bumps is outside this budget.
