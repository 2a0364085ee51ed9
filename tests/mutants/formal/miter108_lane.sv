// Second miter of mutant 108 (see miter108.sv): each of the four hpce_row_lane, twice, on the same
// inputs but for issue_count while issue_valid is 0 and data_count while data_valid is 0, which are
// free in each copy. Both copies start in the same state; every other input is free in every cycle.
// The asserts say that request_valid and head are equal in every cycle, and request_bank and
// request_addr while request_valid is 1; the others are the invariant: every register that takes a
// count outside a valid cycle is read only behind the valid that came with it.
module miter108_lane
  import hpce_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        scan_en,
  input logic                        issue_valid,
  input logic [8:0]                  issue_count_a,
  input logic [8:0]                  issue_count_b,
  input logic                        data_valid,
  input logic [8:0]                  data_count_a,
  input logic [8:0]                  data_count_b,
  input logic [BANKS*CHUNK_BITS-1:0] bank_data,
  input logic                        move,
  input logic                        zero_fill
);
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    assume (!issue_valid || issue_count_a == issue_count_b);
    assume (!data_valid || data_count_a == data_count_b);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g
    logic g_rv, m_rv;
    logic [1:0] g_rb, m_rb;
    logic [7:0] g_ra, m_ra;
    logic [PARITY_BITS-1:0] g_head, m_head;

    hpce_row_lane #(.LANE(lane)) gold (.clk, .rst_n, .scan_en, .issue_valid, .issue_count(issue_count_a),
      .request_valid(g_rv), .request_bank(g_rb), .request_addr(g_ra), .data_valid, .data_count(data_count_a),
      .bank_data, .move, .zero_fill, .head(g_head));
    hpce_row_lane #(.LANE(lane)) gate (.clk, .rst_n, .scan_en, .issue_valid, .issue_count(issue_count_b),
      .request_valid(m_rv), .request_bank(m_rb), .request_addr(m_ra), .data_valid, .data_count(data_count_b),
      .bank_data, .move, .zero_fill, .head(m_head));

    logic same_state;
    always_comb begin
      same_state = gold.valid_in == gate.valid_in
        && (!gold.valid_in || (gold.fold_in == gate.fold_in && gold.transpose_in == gate.transpose_in
                               && gold.count_in == gate.count_in && gold.data_in == gate.data_in))
        && gold.valid_a == gate.valid_a && gold.transpose_a == gate.transpose_a
        && (!gold.valid_a || (gold.phase_a == gate.phase_a && gold.fine_a == gate.fine_a))
        && (!gold.transpose_a || gold.coarse_rotated_a == gate.coarse_rotated_a)
        && gold.chunk_remainder_a == gate.chunk_remainder_a && gold.chunk_parity_a == gate.chunk_parity_a
        && gold.column_poly == gate.column_poly && gold.valid_b == gate.valid_b
        && gold.row_update_b == gate.row_update_b && gold.rotated_b == gate.rotated_b
        && gold.column_vector_b == gate.column_vector_b;
      for (int j = 0; j < CHUNK_BITS; j++)
        same_state = same_state && gold.rows[j] == gate.rows[j];
    end

    always_comb begin
      if (first) begin
        assume (same_state && (!gold.transpose_a || gold.valid_a));
      end else begin
        assert (g_rv == m_rv && g_head == m_head);
        assert (!g_rv || (g_rb == m_rb && g_ra == m_ra));
        assert (same_state);
        assert (!gold.transpose_a || gold.valid_a);
      end
    end
  end
endmodule
