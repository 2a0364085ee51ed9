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

  // no traffic and no memory test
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
