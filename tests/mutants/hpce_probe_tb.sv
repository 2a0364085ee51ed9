`timescale 1ns/1ps

// Runs the top bench hpce_tb unchanged and checks inside the device the condition on which each
// survivor's argument in the verification document (section Mutants) rests. Sign-off's bench may
// not reach inside dut, so these checks stand in a bench of their own. Every condition also prints
// how often it was met, so that one whose case never came is seen as such.
module hpce_probe_tb;
  hpce_tb tb ();

  localparam int PAD = 1;          // hpce_client_if mode_t
  localparam int CLEAR = 3;        // hpce_bist_controller state_t
  localparam int FREE = 0;         // hpce_frame_control triangle_state_t
  localparam int ENCODED = 5;

  int failures [string];
  int exercised [string];

  function automatic void fail(input string mutant, input string message);
    if (!failures.exists(mutant)) begin
      failures[mutant] = 0;
    end
    failures[mutant]++;
    if (failures[mutant] <= 5) begin
      $display("PROBE FAIL %s at %0.3f ns, cycle %0d: %s", mutant, $realtime, tb.cycle, message);
    end
  endfunction

  function automatic void seen(input string mutant);
    if (!exercised.exists(mutant)) begin
      exercised[mutant] = 0;
    end
    exercised[mutant]++;
  endfunction

  // the checks start with the bench's first reset and pause while rst_n is low or scan_en is high
  logic active;
  assign active = tb.reset_seen && tb.rst_n === 1'b1 && tb.scan_en === 1'b0;

  // top 3: while a short frame is padded, the FIFO has space
  always @(posedge tb.clk) begin
    if (active && tb.dut.u_client_if.mode == PAD) begin
      seen("top 3 (fifo_space while padding)");
      if (tb.dut.u_client_if.fifo_space !== 1'b1) begin
        fail("top 3 (fifo_space while padding)", "client_if pads with fifo_space 0");
      end
    end
  end

  // top 12: whenever the distributor looks at a free flag (no frame in progress), that of
  // partition p equals that of partition p | 2
  always @(posedge tb.clk) begin
    if (active && !tb.dut.u_distributor.reset && tb.dut.u_distributor.beat == '0) begin
      logic [1:0] p;
      p = tb.dut.u_distributor.partition;
      if (p < 2) begin
        seen("top 12 (free flags of p and p+2 agree)");
        if (tb.dut.u_distributor.free_view[p] !== tb.dut.u_distributor.free_view[p + 2]) begin
          fail("top 12 (free flags of p and p+2 agree)",
               $sformatf("distributor waits for partition %0d with free flags %b", p,
                         tb.dut.u_distributor.free_view));
        end
      end
    end
  end

  // one signal of each of the 36 SRAM wrappers, SRAM n at bit n (8p + 4t + k in partition p, 32 + 2b + h in
  // the client FIFO)
`define PROBE_PARTITION_SRAMS(p, name) \
    tb.dut.u_partition``p.g_bank[3].g_triangle[1].u_sram.name, tb.dut.u_partition``p.g_bank[2].g_triangle[1].u_sram.name, \
    tb.dut.u_partition``p.g_bank[1].g_triangle[1].u_sram.name, tb.dut.u_partition``p.g_bank[0].g_triangle[1].u_sram.name, \
    tb.dut.u_partition``p.g_bank[3].g_triangle[0].u_sram.name, tb.dut.u_partition``p.g_bank[2].g_triangle[0].u_sram.name, \
    tb.dut.u_partition``p.g_bank[1].g_triangle[0].u_sram.name, tb.dut.u_partition``p.g_bank[0].g_triangle[0].u_sram.name
`define PROBE_SRAMS(name) { \
    tb.dut.u_client_fifo.g_bank[1].g_half[1].u_sram.name, tb.dut.u_client_fifo.g_bank[1].g_half[0].u_sram.name, \
    tb.dut.u_client_fifo.g_bank[0].g_half[1].u_sram.name, tb.dut.u_client_fifo.g_bank[0].g_half[0].u_sram.name, \
    `PROBE_PARTITION_SRAMS(3, name), `PROBE_PARTITION_SRAMS(2, name), `PROBE_PARTITION_SRAMS(1, name), \
    `PROBE_PARTITION_SRAMS(0, name)}

  // top 94: from the BIST clear cycle until the mode bit has reached every memory, no traffic
  // command reaches any of the 36 SRAMs and no frame moves
  logic [35:0] traffic_ce;
  assign traffic_ce = `PROBE_SRAMS(ce);

  int clear_window = 0;

  always @(posedge tb.clk) begin
    if (active && tb.dut.u_bist_controller.state == CLEAR) begin
      clear_window = 8;
    end
    if (active && clear_window > 0) begin
      seen("top 94 (memories idle around the BIST clear cycle)");
      clear_window--;
      if (traffic_ce !== '0 || tb.dut.u_client_if.write_valid !== 1'b0 || tb.dut.in_valid !== 4'b0
          || tb.dut.out_start !== 4'b0) begin
        fail("top 94 (memories idle around the BIST clear cycle)",
             $sformatf("traffic ce %h, FIFO write %b, partition in_valid %b, out_start %b", traffic_ce,
                       tb.dut.u_client_if.write_valid, tb.dut.in_valid, tb.dut.out_start));
      end
    end
  end

  // top 99: the write that SRAM u_partition1 bank 0 triangle 0 would make with its chip enable
  // held at 1 is overwritten before the word is read again
  bit phantom_99 [256];

  always @(posedge tb.clk) begin
    logic chip_enable;
    logic [7:0] address;

    chip_enable = tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.bist_mode
                ? tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.bist_ce
                : tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.ce;
    address = tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.macro_addr;
    if (active && tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.hold === 1'b0) begin
      if (!chip_enable && tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.macro_we) begin
        seen("top 99 (extra write overwritten before a read)");
        phantom_99[address] = 1'b1;
      end else if (chip_enable && tb.dut.u_partition1.g_bank[0].g_triangle[0].u_sram.macro_we) begin
        phantom_99[address] = 1'b0;
      end else if (chip_enable && phantom_99[address]) begin
        fail("top 99 (extra write overwritten before a read)",
             $sformatf("word %0d read after an extra write", address));
      end
    end
  end

  // partition 91 and 99 (and any comparator mutant): no checked BIST read ever differs, so a
  // mutant that only removes or skips the comparison changes nothing with fault-free memories
  logic [35:0] mismatch;
  assign mismatch = `PROBE_SRAMS(mismatch);

  always @(posedge tb.clk) begin
    if (active && tb.dut.u_bist_controller.state != 3'd0) begin
      seen("partition 91, 99 (no checked BIST read differs)");
      if (mismatch !== '0) begin
        fail("partition 91, 99 (no checked BIST read differs)", $sformatf("mismatch %h", mismatch));
      end
    end
  end

  // The conditions of one partition, for each of the four:
  // partition 93: a write that the fold writer would add while a triangle fills (word valid held
  //   at 1) goes to a word that the same fill writes again later (a fill cut by a reset leaves the
  //   triangle free, and the next fill writes every word)
  // partition 95: bank 0's write-back commands for triangle 1 find triangle 0 free
  // partition 111: the extra cycle of out_ready after an out_start is never taken by the sequencer
  // partition 24: no lane of the partition works in the 256 cycles after a write-back ends
  // (for 111 the probe keeps the mutant's out_ready register and the sequencer's two stages after it)
`define PROBE_PARTITION(p) \
  bit phantom_93_``p [2][256]; \
  logic [1:0] filling_``p = '0; \
  logic extra_ready_``p = 1'b0; \
  logic extra_near_``p = 1'b0; \
  logic extra_view_``p = 1'b0; \
  int quiet_``p = 0; \
  always @(posedge tb.clk) begin \
    logic [1:0] own_fill; \
    logic [7:0] address; \
    own_fill = tb.dut.u_partition``p.own_fill; \
    address = tb.dut.u_partition``p.g_bank[0].u_arbiter.fill_addr_q; \
    if (active) begin \
      for (int t = 0; t < 2; t++) begin \
        if (own_fill[t]) begin \
          if (tb.dut.u_partition``p.g_bank[0].u_arbiter.fill_valid_q) begin \
            phantom_93_``p[t][address] = 1'b0; \
          end else begin \
            seen("partition 93 (extra fill writes rewritten by the fill)"); \
            phantom_93_``p[t][address] = 1'b1; \
          end \
        end else if (filling_``p[t]) begin \
          for (int w = 0; w < 256; w++) begin \
            if (phantom_93_``p[t][w] && tb.dut.u_partition``p.u_frame_control.state[t] != FREE) begin \
              fail("partition 93 (extra fill writes rewritten by the fill)", \
                   $sformatf("partition %0d triangle %0d: word %0d keeps an extra write after its fill", p, t, w)); \
              phantom_93_``p[t][w] = 1'b0; \
            end \
          end \
        end \
      end \
      filling_``p = own_fill; \
      if (tb.dut.u_partition``p.g_bank[0].u_arbiter.writeback_valid_q && !tb.dut.u_partition``p.own_writeback[0]) begin \
        seen("partition 95 (triangle 0 free during the write-back of triangle 1)"); \
        if (tb.dut.u_partition``p.u_frame_control.state[0] != FREE) begin \
          fail("partition 95 (triangle 0 free during the write-back of triangle 1)", \
               $sformatf("partition %0d: triangle 0 in state %0d", p, tb.dut.u_partition``p.u_frame_control.state[0])); \
        end \
      end \
      if (extra_view_``p && !tb.dut.u_output_sequencer.ready_view[p]) begin \
        seen("partition 111 (late out_ready never used)"); \
        if (tb.dut.u_output_sequencer.partition == 2'(p) && tb.dut.u_output_sequencer.timer_done) begin \
          fail("partition 111 (late out_ready never used)", \
               $sformatf("the sequencer would start partition %0d again", p)); \
        end \
      end \
      if (tb.dut.u_partition``p.u_writeback.done) begin \
        quiet_``p = 256; \
      end else if (quiet_``p > 0) begin \
        seen("partition 24 (no pass within 256 cycles of a write-back)"); \
        quiet_``p--; \
        if (tb.dut.u_partition``p.g_lane[0].u_lane.valid_b || tb.dut.u_partition``p.g_lane[1].u_lane.valid_b \
            || tb.dut.u_partition``p.g_lane[2].u_lane.valid_b || tb.dut.u_partition``p.g_lane[3].u_lane.valid_b) begin \
          fail("partition 24 (no pass within 256 cycles of a write-back)", \
               $sformatf("partition %0d: a lane works %0d cycles after the write-back", p, 256 - quiet_``p)); \
        end \
      end \
    end \
    extra_view_``p <= tb.dut.u_output_sequencer.reset ? 1'b0 : extra_near_``p; \
    extra_near_``p <= tb.dut.u_output_sequencer.reset ? 1'b0 : extra_ready_``p; \
    extra_ready_``p <= !tb.dut.u_partition``p.reset_q && tb.dut.u_partition``p.u_frame_control.drain_request \
                       && tb.dut.u_partition``p.u_frame_control.state[tb.dut.u_partition``p.u_frame_control.drain_pointer] == ENCODED \
                       && !tb.dut.u_partition``p.bist_mode_q; \
  end

  `PROBE_PARTITION(0)
  `PROBE_PARTITION(1)
  `PROBE_PARTITION(2)
  `PROBE_PARTITION(3)

  final begin
    string name;

    foreach (exercised[name]) begin
      $display("PROBE %s: met %0d times, %0d failures", name, exercised[name],
               failures.exists(name) ? failures[name] : 0);
    end
    if (failures.size() == 0) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL: %0d conditions failed", failures.size());
    end
  end
endmodule
