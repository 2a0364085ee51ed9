diff --git a/tb/hpce_tb.sv b/tb/hpce_tb.sv
index de02504..755bec4 100644
--- a/tb/hpce_tb.sv
+++ b/tb/hpce_tb.sv
@@ -32,9 +32,10 @@ module hpce_tb;
   localparam logic [11:0] REG_BIST_FAIL_HI = 12'h024;
   localparam logic [11:0] REG_BIST_CYCLES = 12'h028;
   localparam logic [11:0] REG_SCRATCH = 12'h02C;
+  localparam logic [11:0] REG_FIFO_PEAK = 12'h030;
 
   localparam logic [31:0] ID_VALUE = 32'h48504345;
-  localparam logic [31:0] IDCODE_VALUE = 32'h14850001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h24850001;
 
   `include "tb/hpce_harness.svh"
 
@@ -1377,8 +1378,8 @@ module hpce_tb;
     int unsigned read_cycle;
     logic [11:0] read_only [$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_FRAMES_IN, REG_FRAMES_OUT,
                                   REG_SHORT_FRAMES, REG_LONG_FRAMES, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI,
-                                  REG_BIST_CYCLES};
-    logic [11:0] unmapped [$] = '{12'h030, 12'h034, 12'h100, 12'h7FC, 12'hFFC};
+                                  REG_BIST_CYCLES, REG_FIFO_PEAK};
+    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h100, 12'h7FC, 12'hFFC};
 
     client_lengths.push_back(PAYLOAD_BEATS);
     client_lengths.push_back(100);
@@ -1461,6 +1462,10 @@ module hpce_tb;
     // counters after traffic, then cleared
     wait_drained(30000);
     check_counters();
+    reg_read(REG_FIFO_PEAK, data, OKAY);
+    if ($isunknown(data) || data == 32'h0 || data > 32'd512) begin
+      fail($sformatf("FIFO_PEAK reads %h after traffic", data));
+    end
     reg_write(REG_CONTROL, 32'h1, 4'hF, OKAY);
     reg_read(REG_CONTROL, data, OKAY);
     if (data[0] !== 1'b0) begin
@@ -1472,6 +1477,7 @@ module hpce_tb;
     short_frames = 0;
     long_frames = 0;
     check_counters();
+    reg_expect(REG_FIFO_PEAK, 32'h0);
   endtask
 
   // FRAMES_OUT, FRAMES_IN and SHORT_FRAMES carry out of their low byte
@@ -1831,6 +1837,416 @@ module hpce_tb;
     check_counters();
   endtask
 
+  // FIFO_PEAK, judged from the ports alone
+  localparam int FIFO_DEPTH = 512;
+  localparam int PEAK_SETTLE = 64;
+  localparam int PEAK_RESET_EDGES = 6;
+
+  longint rvalid_rise;
+  longint bvalid_rise;
+  bit rvalid_high;
+  bit bvalid_high;
+  logic [255:0] line_before;
+  logic [255:0] line_at_axi_edge;
+  int shift_votes [2];
+  int read_shift;
+  bit peak_seen [string];
+  int clear_row_delay [int];
+
+  // A zero-delay simulation may run the AXI domain after the clk domain at an edge that they share,
+  // and a read then takes FIFO_PEAK from the cycle after the edge. The bench finds out which order
+  // applies from line_data, a clk-domain output, as seen at the edges of axi_aclk in traffic.
+  always @(posedge axi_aclk) begin
+    line_at_axi_edge = line_data;
+  end
+
+  // rvalid and bvalid rise at edges of axi_aclk, which are rising edges of clk, so they are
+  // numbered as cycle counts clk edges
+  always @(negedge clk) begin
+    if (s_axi_rvalid === 1'b1 && !rvalid_high) begin
+      rvalid_rise = cycle - 1;
+    end
+    if (s_axi_bvalid === 1'b1 && !bvalid_high) begin
+      bvalid_rise = cycle - 1;
+    end
+    rvalid_high = s_axi_rvalid === 1'b1;
+    bvalid_high = s_axi_bvalid === 1'b1;
+    if (axi_aclk === 1'b1 && !$isunknown({line_before, line_data}) && line_data !== line_before) begin
+      if (line_at_axi_edge === line_before) begin
+        shift_votes[0]++;
+      end else if (line_at_axi_edge === line_data) begin
+        shift_votes[1]++;
+      end
+    end
+    line_before = line_data;
+  end
+
+  task automatic peak_read(output int value, output longint read_edge);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    int unsigned accept_cycle;
+
+    value = -1;
+    axi_read(REG_FIFO_PEAK, data, response, completed, accept_cycle);
+    read_edge = rvalid_rise;
+    if (!completed) begin
+      fail("FIFO_PEAK read did not complete");
+    end else if (response !== OKAY) begin
+      fail($sformatf("FIFO_PEAK read answered %b, expected OKAY", response));
+    end else if ($isunknown(data) || data[31:10] !== '0 || data > FIFO_DEPTH) begin
+      fail($sformatf("FIFO_PEAK reads %h, which is not a count of 0 to %0d in bits 9:0", data, FIFO_DEPTH));
+    end else begin
+      value = int'(data);
+    end
+  endtask
+
+  task automatic peak_expect(input int expected, input string when);
+    int value;
+    longint read_edge;
+
+    peak_read(value, read_edge);
+    if (value >= 0 && value != expected) begin
+      fail($sformatf("FIFO_PEAK reads %0d %s, expected %0d", value, when, expected));
+    end
+  endtask
+
+  // one beat of the held frame: the driver offers it at the next clk edge, and the idle port takes
+  // it one edge later
+  task automatic peak_beat(output longint taken);
+    @(negedge clk);
+    client_hold = 1'b0;
+    @(posedge clk);
+    #(0.05);
+    client_hold = 1'b1;
+    wait (!client_presenting);
+    taken = last_beat_cycle;
+  endtask
+
+  task automatic peak_clear(output longint clear_edge);
+    logic [1:0] response;
+    bit completed;
+    int unsigned accept_cycle;
+
+    axi_write(REG_CONTROL, 32'h1, 4'h1, 0, response, completed, accept_cycle);
+    clear_edge = bvalid_rise;
+    if (!completed || response !== OKAY) begin
+      fail("CLEAR_COUNTERS write failed");
+    end
+    frames_in = 0;
+    frames_out = 0;
+    short_frames = 0;
+    long_frames = 0;
+  endtask
+
+  // an empty FIFO and a peak of 0, or of 1 after a single word
+  task automatic peak_zero();
+    longint clear_edge;
+
+    peak_clear(clear_edge);
+    repeat (PEAK_SETTLE) @(posedge clk);
+    peak_expect(0, "after CLEAR_COUNTERS on an idle block");
+  endtask
+
+  task automatic peak_one();
+    longint taken;
+
+    peak_zero();
+    peak_beat(taken);
+    repeat (PEAK_SETTLE) @(posedge clk);
+    peak_expect(1, "after a single word into the empty FIFO");
+  endtask
+
+  // The values that FIFO_PEAK may hold in the cycle that ends at clk edge sampled, with the FIFO
+  // empty but for one word taken by the port at beat_edge, and a peak of old before an optional
+  // clear. The word counts from the cycle after its write at beat_edge + 1, until a read at
+  // beat_edge + 2 or later.
+  function automatic void peak_window(input longint sampled, input bit beat, input longint beat_edge,
+                                      input bit clear, input longint clear_edge, input int old,
+                                      output int low, output int high);
+    int uncleared;
+
+    uncleared = (beat && sampled >= beat_edge + 3 && old == 0) ? 1 : old;
+    if (!clear || sampled <= clear_edge + 2) begin
+      low = uncleared;
+      high = uncleared;
+    end else if (sampled == clear_edge + 3) begin
+      // reads see even edges only, so the clear may act at this edge already
+      low = 0;
+      high = uncleared;
+    end else if (beat && beat_edge + 1 >= clear_edge + 3 && sampled >= beat_edge + 3) begin
+      low = 1;
+      high = 1;
+    end else if (beat && beat_edge + 1 < clear_edge + 3 && sampled >= clear_edge + 5) begin
+      // the word may still be held in the first cycle after the clear
+      low = 0;
+      high = 1;
+    end else begin
+      low = 0;
+      high = 0;
+    end
+  endfunction
+
+  // A clearing write, a read and a single beat, started together and each delayed on its own.
+  // Offsets are measured from the edges at which bvalid and rvalid rose and the beat was taken.
+  // A read judges the cycle that its edge ends, or the next one where the simulator runs the AXI
+  // domain after the clk domain at a shared edge.
+  task automatic peak_trial(input bit clear, input int read_delay, input int beat_delay, input int old);
+    longint clear_edge;
+    longint read_edge;
+    longint beat_edge;
+    longint sampled;
+    int value;
+    int low;
+    int high;
+    bit beat;
+
+    beat = beat_delay >= 0;
+    clear_edge = 0;
+    beat_edge = 0;
+    @(posedge axi_aclk);
+    fork
+      begin
+        if (clear) begin
+          peak_clear(clear_edge);
+        end
+      end
+      begin
+        repeat (read_delay) @(posedge axi_aclk);
+        peak_read(value, read_edge);
+      end
+      begin
+        if (beat) begin
+          repeat (beat_delay) @(posedge clk);
+          peak_beat(beat_edge);
+        end
+      end
+    join
+
+    sampled = read_edge + read_shift;
+    peak_window(sampled, beat, beat_edge, clear, clear_edge, old, low, high);
+    if (verbose) begin
+      $display("FIFO_PEAK trial: read at %0d of cycle %0d, clear at %0d, beat at %0d, old %0d: %0d, allowed %0d to %0d",
+               read_edge, sampled, clear ? clear_edge : -1, beat ? beat_edge : -1, old, value, low, high);
+    end
+    if (value >= 0 && (value < low || value > high)) begin
+      fail($sformatf("FIFO_PEAK reads %0d with rvalid at clk edge %0d, %s%sexpected %0d to %0d", value,
+                     read_edge, clear ? $sformatf("bvalid of the clear at %0d, ", clear_edge) : "",
+                     beat ? $sformatf("a single beat taken at %0d, ", beat_edge) : "", low, high));
+    end
+
+    if (!clear && beat && sampled - beat_edge inside {2, 3}) begin
+      peak_seen[$sformatf("a read %0d clk edges after the beat of a new peak", sampled - beat_edge)] = 1'b1;
+    end
+    if (clear && !beat) begin
+      if ((read_edge - clear_edge) % 2 == 0 && read_edge >= clear_edge && read_edge <= clear_edge + 6) begin
+        peak_seen[$sformatf("a read at W + %0d", (read_edge - clear_edge) / 2)] = 1'b1;
+        clear_row_delay[int'(read_edge - clear_edge) / 2] = read_delay;
+      end
+    end
+    if (clear && beat) begin
+      if (read_edge == clear_edge + 4 && beat_edge + 1 == clear_edge + 2) begin
+        peak_seen["a word in the cycle before the clear, read at W + 2"] = 1'b1;
+      end
+      if (read_edge == clear_edge + 6 && beat_edge + 1 == clear_edge + 3) begin
+        peak_seen["a word in the first cycle after the clear, read at W + 3"] = 1'b1;
+      end
+    end
+    repeat (PEAK_SETTLE) @(posedge clk);
+  endtask
+
+  // rst_n asserted reset_delay edges after an edge of axi_aclk, and a read read_delay edges of
+  // axi_aclk after it
+  task automatic peak_reset_trial(input int read_delay, input int reset_delay, input int old);
+    longint reset_edge;
+    longint release_edge;
+    longint read_edge;
+    longint sampled;
+    longint taken;
+    int value;
+
+    reset_edge = 0;
+    release_edge = 0;
+    @(posedge axi_aclk);
+    fork
+      begin
+        repeat (reset_delay) @(posedge clk);
+        #(0.17);
+        rst_n = 1'b0;
+        reset_edge = cycle;
+        repeat (PEAK_RESET_EDGES) @(posedge clk);
+        #(0.23);
+        rst_n = 1'b1;
+        release_edge = cycle;
+      end
+      begin
+        repeat (read_delay) @(posedge axi_aclk);
+        peak_read(value, read_edge);
+      end
+    join
+
+    sampled = read_edge + read_shift;
+    if (verbose) begin
+      $display("FIFO_PEAK reset trial: read at %0d of cycle %0d, first edge in reset %0d, first edge after it %0d: %0d",
+               read_edge, sampled, reset_edge, release_edge, value);
+    end
+    if (value >= 0 && sampled >= reset_edge + 2 && value != 0) begin
+      fail($sformatf("FIFO_PEAK reads %0d with rvalid at clk edge %0d, rst_n low from edge %0d to %0d", value,
+                     read_edge, reset_edge, release_edge - 1));
+    end else if (value > old) begin
+      fail($sformatf("FIFO_PEAK reads %0d at the start of rst_n, above the %0d before it", value, old));
+    end
+    if (sampled == reset_edge + 2) begin
+      peak_seen["a read at the second clk edge of rst_n"] = 1'b1;
+    end
+    if (read_edge == release_edge || read_edge == release_edge + 1) begin
+      peak_seen["a read in the first cycle after the release of rst_n"] = 1'b1;
+    end
+
+    // the first word after the reset, into an empty FIFO
+    peak_beat(taken);
+    repeat (PEAK_SETTLE) @(posedge clk);
+    peak_expect(1, "after rst_n and a single word");
+  endtask
+
+  // reads beside traffic never fall
+  bit peak_watching;
+
+  task automatic peak_watch(output int peak);
+    int value;
+    longint read_edge;
+
+    peak = 0;
+    while (peak_watching) begin
+      peak_read(value, read_edge);
+      if (value >= 0 && value < peak) begin
+        fail($sformatf("FIFO_PEAK fell from %0d to %0d in traffic", peak, value));
+      end
+      peak = (value > peak) ? value : peak;
+    end
+  endtask
+
+  task automatic run_fifo_peak();
+    string required [$] = '{"a read 2 clk edges after the beat of a new peak",
+                            "a read 3 clk edges after the beat of a new peak",
+                            "a read at W + 0", "a read at W + 1", "a read at W + 2", "a read at W + 3",
+                            "a word in the cycle before the clear, read at W + 2",
+                            "a word in the first cycle after the clear, read at W + 3",
+                            "a read at the second clk edge of rst_n",
+                            "a read in the first cycle after the release of rst_n"};
+    int watched;
+    int peak;
+    longint read_edge;
+    bit busy_seen;
+
+    // traffic from a clear, with reads alongside
+    peak_expect(0, "with no traffic since reset or clear");
+    peak_zero();
+    shift_votes = '{0, 0};
+    client_gap_percent = 0;
+    queue_frames(3, PAYLOAD_BEATS);
+    peak_watching = 1'b1;
+    fork
+      peak_watch(watched);
+      begin
+        wait_drained(30000);
+        peak_watching = 1'b0;
+      end
+    join
+    peak_read(peak, read_edge);
+    if (peak >= 0 && (peak < 1 || peak < watched)) begin
+      fail($sformatf("FIFO_PEAK reads %0d after traffic, below the %0d read during it or 1", peak, watched));
+    end
+    $display("note: FIFO_PEAK reads %0d after traffic", peak);
+
+    read_shift = (shift_votes[1] > shift_votes[0]) ? 1 : 0;
+    if (shift_votes[0] + shift_votes[1] == 0 || shift_votes[1 - read_shift] != 0) begin
+      fail($sformatf("line_data at the edges of axi_aclk was %0d times the old and %0d times the new value",
+                     shift_votes[0], shift_votes[1]));
+    end
+    if (read_shift == 1) begin
+      $display("note: AXI reads take the clk domain after a shared edge, so each read is judged a cycle later");
+    end
+
+    // a BIST run empties the FIFO and keeps the peak
+    bist_request();
+    wait_bist_done(BIST_LIMIT + 2000, busy_seen);
+    check_bist_result("", 1'b1, 1'b0);
+    peak_expect(peak, "after a BIST run");
+
+    // writes give SLVERR and change nothing
+    reg_write(REG_FIFO_PEAK, 32'h0, 4'hF, SLVERR);
+    peak_expect(peak, "after a write of 0 to it");
+    reg_write(REG_FIFO_PEAK, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    peak_expect(peak, "after a write of all ones to it");
+    reg_write(REG_FIFO_PEAK, 32'h1, 4'h1, SLVERR);
+    peak_expect(peak, "after a write of 1 to it");
+    reg_write(REG_CONTROL, 32'h1, 4'hE, OKAY);
+    peak_expect(peak, "after CONTROL bit 0 written without its strobe");
+    reg_write(REG_CONTROL, 32'h0, 4'hF, OKAY);
+    peak_expect(peak, "after CONTROL written with 0");
+
+    // the TAP and AXI resets keep it, rst_n clears it
+    tap_reset_pulse();
+    peak_expect(peak, "after trst_n");
+    tap_reset_by_tms();
+    peak_expect(peak, "after a TAP reset through TMS");
+    @(posedge axi_aclk);
+    #(0.3);
+    axi_aresetn = 1'b0;
+    axi_drop_valids();
+    repeat (20) @(posedge axi_aclk);
+    #(AXI_SKEW);
+    axi_aresetn = 1'b1;
+    peak_expect(peak, "after axi_aresetn");
+    core_reset_pulse(20);
+    peak_expect(0, "after rst_n");
+    wait_client_ready(200);
+
+    // single words into the empty FIFO, from a frame that is held
+    client_gap_percent = 0;
+    client_hold = 1'b1;
+    queue_frames(1, PAYLOAD_BEATS);
+
+    // a new peak against the read that covers it
+    for (int beat_delay = 0; beat_delay < 8; beat_delay++) begin
+      peak_zero();
+      peak_trial(1'b0, 0, beat_delay, 0);
+    end
+
+    // reads around CLEAR_COUNTERS, then with a word around the clear
+    for (int read_delay = 0; read_delay < 8; read_delay++) begin
+      peak_one();
+      peak_trial(1'b1, read_delay, -1, 1);
+    end
+    for (int row = 2; row < 4; row++) begin
+      if (clear_row_delay.exists(row)) begin
+        for (int beat_delay = 0; beat_delay < 10; beat_delay++) begin
+          peak_one();
+          peak_trial(1'b1, clear_row_delay[row], beat_delay, 1);
+        end
+      end
+    end
+
+    // reads across rst_n
+    for (int reset_delay = 3; reset_delay < 5; reset_delay++) begin
+      for (int read_delay = 0; read_delay < 5; read_delay++) begin
+        peak_reset_trial(read_delay, reset_delay, 1);
+      end
+    end
+
+    foreach (required[i]) begin
+      if (!peak_seen.exists(required[i])) begin
+        fail($sformatf("the FIFO_PEAK sweep had no case of %s", required[i]));
+      end
+    end
+
+    // the rest of the held frame
+    client_hold = 1'b0;
+    wait_drained(30000);
+    check_counters();
+  endtask
+
   // watchdog
   initial begin
     string name;
@@ -1925,7 +2341,11 @@ module hpce_tb;
       "core_reset": run_core_reset();
       "axi_reset": run_axi_reset();
       "tap_reset": run_tap_reset();
-      "registers": run_registers();
+      // sign-off takes twelve runs at most, so the registers run also takes FIFO_PEAK
+      "registers": begin
+        run_registers();
+        run_fifo_peak();
+      end
       "counters": run_counters();
       // sign-off takes twelve runs at most, so the jtag run also takes the start of axi_aclk
       "jtag": begin
@@ -1936,6 +2356,7 @@ module hpce_tb;
       "bist_stall": run_bist_stall();
       "bist_late_last": run_bist_late_last();
       "test_mode_start": run_test_mode_start();
+      "fifo_peak": run_fifo_peak();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
