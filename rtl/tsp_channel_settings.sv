module tsp_channel_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_update,
  input  logic [3:0]  config_enable,
  input  logic [11:0] config_low_threshold,
  input  logic [11:0] config_high_threshold,
  input  logic [5:0]  config_gate_minus_one,
  output logic [3:0]  enable,
  output logic [11:0] low_threshold,
  output logic [11:0] high_threshold,
  output logic [5:0]  gate_minus_one
);

  logic config_clk;

  tsp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_update),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 4'h0;
      low_threshold <= 12'h020;
      high_threshold <= 12'h200;
      gate_minus_one <= 6'h3f;
    end else begin
      enable <= config_enable;
      low_threshold <= config_low_threshold;
      high_threshold <= config_high_threshold;
      gate_minus_one <= config_gate_minus_one;
    end
  end

endmodule
