`timescale 1ns/1ps

module top_scan_tb;

  import scan_check_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHANNELS = 72;

  `include "tb/hpce_harness.svh"

  // registers of the AXI domain on the chains, with their places
  `include "capture_table.svh"

  chain_table_t chains;
  int           errors;
  logic         load_bits [CHANNELS][];
  logic         expected_qn [CAPTURE_COUNT];

  task automatic miss(input string message);
    if (errors < 20) begin
      $error("%s", message);
    end
    errors++;
  endtask

  // from Run-Test/Idle through an IR scan and a one-bit DR scan back to Run-Test/Idle
  task automatic set_scan_mode(input logic value, output logic captured);
    logic [3:0] ir_captured;
    logic [63:0] dr_captured;

    tap_ir_scan(IR_SCAN_MODE, ir_captured);
    tap_dr_scan(1, {63'b0, value}, dr_captured);
    captured = dr_captured[0];
  endtask

  // one shift cycle with clk stopped low on either side: drive, sample just before the edge, pulse
  task automatic shift_cycle(input logic [71:0] bits, output logic [71:0] seen);
    scan_in = bits;
    #(SHIFT_PERIOD / 2 - 1.0);
    seen = scan_out;
    #1.0 clk = 1'b1;
    #(SHIFT_PERIOD / 2) clk = 1'b0;
  endtask

  initial begin
    string path;
    int segment;
    int cycles;
    int delay;
    int seed;
    int place;
    logic captured;
    logic expected;
    logic [71:0] bits;
    logic [71:0] seen;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    chains = read_chains(path);
    if (chains.channels != CHANNELS || chains.first != 0) begin
      $fatal(1, "%0d chains from channel %0d in %s, %0d from channel 0 expected", chains.channels, chains.first,
             path, CHANNELS);
    end
    errors = 0;

    // resets with every clock running
    start_clk(SHIFT_PERIOD);
    tck = 1'b0;
    idle_inputs();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    #(10 * SHIFT_PERIOD);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b1;
    #(10 * SHIFT_PERIOD);

    // test_mode from the SCAN_MODE register, read back on the second scan
    tap_step(1'b0, 1'b0, captured);
    set_scan_mode(1'b1, captured);
    set_scan_mode(1'b1, captured);
    if (captured !== 1'b1) begin
      miss($sformatf("SCAN_MODE captured %b after it was set", captured));
    end
    #(10 * SHIFT_PERIOD);
    wait (clk == 1'b0);
    clk_running = 1'b0;
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2);

    // shift
    segment = chains.longest;
    cycles = 4 * segment;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        bits[channel] = stream_bit(seed, channel, cycle, segment);
      end
      shift_cycle(bits, seen);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        delay = chains.length[channel];
        expected = stream_bit(seed, channel, cycle - delay, segment) ^ chains.inverted[channel];
        if (cycle >= delay && seen[channel] !== expected) begin
          miss($sformatf("chain %0d, cycle %0d: scan_out %b, %b expected", channel, cycle, seen[channel], expected));
        end
      end
    end
    $display("scan shift, top: %0d chains, %0d cycles, %0d mismatches", chains.channels, cycles, errors);

    // load
    for (int channel = 0; channel < CHANNELS; channel++) begin
      load_bits[channel] = new[segment];
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < segment; cycle++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        bits[channel] = $urandom_range(1);
        load_bits[channel][cycle] = bits[channel];
      end
      shift_cycle(bits, seen);
    end

    // capture: scan_en falls with clk low, one pulse, scan_en rises with clk low
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 2);
    for (int index = 0; index < CAPTURE_COUNT; index++) begin
      expected = load_bits[capture_channel[index]][segment - 1 - capture_position[index]] ^ capture_loaded_inverted[index];
      if (capture_qn[index] !== expected) begin
        miss($sformatf("%s holds %b after the load and scan_en low, %b expected", capture_name[index],
                       capture_qn[index], expected));
      end
      if ($isunknown(capture_d[index])) begin
        miss($sformatf("%s would capture an unknown value", capture_name[index]));
      end
      expected_qn[index] = ~capture_d[index];
    end
    #(SHIFT_PERIOD / 2) clk = 1'b1;
    #(SHIFT_PERIOD / 2) clk = 1'b0;
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2);

    // unload
    for (int cycle = 0; cycle < segment; cycle++) begin
      shift_cycle('0, seen);
      for (int index = 0; index < CAPTURE_COUNT; index++) begin
        place = chains.length[capture_channel[index]] - 1 - capture_position[index];
        expected = expected_qn[index] ^ capture_unloaded_inverted[index];
        if (cycle == place && seen[capture_channel[index]] !== expected) begin
          miss($sformatf("%s unloaded %b, captured %b expected", capture_name[index], seen[capture_channel[index]],
                         expected));
        end
      end
    end
    $display("load, capture and unload, top: %0d AXI-domain registers, %0d mismatches in all", CAPTURE_COUNT, errors);

    if (errors != 0) begin
      $fatal(1, "scan test failed");
    end
    $finish;
  end

endmodule
