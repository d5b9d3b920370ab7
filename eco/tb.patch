--- a/tb/alpheratz_cfo_tb.sv
+++ b/tb/alpheratz_cfo_tb.sv
@@ -31,7 +31,7 @@
   localparam int REG_PKT_CAUSE = 8'h0E;
   localparam int REG_INTEGRATOR = 8'h0F;
 
-  localparam logic [31:0] ID_VALUE = 32'hCF0A_0108;
+  localparam logic [31:0] ID_VALUE = 32'hCF0A_0208;
   localparam logic [31:0] GAINS_RESET = 32'h0000_0141;
   localparam logic [31:0] GAINS_MASK = 32'h0000_0173;
   localparam logic [31:0] ACCUM_RESET = 32'h0000_0060;
@@ -654,12 +654,18 @@
       end
       REG_GAINS: gains = data & GAINS_MASK;
       REG_ACCUM: accum = data & ACCUM_MASK;
+      REG_PKT_ERRORS: begin
+        malformed = 0;
+        dropped = 0;
+        cause = 0;
+      end
       default: fail($sformatf("model: write to 0x%02h applied", address));
     endcase
   endfunction
 
   function automatic bit writable(int address);
-    return address == REG_CONTROL || address == REG_FREQ_MANUAL || address == REG_GAINS || address == REG_ACCUM;
+    return address == REG_CONTROL || address == REG_FREQ_MANUAL || address == REG_GAINS || address == REG_ACCUM ||
+           address == REG_PKT_ERRORS;
   endfunction
 
   function automatic void count_malformed(int new_cause);
@@ -1803,9 +1809,65 @@
     drain_packets();
     read_register(REG_PKT_ERRORS, value);
     if (value != 32'hFFFF_FFFF) fail($sformatf("PKT_ERRORS 0x%08h after 65600 dropped words and malformed packets", value));
+    if (test_name == "errors_clear") clear_errors();
     finish_run();
   endtask
 
+  // PKT_ERRORS cleared by a write with any data, from where the malformed run
+  // leaves both counts saturated: counting again from zero, and errors in the
+  // words right behind a clear
+  task automatic clear_errors();
+    logic [31:0] value;
+    int tag;
+    read_register(REG_PKT_CAUSE, value);
+    if (value != 32'd3) fail($sformatf("PKT_CAUSE %0d before the clear, expected 3", value));
+
+    // a read, a write passed on and a malformed write leave them alone
+    send_read(REG_PKT_ERRORS, tag);
+    write_register(REG_PKT_ERRORS, 32'h0000_0000, 1);
+    push_word(1'b1, 1'b1, 1'b0, header_word(OP_WRITE, 0, REG_PKT_ERRORS, take_tag()));
+    push_word(1'b1, 1'b0, 1'b0, 32'h0000_0000);
+    push_word(1'b1, 1'b0, 1'b1, 32'h0000_0000);
+    read_register(REG_PKT_ERRORS, value);
+    if (value != 32'hFFFF_FFFF) fail($sformatf("PKT_ERRORS 0x%08h after writes that must not clear", value));
+
+    // the clear, then counting again from zero
+    write_register(REG_PKT_ERRORS, $urandom);
+    read_register(REG_PKT_ERRORS, value);
+    if (value != 32'h0000_0000) fail($sformatf("PKT_ERRORS 0x%08h after the clear, expected 0", value));
+    read_register(REG_PKT_CAUSE, value);
+    if (value != 32'd0) fail($sformatf("PKT_CAUSE %0d after the clear, expected 0", value));
+    push_word(1'b1, 1'b0, 1'b0, $urandom);
+    push_word(1'b1, 1'b0, 1'b1, $urandom);
+    push_word(1'b1, 1'b0, 1'b0, $urandom);
+    push_word(1'b1, 1'b1, 1'b0, header_word(OP_READ, 0, REG_GAINS, take_tag()));
+    push_gap();
+    push_word(1'b1, 1'b0, 1'b1, $urandom);
+    read_register(REG_PKT_ERRORS, value);
+    if (value != 32'h0004_0001) fail($sformatf("PKT_ERRORS 0x%08h after 4 dropped words and 1 malformed packet", value));
+    read_register(REG_PKT_CAUSE, value);
+    if (value != 32'd1) fail($sformatf("PKT_CAUSE %0d after a gap, expected 1", value));
+
+    // A dropped word and a malformed packet in the word right behind the
+    // clearing write reach the counters one edge after the clear, and count.
+    write_register(REG_PKT_ERRORS, 32'hFFFF_FFFF);
+    push_word(1'b1, 1'b0, 1'b0, $urandom);
+    read_register(REG_PKT_ERRORS, value);
+    if (value != 32'h0001_0000) fail($sformatf("PKT_ERRORS 0x%08h after a clear and a dropped word behind it", value));
+    read_register(REG_PKT_CAUSE, value);
+    if (value != 32'd0) fail($sformatf("PKT_CAUSE %0d after a clear and a dropped word, expected 0", value));
+    write_register(REG_PKT_ERRORS, 32'h0000_0000);
+    push_word(1'b1, 1'b1, 1'b1, header_word(OP_WRITE, 0, REG_GAINS, take_tag()));
+    read_register(REG_PKT_ERRORS, value);
+    if (value != 32'h0000_0001) fail($sformatf("PKT_ERRORS 0x%08h after a clear and a one-word packet behind it", value));
+    read_register(REG_PKT_CAUSE, value);
+    if (value != 32'd3) fail($sformatf("PKT_CAUSE %0d after a one-word packet, expected 3", value));
+
+    // revision 2
+    read_register(REG_ID, value);
+    if (value != ID_VALUE) fail($sformatf("ID 0x%08h, expected 0x%08h", value, ID_VALUE));
+  endtask
+
   // FREQ_MANUAL in the middle of a window, and against a loop update
   task automatic run_manual_write();
     record_t record;
@@ -2528,7 +2590,7 @@
       "workload": run_workload();
       "gaps": run_gaps();
       "registers": run_registers();
-      "malformed": run_malformed();
+      "malformed", "errors_clear": run_malformed();
       "manual_write": run_manual_write();
       "acquire": begin
         run_case("acquire", 140, 1'b0);
