`timescale 1ns/1ps

module top_reset_tb;

  localparam real PERIOD = 0.64;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 8;
  localparam int SETTLE = 16;
  localparam int CHECK_AFTER = 256;

  `include "tb/hpce_harness.svh"
  `include "tests/reset/reset_check.svh"

  task automatic unknown_outputs(input bit in_reset, output string names);
    names = "";
    if ($isunknown(client_ready)) names = {names, " client_ready"};
    if ($isunknown(line_valid)) names = {names, " line_valid"};
    if ($isunknown(line_first)) names = {names, " line_first"};
    if ($isunknown(line_last)) names = {names, " line_last"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(tdo)) names = {names, " tdo"};
    if (!in_reset) begin
      if ($isunknown(line_data)) names = {names, " line_data"};
      if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
      if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
      if ($isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
      if ($isunknown(axi_aclk)) names = {names, " axi_aclk"};
    end
  endtask

  task automatic release_resets();
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
  endtask

  initial begin
    start_clk(PERIOD);
    start_tck(TCK_PERIOD / 2, TCK_PERIOD / 2);
    idle_inputs();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;

    // all three resets together, then released between edges
    run_reset_check("top");
    $finish;
  end

endmodule
