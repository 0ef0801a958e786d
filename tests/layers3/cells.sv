`timescale 1ns/1ps

module DFFHQNx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
