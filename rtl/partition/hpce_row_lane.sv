module hpce_row_lane
  import hpce_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        issue_valid,
  input  logic [8:0]                  issue_count,
  output logic                        request_valid,
  output logic [1:0]                  request_bank,
  output logic [7:0]                  request_addr,
  input  logic                        data_valid,
  input  logic [8:0]                  data_count,
  input  logic [BANKS*CHUNK_BITS-1:0] bank_data,
  input  logic                        move,
  input  logic                        zero_fill,
  output logic [PARITY_BITS-1:0]      head
);

  typedef struct packed {
    logic [1:0] bank;
    logic [7:0] first_word;
    logic       descending;
    logic       fold;
    logic       transpose;
    logic       mirror;
    logic       diagonal;
    logic [1:0] block_column;
    logic [1:0] source_block;
  } phase_plan_t;

  // reads of block row LANE in phases a to d, indexed by {lane, phase}, with the fields in the
  // order bank, first word, descending, fold, transpose, mirror, diagonal, block column, source block row
  localparam phase_plan_t PLANS [16] = '{
    '{2'd0, 8'd0,   1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 2'd0, 2'd0},
    '{2'd3, 8'd0,   1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd3, 2'd0},
    '{2'd1, 8'd0,   1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd1, 2'd0},
    '{2'd2, 8'd0,   1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd2, 2'd0},
    '{2'd1, 8'd0,   1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 2'd0},
    '{2'd2, 8'd128, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd2, 2'd0},
    '{2'd3, 8'd128, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 2'd3, 2'd0},
    '{2'd1, 8'd128, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 2'd1, 2'd1},
    '{2'd2, 8'd0,   1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 2'd0},
    '{2'd1, 8'd255, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 2'd2, 2'd2},
    '{2'd2, 8'd128, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 2'd1},
    '{2'd0, 8'd255, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 2'd3, 2'd0},
    '{2'd3, 8'd0,   1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 2'd0},
    '{2'd0, 8'd255, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 2'd0, 2'd2},
    '{2'd0, 8'd127, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 2'd3, 2'd3},
    '{2'd3, 8'd128, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 2'd1}
  };

  function automatic phase_plan_t plan(logic [1:0] phase);
    return PLANS[{2'(LANE), phase}];
  endfunction

  // each stage reads only its own fields of the plan
  /* verilator lint_off UNUSEDSIGNAL */
  phase_plan_t issue_plan;
  phase_plan_t data_plan;
  phase_plan_t plan_in;
  phase_plan_t plan_a;
  /* verilator lint_on UNUSEDSIGNAL */

  // read requests
  assign issue_plan = plan(issue_count[8:7]);
  assign request_valid = issue_valid;
  assign request_bank = issue_plan.bank;
  assign request_addr = issue_plan.descending ? issue_plan.first_word - 8'(issue_count[6:0])
                                              : issue_plan.first_word + 8'(issue_count[6:0]);

  // input register, with bank select, mirroring and the diagonal mask
  logic [CHUNK_BITS-1:0] bank_chunk;
  logic [CHUNK_BITS-1:0] mirrored;
  logic [CHUNK_BITS-1:0] keep;
  logic                  valid_in;
  logic                  fold_in;
  logic                  transpose_in;
  logic [8:0]            count_in;
  logic [CHUNK_BITS-1:0] data_in;

  assign data_plan = plan(data_count[8:7]);

  always_comb begin
    case (data_plan.bank)
      2'd0: bank_chunk = bank_data[0 +: CHUNK_BITS];
      2'd1: bank_chunk = bank_data[CHUNK_BITS +: CHUNK_BITS];
      2'd2: bank_chunk = bank_data[2*CHUNK_BITS +: CHUNK_BITS];
      default: bank_chunk = bank_data[3*CHUNK_BITS +: CHUNK_BITS];
    endcase
  end

  // reversed in 32-bit pieces, which the simulator does with word operations and not a loop over bits
  for (genvar w = 0; w < CHUNK_BITS / 32; w++) begin : g_mirror
    assign mirrored[32*w +: 32] = {<<{bank_chunk[CHUNK_BITS-32-32*w +: 32]}};
  end

  assign keep = data_plan.diagonal ? {CHUNK_BITS{1'b1}} << data_count[6:0] << 1 : '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    fold_in <= data_plan.fold;
    transpose_in <= data_plan.transpose;
    count_in <= data_count;
    data_in <= (data_plan.mirror ? mirrored : bank_chunk) & keep;
  end

  assign plan_in = plan(count_in[8:7]);

  // stage a, with the chunk network, coarse rotation and a column vector stepped once a cycle
  localparam chunk_network_t CHUNK_NETWORK = chunk_network();

  logic [BCH_BITS-1:0]   chunk_remainder;
  logic [CHUNK_BITS-1:0] coarse_rotated;
  logic [BCH_BITS-1:0]   column_poly;
  logic [BCH_BITS-1:0]   next_column_poly;

  for (genvar n = 0; n < BCH_BITS; n++) begin : g_chunk_network
    assign chunk_remainder[n] = ^(data_in & CHUNK_NETWORK[n]);
  end

  assign coarse_rotated = CHUNK_BITS'({data_in, data_in} >> {count_in[6:3], 3'd0});
  assign next_column_poly = count_in[6:0] == 7'd0 ? BLOCK_START[plan_in.source_block]
                                                  : poly_divide_x(column_poly);

  logic                  valid_a;
  logic                  transpose_a;
  logic [1:0]            phase_a;
  logic [2:0]            fine_a;
  logic [BCH_BITS-1:0]   chunk_remainder_a;
  logic                  chunk_parity_a;
  logic [CHUNK_BITS-1:0] coarse_rotated_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      transpose_a <= 1'b0;
    end else begin
      valid_a <= valid_in;
      transpose_a <= valid_in & transpose_in;
    end
  end

  always_ff @(posedge clk) begin
    phase_a <= count_in[8:7];
    fine_a <= count_in[2:0];
    chunk_remainder_a <= (valid_in & fold_in) ? chunk_remainder : '0;
    chunk_parity_a <= valid_in & fold_in & (^data_in);
    coarse_rotated_a <= coarse_rotated;
    if (valid_in) begin
      column_poly <= next_column_poly;
    end
  end

  // stage b, with the block column matrix and fine rotation
  logic [PARITY_BITS-1:0] row_update [4];
  logic [CHUNK_BITS-1:0]  rotated;

  assign plan_a = plan(phase_a);

  for (genvar j = 0; j < 4; j++) begin : g_block_column
    localparam block_network_t NETWORK = block_network(j);
    localparam logic [BCH_BITS-1:0] PARITY_MASK = block_column_parity(j);

    logic [BCH_BITS-1:0] remainder;

    for (genvar m = 0; m < BCH_BITS; m++) begin : g_network
      assign remainder[m] = ^(chunk_remainder_a & NETWORK[m]);
    end

    assign row_update[j] = {chunk_parity_a ^ (^(chunk_remainder_a & PARITY_MASK)),
                            poly_to_columns(remainder)};
  end

  assign rotated = CHUNK_BITS'({coarse_rotated_a, coarse_rotated_a} >> fine_a);

  logic                   valid_b;
  logic [PARITY_BITS-1:0] row_update_b;
  logic [CHUNK_BITS-1:0]  rotated_b;
  logic [PARITY_BITS-1:0] column_vector_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    row_update_b <= valid_a ? row_update[plan_a.block_column] : '0;
    rotated_b <= transpose_a ? rotated : '0;
    if (valid_a) begin
      column_vector_b <= column_vector(column_poly);
    end
  end

  // accumulator rows, rotating one row a cycle toward the head
  logic [PARITY_BITS-1:0] rows [CHUNK_BITS];
  logic                   rows_enable;

  assign rows_enable = valid_b | move;
  assign head = rows[0];

  for (genvar group = 0; group < CHUNK_BITS / 16; group++) begin : g_rows
    logic rows_clk;

    hpce_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (rows_enable),
      .scan_en   (scan_en),
      .gated_clk (rows_clk)
    );

    for (genvar j = group * 16; j < group * 16 + 16; j++) begin : g_row
      logic [PARITY_BITS-1:0] value;

      if (j == CHUNK_BITS - 1) begin : g_tail
        always_ff @(posedge rows_clk) begin
          value <= zero_fill ? '0
                 : rows[0] ^ row_update_b ^ (column_vector_b & {PARITY_BITS{rotated_b[0]}});
        end
      end else begin : g_body
        always_ff @(posedge rows_clk) begin
          value <= rows[j+1] ^ (column_vector_b & {PARITY_BITS{rotated_b[j+1]}});
        end
      end

      assign rows[j] = value;
    end
  end

endmodule
