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
  `include "writeback_pair.svh"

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
      assert (same_outputs);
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
