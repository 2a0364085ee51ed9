// Mutant 6 of the partition's default draw: rtl/partition/hpce_partition.sv:51, the value after
// 'if (reset_q) begin' stuck at 1 in the logic of bist_ce_q. bist_ce_q feeds only the eight SRAM
// wrappers (rtl/partition/hpce_partition.sv:235), which are identical, so the miter holds the
// partition's input registers (taken verbatim) and one hpce_sram with its macro cut out, against the
// same with the mutated register. Both start in the same state; every input, the wrapper's traffic
// command and the macro's read data are free in every cycle. The asserts say that the macro's pins
// and every output of the wrapper and of the registers are equal in every cycle.
module miter6 (
  input  logic         clk, rst_n, in_valid, in_last, out_start, bist_mode, bist_ce, bist_we, bist_data,
  input  logic         bist_check, bist_clear, hold, ce, we,
  input  logic [255:0] in_data,
  input  logic [7:0]   bist_addr, addr,
  input  logic [127:0] wdata, macro_rdata
);
  partition_inputs gold_in (.*);
  partition_inputs_m gate_in (.*);

  logic [127:0] gold_rdata, gate_rdata;
  logic gold_fail, gate_fail;

  sram_cut gold_sram (.macro_rdata_in(macro_rdata), .clk, .rst_n(~gold_in.reset_q), .hold, .ce, .we, .addr,
    .wdata, .rdata(gold_rdata), .bist_mode(gold_in.bist_mode_q), .bist_ce(gold_in.bist_ce_q),
    .bist_we(gold_in.bist_we_q), .bist_addr(gold_in.bist_addr_q), .bist_data(gold_in.bist_data_q),
    .bist_check(gold_in.bist_check_q), .bist_clear(gold_in.bist_clear_q), .bist_fail(gold_fail));
  sram_cut gate_sram (.macro_rdata_in(macro_rdata), .clk, .rst_n(~gate_in.reset_q), .hold, .ce, .we, .addr,
    .wdata, .rdata(gate_rdata), .bist_mode(gate_in.bist_mode_q), .bist_ce(gate_in.bist_ce_q),
    .bist_we(gate_in.bist_we_q), .bist_addr(gate_in.bist_addr_q), .bist_data(gate_in.bist_data_q),
    .bist_check(gate_in.bist_check_q), .bist_clear(gate_in.bist_clear_q), .bist_fail(gate_fail));

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  logic same_inputs, same_sram;
  assign same_inputs = gold_in.reset_q == gate_in.reset_q && gold_in.in_valid_q == gate_in.in_valid_q
    && gold_in.in_last_q == gate_in.in_last_q && gold_in.in_data_q == gate_in.in_data_q
    && gold_in.out_start_q == gate_in.out_start_q && gold_in.bist_mode_q == gate_in.bist_mode_q
    && gold_in.bist_we_q == gate_in.bist_we_q && gold_in.bist_addr_q == gate_in.bist_addr_q
    && gold_in.bist_data_q == gate_in.bist_data_q && gold_in.bist_check_q == gate_in.bist_check_q
    && gold_in.bist_clear_q == gate_in.bist_clear_q;
  assign same_sram = gold_sram.check_pipe == gate_sram.check_pipe && gold_sram.expect_pipe == gate_sram.expect_pipe
    && gold_sram.mismatch == gate_sram.mismatch && gold_sram.bist_fail == gate_sram.bist_fail
    && gold_sram.rdata == gate_sram.rdata;

  always_comb begin
    if (first) begin
      assume (same_inputs && same_sram && gold_in.bist_ce_q == gate_in.bist_ce_q);
    end else begin
      assert (gold_sram.macro_ce == gate_sram.macro_ce && gold_sram.macro_we == gate_sram.macro_we
              && gold_sram.macro_addr == gate_sram.macro_addr && gold_sram.macro_wdata == gate_sram.macro_wdata);
      assert (gold_rdata == gate_rdata && gold_fail == gate_fail);
      assert (same_inputs && same_sram);
      assert (gold_in.bist_ce_q == gate_in.bist_ce_q || !gold_in.bist_mode_q);
    end
  end
endmodule
