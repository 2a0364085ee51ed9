// Mutant 1 of the partition's default draw: rtl/partition/hpce_corner.sv:38, heads[75] inverted in
// 'first_pair ? heads[PARITY_BITS +: PARITY_BITS] : heads[3*PARITY_BITS +: PARITY_BITS]' (pin A, bit 18
// of parity_b). Miter of hpce_writeback (with its hpce_corner) against the mutated copy, from the same
// state with the write-back idle, every input free. The asserts say that every output is equal in
// every cycle; the others are the invariant: the corner rows and column sums differ only at indices
// that the advances have not yet brought to the head, row 18 reaches it for item 255 only, and that
// row is masked entirely (keep0_q all ones).
module miter1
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

  logic [9:0] s;
  logic [4:0] advances;
  always_comb begin
    s = gold.step;
    advances = (s <= 10'd477) ? 5'd0 : ((s - 10'd476) / 2 > 18 ? 5'd18 : 5'((s - 10'd476) / 2));
  end

  logic same_state;
  logic head_rows_same;
  always_comb begin
    same_state = gold.busy == gate.busy && gold.clearing == gate.clearing && gold.ready == gate.ready
      && gold.step == gate.step && gold.row3_q == gate.row3_q && gold.keep0_q == gate.keep0_q
      && (gold.row0_q == gate.row0_q || gold.keep0_q == '1)
      && gold.u_corner.valid_q == gate.u_corner.valid_q && gold.u_corner.parity_a == gate.u_corner.parity_a
      && gold.u_corner.parity_b[17:0] == gate.u_corner.parity_b[17:0] && gold.u_corner.column_a == gate.u_corner.column_a
      && gold.u_corner.column_b == gate.u_corner.column_b;
    for (int l = 0; l < 4; l++)
      same_state = same_state && gold.u_corner.column_poly[l] == gate.u_corner.column_poly[l];
    head_rows_same = 1'b1;
    for (int j = 0; j < CORNER_SIZE; j++)
      if (j < 18 - int'(advances))
        head_rows_same = head_rows_same && gold.u_corner.corner[j] == gate.u_corner.corner[j]
                         && gold.u_corner.column_sum[j] == gate.u_corner.column_sum[j];
  end

  always_comb begin
    if (first) begin
      assume (same_state && gold.row0_q == gate.row0_q && !gold.busy);
    end else begin
      // outputs
      assert (same_outputs);
      // invariant
      assert (same_state);
      assert (!(gold.busy && gold.clearing));
      if (gold.busy) begin
        assert (s <= 10'd513);
        assert (gold.u_corner.valid_q == (s >= 10'd2 && s <= 10'd257));
        assert (head_rows_same);
      end
    end
  end
endmodule
