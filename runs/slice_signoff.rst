======================
Slice Sign-off Reading
======================

1 Runs
======

The whole sign-off command was run on the slice three times, on
``slice-route-8``, ``slice-route-11`` and ``slice-route-12``::

    signoff run signoff/pfe_slice.toml -j 4 --out build/signoff/pfe_slice

Each run took about 19 minutes. The checks that failed, and what was done,
are listed below.

2 First Reading
===============

The run on ``slice-route-8`` passed 22 checks and ended::

    SIGNOFF FAIL pfe_slice (not signed off): 22 passed; failed: mutants, gatesim,
    structure, crossings, ir, record

The failing items are listed below with their cause.

=====================  ===========================================  =============================================
Item                   Report                                       Cause and action
=====================  ===========================================  =============================================
structure latch        3 latches not listed: scan_lockup_0_end,     The chains' lockup latches; listed under
                       scan_lockup_1_end, scan_lockup_2_end         ``[[allow]]`` in the configuration
crossings capture      2105 crossings with no entry: rst_n to       Capture bypasses the reset synchronizer; an
                       words_in_use[7]                              entry of scheme ``other`` for capture
crossings reset/rst_n  rst_n reaches u_bist.u_gate.u_icg.ENA and    Open, see section 4
                       ack_valid_q[0] in func and bist
ir drop/VDD, VSS       0.591% and 0.564% (at most 0.5) at the       Register files' own M5 grid and clock buffers
                       register files                               under the straps (``slice_ir_drop.rst``)
mutants, gatesim       test=errors: unknown line in                 Test cases being rewritten at the time; both
                       tests/cases/errors.txt                       pass in the second reading
record                 runs/signoff.csv has no row for pfe_slice    Written by a run with ``--record``
=====================  ===========================================  =============================================

For the capture crossings, timing ``rst_n`` as an input registered against
``clk`` in shift and capture was tried first, in the constraints. Its 400 ps
budget left the reset tree too little of the cycle, and the change was taken
back::

    fail setup/capture/SS: -0.15062 ns, rst_n to u_tag_allocator.u_picker.group_index_q[5][0]/D; 202 of 8946 endpoints miss
    fail output_setup/capture/SS: -0.29469 ns, rst_n to wb_valid
    fail removal/capture/SS: -0.044943 ns, rst_n to u_reset_sync.stage1/RESETN

3 Second Reading
================

The run on ``slice-route-11`` passed 26 checks and ended::

    SIGNOFF FAIL pfe_slice (not signed off): 26 passed; failed: crossings, record

The table gives its figures.

=========================  ================
Figure                     slice-route-11
=========================  ================
Setup WNS (all modes)      +51.5 ps
Hold WNS (all modes)       +10.6 ps
Clock latency (SS)         151.7 ps
Clock skew                 14.1 ps
Port register skew         8.1 ps
Clock slew, TT             42.0 ps
IR drop VDD, VSS           0.298%, 0.252%
Power                      32.2 mW
Throughput                 230.42 GB/s
Record latency             10 cycles
Placed cells without taps  22,752
SLVT share                 0.4%
Cell area                  3,352.9 um2
Wire length                104,670 um
=========================  ================

4 Third Reading
===============

The reset synchronizer's bypass, ``rst_out_n = test_mode ? rst_in_n :
stage2``, had been mapped together with the synchronizer's output into one
``OA222`` whose third term, ``!rst_n | stage2``, repeats the other two. With
``test_mode`` held at 0 the output no longer depends on ``rst_n``, but the
third term kept the arc from ``rst_n`` live, so the check followed the raw
reset to every register behind the synchronizer::

    fail unlisted/func: 2103 crossings with no [[crossing]] entry: rst_n (asynchronous)
         to words_in_use[7] (clk)

The RTL now keeps the two terms of the bypass apart. ``slice-route-12`` is
the slice built again from synthesis with it, through the same flow. Its run
ended::

    SIGNOFF FAIL pfe_slice (not signed off): 27 passed; failed: record

The table compares the last two readings.

=========================  ==============  ==============
Figure                     slice-route-11  slice-route-12
=========================  ==============  ==============
Setup WNS (all modes)      +51.5 ps        +33.2 ps
Hold WNS (all modes)       +10.6 ps        +9.0 ps
Clock latency (SS)         151.7 ps        150.5 ps
Clock skew                 14.1 ps         13.5 ps
Port register skew         8.1 ps          7.9 ps
Clock slew, TT             42.0 ps         39.9 ps
IR drop VDD, VSS           0.298%, 0.252%  0.234%, 0.220%
Power                      32.2 mW         32.2 mW
Placed cells without taps  22,752          22,804
Wire length                104,670 um      100,772 um
Crossings                  2 items fail    pass
=========================  ==============  ==============

The worst setup path of ``slice-route-12`` is the expander's 44-bit group
count, which synthesis built as a chain of 32 AND gates from
``u_expander.current_group[2]`` to ``current_group[42]``.

5 Open Items
============

``record`` needs a run with ``--record`` once nothing else fails.

6 Not Checked Here
==================

The register files' timing, power and layout are those of the kit's abstract
and typical-only views, so figures that rest on them are estimates. The
slice's timing was not read flat inside the engine.

The scan shift check (``make scan-shift-slice``) ran on the netlist of
``slice-route-12`` that the sign-off tool extracted, with
``build/pfe_slice/scan_chains.json``, and passed::

    scan: PASS: 3 chains of up to 1434 flops, 96 output bits and 3224349 flop bits checked
