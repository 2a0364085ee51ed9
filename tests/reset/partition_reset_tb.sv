`timescale 1ns/1ps

module partition_reset_tb;

  localparam real PERIOD = 0.64;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int SETTLE = 16;
  localparam int CHECK_AFTER = 64;

  `include "tests/common/partition_dut.svh"
  `include "tests/reset/reset_check.svh"

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  task automatic unknown_outputs(input bit in_reset, output string names);
    names = "";
    if ($isunknown(in_free)) names = {names, " in_free"};
    if ($isunknown(out_ready)) names = {names, " out_ready"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(out_first)) names = {names, " out_first"};
    if ($isunknown(out_last)) names = {names, " out_last"};
    if ($isunknown(bist_fail)) names = {names, " bist_fail"};
    if (!in_reset) begin
      if ($isunknown(out_data)) names = {names, " out_data"};
    end
  endtask

  task automatic release_resets();
    rst_n = 1'b1;
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;

    // reset, then release between edges
    run_reset_check("partition");
    $finish;
  end

endmodule
