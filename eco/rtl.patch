--- a/rtl/pfb_regs.sv
+++ b/rtl/pfb_regs.sv
@@ -1,4 +1,7 @@
 // Core register file and coefficient control
+//
+// Release 1.3: the CONTROL register (read_clears), read-and-clear of the
+// event counters, and the identity word of release 1.3.
 
 module pfb_regs
   import pfb_pkg::*;
@@ -35,13 +38,14 @@
   input  logic [REG_DATA_WIDTH-1:0] coef_rdata
 );
 
-  localparam logic [REG_DATA_WIDTH-1:0] IDENTITY = 32'h5046_4201;
+  localparam logic [REG_DATA_WIDTH-1:0] IDENTITY = 32'h5046_4213;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_ID = 8'h00;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SWAP = 8'h01;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SHIFT = 8'h02;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_STATUS = 8'h03;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_FRAME_ERRORS = 8'h04;
   localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_SATURATIONS = 8'h05;
+  localparam logic [REG_ADDR_WIDTH-1:0] ADDRESS_CONTROL = 8'h06;
   localparam int WINDOW_WORDS = 128;
 
   logic                          request_synced;
@@ -60,6 +64,12 @@
   logic                          write_status;
   logic                          write_frame_errors;
   logic                          write_saturations;
+  logic                          write_control;
+  logic                          read_clears;
+  logic                          read_clear_frame_errors;
+  logic                          read_clear_saturations;
+  logic                          clear_frame_errors;
+  logic                          clear_saturations;
   logic                          coef_access;
   logic                          write_dropped;
   logic                          swap_target;
@@ -159,6 +169,7 @@
   assign write_status = register_write & (access_address == ADDRESS_STATUS);
   assign write_frame_errors = register_write & (access_address == ADDRESS_FRAME_ERRORS);
   assign write_saturations = register_write & (access_address == ADDRESS_SATURATIONS);
+  assign write_control = register_write & (access_address == ADDRESS_CONTROL);
   assign coef_access = access_valid & access_address[7];
   assign coef_read = coef_access & ~access_write;
   assign coef_write = coef_access & access_write & ~swap_pending;
@@ -273,9 +284,27 @@
     end
   end
 
+  // CONTROL: read_clears, cleared by the core reset only, as the counters are.
+  // It is clocked on every cycle and holds its value through the write select.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_clears <= 1'b0;
+    end else if (write_control) begin
+      read_clears <= access_wdata[0];
+    end
+  end
+
+  // While read_clears is 1, a counter read clears its counter in the cycle in
+  // which read_data takes the count, as a write clears it: the events of that
+  // cycle count in the new value.
+  assign read_clear_frame_errors = read_data_load & read_clears & (access_address == ADDRESS_FRAME_ERRORS);
+  assign read_clear_saturations = read_data_load & read_clears & (access_address == ADDRESS_SATURATIONS);
+  assign clear_frame_errors = write_frame_errors | read_clear_frame_errors;
+  assign clear_saturations = write_saturations | read_clear_saturations;
+
   // Framing error counter. Its gate stays closed at 65,535, which holds the count
   // there.
-  assign frame_errors_load = write_frame_errors | (framing_error & ~(&frame_errors));
+  assign frame_errors_load = clear_frame_errors | (framing_error & ~(&frame_errors));
 
   pfb_clock_gate u_frame_errors_gate (
     .clk       (core_clk),
@@ -287,7 +316,7 @@
   always_ff @(posedge frame_errors_clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_errors <= 16'd0;
-    end else if (write_frame_errors) begin
+    end else if (clear_frame_errors) begin
       frame_errors <= {15'd0, framing_error};
     end else begin
       frame_errors <= frame_errors + 16'd1;
@@ -296,9 +325,10 @@
 
   // Saturation counter: each clipped output component counts, so a channel
   // whose I and Q are both clipped counts two. A write clears it and the clips
-  // of its own cycle count, as for the framing error counter.
+  // of its own cycle count, as for the framing error counter; so do those of
+  // a clearing read.
   assign saturation_step = {saturated_both, saturated & ~saturated_both};
-  assign saturations_load = write_saturations | saturated;
+  assign saturations_load = clear_saturations | saturated;
 
   // Form both sums from the count alone, so that the late clip flags only
   // select between them
@@ -317,7 +347,7 @@
   always_ff @(posedge saturations_clk or negedge rst_n) begin
     if (!rst_n) begin
       saturations <= 16'd0;
-    end else if (write_saturations) begin
+    end else if (clear_saturations) begin
       saturations <= {14'd0, saturation_step};
     end else if (saturated_both) begin
       saturations <= saturation_next_two;
@@ -349,6 +379,7 @@
       ADDRESS_STATUS: register_value = status;
       ADDRESS_FRAME_ERRORS: register_value = {16'd0, frame_errors};
       ADDRESS_SATURATIONS: register_value = {16'd0, saturations};
+      ADDRESS_CONTROL: register_value = {31'd0, read_clears};
       default: register_value = '0;
     endcase
   end
