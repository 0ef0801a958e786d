module wte_reset_replica (
  input  logic clock,
  input  logic reset_early,
  output logic reset
);

  // Synthesis merges registers with equal inputs, and one merged copy would
  // reach every unit and its clock gates. Each copy is therefore a library
  // flop of its own, taking the inverted input so that its QN is the reset.
  DFFHQNx2_ASAP7_75t_L u_flop (
    .CLK (clock),
    .D   (!reset_early),
    .QN  (reset)
  );

endmodule
