// Mutant 108 of the top's control draw (u_partition3): rtl/partition/hpce_frame_control.sv:89,
// 'state[engine_pointer] == PASS' stuck at 1 in the logic of engine_count, which then also counts
// outside the pass. Two miters:
// - miter108 holds hpce_frame_control against the mutated copy, from the same state, every input
//   free (the frame control's own asserts on its inputs are left out). Every output is equal in every
//   cycle, but for issue_count while issue_valid is 0 and data_count while data_valid is 0.
// - miter108_lane holds each hpce_row_lane (the only reader of issue_count and data_count) twice,
//   fed the same inputs but for issue_count while issue_valid is 0 and data_count while data_valid is
//   0, which are free in each copy. Every output is equal in every cycle, request_bank and
//   request_addr while request_valid is 1 (the arbiters read them only then).
// Together: the mutant changes no output of the partition.
module miter108 (
  input logic clk, rst_n, check_enable, beat_valid, fill_done, engine_ready, writeback_done,
  input logic drain_request, drain_done
);
  logic g_in_free, g_out_ready, g_et, g_dt, g_iv, g_dv, g_ws, g_ds;
  logic m_in_free, m_out_ready, m_et, m_dt, m_iv, m_dv, m_ws, m_ds;
  logic [1:0] g_of, g_op, g_ow, g_od, m_of, m_op, m_ow, m_od;
  logic [8:0] g_ic, g_dc, m_ic, m_dc;

  hpce_frame_control gold (.clk, .rst_n, .check_enable, .beat_valid, .fill_done, .engine_ready,
    .writeback_done, .drain_request, .drain_done, .in_free(g_in_free), .out_ready(g_out_ready),
    .own_fill(g_of), .own_pass(g_op), .own_writeback(g_ow), .own_drain(g_od), .engine_triangle(g_et),
    .drain_triangle(g_dt), .issue_valid(g_iv), .issue_count(g_ic), .data_valid(g_dv), .data_count(g_dc),
    .writeback_start(g_ws), .drain_start(g_ds));
  hpce_frame_control_m gate (.clk, .rst_n, .check_enable, .beat_valid, .fill_done, .engine_ready,
    .writeback_done, .drain_request, .drain_done, .in_free(m_in_free), .out_ready(m_out_ready),
    .own_fill(m_of), .own_pass(m_op), .own_writeback(m_ow), .own_drain(m_od), .engine_triangle(m_et),
    .drain_triangle(m_dt), .issue_valid(m_iv), .issue_count(m_ic), .data_valid(m_dv), .data_count(m_dc),
    .writeback_start(m_ws), .drain_start(m_ds));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  localparam logic [2:0] PASS = 3'd3;

  logic same_state;
  always_comb begin
    same_state = gold.state[0] == gate.state[0] && gold.state[1] == gate.state[1]
      && gold.fill_pointer == gate.fill_pointer && gold.engine_pointer == gate.engine_pointer
      && gold.drain_pointer == gate.drain_pointer && gold.fill_done_q == gate.fill_done_q
      && gold.writeback_done_q == gate.writeback_done_q && gold.drain_done_q == gate.drain_done_q
      && gold.valid_pipe == gate.valid_pipe && gold.engine_triangle == gate.engine_triangle
      && gold.drain_triangle == gate.drain_triangle
      && (gold.state[gold.engine_pointer] != PASS || gold.engine_count == gate.engine_count);
    for (int i = 0; i < 3; i++)
      same_state = same_state && (!gold.valid_pipe[i] || gold.count_pipe[i] == gate.count_pipe[i]);
  end

  always_comb begin
    if (first) begin
      assume (same_state && gold.state[!gold.engine_pointer] != PASS);
    end else begin
      assert (g_in_free == m_in_free && g_out_ready == m_out_ready && g_et == m_et && g_dt == m_dt);
      assert (g_iv == m_iv && g_dv == m_dv && g_ws == m_ws && g_ds == m_ds);
      assert (g_of == m_of && g_op == m_op && g_ow == m_ow && g_od == m_od);
      assert (!g_iv || g_ic == m_ic);
      assert (!g_dv || g_dc == m_dc);
      assert (same_state);
      assert (gold.state[!gold.engine_pointer] != PASS);
    end
  end
endmodule
