diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 16:24:40.458177942 +0000
+++ b/model/make_cases.py	2026-12-22 16:24:40.479797662 +0000
@@ -444,6 +444,7 @@
     case.param("ack_delay_min", 300)
     case.param("ack_delay_max", 300)
     case.param("bist_after_commands", 6)
+    case.param("bist_status", model.bist_status(0))
     case.param("timeout_us", 60)
     case.segment()
     base = 0x0000_7000_0000
@@ -469,6 +470,7 @@
     case.fault = suffix
     case.param("quiet_cycles", 64)
     case.param("fail_mask", model.fault_mask(suffix))
+    case.param("bist_status", model.bist_status(model.fault_mask(suffix)))
     case.param("timeout_us", 60)
     case.segment(cut=True)
     case.segment()
diff -ruN a/model/pfe_model.py b/model/pfe_model.py
--- a/model/pfe_model.py	2026-12-22 16:24:40.458325769 +0000
+++ b/model/pfe_model.py	2026-12-22 16:24:40.479870358 +0000
@@ -30,7 +30,7 @@
 LINE_MASK      = (1 << LINE_BITS) - 1
 MAX_LENGTH     = 1023
 
-ENGINE_ID      = 0x50464502
+ENGINE_ID      = 0x50464503
 RING_NODE      = 6
 FORMER_NODE    = 2
 QUIET_DEFAULT  = 1024
@@ -59,6 +59,10 @@
 STATUS_INTAKE_OPEN  = 1 << 3
 STATUS_IDLE         = 1 << 4
 
+# BIST_STATUS bits above the fail bits
+BIST_DONE     = 1 << 18
+BIST_ANY_FAIL = 1 << 20
+
 # Macro instance paths in BIST_STATUS order
 MACRO_PATHS = [
     f"dut.u_slice{slice_number}.{wrapper}.u_macro"
@@ -295,3 +299,11 @@
 def fault_mask(suffix):
     """BIST fail bits of the macros whose paths end with suffix."""
     return sum(1 << number for number, path in enumerate(MACRO_PATHS) if path.endswith(suffix))
+
+
+def bist_status(fail_bits):
+    """BIST_STATUS once a run has ended with these fail bits."""
+    status = BIST_DONE | fail_bits
+    if fail_bits:
+        status |= BIST_ANY_FAIL
+    return status
diff -ruN a/tb/pfe_tb.sv b/tb/pfe_tb.sv
--- a/tb/pfe_tb.sv	2026-12-22 16:24:40.458505767 +0000
+++ b/tb/pfe_tb.sv	2026-12-22 16:24:40.488194377 +0000
@@ -24,7 +24,7 @@
   localparam int          LINE_BYTES     = 64;
   localparam int          LATENCY_LIMIT  = 12;
   localparam int          QUIET_DEFAULT  = 1024;
-  localparam logic [31:0] IDCODE         = 32'h2F1E_0001;
+  localparam logic [31:0] IDCODE         = 32'h3F1E_0001;
   localparam real         THROUGHPUT_BAR = 0.998;
 
   // Ring registers
@@ -44,7 +44,15 @@
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS      = 4'b1111;
   localparam logic [3:0] IR_UNUSED      = 4'b0101;
-  localparam int         STATUS_LENGTH  = 20;
+  localparam int         STATUS_LENGTH  = 21;
+
+  // BIST_STATUS bits above the fail bits
+  localparam int STATUS_DONE     = 18;
+  localparam int STATUS_RUNNING  = 19;
+  localparam int STATUS_ANY_FAIL = 20;
+
+  // Shifted in behind BIST_STATUS, to show where tdi enters
+  localparam logic [10:0] STATUS_FILL = 11'h5A3;
 
   // March C- makes ten accesses a word, so BIST on the 256-word fence-order
   // table takes at least this many core cycles.
@@ -1433,6 +1441,19 @@
     status = got[STATUS_LENGTH-1:0];
   endtask
 
+  // The captured bits, then the fill from tdi, which must follow bit 20 out
+  task automatic tap_expect_status(input logic [STATUS_LENGTH-1:0] expected, input string when);
+    logic [63:0] got;
+    u_tap.shift_dr(64'(STATUS_FILL), STATUS_LENGTH + 11, got);
+    if (got[STATUS_LENGTH-1:0] !== expected) begin
+      fail($sformatf("BIST_STATUS reads %06h %s, expected %06h", got[STATUS_LENGTH-1:0], when, expected));
+    end
+    if (got[STATUS_LENGTH+10:STATUS_LENGTH] !== STATUS_FILL) begin
+      fail($sformatf("BIST_STATUS shifted out %03h after its %0d bits, expected the fill %03h from tdi",
+                     got[STATUS_LENGTH+10:STATUS_LENGTH], STATUS_LENGTH, STATUS_FILL));
+    end
+  endtask
+
   task automatic tap_expect_idcode(input string when);
     logic [63:0] got;
     u_tap.shift_dr('0, 32, got);
@@ -1491,21 +1512,27 @@
         fail($sformatf("BIST_STATUS has unknown bits: %b", status));
         return;
       end
-      if (status[19] && status[18]) begin
+      if (status[STATUS_RUNNING] && status[STATUS_DONE]) begin
         fail("BIST_STATUS shows running and done together");
       end
-      running_seen = running_seen | status[19];
-      if (status[18] || (until_running && status[19])) begin
+      if (!status[STATUS_DONE] && status[STATUS_ANY_FAIL]) begin
+        fail($sformatf("BIST_STATUS reads %06h, with bit 20 set before the run ended", status));
+      end
+      if (status[STATUS_ANY_FAIL] !== |status[17:0]) begin
+        fail($sformatf("BIST_STATUS reads %06h, whose bit 20 is not the OR of the fail bits", status));
+      end
+      running_seen = running_seen | status[STATUS_RUNNING];
+      if (status[STATUS_DONE] || (until_running && status[STATUS_RUNNING])) begin
         break;
       end
     end
     if (until_running) begin
-      if (!status[19]) begin
+      if (!status[STATUS_RUNNING]) begin
         fail($sformatf("BIST_STATUS not running after %0d reads", polls));
       end
       return;
     end
-    if (!status[18]) begin
+    if (!status[STATUS_DONE]) begin
       fail($sformatf("BIST not done after %0d status reads", polls));
     end
     if (!running_seen) begin
@@ -1719,6 +1746,47 @@
     end
     $display("INFO %0d stale acknowledgments sent in the quiet time", stale_counted);
     check_counters(STATUS_IDLE);
+    check_reset_train();
+  endtask
+
+  // A long core reset, then a train of short ones. Each pulse ends before the
+  // core could raise a status request, and the pulses step against the ring
+  // reads, so that reads meet every phase of a release. The long reset lasts
+  // over 64 ring cycles, so LINES and RECORDS must read zero throughout.
+  task automatic check_reset_train();
+    localparam int LONG_CYCLES = 400;
+    localparam int PULSES      = 12;
+    localparam int HIGH_CYCLES = 24;
+    localparam int LOW_CYCLES  = 11;
+    bit reads_done;
+
+    @(posedge clk);
+    #(period_ns * 0.4);
+    rst_n = 1'b0;
+    begin_core_reset();
+    repeat (LONG_CYCLES) @(posedge clk);
+
+    reads_done = 1'b0;
+    fork
+      begin
+        u_ring.expect_reads(REG_LINES, REG_RECORDS, 2 * PULSES, 32'h0);
+        reads_done = 1'b1;
+      end
+    join_none
+    for (int pulse = 0; pulse < PULSES; pulse++) begin
+      @(negedge clk);
+      rst_n = 1'b1;
+      repeat (HIGH_CYCLES) @(posedge clk);
+      #(period_ns * 0.4);
+      rst_n = 1'b0;
+      repeat (LOW_CYCLES) @(posedge clk);
+    end
+    release_core(param("quiet_after_reset", QUIET_DEFAULT));
+    $display("INFO cycle %0d: rst_n released after %0d short pulses", cycle, PULSES);
+    while (!reads_done) begin
+      @(posedge clk);
+    end
+    check_counters(STATUS_IDLE);
   endtask
 
   task automatic test_ring();
@@ -1763,6 +1831,10 @@
     tap_expect_bypass(IR_BYPASS, 1'b0);
     tap_expect_bypass(IR_UNUSED, 1'b1);
 
+    // Nothing has run since the power-on reset
+    load_instruction(IR_BIST_STATUS, 1'b0);
+    tap_expect_status('0, "after the power-on reset");
+
     // An instruction scan that shifts nothing updates to the captured 0001
     u_tap.scan_without_shift(1'b0);
     u_tap.scan_without_shift(1'b1);
@@ -1815,6 +1887,7 @@
     if (status[17:0] !== '0) begin
       fail($sformatf("BIST_STATUS fail bits %05h without a fault", status[17:0]));
     end
+    tap_expect_status(STATUS_LENGTH'(param("bist_status", 0)), "after a run without a fault");
     wait_segment_done();
     check_counters(STATUS_IDLE | STATUS_BIST_DONE);
 
@@ -1845,7 +1918,7 @@
     load_instruction(IR_BIST_STATUS, 1'b0);
     tap_read_status(status);
     if (status !== '0) begin
-      fail($sformatf("BIST_STATUS reads %05h after a core reset", status));
+      fail($sformatf("BIST_STATUS reads %06h after a core reset", status));
     end
     wait_segment_done();
     check_counters(STATUS_IDLE);
@@ -1876,7 +1949,7 @@
     repeat (4) @(posedge tck);
     tap_read_status(status);
     if (status !== '0) begin
-      fail($sformatf("BIST_STATUS reads %05h after a core reset ended the run", status));
+      fail($sformatf("BIST_STATUS reads %06h after a core reset ended the run", status));
     end
 
     // A second start during the run must not disturb it
@@ -1887,7 +1960,22 @@
     if (status[17:0] !== 18'(param("fail_mask", 0))) begin
       fail($sformatf("BIST_STATUS fail bits %05h, expected %05h for +ram_fault=%s", status[17:0], param("fail_mask", 0), given));
     end
+    tap_expect_status(STATUS_LENGTH'(param("bist_status", 0)), "after a run with faults");
     check_counters(STATUS_IDLE | STATUS_BIST_DONE);
+
+    // por_n alone resets the TAP, and the result held in the core domain
+    // reads again
+    u_tap.hold_low();
+    @(posedge tck);
+    #5.0;
+    por_n = 1'b0;
+    @(posedge tck);
+    #5.0;
+    por_n = 1'b1;
+    u_tap.leave_reset();
+    tap_expect_idcode("after por_n");
+    load_instruction(IR_BIST_STATUS, 1'b0);
+    tap_expect_status(STATUS_LENGTH'(param("bist_status", 0)), "after por_n alone");
   endtask
 
   // ---------------------------------------------------------------------------
diff -ruN a/tests/bist/pfe_bist_tb.sv b/tests/bist/pfe_bist_tb.sv
--- a/tests/bist/pfe_bist_tb.sv	2026-12-22 16:24:40.459949444 +0000
+++ b/tests/bist/pfe_bist_tb.sv	2026-12-22 16:24:40.480540805 +0000
@@ -15,14 +15,15 @@
   localparam int MACROS = 18;
 
   // TAP instructions and registers
-  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
-  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
-  localparam logic [3:0]  IR_BIST_START  = 4'b1000;
-  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE         = 32'h2F1E_0001;
-  localparam int          STATUS_LENGTH  = 20;
-  localparam int          STATUS_DONE    = 18;
-  localparam int          STATUS_RUNNING = 19;
+  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
+  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
+  localparam logic [3:0]  IR_BIST_START   = 4'b1000;
+  localparam logic [3:0]  IR_BIST_STATUS  = 4'b1001;
+  localparam logic [31:0] IDCODE          = 32'h3F1E_0001;
+  localparam int          STATUS_LENGTH   = 21;
+  localparam int          STATUS_DONE     = 18;
+  localparam int          STATUS_RUNNING  = 19;
+  localparam int          STATUS_ANY_FAIL = 20;
 
   // The march waits out the quiet time after reset and then takes about
   // 2,600 core cycles on the largest macro. A poll takes 25 tck cycles.
@@ -224,22 +225,33 @@
     do begin
       shift_dr('0, STATUS_LENGTH, data);
       polls++;
+      if (data[STATUS_DONE] !== 1'b1 && data[STATUS_ANY_FAIL] !== 1'b0 && errors == 0) begin
+        $error("bit 20 reads %b before the run ended, status %b", data[STATUS_ANY_FAIL], data[STATUS_LENGTH-1:0]);
+        errors++;
+      end
     end while (data[STATUS_DONE] !== 1'b1 && polls < POLL_LIMIT);
 
     if (data[STATUS_DONE] !== 1'b1) begin
       $error("BIST not done after %0d polls, status %b", polls, data[STATUS_LENGTH-1:0]);
     end else if (data[STATUS_RUNNING] !== 1'b0) begin
       $error("BIST done but still running, status %b", data[STATUS_LENGTH-1:0]);
-    end else if (data[MACROS-1:0] !== expected) begin
+    end else begin
       for (int macro = 0; macro < MACROS; macro++) begin
         if (data[macro] !== expected[macro]) begin
           $error("macro %0d reports %s, expected %s", macro,
                  data[macro] === 1'b1 ? "fail" : data[macro] === 1'b0 ? "pass" : "unknown",
                  expected[macro] ? "fail" : "pass");
+          errors++;
         end
       end
-    end else if (errors == 0) begin
-      $display("PASS: BIST done after %0d polls, fail bits %b as expected", polls, data[MACROS-1:0]);
+      if (data[STATUS_ANY_FAIL] !== |expected) begin
+        $error("bit 20 reads %b, expected %b, status %b", data[STATUS_ANY_FAIL], |expected, data[STATUS_LENGTH-1:0]);
+        errors++;
+      end
+      if (errors == 0) begin
+        $display("PASS: BIST done after %0d polls, fail bits %b and bit 20 %b as expected", polls, data[MACROS-1:0],
+                 data[STATUS_ANY_FAIL]);
+      end
     end
     $finish;
   end
diff -ruN a/tests/cases/bist_fault.txt b/tests/cases/bist_fault.txt
--- a/tests/cases/bist_fault.txt	2026-12-22 16:24:40.462036948 +0000
+++ b/tests/cases/bist_fault.txt	2026-12-22 16:24:40.481331819 +0000
@@ -3,6 +3,7 @@
 # Generated by model/make_cases.py (seed 7) from model/pfe_model.py. Do not edit.
 param    quiet_cycles             64
 param    fail_mask                209715
+param    bist_status              1520435
 param    timeout_us               60
 param    fence_groups             72
 fault    _ram.u_macro
diff -ruN a/tests/cases/ring.txt b/tests/cases/ring.txt
--- a/tests/cases/ring.txt	2026-12-22 16:24:40.460129922 +0000
+++ b/tests/cases/ring.txt	2026-12-22 16:24:40.480637507 +0000
@@ -25,7 +25,7 @@
 command     0 80000000 d6000008 0000f000 00000200    0    0    0    0
 command     0 40000000 00000000 03ff0000 60002400  256  256  256  255
 command     0 80000000 d600000a 0000f000 00000280    0    0    0    0
-ring     0 6 3f 164 000 000 000 000 000 166 000 002 045 046 050
+ring     0 6 3f 164 000 000 000 000 000 166 000 003 045 046 050
 ring     0 6 3f 164 004 000 000 000 000 166 004 000 000 000 000
 ring     0 6 3f 168 004 078 056 034 012 16a 004 078 056 034 012
 ring     0 6 3f 164 004 000 000 000 000 166 004 078 056 034 012
@@ -33,7 +33,7 @@
 ring     0 6 3f 168 008 064 000 000 000 16a 008 064 000 000 000
 ring     0 6 3f 164 008 000 000 000 000 166 008 064 000 000 000
 ring     0 6 3f 168 000 011 011 011 011 16b 000 011 011 011 011
-ring     0 6 3f 164 000 000 000 000 000 166 000 002 045 046 050
+ring     0 6 3f 164 000 000 000 000 000 166 000 003 045 046 050
 ring     0 6 3f 168 010 022 022 022 022 16b 010 022 022 022 022
 ring     0 6 03 164 028 000 000 000 000 167 028 000 000 000 000
 ring     0 6 3f 168 030 033 033 033 033 16b 030 033 033 033 033
@@ -79,7 +79,7 @@
 ring     1 3 00 168 004 055 055 055 055 168 004 055 055 055 055
 ring     1 6 3f 164 004 000 000 000 000 166 004 000 000 000 000
 ring     1 6 3f 164 008 000 000 000 000 166 008 000 004 000 000
-ring     1 6 3f 164 000 000 000 000 000 166 000 002 045 046 050
+ring     1 6 3f 164 000 000 000 000 000 166 000 003 045 046 050
 ring     1 6 3f 168 004 00d 0f0 0ad 00b 16a 004 00d 0f0 0ad 00b
 ring     1 6 3f 164 004 000 000 000 000 166 004 00d 0f0 0ad 00b
 record   00000000 00000000 0000f000 00000080 00000000 00000000 00000bfd d6000002
diff -ruN a/tests/cases/tap_bist.txt b/tests/cases/tap_bist.txt
--- a/tests/cases/tap_bist.txt	2026-12-22 16:24:40.461326346 +0000
+++ b/tests/cases/tap_bist.txt	2026-12-22 16:24:40.481105955 +0000
@@ -5,6 +5,7 @@
 param    ack_delay_min            300
 param    ack_delay_max            300
 param    bist_after_commands      6
+param    bist_status              262144
 param    timeout_us               60
 param    fence_groups             72
 segment  0 0
diff -ruN a/tests/idcode/pfe_idcode_tb.sv b/tests/idcode/pfe_idcode_tb.sv
--- a/tests/idcode/pfe_idcode_tb.sv	2026-12-22 16:24:40.467560696 +0000
+++ b/tests/idcode/pfe_idcode_tb.sv	2026-12-22 16:24:40.483779689 +0000
@@ -15,7 +15,7 @@
   // Values apart from the defaults, with no field equal to a shift of another
   localparam logic [15:0] PART         = 16'hC3A5;
   localparam logic [10:0] MANUFACTURER = 11'h5B6;
-  localparam logic [3:0]  VERSION      = 4'h2;
+  localparam logic [3:0]  VERSION      = 4'h3;
 
   // Shifted in behind the IDCODE, to show the register's length
   localparam logic [31:0] FILL = 32'h6D2B_91E4;
