`timescale 1ns/1ps

module partition_reset_tb;

  localparam real PERIOD = 0.64;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM = 8;
  localparam int SETTLE = 16;
  localparam int CHECK_AFTER = 64;

  logic         clk;
  logic         rst_n;
  logic         in_free;
  logic         out_ready;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [255:0] out_data;
  logic [7:0]   bist_fail;
  logic [15:0]  scan_out;

  hpce_partition dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_free    (in_free),
    .in_valid   (1'b0),
    .in_last    (1'b0),
    .in_data    (256'd0),
    .out_ready  (out_ready),
    .out_start  (1'b0),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .bist_mode  (1'b0),
    .bist_ce    (1'b0),
    .bist_we    (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_clear (1'b0),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  int unknown_cycles;
  int checked_cycles;
  string first_unknown;

  // handshake outputs are checked inside reset too, the rest once the reset synchronizers have released
  task automatic check_outputs(input int cycle, input bit in_reset);
    string names;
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
    checked_cycles++;
    if (names != "") begin
      if (unknown_cycles == 0) begin
        first_unknown = $sformatf("cycle %0d:%s", cycle, names);
      end
      unknown_cycles++;
    end
  endtask

  initial begin
    unknown_cycles = 0;
    checked_cycles = 0;
    rst_n = 1'b0;

    // reset, then release between edges
    for (int cycle = 0; cycle < RESET_CYCLES + CHECK_AFTER; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (cycle >= CHECK_FROM && cycle < RESET_CYCLES) begin
        check_outputs(cycle, 1'b1);
      end
      if (cycle >= RESET_CYCLES + SETTLE) begin
        check_outputs(cycle, 1'b0);
      end
    end

    $display("reset, partition: %0d cycles checked (from cycle %0d of %0d in reset, and from %0d after it), %0d with an unknown output%s",
             checked_cycles, CHECK_FROM, RESET_CYCLES, SETTLE, unknown_cycles,
             unknown_cycles == 0 ? "" : {", first at ", first_unknown});
    if (unknown_cycles != 0) begin
      $fatal(1, "an output is unknown after reset");
    end
    $finish;
  end

endmodule
