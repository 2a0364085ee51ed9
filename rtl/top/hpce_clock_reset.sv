module hpce_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic core_rst_n,
  output logic client_rst_n,
  output logic axi_rst_n,
  output logic axi_port_rst_n
);

  logic power_on_n;
  logic divider_rst_n;
  logic clk_div;
  logic axi_domain_rst_n;

  // the divider is reset only while both resets are low, so that either reset alone leaves the
  // AXI clock running with full phases
  assign power_on_n = rst_n | axi_aresetn;

  hpce_reset_sync u_power_on_sync (
    .clk       (clk),
    .rst_in_n  (power_on_n),
    .test_mode (test_mode),
    .rst_out_n (divider_rst_n)
  );

  hpce_clock_div u_clock_div (
    .clk     (clk),
    .por_n   (divider_rst_n),
    .scan_en (scan_en),
    .clk_div (clk_div)
  );

  // clk in shift, the divided clock otherwise
  hpce_clock_mux u_clock_mux (
    .clk_func    (clk_div),
    .clk_test    (clk),
    .select_test (scan_en),
    .clk_out     (axi_clk)
  );

  hpce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // copies that hold the ready ports low, without the test bypass, so that no reset port reaches
  // an output through logic
  hpce_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_client_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (client_rst_n)
  );

  hpce_reset_sync #(
    .TEST_BYPASS (1'b0)
  ) u_axi_port_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_aresetn),
    .test_mode (1'b0),
    .rst_out_n (axi_port_rst_n)
  );

  // the AXI clock stops during the power-on reset, which therefore also holds the AXI
  // synchronizer until the clock has given it two edges
  assign axi_domain_rst_n = axi_aresetn & divider_rst_n;

  hpce_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_domain_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

endmodule
