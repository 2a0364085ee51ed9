module hpce_writeback
  import hpce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     ready,
  output logic                     done,
  input  logic [4*PARITY_BITS-1:0] heads,
  output logic [3:0]               move,
  output logic [3:0]               zero_fill,
  input  logic [CHUNK_BITS-1:0]    bank0_rdata,
  input  logic [CHUNK_BITS-PARITY_BITS-1:0] bank3_rdata,
  output logic                     bank0_valid,
  output logic                     bank0_write,
  output logic [7:0]               bank0_addr,
  output logic [CHUNK_BITS-1:0]    bank0_wdata,
  output logic                     bank3_valid,
  output logic                     bank3_write,
  output logic [7:0]               bank3_addr,
  output logic [CHUNK_BITS-1:0]    bank3_wdata
);

  localparam int LAST_STEP = 513;
  localparam int CORNER_ITEM = 237;

  // step counter, and the clearing run after reset
  logic       busy;
  logic       clearing;
  logic [9:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      clearing <= 1'b1;
      ready <= 1'b0;
      step <= '0;
    end else if (clearing) begin
      step <= step + 10'd1;
      if (step == 10'(CHUNK_BITS - 1)) begin
        clearing <= 1'b0;
        ready <= 1'b1;
        step <= '0;
      end
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 10'd1;
      if (step == 10'(LAST_STEP)) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = busy && step == 10'(LAST_STEP);

  // lanes 0 and 2 leave in the first half, lanes 1 and 3 circle once and leave in the second
  logic even_step;
  logic move_early;
  logic move_late;

  assign even_step = busy && !step[0] && step >= 10'd2;
  assign move_early = even_step && step <= 10'd256;
  assign move_late = even_step && step <= 10'd512;

  assign move = clearing ? 4'b1111 : {move_late, move_early, move_late, move_early};
  assign zero_fill[0] = clearing | busy;
  assign zero_fill[2] = clearing | busy;
  assign zero_fill[1] = clearing | (busy & step >= 10'd258);
  assign zero_fill[3] = clearing | (busy & step >= 10'd258);

  // corner
  logic                   corner_sample;
  logic                   corner_advance;
  logic [PARITY_BITS-1:0] corner_row;

  assign corner_sample = busy && step >= 10'd1 && step <= 10'd256;
  assign corner_advance = busy && step[0] && step >= 10'(2 * CORNER_ITEM + 3) && step <= 10'(LAST_STEP - 1);

  hpce_corner u_corner (
    .clk        (clk),
    .start      (start),
    .sample     (corner_sample),
    .first_pair (step[0]),
    .heads      (heads),
    .advance    (corner_advance),
    .row        (corner_row)
  );

  // rows for the two streams, taken the cycle before their merge
  logic [8:0]             item;
  logic                   sample_rows;
  logic [PARITY_BITS-1:0] row3_q;
  logic [PARITY_BITS-1:0] row0_q;
  logic [PARITY_BITS-1:0] segment0_q;
  logic [PARITY_BITS-1:0] keep0_q;

  assign item = 9'((step - 10'd2) >> 1);
  assign sample_rows = busy && !step[0] && step >= 10'd2;

  always_ff @(posedge clk) begin
    if (sample_rows) begin
      row3_q <= item[7] ? heads[PARITY_BITS +: PARITY_BITS] : heads[0 +: PARITY_BITS];
      if (int'(item) < CORNER_ITEM) begin
        row0_q <= item[7] ? heads[3*PARITY_BITS +: PARITY_BITS] : heads[2*PARITY_BITS +: PARITY_BITS];
        keep0_q <= '0;
      end else begin
        row0_q <= corner_row;
        keep0_q <= item[8] ? '1 : {PARITY_BITS{1'b1}} << (8'd255 - item[7:0]);
      end
    end
  end

  // bank 0 holds parity bit k at chunk bit 18-k
  assign segment0_q = {<<{row0_q}};

  // read on even steps, write back three steps later
  logic       read_step;
  logic       write_step;
  logic [7:0] read_item;
  logic [7:0] write_item;

  assign read_step = busy && !step[0] && step <= 10'd510;
  assign write_step = busy && step[0] && step >= 10'd3 && step <= 10'd513;
  assign read_item = step[8:1];
  assign write_item = 8'((step - 10'd3) >> 1);

  assign bank3_valid = read_step | write_step;
  assign bank3_write = write_step;
  assign bank3_addr = write_step ? write_item : read_item;
  assign bank3_wdata = {row3_q, bank3_rdata};

  assign bank0_valid = (read_step && step <= 10'd508) || (write_step && step <= 10'd511);
  assign bank0_write = write_step;
  assign bank0_addr = 8'd255 - (write_step ? write_item : read_item);

  assign bank0_wdata = {bank0_rdata[CHUNK_BITS-1:PARITY_BITS],
                        (bank0_rdata[PARITY_BITS-1:0] & keep0_q) | (segment0_q & ~keep0_q)};

endmodule
