# ------------------------------------------------------------------------------
# pfe_top_rtl.patch
# Release 1.1 ring node, ID and IDCODE version
# ------------------------------------------------------------------------------

--- a/rtl/pfe_pkg.sv
+++ b/rtl/pfe_pkg.sv
@@ -20,12 +20,12 @@
   localparam int MACROS          = 18;
 
   // Identity
-  localparam logic [31:0] ENGINE_ID      = 32'h5046_4501;
-  localparam logic [3:0]  RING_NODE      = 4'd2;
+  localparam logic [31:0] ENGINE_ID      = 32'h5046_4502;
+  localparam logic [3:0]  RING_NODE      = 4'd6;
   localparam logic [15:0] QUIET_DEFAULT  = 16'd1024;
 
   // IDCODE defaults
-  localparam logic [3:0]  TAP_VERSION      = 4'h1;
+  localparam logic [3:0]  TAP_VERSION      = 4'h2;
   localparam logic [15:0] TAP_PART         = 16'hF1E0;
   localparam logic [10:0] TAP_MANUFACTURER = 11'h000;
 
