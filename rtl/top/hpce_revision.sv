// The IDCODE version field as revision cells. Each bit has a kit tie-high and a kit tie-low cell
// side by side, and the bit's net is the output of one of them; the other's output is left open.
// Synthesis and layout keep all eight cells under these names, so that a metal-only change moves
// a bit's net from one cell of its pair to the other and changes the version without new base
// layers. The cells are named in the specification, section Revision field.
module hpce_revision #(
  parameter logic [3:0] VERSION = 4'd0
) (
  output logic [3:0] version
);

  logic [3:0] high;
  logic [3:0] low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_bit0_high (.H(high[0]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit0_low  (.L(low[0]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit1_high (.H(high[1]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit1_low  (.L(low[1]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit2_high (.H(high[2]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit2_low  (.L(low[2]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_bit3_high (.H(high[3]));
  (* keep *) TIELOx1_ASAP7_75t_R u_bit3_low  (.L(low[3]));

  assign version = (VERSION & high) | (~VERSION & low);

endmodule
