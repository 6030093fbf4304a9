# ------------------------------------------------------------------------------
# grade_1ghz_revision.patch
# Grade revision fields from kept tie cells
# ------------------------------------------------------------------------------

--- a/rtl/lib/pfe_revision.sv
+++ b/rtl/lib/pfe_revision.sv
@@ -0,0 +1,28 @@
+// -----------------------------------------------------------------------------
+// pfe_revision.sv
+// Revision field held in tie cells
+// -----------------------------------------------------------------------------
+
+module pfe_revision #(
+  parameter int               WIDTH = 4,
+  parameter logic [WIDTH-1:0] VALUE = '0
+) (
+  output logic [WIDTH-1:0] value
+);
+
+  // One tie cell for each bit, so that a metal change to a spare tie of the
+  // other value sets the bit. The cells are RVT, the one flavour that the kit
+  // gives simulation models for.
+  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
+    if (VALUE[index]) begin : g_tie
+      TIEHIx1_ASAP7_75t_R u_tie (
+        .H (value[index])
+      );
+    end else begin : g_tie
+      TIELOx1_ASAP7_75t_R u_tie (
+        .L (value[index])
+      );
+    end
+  end
+
+endmodule
--- a/rtl/top/pfe_top_ring.sv
+++ b/rtl/top/pfe_top_ring.sv
@@ -48,6 +48,7 @@
   logic                   copy_clk;
   core_copy_t             core_copy;
 
+  logic [7:0]             revision;
   logic [31:0]            scratch;
   logic [15:0]            quiet_cycles;
 
@@ -149,13 +150,22 @@
   // Register map
   // ---------------------------------------------------------------------------
 
+  // The revision byte of ID comes from tie cells, so a metal change can set it
+  pfe_revision #(
+    .WIDTH (8),
+    .VALUE (ENGINE_ID[7:0])
+  ) u_revision (
+    .value (revision)
+  );
+
   function automatic logic [31:0] register_value(input logic [7:0] address,
+                                                 input logic [7:0] revision_value,
                                                  input logic [31:0] scratch_value,
                                                  input logic [15:0] quiet_value,
                                                  input logic        alive,
                                                  input core_copy_t  copy);
     case (address)
-      REG_ID:           return ENGINE_ID;
+      REG_ID:           return {ENGINE_ID[31:8], revision_value};
       REG_SCRATCH:      return scratch_value;
       REG_QUIET_CYCLES: return {16'b0, quiet_value};
       REG_STATUS:       return {27'b0, copy.status, alive};
@@ -169,7 +179,7 @@
     endcase
   endfunction
 
-  assign selected_value = register_value(stage_in[7:0], scratch, quiet_cycles, core_alive, core_copy);
+  assign selected_value = register_value(stage_in[7:0], revision, scratch, quiet_cycles, core_alive, core_copy);
 
   // The address arrives one word after the packet's first word, which is still
   // in the input stage, so the first word's done and error bits are decided
--- a/rtl/top/pfe_top_tap.sv
+++ b/rtl/top/pfe_top_tap.sv
@@ -58,6 +58,8 @@
   logic                     running_copy;
   logic                     done_copy;
   logic [MACROS-1:0]        fail_copy;
+  logic [3:0]               version;
+  logic [31:0]              idcode;
 
   // ---------------------------------------------------------------------------
   // State machine
@@ -115,6 +117,16 @@
   // Data registers
   // ---------------------------------------------------------------------------
 
+  // The version field comes from tie cells, so a metal change can set it
+  pfe_revision #(
+    .WIDTH (4),
+    .VALUE (TAP_VERSION)
+  ) u_revision (
+    .value (version)
+  );
+
+  assign idcode = {version, IDCODE[27:0]};
+
   // One shift register serves every data register. tdi enters at the bit
   // that the selected register's length puts next to tdo.
   always_ff @(posedge tck or negedge reset_n) begin
@@ -122,7 +134,7 @@
       data_shift <= '0;
     end else if (state == CAPTURE_DR) begin
       case (instruction)
-        IR_IDCODE:      data_shift <= IDCODE;
+        IR_IDCODE:      data_shift <= idcode;
         IR_BIST_STATUS: data_shift <= 32'({running_copy, done_copy, fail_copy});
         default:        data_shift <= '0;
       endcase
