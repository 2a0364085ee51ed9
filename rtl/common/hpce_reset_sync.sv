module hpce_reset_sync #(
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // the input also clears the output directly, so that the reset acts before any flop is cleared.
  // In test mode the raw port is passed, and shifting a chain cannot assert a reset. The bypass is a
  // single kit cell, (test_mode | stage) & rst_in_n, so that the constraints can name its pins.
  if (TEST_BYPASS) begin : g_bypass
    OA21x2_ASAP7_75t_R u_mux (
      .A1 (test_mode),
      .A2 (stage[1]),
      .B  (rst_in_n),
      .Y  (rst_out_n)
    );
  end else begin : g_direct
    assign rst_out_n = stage[1] & rst_in_n;
  end

endmodule
