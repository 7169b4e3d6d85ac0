module tsp_walk_multiplier (
  input  logic               clk,
  input  logic signed [15:0] slope,
  input  logic signed [15:0] offset,
  input  logic [15:0]        fraction,
  input  logic               result_load,
  output logic signed [13:0] walk
);

  logic signed [24:0] low_product;
  logic signed [24:0] high_product;
  logic signed [15:0] offset_held;
  logic signed [32:0] sum;
  logic offset_odd;
  logic signed [16:0] sum_floor;
  logic floor_odd;
  logic round_up;
  logic signed [16:0] rounded;

  // half products
  always_ff @(posedge clk) begin
    low_product <= slope * $signed({1'b0, fraction[7:0]});
    high_product <= slope * $signed({1'b0, fraction[15:8]});
    offset_held <= offset;
  end

  // the offset is added at 2^16 with the product, so the floor seen by the
  // rounding is shifted by the offset and its parity is corrected by offset bit 0
  always_ff @(posedge clk) begin
    sum <= (33'(high_product) <<< 8) + 33'(low_product) + (33'(offset_held) <<< 16);
    offset_odd <= offset_held[0];
  end

  // round half to even, then clamp
  assign sum_floor = sum[32:16];
  assign floor_odd = sum[16] ^ offset_odd;
  assign round_up = sum[15] && (|sum[14:0] || floor_odd);
  assign rounded = sum_floor + 17'(round_up);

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
