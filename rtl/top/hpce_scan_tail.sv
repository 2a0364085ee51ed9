module hpce_scan_tail #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] scan_out
);

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
