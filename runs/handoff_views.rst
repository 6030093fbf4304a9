==================================
Hand-off Views and Their Read-back
==================================

1 Runs
======

``make handoff handoff-check`` wrote the hand-off views of ``slice-route-12``
and ``top-route-17`` to ``build/handoff/`` and read each of them back, in
6 min 17 s on four threads, with no layout rebuilt. From an empty build
folder, ``make handoff`` rebuilt both levels and their views in 7 min 49 s,
with final DEFs equal byte for byte to those of the two runs, and
``make handoff-check`` passed on that build as well.

2 Constraints Written by the Layout Tool
========================================

The hand-off SDC was first written by the layout tool's ``write_sdc``, with
the three corners loaded. Read back in sta, the engine's shift SDC lost the
ring ports::

    sdc_pfe_top_shift_endpoints: FAIL 36 checked endpoints lost, 0 gained against the project's 10920
      lost: hold ring_clk u_ring.stage_in[0]$_DFF_P_/D
    sdc_pfe_top_shift_inputs: FAIL 36 input arrivals lost, 0 gained against the project's 1272 on 318 ports

The port budgets of ``ring_in`` and ``ring_out`` had taken
``u_ring.core_copy[94]$_SDFF_PP0_/CLK`` as their reference pin. That register
is clocked through ``u_ring.u_copy_gate.u_icg``, whose test enable is held at
1 in shift. The layout tool's timer passes the clock through such a gate,
and OpenSTA passes none, so OpenSTA found no arrival at the reference pin
and dropped the nine input and nine output delays. With several corners
loaded, that ``write_sdc`` also named the slow library in every
``set_driving_cell`` (``-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``),
which a session of another corner cannot find.

The SDC is now written by OpenSTA's ``write_sdc`` from the final netlist and
the slow corner's parasitics, where the reference pin is always a register
that OpenSTA clocks. The table gives the engine's shift mode before and
after.

====================  ==============  ==============
Engine, shift         Layout tool     OpenSTA
====================  ==============  ==============
Checked endpoints     10,884          10,920
Input arrivals        1,236           1,272
Project's             10,920, 1,272   10,920, 1,272
====================  ==============  ==============

The other seven levels and modes gave the same endpoints with both writers.

3 Read-back
===========

Every written SDC read without a warning and constrains the same endpoints
as the project's SDC of its mode, read in a session of its own. The counts
are listed below.

=========  =======  ==================  ===============================
Level      Mode     Checked endpoints   Input arrivals (ports)
=========  =======  ==================  ===============================
pfe_slice  func     18,063              448 (112)
pfe_slice  shift    12,128              452 (113)
pfe_slice  capture  20,168              448 (112)
pfe_slice  bist     18,063              448 (112)
pfe_top    func     13,010              1,236 (317)
pfe_top    shift    10,920              1,272 (318)
pfe_top    capture  12,864              1,236 (317)
pfe_top    bist     13,010              1,236 (317)
=========  =======  ==================  ===============================

The other views read back as follows. Both GDS files hold their top cell
drawn, and the engine places the slice four times, as its netlist does. Both
abstracts read without a warning and carry every port of their netlists
with supplies (202 in the slice, 1,051 in the engine). The slice leaves 34%
of M6 free, and the engine blocks M1 to M9 whole. The netlists with supplies
link against the LEF with no supply pin open. Each corner's Liberty reads
without a warning, its cell has the netlist's ports, and the netlists link
with every instance timed. Each SPEF annotates every loaded net. The
drivers left without parasitics are outputs with no load (55 in the slice,
mostly full-adder carry outputs, and 7 in the engine). The chain files give
3 chains of 1,434 flops in the slice and 16 chains of 627 to 1,434 flops in
the engine, with every scan flop of the netlists on a chain and the order,
lockups and inversions of the layout's own chain files.

4 Open Items
============

The engine's timing views leave out the exceptions with ``-through`` or
``-to``, as the layout tool warns when it writes them, so they may be
tighter than the engine on those paths. They were not compared with flat
timing.

The engine's M7 VDD strap ends 27 nm past the north edge of the die, at
174.987 um. The GDS and the abstract's obstructions show it, while the
abstract's size is the die.

The kit has one set of extraction rules, so the SS, TT and FF parasitics are
the same. The written SDC was read back at the slow corner only.
