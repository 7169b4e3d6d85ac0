module tsp_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic clocked_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // clocked copy, asserted as well as released at a clock edge
  logic clocked_stage1;
  logic clocked_stage2;

  always_ff @(posedge clk) begin
    clocked_stage1 <= reset_n_in;
    clocked_stage2 <= clocked_stage1;
  end

  // scan controls the reset straight from the pin
  assign reset_n_out = test_mode ? reset_n_in : stage2;
  assign clocked_reset_n = test_mode ? reset_n_in : clocked_stage2;

endmodule
