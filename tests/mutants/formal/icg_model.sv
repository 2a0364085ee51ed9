// The kit's clock gate for the formal runs: the enable is latched while CLK is low (the function of
// ICGx1_ASAP7_75t_R in the kit's Liberty)
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end
  assign GCLK = CLK & state;
endmodule
