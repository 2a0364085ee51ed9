`timescale 1ns/1ps

module top_reset_tb;

  localparam real PERIOD = 0.64;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_FROM = 8;
  localparam int SETTLE = 16;
  localparam int CHECK_AFTER = 256;

  `include "tb/hpce_harness.svh"

  int unknown_cycles;
  int checked_cycles;
  string first_unknown;

  // handshake outputs are checked inside reset too, the rest once the reset synchronizers have released
  task automatic check_outputs(input int cycle, input bit in_reset);
    string names;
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
    checked_cycles++;
    if (names != "") begin
      if (unknown_cycles == 0) begin
        first_unknown = $sformatf("cycle %0d:%s", cycle, names);
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    start_clk(PERIOD);
    start_tck(TCK_PERIOD / 2, TCK_PERIOD / 2);
    idle_inputs();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    unknown_cycles = 0;
    checked_cycles = 0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;

    // all three resets together, then released between edges
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_AFTER; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_aresetn = 1'b1;
        trst_n = 1'b1;
      end
      if (cycle >= CHECK_FROM && cycle < RESET_CYCLES) begin
        check_outputs(cycle, 1'b1);
      end
      if (cycle >= RESET_CYCLES + SETTLE) begin
        check_outputs(cycle, 1'b0);
      end
    end

    $display("reset, top: %0d cycles checked (from cycle %0d of %0d in reset, and from %0d after it), %0d with an unknown output%s",
             checked_cycles, CHECK_FROM, RESET_CYCLES, SETTLE, unknown_cycles,
             unknown_cycles == 0 ? "" : {", first at ", first_unknown});
    if (unknown_cycles != 0) begin
      $fatal(1, "an output is unknown after reset");
    end
    $finish;
  end

endmodule
