`timescale 1ns/1ps

module top_scan_tb;

  import scan_check_pkg::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;
  localparam int CHANNELS = 72;

  logic         clk;
  logic         rst_n;
  logic         client_ready;
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic [255:0] line_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  logic         tdo;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  hpce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .client_valid  (1'b0),
    .client_last   (1'b0),
    .client_data   (256'd0),
    .client_ready  (client_ready),
    .line_valid    (line_valid),
    .line_first    (line_first),
    .line_last     (line_last),
    .line_data     (line_data),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // registers of the AXI domain on the chains, with their places
  `include "capture_table.svh"

  chain_table_t chains;
  int           errors;
  bit           clock_running;
  logic         load_bits [CHANNELS][];
  logic         expected_qn [CAPTURE_COUNT];

  always begin
    #(SHIFT_PERIOD / 2);
    if (clock_running) begin
      clk = ~clk;
    end
  end

  task automatic miss(input string message);
    if (errors < 20) begin
      $error("%s", message);
    end
    errors++;
  endtask

  task automatic tap_step(input logic next_tms, input logic next_tdi, output logic seen_tdo);
    tms = next_tms;
    tdi = next_tdi;
    #(TCK_PERIOD / 2 - 1.0);
    seen_tdo = tdo;
    #1.0 tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  // from Run-Test/Idle through an IR scan and a one-bit DR scan back to Run-Test/Idle
  task automatic set_scan_mode(input logic value, output logic captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, IR_SCAN_MODE[bit_index], ignored);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b1, value, captured);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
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
    clk = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    trst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clock_running = 1'b1;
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
    clock_running = 1'b0;
    #(SHIFT_PERIOD / 2);
    scan_en = 1'b1;
    #(SHIFT_PERIOD / 2);

    // shift
    segment = chains.longest;
    cycles = 4 * segment;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_cycle({CHANNELS{stream_bit(cycle, segment)}}, seen);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        delay = chains.length[channel];
        expected = stream_bit(cycle - delay, segment) ^ chains.inverted[channel];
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
