module tsp_walk_multiplier (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [4:0]         stage_load,
  input  logic signed [15:0] slope,
  input  logic signed [15:0] offset,
  input  logic [15:0]        fraction,
  output logic signed [13:0] walk
);

  logic [4:0] stage_clk;
  logic signed [19:0] digit_product [4];
  logic signed [15:0] offset_held;
  logic signed [23:0] low_product;
  logic signed [24:0] high_product;
  logic offset_odd;
  logic signed [32:0] sum;
  logic signed [16:0] sum_floor;
  logic floor_odd;
  logic round_up;
  logic signed [16:0] rounded;

  // stage gates
  // Each stage is clocked only in its own cycle of a fit and holds its value until the next fit, so a
  // stage may read any register of an earlier stage.
  for (genvar s = 0; s < 5; s++) begin : g_stage_gate
    tsp_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (stage_load[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // slope by each four bits of the fraction
  always_ff @(posedge stage_clk[0]) begin
    for (int d = 0; d < 4; d++) begin
      digit_product[d] <= slope * $signed({1'b0, fraction[4*d +: 4]});
    end
    offset_held <= offset;
  end

  // half products, with the offset added at 2^16
  always_ff @(posedge stage_clk[1]) begin
    low_product <= (24'(digit_product[1]) <<< 4) + 24'(digit_product[0]);
    high_product <= (25'(digit_product[3]) <<< 4) + 25'(digit_product[2]) + (25'(offset_held) <<< 8);
    offset_odd <= offset_held[0];
  end

  // the offset sits in the sum, so the floor seen by the rounding is shifted by the
  // offset and its parity is corrected by offset bit 0
  always_ff @(posedge stage_clk[2]) begin
    sum <= (33'(high_product) <<< 8) + 33'(low_product);
  end

  // round half to even
  assign sum_floor = sum[32:16];
  assign floor_odd = sum[16] ^ offset_odd;
  assign round_up = sum[15] && (|sum[14:0] || floor_odd);

  always_ff @(posedge stage_clk[3]) begin
    rounded <= sum_floor + 17'(round_up);
  end

  // clamp
  always_ff @(posedge stage_clk[4]) begin
    if (rounded > 17'sd8191) begin
      walk <= 14'sd8191;
    end else if (rounded < -17'sd8192) begin
      walk <= -14'sd8192;
    end else begin
      walk <= rounded[13:0];
    end
  end

endmodule
