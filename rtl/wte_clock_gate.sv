module wte_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (enable | reset),
    .SE   (scan_enable),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
