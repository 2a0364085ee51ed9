// Mutant 100 of the top's control draw (u_partition1): rtl/partition/hpce_writeback.sv:38, clearing
// stuck at 1 as the condition of 'else if (clearing)' in the logic of ready, so that ready is also
// set at step 127 outside the clearing run. The write-back only ever starts from the frame control,
// whose pass waits for ready, so the miter holds hpce_frame_control and hpce_writeback joined as in
// hpce_partition, against the same pair with the mutated write-back. Both start in the same state
// with the write-back idle (its step at 0 unless it clears), ready 0 and no triangle in the pass or
// the write-back (a start of zeros, or any state after rst_n); every other input is free in every
// cycle, so the frame control's own asserts on its inputs are left out. The asserts say that every
// output of the pair is equal in every cycle; the others are the invariant.
module engine #(parameter bit MUTANT = 0) (
  input  logic clk, rst_n, check_enable, beat_valid, fill_done, drain_request, drain_done,
  input  logic [75:0] heads,
  input  logic [127:0] bank0_rdata,
  input  logic [108:0] bank3_rdata,
  output logic in_free, out_ready, engine_triangle, drain_triangle, issue_valid, data_valid, drain_start,
  output logic [1:0] own_fill, own_pass, own_writeback, own_drain,
  output logic [8:0] issue_count, data_count,
  output logic [3:0] move, zero_fill,
  output logic bank0_valid, bank0_write, bank3_valid, bank3_write,
  output logic [7:0] bank0_addr, bank3_addr,
  output logic [127:0] bank0_wdata, bank3_wdata
);
  logic writeback_start, writeback_ready, writeback_done;

  hpce_frame_control u_frame_control (
    .clk, .rst_n, .check_enable, .beat_valid, .fill_done, .engine_ready(writeback_ready),
    .writeback_done, .drain_request, .drain_done, .in_free, .out_ready, .own_fill, .own_pass,
    .own_writeback, .own_drain, .engine_triangle, .drain_triangle, .issue_valid, .issue_count,
    .data_valid, .data_count, .writeback_start, .drain_start);

  if (MUTANT) begin : g_mutant
    hpce_writeback_m u_writeback (.clk, .rst_n, .start(writeback_start), .ready(writeback_ready),
      .done(writeback_done), .heads, .move, .zero_fill, .bank0_rdata, .bank3_rdata, .bank0_valid,
      .bank0_write, .bank0_addr, .bank0_wdata, .bank3_valid, .bank3_write, .bank3_addr, .bank3_wdata);
  end else begin : g_gold
    hpce_writeback u_writeback (.clk, .rst_n, .start(writeback_start), .ready(writeback_ready),
      .done(writeback_done), .heads, .move, .zero_fill, .bank0_rdata, .bank3_rdata, .bank0_valid,
      .bank0_write, .bank0_addr, .bank0_wdata, .bank3_valid, .bank3_write, .bank3_addr, .bank3_wdata);
  end
endmodule

module miter100 (
  input logic clk, rst_n, check_enable, beat_valid, fill_done, drain_request, drain_done,
  input logic [75:0] heads,
  input logic [127:0] bank0_rdata,
  input logic [108:0] bank3_rdata
);
  localparam int N = 1 + 1 + 1 + 1 + 1 + 1 + 1 + 8 + 18 + 8 + 4 + 16 + 256;
  logic [N-1:0] g_out, m_out;

  `define ENGINE(name, value, out) \
    logic name``_in_free, name``_out_ready, name``_et, name``_dt, name``_iv, name``_dv, name``_ds; \
    logic [1:0] name``_of, name``_op, name``_ow, name``_od; \
    logic [8:0] name``_ic, name``_dc; \
    logic [3:0] name``_mv, name``_zf; \
    logic name``_b0v, name``_b0w, name``_b3v, name``_b3w; \
    logic [7:0] name``_b0a, name``_b3a; \
    logic [127:0] name``_b0d, name``_b3d; \
    engine #(.MUTANT(value)) name (.clk, .rst_n, .check_enable, .beat_valid, .fill_done, .drain_request, \
      .drain_done, .heads, .bank0_rdata, .bank3_rdata, .in_free(name``_in_free), .out_ready(name``_out_ready), \
      .engine_triangle(name``_et), .drain_triangle(name``_dt), .issue_valid(name``_iv), .data_valid(name``_dv), \
      .drain_start(name``_ds), .own_fill(name``_of), .own_pass(name``_op), .own_writeback(name``_ow), \
      .own_drain(name``_od), .issue_count(name``_ic), .data_count(name``_dc), .move(name``_mv), \
      .zero_fill(name``_zf), .bank0_valid(name``_b0v), .bank0_write(name``_b0w), .bank3_valid(name``_b3v), \
      .bank3_write(name``_b3w), .bank0_addr(name``_b0a), .bank3_addr(name``_b3a), .bank0_wdata(name``_b0d), \
      .bank3_wdata(name``_b3d)); \
    assign out = {name``_in_free, name``_out_ready, name``_et, name``_dt, name``_iv, name``_dv, name``_ds, \
      name``_of, name``_op, name``_ow, name``_od, name``_ic, name``_dc, name``_mv, name``_zf, name``_b0v, \
      name``_b0w, name``_b3v, name``_b3w, name``_b0a, name``_b3a, name``_b0d, name``_b3d};

  `ENGINE(gold, 0, g_out)
  `ENGINE(gate, 1, m_out)

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // frame control state codes: FREE 0, FILLING 1, FILLED 2, PASS 3, WRITEBACK 4, ENCODED 5, DRAINING 6
  logic same_state;
  logic engine_idle;
  always_comb begin
    same_state = gold.g_gold.u_writeback.busy == gate.g_mutant.u_writeback.busy
      && gold.g_gold.u_writeback.clearing == gate.g_mutant.u_writeback.clearing
      && gold.g_gold.u_writeback.ready == gate.g_mutant.u_writeback.ready
      && gold.g_gold.u_writeback.step == gate.g_mutant.u_writeback.step
      && gold.g_gold.u_writeback.row3_q == gate.g_mutant.u_writeback.row3_q
      && gold.g_gold.u_writeback.row0_q == gate.g_mutant.u_writeback.row0_q
      && gold.g_gold.u_writeback.keep0_q == gate.g_mutant.u_writeback.keep0_q
      && gold.g_gold.u_writeback.u_corner.valid_q == gate.g_mutant.u_writeback.u_corner.valid_q
      && gold.g_gold.u_writeback.u_corner.parity_a == gate.g_mutant.u_writeback.u_corner.parity_a
      && gold.g_gold.u_writeback.u_corner.parity_b == gate.g_mutant.u_writeback.u_corner.parity_b
      && gold.g_gold.u_writeback.u_corner.column_a == gate.g_mutant.u_writeback.u_corner.column_a
      && gold.g_gold.u_writeback.u_corner.column_b == gate.g_mutant.u_writeback.u_corner.column_b
      && gold.g_gold.u_writeback.u_corner.column_sum == gate.g_mutant.u_writeback.u_corner.column_sum
      && gold.u_frame_control.state[0] == gate.u_frame_control.state[0]
      && gold.u_frame_control.state[1] == gate.u_frame_control.state[1]
      && gold.u_frame_control.fill_pointer == gate.u_frame_control.fill_pointer
      && gold.u_frame_control.engine_pointer == gate.u_frame_control.engine_pointer
      && gold.u_frame_control.drain_pointer == gate.u_frame_control.drain_pointer
      && gold.u_frame_control.fill_done_q == gate.u_frame_control.fill_done_q
      && gold.u_frame_control.writeback_done_q == gate.u_frame_control.writeback_done_q
      && gold.u_frame_control.drain_done_q == gate.u_frame_control.drain_done_q
      && gold.u_frame_control.engine_count == gate.u_frame_control.engine_count
      && gold.u_frame_control.valid_pipe == gate.u_frame_control.valid_pipe
      && gold.u_frame_control.engine_triangle == gate.u_frame_control.engine_triangle
      && gold.u_frame_control.drain_triangle == gate.u_frame_control.drain_triangle;
    for (int i = 0; i < 3; i++)
      same_state = same_state && gold.u_frame_control.count_pipe[i] == gate.u_frame_control.count_pipe[i];
    for (int l = 0; l < 4; l++)
      same_state = same_state && gold.g_gold.u_writeback.u_corner.column_poly[l] == gate.g_mutant.u_writeback.u_corner.column_poly[l];
    for (int j = 0; j < 19; j++)
      same_state = same_state && gold.g_gold.u_writeback.u_corner.corner[j] == gate.g_mutant.u_writeback.u_corner.corner[j];
    engine_idle = !gold.g_gold.u_writeback.busy
      && gold.u_frame_control.state[0] != 3'd3 && gold.u_frame_control.state[0] != 3'd4
      && gold.u_frame_control.state[1] != 3'd3 && gold.u_frame_control.state[1] != 3'd4;
  end

  always_comb begin
    if (first) begin
      assume (same_state && !gold.g_gold.u_writeback.ready && engine_idle
              && (gold.g_gold.u_writeback.clearing || gold.g_gold.u_writeback.step == 10'd0));
    end else begin
      assert (g_out == m_out);
      assert (same_state);
      assert (gold.g_gold.u_writeback.ready || engine_idle);
      assert (!(gold.g_gold.u_writeback.busy && gold.g_gold.u_writeback.clearing));
      assert (gold.g_gold.u_writeback.ready || !gold.g_gold.u_writeback.busy);
      assert (gold.g_gold.u_writeback.busy || gold.g_gold.u_writeback.clearing
              || gold.g_gold.u_writeback.step == 10'd0 || gold.g_gold.u_writeback.step == 10'd514);
    end
  end
endmodule
