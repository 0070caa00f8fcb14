--- a/tests/fourstate/pfb_fourstate_tb.sv
+++ b/tests/fourstate/pfb_fourstate_tb.sv
@@ -9,7 +9,7 @@
   localparam realtime RESET_LENGTH = 150ns;
   localparam realtime RUN_LENGTH = 4us;
   localparam realtime ACK_TIMEOUT = 2us;
-  localparam logic [31:0] IDENTITY = 32'h5046_4201;
+  localparam logic [31:0] IDENTITY = 32'h5046_4213;
 
   // Clocks, resets and test pins
   logic core_clk = 1'b0;
@@ -199,6 +199,7 @@
 
   initial begin
     logic [31:0] identity;
+    logic [31:0] control;
 
     // Hold both resets for their minimum length, then watch the outputs
     #1ps;
@@ -222,6 +223,15 @@
       $display("fourstate: ID read %h at %.0f ns", identity, $realtime / 1ns);
     end
 
+    // Read CONTROL, whose read_clears the core reset sets to 0
+    read_register(8'h06, control);
+    if (control !== 32'd0) begin
+      errors++;
+      $error("fourstate: CONTROL read %h, expected 0", control);
+    end else begin
+      $display("fourstate: CONTROL read %h at %.0f ns", control, $realtime / 1ns);
+    end
+
     // Run on, then report
     #(RUN_LENGTH - $realtime);
     if (errors != 0) begin
