`timescale 1ns/1ps

module partition_scan_tb;

  import scan_check_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;

  `include "tests/common/partition_dut.svh"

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
