--- a/rtl/cfo_packet_node.sv
+++ b/rtl/cfo_packet_node.sv
@@ -178,8 +178,17 @@
     dropped_plus_one = (dropped_count == 16'hFFFF) ? dropped_count : dropped_count + 16'd1;
   end
 
+  // A taken write to PKT_ERRORS clears the counts and the cause at the edge
+  // at which it applies. Of the writable addresses (0x01 to 0x04 and 0x0D)
+  // only 0x0D has address bit 3, so that bit picks the clear.
+  logic errors_clear;
+
+  always_comb begin
+    errors_clear = write_enable & address[3];
+  end
+
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || errors_clear) begin
       malformed_count <= '0;
       dropped_count <= '0;
       malformed_cause <= '0;
--- a/rtl/cfo_regfile.sv
+++ b/rtl/cfo_regfile.sv
@@ -68,7 +68,7 @@
   logic [31:0] id;
 
   cfo_revision #(
-    .REVISION (8'h01)
+    .REVISION (8'h02)
   ) u_revision (
     .revision (revision)
   );
@@ -84,7 +84,8 @@
   // address decode of an arriving header
   always_comb begin
     header_known = header_address <= ADDRESS_INTEGRATOR;
-    header_writable = header_address >= ADDRESS_CONTROL && header_address <= ADDRESS_ACCUM;
+    header_writable = (header_address >= ADDRESS_CONTROL && header_address <= ADDRESS_ACCUM) ||
+                      header_address == ADDRESS_PKT_ERRORS;
   end
 
   // configuration registers
