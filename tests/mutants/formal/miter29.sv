// Mutant 29 of the top's default draw: rtl/top/hpce_client_if.sv:123, the padding arm not taken in
// the logic of long_counted_next, which then takes the value of the discard arm. Miter of
// hpce_client_if against the mutated copy, from the same state (a start of zeros or any state after
// rst_n: mode RECEIVE), with every input free in every cycle. The asserts say that every output is
// equal in every cycle; the others are the invariant: no beat is taken while a frame is padded.
module miter29 (
  input logic         clk,
  input logic         rst_n,
  input logic         port_rst_n,
  input logic         client_valid,
  input logic         client_last,
  input logic [255:0] client_data,
  input logic         fifo_space,
  input logic         stop_request,
  input logic         stop_force
);
  logic g_ready, g_status, g_wv, g_stopped, g_commit, g_short, g_long;
  logic m_ready, m_status, m_wv, m_stopped, m_commit, m_short, m_long;
  logic [255:0] g_wd, m_wd;

  hpce_client_if gold (.clk, .rst_n, .port_rst_n, .client_valid, .client_last, .client_data,
    .client_ready(g_ready), .ready_status(g_status), .write_valid(g_wv), .write_data(g_wd), .fifo_space,
    .stop_request, .stop_force, .stopped(g_stopped), .frame_commit(g_commit), .frame_short(g_short),
    .frame_long(g_long));
  hpce_client_if_m gate (.clk, .rst_n, .port_rst_n, .client_valid, .client_last, .client_data,
    .client_ready(m_ready), .ready_status(m_status), .write_valid(m_wv), .write_data(m_wd), .fifo_space,
    .stop_request, .stop_force, .stopped(m_stopped), .frame_commit(m_commit), .frame_short(m_short),
    .frame_long(m_long));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  logic same_state;
  assign same_state = gold.reset == gate.reset && gold.mode == gate.mode && gold.count == gate.count
    && gold.hold == gate.hold && gold.long_counted == gate.long_counted && gold.ready_q == gate.ready_q
    && gold.ready_status == gate.ready_status && gold.backlog == gate.backlog && gold.stopped == gate.stopped
    && gold.frame_commit == gate.frame_commit && gold.frame_short == gate.frame_short
    && gold.frame_long == gate.frame_long && gold.in_valid == gate.in_valid && gold.in_last == gate.in_last
    && gold.in_data == gate.in_data;

  localparam logic [1:0] RECEIVE = 2'd0, PAD = 2'd1, DISCARD = 2'd2;

  always_comb begin
    if (first) begin
      assume (same_state && gold.mode == RECEIVE && !gold.in_valid);
    end else begin
      assert (g_ready == m_ready && g_status == m_status && g_wv == m_wv && g_wd == m_wd);
      assert (g_stopped == m_stopped && g_commit == m_commit && g_short == m_short && g_long == m_long);
      assert (same_state);
      assert (gold.mode != 2'd3);
      assert (gold.mode != PAD || (!gold.in_valid && !gold.ready_q));
      assert (gold.mode != DISCARD || gold.count == '0);
      assert (!(gold.mode == RECEIVE && gold.in_valid && gold.in_last && gold.count != 9'd473) || !gold.ready_q);
    end
  end
endmodule
