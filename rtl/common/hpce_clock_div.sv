module hpce_clock_div (
  input  logic clk,
  input  logic por_n,
  input  logic scan_en,
  output logic clk_div
);

  logic toggle;

  // held low in shift so that the first capture pulse gives a rising edge
  assign toggle = por_n & ~scan_en & ~clk_div;

  DFFHQx4_ASAP7_75t_R u_div_reg (
    .CLK (clk),
    .D   (toggle),
    .Q   (clk_div)
  );

endmodule
