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

  logic [21:0] pair_tc [4];
  logic        pair_valid [4];
  logic [21:0] inside_tc;
  logic        inside_tc_valid;
  logic [21:0] single_key;
  logic        take_inside_tc;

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

  // first stage, channels in pairs and fours
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p] = candidate_valid[2*p] || candidate_valid[2*p+1];
      pair_tc[p] = first_wins(candidate_valid[2*p], candidate_tc[44*p +: 22], candidate_valid[2*p+1], candidate_tc[44*p+22 +: 22])
                 ? candidate_tc[44*p +: 22]
                 : candidate_tc[44*p+22 +: 22];
    end
  end

  assign inside_tc_valid = fresh_valid || tail_valid;
  assign inside_tc = first_wins(fresh_valid, fresh_tc, tail_valid, tail_tc) ? fresh_tc : tail_tc;
  assign single_key = single_time[31:10] + 22'd24;
  assign take_inside_tc = first_wins(inside_tc_valid, inside_tc, single_valid, single_key);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      inside_valid <= 1'b0;
    end else begin
      low_valid <= pair_valid[0] || pair_valid[1];
      high_valid <= pair_valid[2] || pair_valid[3];
      inside_valid <= inside_tc_valid || single_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_key <= first_wins(pair_valid[0], pair_tc[0], pair_valid[1], pair_tc[1]) ? pair_tc[0] : pair_tc[1];
    high_key <= first_wins(pair_valid[2], pair_tc[2], pair_valid[3], pair_tc[3]) ? pair_tc[2] : pair_tc[3];
    inside_key <= take_inside_tc ? inside_tc : single_key;
    inside_fraction <= take_inside_tc ? 10'd0 : single_time[9:0];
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
