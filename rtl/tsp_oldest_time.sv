module tsp_oldest_time (
  input  logic           clk,
  input  logic           rst_n,
  input  logic [7:0]     candidate_valid,
  input  logic [8*22-1:0] candidate_tc,
  input  logic           fresh_valid,
  input  logic [21:0]    fresh_tc,
  input  logic           tail_valid,
  input  logic [21:0]    tail_tc,
  input  logic           single_valid,
  input  logic [31:0]    single_time,
  input  logic [21:0]    single_key,
  output logic           busy,
  output logic           oldest_valid,
  output logic [31:0]    oldest_time
);

  // The search compares keys of 22 bits, which are Tc for a candidate and
  // (T + 24*1024) / 1024 for the single. A candidate wins a tie against the single,
  // which keeps the result exact, and 24 cycles come off the winner at the end.
  function automatic logic precedes(input logic [21:0] a, input logic [21:0] b);
    return $signed(a - b) < 0;
  endfunction

  function automatic logic first_wins(input logic first_valid, input logic [21:0] first, input logic second_valid, input logic [21:0] second);
    return first_valid && !(second_valid && precedes(second, first));
  endfunction

  // The earliest of four channels, taken in pairs and then between the pair winners.
  // The four compares across the pairs run beside the pair compares, and the pair
  // winners only pick one of their results, so that the search is one compare deep.
  function automatic logic [21:0] earliest_of_four(input logic [3:0] valid, input logic [4*22-1:0] tc);
    logic first_lower;
    logic second_lower;
    logic [3:0] second_ahead;
    logic first_pair;
    first_lower = first_wins(valid[0], tc[0 +: 22], valid[1], tc[22 +: 22]);
    second_lower = first_wins(valid[2], tc[44 +: 22], valid[3], tc[66 +: 22]);
    second_ahead[0] = precedes(tc[44 +: 22], tc[0 +: 22]);
    second_ahead[1] = precedes(tc[66 +: 22], tc[0 +: 22]);
    second_ahead[2] = precedes(tc[44 +: 22], tc[22 +: 22]);
    second_ahead[3] = precedes(tc[66 +: 22], tc[22 +: 22]);
    first_pair = (valid[0] || valid[1]) && !((valid[2] || valid[3]) && second_ahead[{!first_lower, !second_lower}]);
    return (tc[0 +: 22] & {22{first_pair && first_lower}})
         | (tc[22 +: 22] & {22{first_pair && !first_lower}})
         | (tc[44 +: 22] & {22{!first_pair && second_lower}})
         | (tc[66 +: 22] & {22{!first_pair && !second_lower}});
  endfunction

  logic        fresh_first;
  logic        take_fresh;
  logic        take_tail;
  logic        take_single;

  logic [21:0] low_key;
  logic        low_valid;
  logic [21:0] high_key;
  logic        high_valid;
  logic [21:0] inside_key;
  logic [9:0]  inside_fraction;
  logic        inside_valid;

  logic        take_low;
  logic        take_high;
  logic        take_inside;
  logic [21:0] low_bound;
  logic [21:0] high_bound;
  logic [21:0] inside_bound;

  // first stage, channels in fours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      inside_valid <= 1'b0;
    end else begin
      low_valid <= |candidate_valid[3:0];
      high_valid <= |candidate_valid[7:4];
      inside_valid <= fresh_valid || tail_valid || single_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_key <= earliest_of_four(candidate_valid[3:0], candidate_tc[0 +: 88]);
    high_key <= earliest_of_four(candidate_valid[7:4], candidate_tc[88 +: 88]);
  end

  // first stage, inside the fitter
  // The fresh candidate goes ahead of the tail on a tie, and both go ahead of the single.
  assign fresh_first = first_wins(fresh_valid, fresh_tc, tail_valid, tail_tc);
  assign take_fresh = fresh_first && !(single_valid && precedes(single_key, fresh_tc));
  assign take_tail = !fresh_first && tail_valid && !(single_valid && precedes(single_key, tail_tc));
  assign take_single = !take_fresh && !take_tail;

  always_ff @(posedge clk) begin
    inside_key <= (fresh_tc & {22{take_fresh}})
                | (tail_tc & {22{take_tail}})
                | (single_key & {22{take_single}});
    inside_fraction <= single_time[9:0] & {10{take_single}};
  end

  // second stage, three-way choice
  // The bounds are formed beside the compares and chosen by an and-or of one-hot
  // selects, because synthesis folds a mux of three differences into one subtractor
  // behind the mux, which does not fit the cycle.
  assign take_low = first_wins(low_valid, low_key, high_valid, high_key) && first_wins(low_valid, low_key, inside_valid, inside_key);
  assign take_high = !take_low && first_wins(high_valid, high_key, inside_valid, inside_key);
  assign take_inside = !take_low && !take_high;
  assign low_bound = low_key - 22'd24;
  assign high_bound = high_key - 22'd24;
  assign inside_bound = inside_key - 22'd24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= low_valid || high_valid || inside_valid;
    end
  end

  always_ff @(posedge clk) begin
    oldest_time <= ({low_bound, 10'd0} & {32{take_low}})
                 | ({high_bound, 10'd0} & {32{take_high}})
                 | ({inside_bound, inside_fraction} & {32{take_inside}});
  end

  assign busy = low_valid || high_valid || inside_valid || oldest_valid;

endmodule
