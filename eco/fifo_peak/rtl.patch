diff --git a/rtl/top/hpce.sv b/rtl/top/hpce.sv
index cbd6ec4..b8cce27 100644
--- a/rtl/top/hpce.sv
+++ b/rtl/top/hpce.sv
@@ -103,6 +103,8 @@ module hpce (
   logic [31:0]  frames_out;
   logic [31:0]  short_frames;
   logic [31:0]  long_frames;
+  logic [9:0]   fifo_level;
+  logic [9:0]   fifo_peak;
 
   // clocks and resets
   hpce_clock_reset u_clock_reset (
@@ -180,6 +182,7 @@ module hpce (
     .write_data   (write_data),
     .space        (fifo_space),
     .empty        (fifo_empty),
+    .level        (fifo_level),
     .read_request (read_request),
     .read_ok      (read_ok),
     .read_valid   (read_valid),
@@ -373,10 +376,12 @@ module hpce (
     .frame_out    (frame_sent),
     .frame_short  (frame_short),
     .frame_long   (frame_long),
+    .fifo_level   (fifo_level),
     .frames_in    (frames_in),
     .frames_out   (frames_out),
     .short_frames (short_frames),
-    .long_frames  (long_frames)
+    .long_frames  (long_frames),
+    .fifo_peak    (fifo_peak)
   );
 
   hpce_axi_regs #(
@@ -413,7 +418,8 @@ module hpce (
     .short_frames   (short_frames),
     .long_frames    (long_frames),
     .bist_result    (bist_result),
-    .bist_cycles    (bist_cycles)
+    .bist_cycles    (bist_cycles),
+    .fifo_peak      (fifo_peak)
   );
 
   // the layout inserts the top chains ahead of these registers
diff --git a/rtl/top/hpce_axi_regs.sv b/rtl/top/hpce_axi_regs.sv
index 79ef7c4..ab161ed 100644
--- a/rtl/top/hpce_axi_regs.sv
+++ b/rtl/top/hpce_axi_regs.sv
@@ -32,7 +32,8 @@ module hpce_axi_regs #(
   input  logic [31:0] short_frames,
   input  logic [31:0] long_frames,
   input  logic [35:0] bist_result,
-  input  logic [31:0] bist_cycles
+  input  logic [31:0] bist_cycles,
+  input  logic [9:0]  fifo_peak
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -50,6 +51,7 @@ module hpce_axi_regs #(
   localparam logic [9:0] WORD_BIST_FAIL_HI = 10'h009;
   localparam logic [9:0] WORD_BIST_CYCLES = 10'h00A;
   localparam logic [9:0] WORD_SCRATCH = 10'h00B;
+  localparam logic [9:0] WORD_FIFO_PEAK = 10'h00C;
 
   localparam logic [31:0] ID_VALUE = 32'h4850_4345;
   localparam logic [31:0] CONFIG_VALUE = {16'(D_FIXED), 8'd0, 4'd4, 4'd4};
@@ -155,7 +157,7 @@ module hpce_axi_regs #(
   assign read_go = ar_full & ~r_valid;
   assign ar_full_next = ~read_go & (ar_full | (s_axi_arvalid & ar_ready));
   assign r_valid_next = read_go | (r_valid & ~s_axi_rready);
-  assign read_known = ar_word <= WORD_SCRATCH;
+  assign read_known = ar_word <= WORD_FIFO_PEAK;
 
   always_comb begin
     case (ar_word)
@@ -170,6 +172,7 @@ module hpce_axi_regs #(
       WORD_BIST_FAIL_HI: read_value = {28'd0, bist_result[35:32]};
       WORD_BIST_CYCLES:  read_value = bist_cycles;
       WORD_SCRATCH:      read_value = scratch;
+      WORD_FIFO_PEAK:    read_value = {22'd0, fifo_peak};
       default:           read_value = '0;
     endcase
   end
diff --git a/rtl/top/hpce_client_fifo.sv b/rtl/top/hpce_client_fifo.sv
index 202b36e..271fe0f 100644
--- a/rtl/top/hpce_client_fifo.sv
+++ b/rtl/top/hpce_client_fifo.sv
@@ -8,6 +8,7 @@ module hpce_client_fifo (
   input  logic [255:0] write_data,
   output logic         space,
   output logic         empty,
+  output logic [9:0]   level,
   input  logic         read_request,
   output logic         read_ok,
   output logic         read_valid,
@@ -187,6 +188,7 @@ module hpce_client_fifo (
     end
   end
 
+  assign level = occupancy;
   assign read_valid = read_pipe[2];
   assign read_data = read_valid ? bank_rdata[bank_pipe[2]] : '0;
 
diff --git a/rtl/top/hpce_counters.sv b/rtl/top/hpce_counters.sv
index 79da6d4..4fa0cea 100644
--- a/rtl/top/hpce_counters.sv
+++ b/rtl/top/hpce_counters.sv
@@ -6,10 +6,12 @@ module hpce_counters (
   input  logic        frame_out,
   input  logic        frame_short,
   input  logic        frame_long,
+  input  logic [9:0]  fifo_level,
   output logic [31:0] frames_in,
   output logic [31:0] frames_out,
   output logic [31:0] short_frames,
-  output logic [31:0] long_frames
+  output logic [31:0] long_frames,
+  output logic [9:0]  fifo_peak
 );
 
   logic        clear_all;
@@ -42,6 +44,15 @@ module hpce_counters (
     end
   end
 
+  // highest FIFO occupancy, one cycle behind the count
+  always_ff @(posedge clk) begin
+    if (clear_all) begin
+      fifo_peak <= '0;
+    end else if (fifo_level > fifo_peak) begin
+      fifo_peak <= fifo_level;
+    end
+  end
+
   assign frames_in = count[0];
   assign frames_out = count[1];
   assign short_frames = count[2];
diff --git a/rtl/top/hpce_tap.sv b/rtl/top/hpce_tap.sv
index e462030..da85666 100644
--- a/rtl/top/hpce_tap.sv
+++ b/rtl/top/hpce_tap.sv
@@ -15,7 +15,7 @@ module hpce_tap (
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST = 4'b1000;
   localparam logic [3:0] IR_SCAN_MODE = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h1485_0001;
+  localparam logic [31:0] IDCODE = 32'h2485_0001;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET,
