module tsp_compare_exchange (
  input  logic [39:0] first_in,
  input  logic [39:0] second_in,
  output logic [39:0] first_out,
  output logic [39:0] second_out
);

  logic second_earlier;
  logic swap;

  // A lane is {valid, time, channel, slot}. Time and channel are compared as one
  // 36-bit key, so equal times are ordered by the borrow out of the channel bits.
  assign second_earlier = 1'((second_in[38:3] - first_in[38:3]) >> 35);
  assign swap = second_in[39] & (~first_in[39] | second_earlier);

  assign first_out = swap ? second_in : first_in;
  assign second_out = swap ? first_in : second_in;

endmodule
