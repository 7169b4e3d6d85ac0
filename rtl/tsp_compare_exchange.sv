module tsp_compare_exchange (
  input  logic [39:0] first_in,
  input  logic [39:0] second_in,
  input  logic        swap,
  output logic [39:0] first_out,
  output logic [39:0] second_out
);

  // The swap comes from a register that the layer before has loaded, so only the
  // lane select lies between the ranks.
  assign first_out = swap ? second_in : first_in;
  assign second_out = swap ? first_in : second_in;

endmodule
