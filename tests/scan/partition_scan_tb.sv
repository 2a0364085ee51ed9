`timescale 1ns/1ps

module partition_scan_tb;

  import scan_check_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;

  logic         clk;
  logic         rst_n;
  logic         in_free;
  logic         out_ready;
  logic         out_valid;
  logic         out_first;
  logic         out_last;
  logic [255:0] out_data;
  logic [7:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  chain_table_t chains;
  int           errors;

  initial begin
    string path;
    int cycles;
    int segment;
    int delay;
    int seed;
    logic expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    chains = read_chains(path);
    if (chains.channels != 16 || chains.first != 0) begin
      $fatal(1, "%0d chains from channel %0d in %s, 16 from channel 0 expected", chains.channels, chains.first, path);
    end

    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;

    // shift
    segment = chains.longest;
    cycles = 4 * segment;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int channel = 0; channel < 16; channel++) begin
        scan_in[channel] = stream_bit(seed, channel, cycle, segment);
      end
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int channel = 0; channel < 16; channel++) begin
        delay = chains.length[channel];
        expected = stream_bit(seed, channel, cycle - delay, segment) ^ chains.inverted[channel];
        if (cycle >= delay && scan_out[channel] !== expected) begin
          if (errors < 20) begin
            $error("chain %0d, cycle %0d: scan_out %b, %b expected", channel, cycle, scan_out[channel], expected);
          end
          errors++;
        end
      end
      #1.0 clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
    end

    $display("scan shift, partition: %0d chains, %0d cycles, %0d mismatches", chains.channels, cycles, errors);
    if (errors != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
