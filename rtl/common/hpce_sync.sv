module hpce_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_n;

  // both stages are kit flops with fixed names, so that constraints can hold the output at
  // u_sync/QN. Each stage inverts, and the second undoes the first.
  DFFHQNx1_ASAP7_75t_R u_meta (
    .CLK (clk),
    .D   (d),
    .QN  (meta_n)
  );

  DFFHQNx1_ASAP7_75t_R u_sync (
    .CLK (clk),
    .D   (meta_n),
    .QN  (q)
  );

endmodule
