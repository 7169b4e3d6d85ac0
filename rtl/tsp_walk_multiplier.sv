module tsp_walk_multiplier (
  input  logic               clk,
  input  logic signed [15:0] slope,
  input  logic signed [15:0] offset,
  input  logic [15:0]        fraction,
  input  logic               result_load,
  output logic signed [13:0] walk
);

  logic signed [19:0] digit_product [4];
  logic signed [15:0] offset_held;
  logic signed [23:0] low_product;
  logic signed [24:0] high_product;
  logic [1:0] offset_odd;
  logic signed [32:0] sum;
  logic signed [16:0] sum_floor;
  logic floor_odd;
  logic round_up;
  logic signed [16:0] rounded;

  // slope by each four bits of the fraction
  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      digit_product[d] <= slope * $signed({1'b0, fraction[4*d +: 4]});
    end
    offset_held <= offset;
  end

  // half products, with the offset added at 2^16
  always_ff @(posedge clk) begin
    low_product <= (24'(digit_product[1]) <<< 4) + 24'(digit_product[0]);
    high_product <= (25'(digit_product[3]) <<< 4) + 25'(digit_product[2]) + (25'(offset_held) <<< 8);
    offset_odd <= {offset_odd[0], offset_held[0]};
  end

  // the offset sits in the sum, so the floor seen by the rounding is shifted by the
  // offset and its parity is corrected by offset bit 0
  always_ff @(posedge clk) begin
    sum <= (33'(high_product) <<< 8) + 33'(low_product);
  end

  // round half to even
  assign sum_floor = sum[32:16];
  assign floor_odd = sum[16] ^ offset_odd[1];
  assign round_up = sum[15] && (|sum[14:0] || floor_odd);

  always_ff @(posedge clk) begin
    rounded <= sum_floor + 17'(round_up);
  end

  // clamp
  always_ff @(posedge clk) begin
    if (result_load) begin
      if (rounded > 17'sd8191) begin
        walk <= 14'sd8191;
      end else if (rounded < -17'sd8192) begin
        walk <= -14'sd8192;
      end else begin
        walk <= rounded[13:0];
      end
    end
  end

endmodule
