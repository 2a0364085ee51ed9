`timescale 1ns/1ps
// Zero-delay models of the kit cells that the RTL instantiates, for the Verilator build of the probe
// bench (the kit's own models race under Verilator) and for the proofs. Same functions as the kit's
// Liberty.
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OA21x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B);
  assign Y = (A1 | A2) & B;
endmodule

module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFHQx4_ASAP7_75t_R (output wire Q, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign Q = state;
endmodule

// clock gate: the enable is latched while CLK is low
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end
  assign GCLK = CLK & state;
endmodule

module TIEHIx1_ASAP7_75t_R (output wire H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output wire L);
  assign L = 1'b0;
endmodule
