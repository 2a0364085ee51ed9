// Mutant 15 of the top's default draw: rtl/partition/hpce_corner.sv:60, bit 3 of
// 'corner[k] ^ (column_a & {BCH_BITS{parity_a[k]}})' inverted for k = 3.
// Miter of hpce_writeback (with its hpce_corner) against the mutated copy. Both copies start in
// the same state with the write-back idle (a start of zeros, or any state after rst_n), and every
// input is free in every cycle. The asserts say that every output is equal in every cycle; the
// others are the invariant that makes the proof inductive.
module miter15
  import hpce_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      start,
  input logic [4*PARITY_BITS-1:0]  heads,
  input logic [CHUNK_BITS-1:0]     bank0_rdata,
  input logic [CHUNK_BITS-PARITY_BITS-1:0] bank3_rdata
);
  logic g_ready, g_done, g_b0v, g_b0w, g_b3v, g_b3w;
  logic m_ready, m_done, m_b0v, m_b0w, m_b3v, m_b3w;
  logic [3:0] g_move, g_zero, m_move, m_zero;
  logic [7:0] g_b0a, g_b3a, m_b0a, m_b3a;
  logic [CHUNK_BITS-1:0] g_b0d, g_b3d, m_b0d, m_b3d;

  hpce_writeback gold (.clk, .rst_n, .start, .ready(g_ready), .done(g_done), .heads, .move(g_move),
    .zero_fill(g_zero), .bank0_rdata, .bank3_rdata, .bank0_valid(g_b0v), .bank0_write(g_b0w),
    .bank0_addr(g_b0a), .bank0_wdata(g_b0d), .bank3_valid(g_b3v), .bank3_write(g_b3w),
    .bank3_addr(g_b3a), .bank3_wdata(g_b3d));
  hpce_writeback_m gate (.clk, .rst_n, .start, .ready(m_ready), .done(m_done), .heads, .move(m_move),
    .zero_fill(m_zero), .bank0_rdata, .bank3_rdata, .bank0_valid(m_b0v), .bank0_write(m_b0w),
    .bank0_addr(m_b0a), .bank0_wdata(m_b0d), .bank3_valid(m_b3v), .bank3_write(m_b3w),
    .bank3_addr(m_b3a), .bank3_wdata(m_b3d));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  // the difference of the two corners, and the flips of corner[3][3] so far in this write-back
  logic [CORNER_SIZE-1:0] d;
  logic [9:0] s;
  logic expected;
  always_comb begin
    for (int j = 0; j < CORNER_SIZE; j++) d[j] = gold.u_corner.corner[j][3] ^ gate.u_corner.corner[j][3];
    s = gold.step;
    expected = (s >= 10'd2 && s <= 10'd258) ? s[0] : 1'b0;
  end

  logic same_state;
  always_comb begin
    same_state = gold.busy == gate.busy && gold.clearing == gate.clearing && gold.ready == gate.ready
      && gold.step == gate.step && gold.row3_q == gate.row3_q && gold.row0_q == gate.row0_q
      && gold.keep0_q == gate.keep0_q
      && gold.u_corner.valid_q == gate.u_corner.valid_q && gold.u_corner.parity_a == gate.u_corner.parity_a
      && gold.u_corner.parity_b == gate.u_corner.parity_b && gold.u_corner.column_a == gate.u_corner.column_a
      && gold.u_corner.column_b == gate.u_corner.column_b && gold.u_corner.column_sum == gate.u_corner.column_sum;
    for (int l = 0; l < 4; l++)
      same_state = same_state && gold.u_corner.column_poly[l] == gate.u_corner.column_poly[l];
    for (int j = 0; j < CORNER_SIZE; j++)
      same_state = same_state && (gold.u_corner.corner[j] & ~18'h8) == (gate.u_corner.corner[j] & ~18'h8);
  end

  always_comb begin
    if (first) begin
      assume (same_state && d == '0 && !gold.busy);
    end else begin
      // outputs
      assert (g_ready == m_ready && g_done == m_done && g_move == m_move && g_zero == m_zero);
      assert (g_b0v == m_b0v && g_b0w == m_b0w && g_b0a == m_b0a && g_b0d == m_b0d);
      assert (g_b3v == m_b3v && g_b3w == m_b3w && g_b3a == m_b3a && g_b3d == m_b3d);
      // invariant
      assert (same_state);
      assert (!(gold.busy && gold.clearing));
      if (gold.busy) begin
        assert (s <= 10'd513);
        assert (gold.u_corner.valid_q == (s >= 10'd2 && s <= 10'd257));
        assert (d == (CORNER_SIZE'(expected) << 3));
      end
    end
  end
endmodule
