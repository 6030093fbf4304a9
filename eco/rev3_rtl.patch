diff -ruN a/rtl/pfe_pkg.sv b/rtl/pfe_pkg.sv
--- a/rtl/pfe_pkg.sv	2026-12-22 13:20:08.517795829 +0000
+++ b/rtl/pfe_pkg.sv	2026-12-22 13:20:08.528003109 +0000
@@ -20,12 +20,12 @@
   localparam int MACROS          = 18;
 
   // Identity
-  localparam logic [31:0] ENGINE_ID      = 32'h5046_4502;
+  localparam logic [31:0] ENGINE_ID      = 32'h5046_4503;
   localparam logic [3:0]  RING_NODE      = 4'd6;
   localparam logic [15:0] QUIET_DEFAULT  = 16'd1024;
 
   // IDCODE defaults
-  localparam logic [3:0]  TAP_VERSION      = 4'h2;
+  localparam logic [3:0]  TAP_VERSION      = 4'h3;
   localparam logic [15:0] TAP_PART         = 16'hF1E0;
   localparam logic [10:0] TAP_MANUFACTURER = 11'h000;
 
diff -ruN a/rtl/top/pfe_top_tap.sv b/rtl/top/pfe_top_tap.sv
--- a/rtl/top/pfe_top_tap.sv	2026-12-22 13:20:08.516881745 +0000
+++ b/rtl/top/pfe_top_tap.sv	2026-12-22 13:20:12.624978429 +0000
@@ -43,7 +43,8 @@
     UPDATE_IR
   } tap_state_t;
 
-  localparam int STATUS_LENGTH = MACROS + 2;
+  // Revision 3 adds bit [20], set when any macro failed, above running
+  localparam int STATUS_LENGTH = MACROS + 3;
 
   localparam logic [31:0] IDCODE = {TAP_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
 
@@ -135,7 +136,7 @@
     end else if (state == CAPTURE_DR) begin
       case (instruction)
         IR_IDCODE:      data_shift <= idcode;
-        IR_BIST_STATUS: data_shift <= 32'({running_copy, done_copy, fail_copy});
+        IR_BIST_STATUS: data_shift <= 32'({|fail_copy, running_copy, done_copy, fail_copy});
         default:        data_shift <= '0;
       endcase
     end else if (state == SHIFT_DR) begin
