=============================
Cazorla-PFE Integration Notes
=============================

1 Design
========

Cazorla-PFE is delivered to chip integration as one hard block, ``pfe_top``,
which contains four copies of the hardened slice ``pfe_slice``. It is built in
ASAP7 for a 900 MHz core clock and is timed from SS (0.63 V, 100 C) to FF
(0.77 V, 0 C). The function, budgets and floorplan are given in Cazorla-PFE
Specification, and the ports, formats and registers in Cazorla-PFE Interface
and Register Map.

2 Outline, Pins and Layers
==========================

2.1 Outline
-----------

The engine is a rectangle with a horizontal spine of top-level logic across
its middle, two slices above it and two below. A strip of rows along the south
edge holds the mesh port buffers. The sizes are listed below.

========================================  =====================
Item                                      Size (um)
========================================  =====================
Engine                                    297.486 x 174.96
Slice                                     143.586 x 56.16
Slice core, inset 1.08 um on every side   141.426 x 54.00
Channel between west and east slices      10.314
South strip                               6.48
Spine height, equal to a slice's          56.16
========================================  =====================

The slice is drawn once with all its pins on its north edge. Its four copies
are placed as listed below, with each lower-left corner measured from the
engine's south-west corner, so that every copy has its pins against the
spine.

=============  ==========  ==================  ===========
Instance       Position    Lower-left (um)     Orientation
=============  ==========  ==================  ===========
``u_slice0``   south-west  0, 6.48             R0
``u_slice1``   south-east  153.9, 6.48         MY
``u_slice2``   north-west  0, 118.8            MX
``u_slice3``   north-east  153.9, 118.8        R180
=============  ==========  ==================  ===========

2.2 Pins
--------

The engine's pins stand on two edges. The groups are listed below from west to
east and from south to north. ``pfe_top.lef`` gives the exact place of each
pin.

=========================================  =====  =====  =================
Pins                                       Edge   Layer  Span (um)
=========================================  =====  =====  =================
Writeback and acknowledgment links of      south  M5     3.0 to 95.2
slices 0 and 2
Command (``cmd_*``)                        south  M5     101.1 to 145.8
Records (``rec_*``)                        south  M5     151.7 to 196.3
Writeback and acknowledgment links of      south  M5     202.3 to 294.5
slices 1 and 3
Clocks, resets, ``test_mode``, scan,       west   M4     66.5 to 112.0
ring and TAP
=========================================  =====  =====  =================

The west pins lie along the spine, next to the ring node and the TAP. The
mesh links run from the slice pins on M7, over the south slices, to buffers in
the south strip.

2.3 Routing Layers
------------------

The slices route signals on M2 to M6, and the engine's top level on M2 to M7.
M8 and M9 carry only power.

The uncore's fabric passes over the engine, so a third of each slice's M6
tracks is kept out of the slice's own wiring. These tracks form horizontal
bands of 32 tracks (2.048 um) at the start of every 96 tracks (6.144 um),
counted from the slice's south edge as drawn. ``pfe_slice.lef`` shows the
bands as free and the rest of M6 as blocked. The slice's M6 supply straps lie
between the bands. The engine's top level routes on M7 and may use the bands.

The chip's fabric may cross the engine on M6 to M9. In ``pfe_top.lef`` these
layers carry obstructions that follow the drawn shapes of the routed top and
of the slice layout inside each slice, and the cut layers V6 to V8 carry one
obstruction around the cuts of each via. M1 to M5 and the threshold-voltage
layers are blocked over the whole outline, because the rails of every row,
the cells and the routing of both levels fill them. The engine's ``VDD`` and
``VSS`` pins are its M8 and M9 straps.

Each drawn shape is grown before the shapes are merged, by the spacing that
the kit's spacing table gives at the shape's own width and length less the
layer's minimum spacing. The obstructions on M6 and M7 are written with the
minimum width (0.032 um) as their design-rule width, so that a router keeps
the minimum spacing from them and the growth supplies the rest. The growth
on each open layer is listed below.

=====  ==============================================  ===============  ============
Layer  Shapes                                          Spacing (um)     Growth (um)
=====  ==============================================  ===============  ============
M6     Wires of minimum width                          0.032            0
M6     Straps, grid patches and pads over 0.032 um     0.072            0.040
M7     Wires of minimum width                          0.032            0
M7     Straps (0.544 um) and pads over 0.032 um        0.072            0.040
M8     Supply straps (0.96 um), written as pins        0.5              none
M9     Supply straps (2.0 um), written as pins         1.0              none
=====  ==============================================  ===============  ============

The M8 and M9 spacings apply where a wire runs beside a strap for 1.8 um or
more. The gaps between straps are 0.6 and 0.605 um on M8 and 1.125 um on M9,
narrower than twice those spacings, so a chip wire can use these layers over
the engine only in pieces that run beside a strap for less than 1.8 um, such
as a via landing.

2.4 Routing Resources
---------------------

The free tracks below were measured on the abstract of release 1.1's layout
(run top-eco-1) by ``flow/abstract_tracks.tcl`` (``make handoff-tracks``), with
the abstract placed as a macro in a floorplan of its own. A track is free
where a wire of minimum width on it keeps the minimum spacing from every
obstruction. The regions are the slice instances, the spine between the two
rows of slices, the channel between the west and east slices of each row, and
the strip of port buffers along the south edge.

The M7 tracks of each region are listed below. A track is counted as free
when it is free over the region's whole length. The free length counts every
free piece, and most of the pieces on tracks that are not wholly free are
short, at the ends of straps and between the top's own wires. The last column
gives the tracks on which the top's own signal wires lie.

==============  ======  ===========  ===========  ===============
Region          Tracks  Free, whole  Free length  Top signal use
==============  ======  ===========  ===========  ===============
``u_slice0``      2244          678        37.8%              390
``u_slice1``      2243          544        34.3%              523
``u_slice2``      2244         1051        48.6%               17
``u_slice3``      2243         1060        48.5%                7
Spine             4648         1200        44.5%              995
Channel, south     161           11        21.2%               61
Channel, north     161           70        45.0%                2
South strip       4648         1536        46.9%              684
==============  ======  ===========  ===========  ===============

The top's own M7 signal wires take 390 and 523 tracks over the south slices,
995 over the spine and 61 of the 161 in the south channel, where the mesh
links run from the slice pins to the south strip. Over the north slices they
take 17 and 7, so the free tracks there are close to what the M7 supply
straps alone leave.

The slices keep a third of their M6 tracks free in bands (section 2.3). The
share of these band tracks that the top's own wires take over each slice is
listed below, by count of tracks touched and by length.

============  ===========  ==========  ===============  ===============
Slice         Band tracks  Top's use   Share of tracks  Share of length
============  ===========  ==========  ===============  ===============
``u_slice0``          301         272            90.4%             6.8%
``u_slice1``          301         261            86.7%             5.9%
``u_slice2``          301           6             2.0%             0.1%
``u_slice3``          301           1             0.3%             0.0%
============  ===========  ==========  ===============  ===============

3 Power
=======

The engine has one supply domain, VDD and VSS. It is fed from bumps on a
50 um pitch over the whole engine. The bump assumptions are listed below.

==================================  ===============================================
Item                                Value
==================================  ===============================================
First bump column                   25 um from the west edge, then every 50 um
First bump row                      12.5 um from the south edge, then every 50 um
Bumps on this outline               24, in six columns and four rows
Nets                                VDD at the first bump, then alternating along
                                    every row and every column
Pad footprint                       16 um
M9 straps                           2.0 um wide, in VDD and VSS pairs 1.125 um
                                    apart, on a 6.25 um pitch
==================================  ===============================================

A VDD and VSS pair of M9 straps is centred under every bump column, so the
chip's bump grid must keep this offset from the engine's origin. The sign-off
analysis feeds each bump's current into the straps of its net under its pad,
with an ideal source at the bump.

The engine keeps its static drop within 2.4% on VDD and on VSS from the bumps
to its cells at the flush workload's power, which is 3% at 1.25 times that
power. The slice takes 0.5% of it and the top level 1.9%. Drop in the bumps
and the package is outside this budget.

4 Clocks, Ports and Resets
==========================

4.1 Clocks
----------

The engine has three clocks, listed below. They are asynchronous to one
another in the functional, capture and BIST modes, and every crossing between
them passes through a synchronizer or a handshake inside the engine.

============  ============  ==========  ==========  ==========================================
Clock         Port          Functional  Shift       Domain
============  ============  ==========  ==========  ==========================================
Core          ``clk``       1111 ps     10 ns       Slices, intake, tracker, records, BIST
Ring          ``ring_clk``  5 ns        10 ns       Register-ring node and its registers
Test          ``tck``       20 ns       20 ns       TAP
============  ============  ==========  ==========  ==========================================

The engine is timed with 33 ps of uncertainty for setup and 8 ps for hold on
every clock, which must cover the jitter of the chip's clocks. The engine
builds its own clock trees from the three pins.

4.2 Port Budgets
----------------

Each budget counts from the mean arrival of its clock at the engine's own
registers, so the engine's insertion delay is not charged to the port. The
chip must balance its clock tree to that arrival. An input budget is the
latest arrival of the input at the pin. An output budget is the time that
the chip needs from the pin to its own register, so the engine delivers the
output within the period less the budget and the uncertainty (468 ps for
``wb_data``). Minimum delays are zero in both directions. The budgets are
listed below.

==============  =============================================  ==========  ======  ======  ================
Interface       Ports                                          Clock       Input   Output  Modes
==============  =============================================  ==========  ======  ======  ================
Command         ``cmd_valid``, ``cmd_data``, ``cmd_ready``     clk         500 ps  500 ps  all
Writeback       ``wb_ready``, ``wb_valid``, ``wb_data``        clk         610 ps  610 ps  all
Acknowledgment  ``ack_valid``, ``ack_data``                    clk         555 ps          all
Record          ``rec_ready``, ``rec_valid``, ``rec_data``,    clk         500 ps  500 ps  all
                ``rec_addr``
Register ring   ``ring_in``, ``ring_out``                      ring_clk    2.0 ns  2.0 ns  all
TAP             ``tms``, ``tdi``, ``tdo``                      tck         5 ns    5 ns    all
Scan            ``scan_in``, ``scan_out``                      clk         2.0 ns  2.0 ns  shift
Scan enable     ``scan_en``                                    clk         2.0 ns          shift
Core reset      ``rst_n``                                      clk         2.0 ns          shift
Ring reset      ``ring_rst_n``                                 ring_clk    2.0 ns          shift
TAP reset       ``por_n``                                      tck         2.0 ns          shift
==============  =============================================  ==========  ======  ======  ================

``tdo`` is launched on the falling edge of ``tck``. In the shift mode the
functional ports keep their budgets against the 10 ns clocks. In the other
modes the scan ports are timed for hold only, because the chains shift only
in the shift mode. In the functional and BIST modes the reset pins are
asynchronous, and only the wire from each pin to its synchronizer is bounded,
at 1111 ps. ``test_mode`` is static in every mode.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output
with a 10 fF load. The chip must drive each input at least as strongly and
load each output with no more than 10 fF.

4.3 Reset Sequence
------------------

All three resets are active low and asserted asynchronously. Each is released
through a synchronizer in its own domain and must be held low for at least
two cycles of its own clock while that clock runs. At power-up the resets are
applied in the order below:

#. Hold ``por_n``, ``rst_n`` and ``ring_rst_n`` low with the clocks running.
#. Release ``por_n`` and ``ring_rst_n``.
#. Where the mesh can take 1024 core cycles or more to return an
   acknowledgment, write a larger ``QUIET_CYCLES`` over the ring.
#. Release ``rst_n``. Commands are accepted once ``cmd_ready`` rises, and
   writebacks start after the quiet time.

After a core reset each slice issues no writeback and drops every
acknowledgment for ``QUIET_CYCLES`` core cycles (1024 after a ring reset), so
that an acknowledgment of a writeback sent before the reset cannot retire a
new line. The quiet time must therefore exceed the longest acknowledgment
delay of the mesh. ``QUIET_CYCLES`` survives ``rst_n``, but ``ring_rst_n``
returns it to 1024, so it must be written again after a ring reset and before
the next core reset. A core reset loses the commands, groups and records in
flight, and software must issue them again. The effect of each reset alone is
given in Cazorla-PFE Interface and Register Map, section 7.

5 Test Modes
============

The engine is constrained and closed in the four modes below. The tester
must keep to the settings of each mode.

===========  =============  ===========  ===========================  ============================================
Mode         ``test_mode``  ``scan_en``  Clocks                       Reset pins
===========  =============  ===========  ===========================  ============================================
``func``     0              0            Functional                   Asynchronous, as in section 4.3
``shift``    1              1            ``clk`` and ``ring_clk`` at  Each may be pulsed as an input of the clock
                                         10 ns in step, ``tck`` at    that it resets, within 2.0 ns of that
                                         20 ns                        clock's mean arrival
``capture``  1              0            Functional                   ``rst_n``, ``ring_rst_n`` and ``por_n``
                                                                      held high
``bist``     0              0            Functional                   Asynchronous, as in section 4.3
===========  =============  ===========  ===========================  ============================================

In test mode the reset synchronizers pass the reset pins straight through, so
that a pattern can drive the reset nets. The shift mode times each reset pin
as a tester-driven input of its own clock (``rst_n`` against ``clk``,
``ring_rst_n`` against ``ring_clk``, ``por_n`` against ``tck``), so patterns
may pulse a reset while shifting at 10 ns. At-speed capture holds all three
reset pins high, because a reset pin then reaches the slices' registers and
port valids with no register between, which no core period can hold.

In the shift mode ``clk`` and ``ring_clk`` must rise together, because the
chains cross between them through lockup latches and those paths are timed as
synchronous. ``scan_en`` is timed only against the 10 ns shift period, so it
may change only between two ``clk`` edges 10 ns apart, and the at-speed
pulses of a capture come with ``scan_en`` held low. In the capture mode the
paths between ``clk`` and ``ring_clk`` are timed as asynchronous, so a
capture that pulses both clocks must mask the registers at the far end of a
crossing. The clock gates take ``scan_en`` as their test enable, so in
capture their functional enables control the clock.

6 Scan and BIST
===============

6.1 Scan
--------

The engine has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains ``3*s`` to ``3*s+2`` run through slice ``s``, and chains 12 to 15
through the top level's own flops. Within each level the longest chain is
within 2% of the shortest. The TAP's flops are not scanned. A pattern is run
as follows:

#. Set ``test_mode`` high and ``scan_en`` high, and run ``clk`` and
   ``ring_clk`` together at 10 ns.
#. Shift as many cycles as the longest chain has flops, loading every chain
   at once.
#. Set ``scan_en`` low and give the capture pulses at the functional rates.
#. Set ``scan_en`` high and shift the response out while the next pattern
   is shifted in.

A lockup latch sits at each change of clock within a chain and at the end of
each slice chain, because the four slice copies share one chain order and the
slice and top clock trees are skewed. The top's chains begin and end on
``clk`` flops and pass through their ``ring_clk`` flops in between. The kit's
scan flop (``SDFHx1``) has only an inverted output, so a chain can invert its
data. The chain definition files (section 8) give each chain's order, length,
lockup latches and inversions, from which a pattern tool predicts
``scan_out``.

6.2 Memory BIST
---------------

The TAP follows IEEE 1149.1 with the instructions of Cazorla-PFE Interface
and Register Map, section 8. A BIST run is started and read as follows:

#. Reset the TAP with ``por_n``, or with five ``tck`` cycles with ``tms``
   high. Test-Logic-Reset selects ``IDCODE``.
#. Load ``BIST_START`` (1000) into the instruction register, shift a 1 into
   its data register and pass Update-DR to start the run.
#. The engine closes its command port and completes the work that it has
   accepted, then runs March C- on all 18 macros at the core clock.
#. Load ``BIST_STATUS`` (1001) and read its 21 bits until done (bit 18) is
   set. Revisions 1 and 2 (releases 1.0 to 1.3) have 20 bits.
#. Bits 17 to 0 are the fail flags of the macros. In revision 3 bit 20 is
   set when any of them is, so a tester can judge the run from that bit
   alone. The command port reopens when done is set.

The march itself takes about 3,200 core cycles, and at most 3,203, set by the
ten operations on each of the fence-order table's 256 words and then on each
of the record buffer's 64 words. The command port reopens at most 3,216 core
cycles after the latest of the start, the engine becoming idle (``STATUS``
bit 4) and, after a core reset, the end of the quiet time (section 4.3). The
other 13 cycles are the crossing of the start, eight cycles in which the
controller checks that the engine stays idle, and the registers between the
controller and ``cmd_ready``. An open group that has not been fenced stays
open through the run, with its number and error flag kept.

7 Hand-off Views
================

``make grade-handoff`` writes the views of release 1.5 from its routed
databases into ``build/1ghz/handoff/``, and ``make grade-handoff-check``
reads each back. The files are listed below. The corners are SS (0.63 V,
100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).

=================================================  ===========  =================================================
File                                               Level        Content
=================================================  ===========  =================================================
``pfe_top.gds``                                    engine       Layout with the four slices merged in
``pfe_slice.gds``                                  slice        Layout of the slice
``pfe_top.lef``                                    engine       Abstract of the engine, open from M6 up
``pfe_slice.lef``                                  slice        Abstract of the slice, with the M6 bands free
``pfe_top_{SS,TT,FF}.lib``                         engine       Timing view of the functional mode
``pfe_top_{shift,capture,bist}_{SS,TT,FF}.lib``    engine       Timing views of the test modes
``pfe_slice_{SS,TT,FF}.lib``                       slice        Timing view of the functional mode
``pfe_slice_{shift,capture,bist}_{SS,TT,FF}.lib``  slice        Timing views of the test modes
``pfe_top.v``, ``pfe_slice.v``                     both         Final netlists, scan included
``pfe_top.pg.v``, ``pfe_slice.pg.v``               both         Final netlists with supply pins
``pfe_top_{SS,TT,FF}.spef``                        engine       Parasitics of the routed top level
``pfe_slice_{SS,TT,FF}.spef``                      slice        Parasitics of the routed slice
``sdc/pfe_top.{func,shift,capture,bist}.sdc``      engine       Constraints, one file per mode
``sdc/pfe_slice.{func,shift,capture,bist}.sdc``    slice        Constraints, one file per mode
``pfe_top.chains.json``                            engine       Definitions of the 16 chains
``pfe_slice.chains.json``                          slice        Definitions of the slice's three chains
``registers.rst``                                  engine       Cazorla-PFE Interface and Register Map
=================================================  ===========  =================================================

Each SDC file stands alone. It is written by the timer from the mode's
constraints and sources no other file, and it constrains the same endpoints
as the project's own constraints of that mode. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same
parasitics under their corner's name. The timing views are described in
section 7.1.

``make grade-handoff`` writes the same files for the 1.0 GHz grade into
``build/1ghz/handoff/``, from the grade's own routed slice and engine, and
``make grade-handoff-check`` reads them back. Every session that reads the
project's constraints for the grade runs with the grade's period and port
budgets, so the grade's SDC files carry its clocks.

7.1 Timing Views
----------------

Each timing view holds one cell with every port of its level. It is written
from the routed layout and the corner's parasitics under the constraints of
one mode, without port drivers, and the engine's view of a mode is written
with the slice's view of the same mode. An input's
setup and hold checks are tables over the transitions at the clock pin and
at the input. Each clock-to-output arc is a table over the clock pin's
transition and the load, and it is given twice, as the late delay and as the
early delay in the group that has an ``sdf_cond``. The checks hold the
engine's 5% OCV derate, while the delay arcs are written without derating.
The chip therefore applies its own 5% cell-delay derate to the views and no
derate to their checks. The views carry no port budget, so the chip times
them with its own port delays, counted from the clock edge at the engine's
clock pins.

The functional views are the ones in which the chip runs. The views of the
shift, capture and BIST modes hold the same ports under the settings of
section 5, so that the chip can time each test mode with views in place of
the netlist. ``scan_en`` and ``test_mode`` have no arcs in any view, because
every mode holds them. In the engine's functional, capture and BIST views
``scan_in`` has a hold check only, and the shift views time ``scan_in`` and
``scan_out`` against the 10 ns shift period. The BIST constraints equal the
functional ones, so the BIST views differ from the functional views in their
library name alone. The engine's capture views have no arcs at the three
reset pins, which capture holds high.

7.2 Exceptions in the Timing Views
----------------------------------

The exceptions of the functional constraints that can bound a path from or
to a port are listed below, with the way in which the views hold each one.
The slice's own constraints add only the bound on its ``rst_n``, which
reaches the slice from the engine's ``rst_n`` pin.

==========================================  ==============================  ==============================================
Exception                                   Ports                           In the views
==========================================  ==============================  ==============================================
``test_mode`` and ``scan_en`` held at 0     ``test_mode``, ``scan_en``      Held, so the pins have no arcs and must be
                                                                            static
No setup from ``scan_in``                   ``scan_in``                     Held, so ``scan_in`` has a hold check only
No setup to ``scan_out``                    ``scan_out``                    Not held, because the clock-to-output arcs
                                                                            stay for hold. The chip's functional
                                                                            constraints must leave out the setup at
                                                                            ``scan_out``, as ``sdc/pfe_top.func.sdc``
                                                                            does.
1111 ps from each reset pin, without        ``rst_n``, ``ring_rst_n``,      Held. The reset pins' checks are written with
clock latency (the slice's ``rst_n``        ``por_n``                       ideal clocks, so under the same bound the
as well)                                                                    chip reads the wire and the recovery time
                                                                            without the insertion delay.
No hold from the reset pins                 ``rst_n``, ``ring_rst_n``,      Held, so the reset pins have no hold check
                                            ``por_n``
1111 ps and no hold between ``clk`` and     none                            Not needed, because no path from or to a port
``ring_clk``, and between ``clk`` and                                       crosses between clocks
``tck``
==========================================  ==============================  ==============================================

A maximum delay given with ``-from`` alone also ends wherever a constant
stops the path. In the functional mode ``test_mode`` stops each reset pin at
a gate of its synchronizer's test bypass, which ``ring_rst_n`` reaches 118 ps
after the pin at SS. Such an end has no check, so no view can hold it, and
the comparison of section 7.3 leaves it out on both sides.

The reset pins' checks are written with ideal clocks only in the modes that
bound the pins' wires without clock latency. The treatment of each mode is
listed below.

===========  ========================================  ==============================================
Mode         Engine's three reset pins                 Slice's ``rst_n``
===========  ========================================  ==============================================
``func``     Wire bound, checks with ideal clocks      Wire bound, checks with ideal clocks
``bist``     Wire bound, checks with ideal clocks      Wire bound, checks with ideal clocks
``shift``    Inputs of their own clocks, checks with   Input of ``clk``, checks with the clock tree's
             the clock tree's delay                    delay
``capture``  Held high, no arcs                        Wire bound to every register that the test
                                                       bypass reaches, checks with ideal clocks
===========  ========================================  ==============================================

In shift, ``rst_n`` also reaches the ring's synchronizer of the core's alive
flag, a ``ring_clk`` register. The shift mode times ``clk`` and ``ring_clk``
in step without an exception, so the shift view holds that path with checks
of ``rst_n`` against ``ring_clk``.

7.3 Comparison with Flat Timing
-------------------------------

Each view is compared with flat timing of its routed level under the same
constraints (``constraints/pfe_top.func.sdc`` for the engine), with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. The
flat side reads the hand-off netlists and the corner's parasitics, with the
slice's parasitics joined to the engine's under each slice instance. The
view side times a netlist that holds one instance of the view. Port delays
count from the clock edge at the clock pins on both sides, because that
netlist has no register from which the mean arrival could be taken. The
setup and hold slacks of every port are compared, which at an input give its
setup and hold checks and at an output its late and early clock-to-output
delays. A difference is the view's slack less the flat slack, so a positive
one means that the view is optimistic. A view fails when it is optimistic by
more than 5 ps at any port, when a port or a timed check is found on one
side only, or when a path from or to a port crosses between clocks under an
exception. Ports that neither side times, such as inputs that reach no
register and outputs tied to a constant, are counted but not compared. An
input is compared a second time over its ends inside the level alone,
because a worse path to an output port can hide its checks. In capture the
slice's ``rst_n`` reaches the gated port valids through the test bypass,
and that path (147 ps of slack at SS) hides the reset pins' checks from the
port's figures.

The views of the test modes are compared in the same way under the level's
constraints of the mode. In shift the flat side holds the test enable of
every clock gate low where the mode holds it high. With the enable high the
timer disables the gate's rising clock arc, which the kit's gate gives
without a condition, so every register behind a gate would take no rising
edge. The views and the silicon pass the clock in shift.

The differences of the engine's views of release 1.1 (run top-eco-1), as
``make handoff-check`` measured them, are listed below by port group, in ps.
Each entry gives the most pessimistic and the most optimistic port of the
group, and a negative figure means that the view is pessimistic.

===========================================  =====  ===============  ===============  ===============
Ports                                        Check  SS               TT               FF
===========================================  =====  ===============  ===============  ===============
``cmd_valid``, ``cmd_data``                  setup  -10.0 to 0.0     -6.8 to 0.0      -5.5 to 0.0
``cmd_valid``, ``cmd_data``                  hold   -20.2 to +1.2    -14.4 to +1.8    -9.9 to +1.8
``cmd_ready``                                late   -0.8             -0.5             +0.5
``cmd_ready``                                early  +0.2             -0.1             -0.2
``wb_ready``                                 setup  -0.5 to -0.1     -0.5 to 0.0      -0.5 to 0.0
``wb_ready``                                 hold   -0.1 to +0.3     -0.2 to +0.2     -0.1 to +0.3
``wb_valid``, ``wb_data``                    late   -1.7 to -0.8     -1.2 to 0.0      -1.0 to +0.4
``wb_valid``, ``wb_data``                    early  -0.4 to +0.8     -0.5 to +0.9     -0.4 to +0.6
``ack_valid``, ``ack_data``                  setup  -2.4 to +0.3     -2.1 to +0.3     -2.0 to +0.3
``ack_valid``, ``ack_data``                  hold   -0.3 to +2.1     -0.5 to +2.1     -0.3 to +1.9
``rec_ready``                                setup  0.0              -0.1             -0.7
``rec_ready``                                hold   -0.3             -0.3             -0.1
``rec_valid``, ``rec_data``, ``rec_addr``    late   -1.2 to -0.5     -0.8 to -0.3     -0.4 to -0.1
``rec_valid``, ``rec_data``, ``rec_addr``    early  -0.3 to +0.2     -0.4 to +0.5     -0.4 to +0.1
``ring_in``                                  setup  -2.4 to 0.0      -2.0 to 0.0      -1.6 to -0.2
``ring_in``                                  hold   -0.2 to +1.2     0.0 to +1.2      -0.1 to +1.1
``ring_out``                                 late   +0.2 to +0.6     +0.2 to +0.3     +0.3 to +0.4
``ring_out``                                 early  0.0 to +0.2      -0.1 to +0.1     -0.1 to 0.0
``tms``, ``tdi``                             setup  -0.9 to -0.6     -0.7 to -0.5     -0.5 to -0.4
``tms``, ``tdi``                             hold   -0.4 to +0.4     +0.3 to +0.5     +0.4
``tdo``                                      late   -0.4             -0.3             -0.1
``tdo``                                      early  -0.4             -0.2             -0.1
``scan_in``                                  hold   -0.3 to +1.0     -0.3 to +0.9     -0.1 to +0.9
``scan_out``                                 early  -0.4 to +0.1     -0.3 to 0.0      -0.4 to 0.0
``rst_n``, ``ring_rst_n``, ``por_n``         setup  -17.9 to -8.2    -9.9 to -4.8     -7.1 to -3.3
===========================================  =====  ===============  ===============  ===============

No check of the engine's views is optimistic by more than 2.1 ps. The reset
pins are pessimistic by up to 17.9 ps, mostly because their checks are taken
with ideal clocks, whose transition is zero at every synchronizer. The
slice's views were compared in the same way with the routed slice under
``constraints/pfe_slice.func.sdc``. None of their checks is optimistic by
more than 0.9 ps, and their ``rst_n`` is pessimistic by up to 17.6 ps.

The views of every mode of release 1.1 (runs slice-route-14 and
top-eco-1) were compared with flat timing under the level's constraints of
that mode. The most optimistic check of each level and mode over the three
corners is listed below, in ps. Each figure counts the ports
and the inputs' ends inside the level.

=======  ======  =======  =========  ======
Level    func    shift    capture    bist
=======  ======  =======  =========  ======
engine   +2.1    +2.1     +2.6       +2.1
slice    +0.9    +0.5     +0.5       +0.9
=======  ======  =======  =========  ======

In shift the reset pins' checks differ from flat timing by at most 0.5 ps,
because they keep the clock tree's delay. The slice's ``rst_n`` in capture
is pessimistic by up to 16.1 ps at its ends inside the slice, as in the
functional mode.

8 Chain Definition Files
========================

``pfe_top.chains.json`` and ``pfe_slice.chains.json`` each hold one JSON
object with the keys below.

=================  ============================================================
Key                Value
=================  ============================================================
``design``         ``pfe_top`` or ``pfe_slice``
``generated_by``   Path of the script that wrote the file
``chains``         One object per chain, 16 in the engine (0 to 15) and 3 in
                   the slice (0 to 2)
=================  ============================================================

Each chain object has the keys below. Positions count from 0 at the element
nearest ``scan_in``.

=================  ============================================================
Key                Value
=================  ============================================================
``chain``          Chain number
``scan_in``        Input port, such as ``scan_in[0]``
``scan_out``       Output port, such as ``scan_out[0]``
``length``         Number of scan flops, lockup latches not counted
``runs``           Stretches of consecutive flops on one clock and edge, each
                   with ``clock``, ``edge`` (``rising``) and the positions
                   ``first`` and ``last`` in ``cells``
``lockups``        Lockup latches, each with ``instance``, ``position`` in
                   ``cells``, ``clock`` and ``transparent`` (``low``)
``cells``          Every element from ``scan_in`` to ``scan_out`` in shift
                   order, flops and lockup latches alike
=================  ============================================================

Each entry of ``cells`` has the keys below.

=================  ============================================================
Key                Value
=================  ============================================================
``instance``       Hierarchical instance name, ``/`` separated
``kind``           ``flop`` or ``lockup``
``inverts``        ``true`` where the data that leaves the element toward
                   ``scan_out`` is the inverse of what it captured
=================  ============================================================

In the engine's file, chains ``3*s`` to ``3*s+2`` run through slice ``s``, so
their cells are named through the slice instance (``u_slice0`` to
``u_slice3``). Chains 12 to 15 run through the top level's own flops.

9 IDCODE Parameters
===================

The IDCODE register (Cazorla-PFE Interface and Register Map, section 8) takes
its part number and manufacturer identity from two parameters of ``pfe_top``,
which chip integration sets. They are listed below.

=========================  =====  =======  ============
Parameter                  Width  Default  IDCODE bits
=========================  =====  =======  ============
``IDCODE_PART``            16     0xF1E0   [27:12]
``IDCODE_MANUFACTURER``    11     0x000    [11:1]
=========================  =====  =======  ============

The chip must set ``IDCODE_MANUFACTURER``, because its default of zero is not
a JEDEC code. The views of section 7 are built with the defaults. The fields
are constants of the TAP's capture logic in the top level, so other values
are set when ``pfe_top`` is synthesized, and the top level is then laid out
and signed off again. The slice and its views do not change.

10 Release 1.1 Changes
======================

Release 1.1 changes the engine's identity on the register ring and the TAP,
and nothing else. No port, pin, register, scan chain, macro, clock or
constraint changes, and the slice is the released one. The changes are
listed below.

===================  ============  ============  ======================================
Item                 Release 1.0   Release 1.1   Reference
===================  ============  ============  ======================================
Ring node            2             6             Interface and Register Map, section 6
``ID`` register      0x50464501    0x50464502    Interface and Register Map, section 6
IDCODE version       0x1           0x2           Interface and Register Map, section 8
IDCODE, defaults     0x1F1E0001    0x2F1E0001    Section 9
===================  ============  ============  ======================================

Packets for node 2 now pass the engine unchanged, as those of any other node
do. The change was made as an ECO on the routed release 1.0 layout, so every
cell of the engine keeps its place and the pins, outline, clock tree and
chains are those of release 1.0. The views of section 7 are written from
the ECO's layout.


11 The 1.0 GHz Grade
====================

The 1.0 GHz grade is a faster part of release 1.1's engine. It has the same
function, outline, ports, pin places, chains and register map, so it drops
into the engine's place in the chip floorplan with no change there. Both
levels were laid out again at the faster clock, and the grade's views are
issued beside release 1.1's. The differences are listed below.

======================================  =======================  =======================
Item                                    Release 1.1 (900 MHz)    1.0 GHz grade
======================================  =======================  =======================
``clk`` in func, capture and bist       1111 ps                  1000 ps
``clk`` and ``ring_clk`` in shift       10 ns                    10 ns
``ring_clk``, ``tck``                   5 ns, 20 ns              5 ns, 20 ns
``cmd_*`` and ``rec_*`` budgets         500 ps                   450 ps
``wb_*`` budgets                        610 ps                   550 ps
``ack_*`` budgets                       555 ps                   500 ps
Ring, TAP and scan budgets              2.0 ns, 5 ns, 2.0 ns     2.0 ns, 5 ns, 2.0 ns
Reset and crossing wire bound           1111 ps                  1000 ps
Delivery of ``wb_data`` at the pin      468 ps after the edge    417 ps after the edge
Engine power, flush workload            143.7 mW                 159.7 mW
Macro power for IR analysis             2.0 / 2.5 / 3.5 mW       2.23 / 2.78 / 3.89 mW
M7 straps over a north slice            two a 2.7 um pitch       three a 2.7 um pitch
Views                                   ``build/handoff``        ``build/1ghz/handoff``
======================================  =======================  =======================

Every budget of section 4.2 keeps its share of the period, and every other
figure of sections 2 to 9 holds for the grade as written, with 1000 ps in
place of 1111 ps. The bump assumptions of section 3 are unchanged, and the
M8 and M9 straps and their feed points are the same. The engine draws 11%
more current at the faster clock, so each north slice gets a third M7
strap of the net whose bump is furthest from its centre line, in the middle
of the gap between the core's strap pairs: VSS over ``u_slice2`` and VDD
over ``u_slice3``. These straps roughly halve the M7 tracks that the chip
can use over the two north slices. The grade's own top wires were routed
again as well, so its free M7 tracks differ a little everywhere. They were
measured on the grade's abstract (run top-1ghz-3, ``make
grade-handoff-tracks``) as section 2.4 measures release 1.1's, and are
listed below.

==============  ======  ===================  ===================  ===============
Region          Tracks  Free, whole          Free length          Top signal use
.               .       (release 1.1)        (release 1.1)        (release 1.1)
==============  ======  ===================  ===================  ===============
``u_slice0``      2244  673 (678)            37.8% (37.8%)        395 (390)
``u_slice1``      2243  580 (544)            35.0% (34.3%)        486 (523)
``u_slice2``      2244  465 (1051)           22.7% (48.6%)        20 (17)
``u_slice3``      2243  466 (1060)           21.9% (48.5%)        12 (7)
Spine             4648  1292 (1200)          44.6% (44.5%)        917 (995)
Channel, south     161  8 (11)               22.5% (21.2%)        64 (61)
Channel, north     161  66 (70)              42.6% (45.0%)        2 (2)
South strip       4648  1561 (1536)          47.1% (46.9%)        655 (684)
==============  ======  ===================  ===================  ===============

A chip that routes its own wires over the north slices on M7 must plan for
the grade's figures. The M6 bands over the slices are unchanged in extent.
The top's own wires touch 91.0% and 89.4% of the band tracks over the south
slices (8.4% and 6.1% of their length) and 2.3% and 0.7% over the north
ones, against 90.4%, 86.7%, 2.0% and 0.3% in release 1.1. The BIST runs at the core
clock, 1.0 GHz in the grade. The IDCODE is 0x2F1E0001 in both parts, so a
tester tells them apart only by the part's marking.

The grade's views are written by ``make grade-handoff`` from the grade's own
layouts for all four modes at the three corners, with the grade's period and
budgets in every constraint. Since release 1.3 these are the tapeout base's
layouts, with spare cells and revision cells (runs slice-1ghz-4 and
top-1ghz-8, section 12). The engine's views come from top-1ghz-8 itself,
since the grade has no ECO. ``make grade-handoff-check`` compares each view
with flat timing of the grade's layout under the grade's constraints of its
mode, as section 7.3 describes. The most optimistic check of each level and
mode over the three corners is listed below, in ps.

=======  ======  =======  =========  ======
Level    func    shift    capture    bist
=======  ======  =======  =========  ======
engine   +1.5    +1.5     +1.8       +1.5
slice    +0.8    +2.9     +0.2       +0.8
=======  ======  =======  =========  ======

Every grade view passes the 5 ps limit. The spare cells' outputs are
unconnected, so they add dangling outputs without wires to the parasitics
and change no port's timing. Release 1.2's grade views (runs slice-1ghz-2
and top-1ghz-3) were within +2.9 ps as well.

12 Spare Cells
==============

The 1.0 GHz grade carries groups of spare cells for fixes in metal only
(Cazorla-PFE Specification, section 8.4). ``make grade-spare-list`` lists
each level's spares from its routed layout in
``build/1ghz/handoff/pfe_slice.spares.csv`` and ``pfe_top.spares.csv``, and
``make grade-spare-list-check`` reads each list back against the layout.
Every spare has one row, with the columns below.

====================  ================================================================
Column                Value
====================  ================================================================
``instance``          ``spare_<group>_<type>_<k>`` in a group, or
                      ``spare_revision_<unit>_<bit>`` beside a revision tie
``type``              ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
                      ``aoi22``, ``oai22``, ``mux``, ``flop``, ``flop_sr``, ``flop_n``, ``flop_l``,
                      ``tiehi``, ``tielo`` or ``revision``
``master``            Kit cell
``group``             ``g00`` to ``g15`` in the slice, ``s00`` to ``s17``, ``c00`` to
                      ``c11``, ``t0`` to ``t5``, ``ring`` and ``tap`` in the top, or
                      ``revision``
``x_um``, ``y_um``    Placement origin in the level's coordinates, in um
``orientation``       DEF orientation
``clock``             Clock port that the flop's tree starts from, empty for logic
                      and ties, and for a flop whose clock pin is unconnected
``hold_low``          Net that holds the data, scan and logic inputs low
``hold_high``         Net that holds ``SETN`` and ``RESETN`` high (``flop_sr``)
====================  ================================================================

Each group's hold nets ``spare_<group>_low`` and ``spare_<group>_high`` are
driven by its input ties ``spare_<group>_hold_low`` (``TIELOx1``) and
``spare_<group>_hold_high`` (``TIEHIx1``), which are not listed. Every spare
output is unconnected. A fix moves the inputs that it uses from the hold net
to its own nets and connects the output. The slice's list holds the cells of
one slice in the slice's own coordinates, and the four copies carry the same
cells.

12.1 Groups as Built
--------------------

The groups of the base's layouts (runs slice-1ghz-4 and top-1ghz-8) are
listed below by region. The centre is the mean of the group's cell centres,
in the level's coordinates. Every full group holds 17 spares and clocks its
flops from ``clk``.

======  ==================  =========================================  ======================
Level   Region              Groups and centres (x, y in um)            Flops' clock
======  ==================  =========================================  ======================
Slice   Core, south row     g00 (11.9, 14.7), g01 (35.5, 14.6),        ``clk``
                            g02 (67.1, 14.6), g03 (74.7, 14.6),
                            g04 (106.0, 14.7), g05 (129.8, 14.6)
Slice   Core, north row     g10 (11.7, 41.6), g11 (35.8, 41.4),        ``clk``
                            g12 (59.0, 41.7), g13 (82.5, 41.6),
                            g14 (106.2, 41.6), g15 (130.0, 41.6)
Top     Spine, south row    s00 to s07 at y 76.6 to 76.8, x 17.8,      ``clk``
                            55.0, 92.1, 129.2, 166.3, 203.5, 240.8,
                            282.9
Top     Spine, north row    s10 to s17 at y 104.5 to 104.7, x 17.9,    ``clk``
                            54.8, 92.1, 129.2, 166.3, 203.7, 240.6,
                            283.1
Top     South channel       c00 (147.9, 20.6), c01 (147.8, 48.2)       ``clk``
Top     North channel       c10 (147.9, 132.8), c11 (147.9, 160.9)     ``clk``
Top     South strip         t0 to t5 at y 3.1 to 3.3, x 23.5, 73.4,    ``clk``
                            123.1, 172.5, 222.2, 271.8
Top     Ring node           ring (124.3, 89.0): two ``SDFHx1``, one    ``ring_clk``
                            ``DFFASRHQNx1``
Top     TAP                 tap (132.2, 100.6): two ``DFFASRHQNx1``,   ``tck``
                            one ``DFFHQNx1``, one ``DFFLQNx1``
======  ==================  =========================================  ======================

The slice's groups g02 and g03, and g12 and g13, sit beside each other in
the channel between the register files, where their grid points fell on the
macros. No register of the slice is more than 17.7 um from a full group, and
none of the top more than 23.5 um (``make spares-1ghz``).

12.2 Revision Cells
-------------------

The ``ID`` register's revision byte and the IDCODE version field are driven
by the tie cells below (Cazorla-PFE Source Patches, section 6). Each has a
partner of the other value beside it, within 1.1 um. A bit is changed by
moving the net's connection from the tie's output to its partner's output,
which one M1 or M2 wire can make, and the partner then drives the net alone.
Revision 3 routed its two changed nets again with the rest of its fix, on
M2 and M3 (section 13).

==========================================  =========  ================  ==========================  ================
Tie cell                                    Drives     Place (um)        Partner                     Place (um)
==========================================  =========  ================  ==========================  ================
``u_ring.u_revision.g_bit[0].g_tie.u_tie``  ID bit 0   147.906, 87.480   ``spare_revision_ring_0``   148.014, 87.210
``u_ring.u_revision.g_bit[1].g_tie.u_tie``  ID bit 1   144.126, 88.560   ``spare_revision_ring_1``   144.288, 88.560
``u_ring.u_revision.g_bit[2].g_tie.u_tie``  ID bit 2   147.312, 87.210   ``spare_revision_ring_2``   147.852, 87.210
``u_ring.u_revision.g_bit[3].g_tie.u_tie``  ID bit 3   146.934, 87.480   ``spare_revision_ring_3``   147.096, 87.210
``u_ring.u_revision.g_bit[4].g_tie.u_tie``  ID bit 4   145.098, 87.750   ``spare_revision_ring_4``   145.530, 87.750
``u_ring.u_revision.g_bit[5].g_tie.u_tie``  ID bit 5   144.720, 88.020   ``spare_revision_ring_5``   144.666, 87.750
``u_ring.u_revision.g_bit[6].g_tie.u_tie``  ID bit 6   142.236, 88.560   ``spare_revision_ring_6``   142.290, 88.830
``u_ring.u_revision.g_bit[7].g_tie.u_tie``  ID bit 7   135.000, 88.560   ``spare_revision_ring_7``   135.378, 88.830
``u_tap.u_revision.g_bit[0].g_tie.u_tie``   IDCODE 28  130.734, 101.520  ``spare_revision_tap_0``    131.706, 101.250
``u_tap.u_revision.g_bit[1].g_tie.u_tie``   IDCODE 29  131.976, 100.440  ``spare_revision_tap_1``    132.138, 100.440
``u_tap.u_revision.g_bit[2].g_tie.u_tie``   IDCODE 30  130.842, 100.980  ``spare_revision_tap_2``    131.598, 100.980
``u_tap.u_revision.g_bit[3].g_tie.u_tie``   IDCODE 31  130.194, 100.710  ``spare_revision_tap_3``    129.978, 100.980
==========================================  =========  ================  ==========================  ================

The revision ties are ``TIEHIx1_ASAP7_75t_R`` for a 1 (ID bit 1, IDCODE bit
29) and ``TIELOx1_ASAP7_75t_R`` for a 0, and the partners are the LVT ties of
the other value. Places are cell origins in the top's coordinates.

12.3 Clock Arrival of the Spare Flops
-------------------------------------

A spare flop has no timing path until a fix connects it, so the hold margin
that a fix meets depends on the flop's clock arrival against the registers
it will talk to. ``make spares-clock-1ghz`` measures this on the base's
layouts (runs slice-1ghz-4 and top-1ghz-8) in the functional mode at SS and
FF, with propagated clocks, the grade's 1000 ps period and the parasitics
that the sign-off extracted from each layout
(``build/signoff/pfe_slice_1ghz/parasitics`` and
``build/signoff/pfe_top_1ghz/parasitics``, whose SS and FF files are one
extraction). A flop's arrival is the
latency of the clock edge that it captures on, midway between early and
late. It is compared with the mean arrival of the registers whose cell
centres lie within 25 um of its own and which capture on the same clock
and edge. The top is timed with the slices as timing views, so the slices'
registers are not among the top's neighbours. One table per level and
corner is written to ``build/spares_clock`` (``pfe_slice_SS.tsv``,
``pfe_slice_FF.tsv``, ``pfe_top_SS.tsv`` and ``pfe_top_FF.tsv``).

Each group is listed below with the count of registers that its flops are
compared with and, at each corner, the largest difference of one of its
flops from that mean, in ps. A negative figure is a spare flop that is
clocked earlier than its neighbours. The last two columns compare each flop
with the mean over all of the level's registers on the same clock edge
(``clk`` at 153.4 ps at SS and 92.2 ps at FF in the slice, 279.2 ps and
165.0 ps in the top). They are the only figures for the 13 groups of the
top that have no register of their clock within 25 um.

======  ======  ============  ============  =======  =======  ========  ========
Level   Group   Clock         Registers     SS       FF       SS,       FF,
.       .       .             within 25 um  .        .        level     level
======  ======  ============  ============  =======  =======  ========  ========
Slice   g00     ``clk``       614 to 650    +1.3     +1.2     +1.0      +2.0
Slice   g01     ``clk``       596 to 614    -0.8     -0.7     -1.1      +0.6
Slice   g02     ``clk``       400 to 409    -1.8     -1.4     -2.9      -1.4
Slice   g03     ``clk``       410 to 438    -0.6     +0.6     -1.6      +0.5
Slice   g04     ``clk``       811 to 879    -0.3     -1.0     -0.2      -1.5
Slice   g05     ``clk``       717 to 754    +2.1     +0.5     +1.0      -0.3
Slice   g10     ``clk``       679 to 734    -0.3     -0.1     -1.0      -0.1
Slice   g11     ``clk``       1076 to 1083  +0.7     +0.1     +0.5      +0.3
Slice   g12     ``clk``       995 to 1018   +1.8     +1.4     +2.3      +2.2
Slice   g13     ``clk``       1183 to 1202  -1.8     +1.6     +1.7      +1.6
Slice   g14     ``clk``       1433 to 1440  -2.7     -0.9     -1.9      -1.5
Slice   g15     ``clk``       802 to 908    +0.4     +0.9     +0.1      +0.3
Top     c00     ``clk``       17 to 23      +0.1     -0.1     -7.0      -2.5
Top     c01     ``clk``       314 to 326    +4.0     +3.7     +2.8      +2.8
Top     c10     ``clk``       none          none     none     -5.8      -4.4
Top     c11     ``clk``       none          none     none     -4.8      -3.4
Top     ring    ``ring_clk``  326           -2.0     -1.1     -2.0      -1.1
Top     s00     ``clk``       none          none     none     +1.5      -0.6
Top     s01     ``clk``       none          none     none     +0.4      -1.6
Top     s02     ``clk``       63 to 74      +6.5     -4.1     -8.8      -6.7
Top     s03     ``clk``       677 to 708    -1.2     -1.9     -5.9      -5.3
Top     s04     ``clk``       855 to 867    -2.9     -2.5     -3.3      -3.4
Top     s05     ``clk``       519 to 551    -1.6     -2.1     +3.6      +1.9
Top     s06     ``clk``       215           +2.2     +1.5     +11.2     +8.3
Top     s07     ``clk``       none          none     none     +4.2      +5.0
Top     s10     ``clk``       none          none     none     +1.7      -0.3
Top     s11     ``clk``       none          none     none     +0.4      -1.6
Top     s12     ``clk``       79 to 102     +5.4     +1.4     +0.6      -1.0
Top     s13     ``clk``       359 to 375    +2.2     -0.2     -4.8      -3.8
Top     s14     ``clk``       200 to 206    +5.4     +4.4     +6.3      +4.7
Top     s15     ``clk``       255 to 270    -10.6    -6.1     -7.0      -3.9
Top     s16     ``clk``       115 to 123    +3.9     +4.2     +11.2     +10.2
Top     s17     ``clk``       none          none     none     +1.4      +0.9
Top     t0      ``clk``       none          none     none     +1.3      +3.2
Top     t1      ``clk``       none          none     none     -0.5      +1.6
Top     t2      ``clk``       none          none     none     -4.9      -0.6
Top     t3      ``clk``       72            -0.3     -0.4     +8.4      +8.2
Top     t4      ``clk``       none          none     none     +8.4      +8.6
Top     t5      ``clk``       none          none     none     +7.0      +4.0
Top     tap     ``tck``       1 to 71       -4.3     -1.4     -4.3      -1.4
======  ======  ============  ============  =======  =======  ========  ========

In the slice every spare flop is within 2.7 ps of its neighbours' mean at
SS and within 1.6 ps at FF. The top's worst case is group ``s15``, whose
flops are clocked 10.6 ps at SS and 6.1 ps at FF before the mean of the 255
to 270 spine registers around them. Single neighbours differ more than the
means. At FF, the latest register near ``s15`` is clocked 13.5 ps after its
flops, and the earliest register near ``s06`` 13.4 ps before them. In the
slice the earliest neighbours of ``g12`` and ``g13`` are the chains' end
lockup latches, which are clocked one tree stage early on purpose, 20.1 ps
before the flops at FF. The TAP's ``DFFLQNx1`` captures on the falling edge
of ``tck``, as the ``tdo`` register does through an inverter, and that
register is the only one within 25 um that it is compared with.

A metal fix is signed off on its own layout (Cazorla-PFE Specification,
section 8.4), which times it with the spare flop's own arrival. The figures
give the margin that a fix starts from. At FF, where hold is checked, no spare flop is more than
6.1 ps from its neighbours' mean or 10.2 ps from its level's mean.

13 Revision 3 (Release 1.4)
===========================

Release 1.4 was not issued, and its metal fix is built at commit 37eba41
only. Release 1.5 (section 14) carries revision 3 in a layout of its own.

Revision 3 of the 1.0 GHz engine changes three things that software and
test can see, and nothing else (Cazorla-PFE Interface, section 10): ``ID``
reads 0x50464503, the default IDCODE reads 0x3F1E0001, and ``BIST_STATUS``
is 21 bits long, its bit 20 set when any macro failed. It is made by metal
alone on the routed base top (run top-1ghz-8), and the slice is the base's
(run slice-1ghz-4). Outline, ports, pin places, chains, clock tree, power
grid and every cell, fill included, are the base's, so revision 3 drops
into the place of the 1.0 GHz engine with no change to the chip's floorplan.
Only the masks listed in section 13.3 are made again.

13.1 Change
-----------

The fix moves 72 pins between nets (Cazorla-PFE Source Patches, section 8).
Six pins of the data shift register's own logic move so that bit 20 shifts
into bit 19 and ``tdi`` into bit 20 under ``BIST_STATUS``. An OR of the 18
fail copies, built from 21 spare cells of groups s14 and c10, gives bit
20's capture term. The two revision bits move to their partner ties. The
spare cells used are listed below by group.

=====================  =====  =========================================================
Cells                  Group  Use
=====================  =====  =========================================================
``nand2`` 2, ``nor2``  s14    OR of fail bits 4 to 7 and 12 to 17, in ``rev3_or_east``
2, ``oai21``,
``oai22``, ``mux``,
``aoi21``, ``inv``,
``aoi22``
``nand2`` 2, ``nor2``  c10    OR of fail bits 0 to 3 and 8 to 11, the OR of all 18 in
2, ``oai21``,                 ``rev3_any_fail``, and the capture term of bit 20 in
``oai22``, ``aoi21``,         ``rev3_capture_20``
``inv`` 2, ``aoi22``,
``mux``
``revision``           ring   ``spare_revision_ring_0`` drives ``u_ring.revision[0]``
``revision``           tap    ``spare_revision_tap_0`` drives ``u_tap.version[0]``
=====================  =====  =========================================================

The former ties of the two bits, ``u_ring.u_revision.g_bit[0].g_tie.u_tie``
and ``u_tap.u_revision.g_bit[0].g_tie.u_tie``, stay placed and drive nothing.
They are now the partners of their bits, so a later revision can set either
bit back to 0 by one more metal change.

13.2 Spare Cells after the Fix
------------------------------

Groups s14 and c10 keep the cells below, and every other group is as built
(section 12.1). The spare check reads revision 3's layout with the list of
used spares (``make spares-rev3``).

======  =======  =================================================
Group   Left     Cells
======  =======  =================================================
s14     7 of 17  ``inv``, ``buf``, ``flop`` 2, ``flop_sr``, ``tiehi``, ``tielo``
c10     6 of 17  ``buf``, ``flop`` 2, ``flop_sr``, ``tiehi``, ``tielo``
======  =======  =================================================

Every register of the top is still within 25 um of a complete group. The
farthest is ``u_tracker.done[11][0]`` at (182.98, 93.56) um, 23.57 um from
group s04, against 23.47 um before the fix. Ten of the twelve revision
partners are unused. ``make rev3-spare-list`` writes the spare lists after
the fix in ``build/1ghz_eco/handoff``: ``pfe_top.spares.csv`` holds the 438
spares that remain at the top, with the 23 used ones left out, and
``pfe_slice.spares.csv`` the slice's 204, equal to the base's list. ``make
rev3-spare-list-check`` reads both back against the layouts.

13.3 Masks Made Again
---------------------

``make rev3-masks`` compares the base's and revision 3's GDS layer by layer
over the whole flattened engine and writes
``build/1ghz_eco/handoff/pfe_top.masks.tsv``. It then reads the list back
against the plan, which routes on M2 to M5, and fails unless exactly M2 to
M5 and V1 to V4 are made again. Those eight layers differ, and every other
layer, the base layers and all from M6 up among them, is equal to the
base's.

======  =========  ============================
Layer   GDS layer  Area that differs (um2)
======  =========  ============================
M2      20/0       1.370
V1      21/0       0.050
V2      25/0       0.060
M3      30/0       3.808
V3      35/0       0.044
M4      40/0       10.547
V4      45/0       0.031
M5      50/0       6.495
======  =========  ============================

13.4 Views
----------

``make rev3-handoff`` writes revision 3's views in ``build/1ghz_eco/handoff``
in the grade's way (section 11): the engine's GDS, LEF abstract, netlists,
parasitics, timing views of every mode and corner, constraints and chains
from revision 3's layout. The slice's views are written again from the
base's slice and must equal the grade's file for file (``make
rev3-slice-views``), which they do. ``make rev3-handoff-check`` reads every
view back and compares the timing views with flat timing in every mode: all
316 lines pass, and no timing view is more than 2.9 ps optimistic, as for the
grade's views. The engine's chain definitions equal the grade's, since the
fix moves no register.

14 Release 1.5
==============

Release 1.5 is revision 3 laid out from its own sources, one layout of each
level, signed off at 900 MHz and at 1.0 GHz. Its floorplan, chains and
spare plan are the 1.0 GHz grade's (section 11 and section 12), and the
sign-off of each level holds its ports, pin places, pin order and outline
to release 1.1's, so it takes the place of either part. Two changes can be seen
at the ports:

* Acknowledged lines retire in turn, so a complete group's record no longer
  waits behind lines acknowledged after it. With the record port ready, the
  oldest pending group's record comes at most 339 cycles after the latest of
  its last acknowledgment, its fence and the transfer of the previous
  group's record, whatever else is acknowledged (Cazorla-PFE Interface,
  section 5). The order in which a slice retires lines, and so the order of
  its drain events, differs from earlier releases under the same traffic.
  The records themselves leave in fence order as before.
* ``BIST_STATUS`` shows a run's result three ``tck`` edges after done is
  seen, keeps running set until then, and gives the held result or 0 when a
  core reset comes just before a capture (Interface, section 8). A tester
  that polls the status needs no change.

``make grade-handoff`` writes release 1.5's views (section 7) from its
layouts, and ``make grade-handoff-check`` reads each back: all 316 lines
pass, and no timing view is more than 2.7 ps optimistic against flat timing.
The top's registers are clocked within 7 ps of the slices' mean at SS, and
flat timing of the engine meets hold by 7.4 ps at FF in every mode.

