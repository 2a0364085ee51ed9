module hpce_corner
  import hpce_pkg::*;
(
  input  logic                         clk,
  input  logic                         start,
  input  logic                         sample,
  input  logic                         first_pair,
  input  logic [4*PARITY_BITS-1:0]     heads,
  input  logic                         advance,
  output logic [PARITY_BITS-1:0]       row
);

  // column vectors of the four lanes, each stepped as its rows leave
  logic [BCH_BITS-1:0] column_poly [4];

  always_ff @(posedge clk) begin
    if (start) begin
      column_poly <= BLOCK_START;
    end else if (sample) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ((lane < 2) == first_pair) begin
          column_poly[lane] <= poly_divide_x(column_poly[lane]);
        end
      end
    end
  end

  // two rows a cycle, from lanes 0 and 1 and then from lanes 2 and 3
  logic                   valid_q;
  logic [PARITY_BITS-1:0] parity_a;
  logic [PARITY_BITS-1:0] parity_b;
  logic [BCH_BITS-1:0]    column_a;
  logic [BCH_BITS-1:0]    column_b;

  always_ff @(posedge clk) begin
    valid_q <= sample & ~start;
    parity_a <= first_pair ? heads[0 +: PARITY_BITS] : heads[2*PARITY_BITS +: PARITY_BITS];
    parity_b <= first_pair ? heads[PARITY_BITS +: PARITY_BITS] : heads[3*PARITY_BITS +: PARITY_BITS];
    column_a <= poly_to_columns(first_pair ? column_poly[0] : column_poly[2]);
    column_b <= poly_to_columns(first_pair ? column_poly[1] : column_poly[3]);
  end

  // corner rows and the parity of each parity column
  logic [BCH_BITS-1:0]    corner [CORNER_SIZE];
  logic [CORNER_SIZE-1:0] column_sum;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < CORNER_SIZE; k++) begin
        corner[k] <= '0;
      end
      column_sum <= '0;
    end else if (advance) begin
      for (int k = 0; k < CORNER_SIZE - 1; k++) begin
        corner[k] <= corner[k+1];
      end
      column_sum <= column_sum >> 1;
    end else if (valid_q) begin
      for (int k = 0; k < CORNER_SIZE; k++) begin
        corner[k] <= corner[k] ^ (column_a & {BCH_BITS{parity_a[k]}}) ^ (column_b & {BCH_BITS{parity_b[k]}});
      end
      column_sum <= column_sum ^ parity_a ^ parity_b;
    end
  end

  assign row = {column_sum[0] ^ (^corner[0]), corner[0]};

endmodule
