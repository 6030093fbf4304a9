=====================================
1.0 GHz Grade Checks on Release 1.1
=====================================

1 Runs
======

The 1.0 GHz grade has no layout yet, so its own checks were run on release
1.1's final files: the slice of slice-route-14 and the top of top-eco-1,
with the ECO's patched copy (``build/eco/src``) standing for the grade's
sources. The two copies are equal while ``eco/`` holds no grade patch. Every
flat session had the grade's SDC variables (``GRADE_VARS``), so the flat
figures are release 1.1's layout timed at 1,000 ps, and its setup at SS is
expected to fail. The calls are given below. The first writes the ECO's copy
again, with the testbenches that take a core period.

.. code-block:: text

   make eco-source
   G="GRADE_SLICE_SIGNOFF=$PWD/build/signoff/pfe_slice GRADE_TOP_SIGNOFF=$PWD/build/signoff/pfe_top_eco \
      GRADE_SLICE_WORK=$PWD/build/pfe_slice GRADE_TOP_WORK=$PWD/build/eco/pfe_top"
   make checks-1ghz check-faults-1ghz $G GRADE_CHECK_SOURCE=$PWD/build/eco/src \
     GRADE_CHECKS=$PWD/build/checks_1ghz_dev
   make -j 4 targets-1ghz $G GRADE_TARGETS=$PWD/build/targets-1ghz-dev
   make targets-faults-1ghz $G GRADE_TARGETS=$PWD/build/targets-1ghz-dev

The wall times of the four targets are listed below.

=======================  ===========  ================================
Target                   Wall time    Sessions
=======================  ===========  ================================
``checks-1ghz``          21 s         one simulation at a time
``check-faults-1ghz``    2 s          one simulation at a time
``targets-1ghz``         7 min 25 s   up to four sta sessions
``targets-faults-1ghz``  7 min 47 s   one sta session at a time
=======================  ===========  ================================

2 Simulation Checks
===================

The reset, BIST and IDCODE runs took the grade's period as
``+clk_period_ps=1000``, and each of the nine printed ``clk period 1000 ps``
as measured between two clock edges at the design. Scan shift keeps its
10 ns clock. The results are listed below.

==============================  =====================================================
Check                           Result at 1,000 ps
==============================  =====================================================
Four-state reset, netlists      Control outputs known in 10,114 samples (10,088 at
                                1,111 ps)
BIST over the TAP, netlists     IDCODE 0x2F1E0001 read, March C- clean on all 18
                                macros after 8 polls, each of six faulted macros
                                fails alone
Scan shift, netlists            16 chains of the engine (3,738 output bits,
                                15,790,798 flop bits) and 3 of the slice
IDCODE fields, patched RTL      Part c3a5 and manufacturer 5b6 in their fields
==============================  =====================================================

3 Targets
=========

The targets other than flat timing are listed below. The SLVT, cell,
floorplan and chain limits of the grade are the releases'.

===================  ===========================  ==========================================  ======
Target               Limit                        Figure                                      Result
===================  ===========================  ==========================================  ======
SLVT share           28% per level and engine     slice 1.5%, top 3.6%, engine 1.8%           met
Slice cells          22,000, within 5%            22,762 (+3.5%)                              met
Engine cells         106,000, within 5%           108,002 (+1.9%)                             met
Slice utilization    51 to 53% routed             51.9%                                       met
Channels             at most 12 um                10.31 um south and north                    met
Chains               16, within 2%, lockups       slice 3 x 1,434 (0.00%), top 627 to 628     met
                                                  (0.16%), no crossing without a lockup
Engine IR drop       3% at 1.25 times the power   VDD 2.67%, VSS 2.79% (estimates)            met
===================  ===========================  ==========================================  ======

Both reports give the clock of their workload run as 1,111 ps, so the IR sum
scaled each drop by 1.111 (slice 0.249% and top 1.671% on VDD, 0.214% and
1.798% on VSS). The grade's own reports will give 1,000 ps and be read as
they are. The scale matches the grade's macro powers, which are the
releases' times 10/9, rounded up. It also scales leakage, which does not
grow with the clock. The figures are estimates, because the macros' power
and timing rest on typical-only models.

4 Flat Timing
=============

The worst slacks of each mode and corner, in ps, are listed below, with the
largest distance of a slice's mean clock arrival from the top's. The skew
limit is 50.0 ps (5% of 1,000 ps) in the functional modes and 5,000 ps in
shift. Every session read 1,000 ps back from the constraints.

=======  ======  =========  ==========  =====  ========================
Mode     Corner  Setup      Setup 1.1   Hold   Slice skew
=======  ======  =========  ==========  =====  ========================
func     SS      -51.5      +59.5       +23.9  14.1
func     FF      +182.5     +233.5      +9.2   14.0
capture  SS      -51.5      +59.5       +23.9  14.1
capture  FF      +182.5     +233.5      +9.2   14.0
bist     SS      -51.5      +59.5       +23.9  14.1
bist     FF      +182.5     +233.5      +9.2   14.0
shift    SS      +812.6     +923.6      +23.9  14.0
shift    FF      +914.5     +1,025.5    +7.4   13.9
=======  ======  =========  ==========  =====  ========================

The setup failures at SS are the 111 ps of the shorter period: +59.5 ps at
1,111 ps is -51.5 ps at 1,000 ps. The worst functional paths are listed
below, each slice's path once for all four copies.

.. code-block:: text

   -51.5  u_counters.stray_ack_count[0] -> u_counters.stray_ack_count[31]
   -50.9  u_sliceN/u_expander.current_group[6] -> u_sliceN/u_expander.line_channel[1]
   -48.5  u_sliceN/u_ack_merger.u_picker.group_found_q[5] -> u_sliceN/u_ack_merger.u_picker.group_index_q[3][0]
   -40.2  u_sliceN/u_retire.r2_word[3] -> u_sliceN/u_acked_ram.u_macro

Shift also lost 111 ps, on the crossing from ``u_bist.fail`` to
``u_tap.fail_copy``, whose bound is one core period. Hold and the skew
between the levels do not change with the period.

5 Bad Inputs
============

Every bad input of ``check-faults-1ghz`` and ``targets-faults-1ghz`` failed
as it must, as listed below.

==============================  ====================================================
Target                          Failure
==============================  ====================================================
``xcheck-fault``                ``rec_valid is x at 373300`` (373932 at 1,111 ps)
``bist-fault``                  ``macro 16 reports pass, expected fail``
``idcode-fault``                ``part field reads 0000b6d8``
``scan-shift-fault``            ``10 wrong bits in 3 chains``
``idcode-version-fault``        ``version field reads 00000001, expected 00000002``
``bist-period-fault``           ``bist: clk not at 1000 ps``, with ``clk period
                                1112 ps`` and the run's own PASS line
``target-ir-period-fault``      ``ir_drop_engine_VDD: FAIL 3.19%``, the same reports
                                at 2.88% without the grade's period
``flat-timing-fault``           ``clock_skew_u_slice3_func_FF: FAIL 398.7ps <=50.0ps``
``flat-period-fault``           ``flat_period_func_FF: FAIL 1111ps =1000ps``
==============================  ====================================================

The session of ``flat-period-fault`` passed every other line, with setup at
+233.5 ps, so without the period line a grade's flat run that lacks the
grade's variables would pass at 1,111 ps.

6 Release Runs
==============

The release targets were run again with the changed files: ``checks-netlist
idcode-rtl check-faults`` on release 1.0's final netlists, ``checks-eco
check-faults-eco`` on release 1.1's, ``targets`` and ``targets-faults`` on
release 1.0's engine, and the targets of ``targets-eco`` other than flat
timing. Their 31 simulation logs equal the earlier ones, once the paths and
the moved testbench line numbers are taken out, and the 20 logs of passing
netlist runs are equal byte for byte. The lines of the eight flat sessions
and of the flat fault equal the earlier ones, and every other figure equals
the one recorded for the release. With no grade period the flat sessions
read no period line, and the IR sum reads no power check.

7 Not Checked
=============

The grade's own layouts, reports and chains do not exist yet, so no figure
here is the grade's. The grade's flow settings (``GRADE_FLOW_SLICE``) are not
seen by the utilization check, which reads the slice's core from
``flow/pfe_slice/config.mk``. That is right only while the grade keeps the
released outline, which its limits require. The flat sessions of
``targets-eco`` were not run again. Their commands differ from the earlier
ones only by the empty period setting, as those of ``targets`` do.
