// Kit cell models for the access count run

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module BUFx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D);
  logic state;
  always_ff @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D, input logic RESETN, input logic SETN);
  logic state;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end
  assign QN = ~state;
endmodule

// Hold the enable while the clock is high
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_held;
  always_latch if (!CLK) enable_held = ENA | SE;
  assign GCLK = CLK & enable_held;
endmodule
