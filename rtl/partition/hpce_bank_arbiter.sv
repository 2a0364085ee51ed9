module hpce_bank_arbiter
  import hpce_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  check_enable,
  input  logic [1:0]            own_fill,
  input  logic [1:0]            own_pass,
  input  logic [1:0]            own_writeback,
  input  logic [1:0]            own_drain,
  input  logic                  fill_valid,
  input  logic [7:0]            fill_addr,
  input  logic [CHUNK_BITS-1:0] fill_data,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES*2-1:0]    lane_bank,
  input  logic [LANES*8-1:0]    lane_addr,
  input  logic                  writeback_valid,
  input  logic                  writeback_write,
  input  logic [7:0]            writeback_addr,
  input  logic [CHUNK_BITS-1:0] writeback_data,
  input  logic                  drain_valid,
  input  logic [7:0]            drain_addr,
  output logic [1:0]            sram_ce,
  output logic [1:0]            sram_we,
  output logic [15:0]           sram_addr,
  output logic [2*CHUNK_BITS-1:0] sram_wdata
);

  // lane select
  logic [LANES-1:0] lane_hit;
  logic             pass_valid;
  logic [7:0]       pass_addr;

  always_comb begin
    pass_addr = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = lane_valid[lane] && lane_bank[lane*2 +: 2] == 2'(BANK);
      if (lane_hit[lane]) begin
        pass_addr = pass_addr | lane_addr[lane*8 +: 8];
      end
    end
  end

  assign pass_valid = |lane_hit;

  // request registers
  logic                  fill_valid_q;
  logic [7:0]            fill_addr_q;
  logic [CHUNK_BITS-1:0] fill_data_q;
  logic                  pass_valid_q;
  logic [7:0]            pass_addr_q;
  logic                  drain_valid_q;
  logic [7:0]            drain_addr_q;
  logic                  writeback_valid_q;
  logic                  writeback_write_q;
  logic [7:0]            writeback_addr_q;
  logic [CHUNK_BITS-1:0] writeback_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      pass_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      pass_valid_q <= pass_valid;
      drain_valid_q <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
    pass_addr_q <= pass_addr;
    drain_addr_q <= drain_addr;
  end

  if (BANK == 0 || BANK == 3) begin : g_writeback
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writeback_valid_q <= 1'b0;
      end else begin
        writeback_valid_q <= writeback_valid;
      end
    end

    always_ff @(posedge clk) begin
      writeback_write_q <= writeback_write;
      writeback_addr_q <= writeback_addr;
      writeback_data_q <= writeback_data;
    end
  end else begin : g_no_writeback
    // banks 1 and 2 hold no parity, so their write-back inputs stay unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_writeback;
    assign unused_writeback = writeback_valid | writeback_write | (|writeback_addr) | (|writeback_data);
    /* verilator lint_on UNUSEDSIGNAL */

    assign writeback_valid_q = 1'b0;
    assign writeback_write_q = 1'b0;
    assign writeback_addr_q = '0;
    assign writeback_data_q = '0;
  end

  // grant by triangle owner
  for (genvar t = 0; t < 2; t++) begin : g_triangle
    logic take_fill;
    logic take_pass;
    logic take_writeback;
    logic take_drain;

    assign take_fill = own_fill[t] & fill_valid_q;
    assign take_pass = own_pass[t] & pass_valid_q;
    assign take_writeback = own_writeback[t] & writeback_valid_q;
    assign take_drain = own_drain[t] & drain_valid_q;

    assign sram_ce[t] = take_fill | take_pass | take_writeback | take_drain;
    assign sram_we[t] = take_fill | (take_writeback & writeback_write_q);
    assign sram_addr[t*8 +: 8] = ({8{take_fill}} & fill_addr_q)
                               | ({8{take_pass}} & pass_addr_q)
                               | ({8{take_writeback}} & writeback_addr_q)
                               | ({8{take_drain}} & drain_addr_q);
    assign sram_wdata[t*CHUNK_BITS +: CHUNK_BITS] = own_fill[t] ? fill_data_q : writeback_data_q;
  end

  // one lane a bank, one owner a triangle, and no request without its triangle
  logic [2:0] owners [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      owners[t] = 3'(own_fill[t]) + 3'(own_pass[t]) + 3'(own_writeback[t]) + 3'(own_drain[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_enable) begin
      assert ((lane_hit & (lane_hit - 1'b1)) == '0);
      assert (owners[0] <= 3'd1 && owners[1] <= 3'd1);
      assert (!fill_valid_q || own_fill != 2'b00);
      assert (!pass_valid_q || own_pass != 2'b00);
      assert (!writeback_valid_q || own_writeback != 2'b00);
      assert (!drain_valid_q || own_drain != 2'b00);
    end
  end

endmodule
