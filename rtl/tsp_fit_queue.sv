module tsp_fit_queue (
  input  logic       clk,
  input  logic       gated_clk,
  input  logic       rst_n,
  input  logic [7:0] candidate_valid,
  input  logic [7:0] candidate_take,
  output logic       waiting,
  output logic [7:0] oldest
);

  // present runs on the free clock because the root gate is still closed in the
  // cycle in which the first candidate after a quiet period becomes valid
  logic [7:0] present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      present <= candidate_valid & ~candidate_take;
    end
  end

  assign waiting = |present;

  // older[i][j], i < j, is set when candidate i arrived before candidate j. A pair is
  // frozen while both are present and otherwise follows who is present, with the lower
  // channel first, so it records the order at the last edge before both were present.
  logic older [8][8];

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = i + 1; j < 8; j++) begin : g_pair
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          older[i][j] <= 1'b1;
        end else if (!(present[i] && present[j])) begin
          older[i][j] <= present[i] || !present[j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      oldest[i] = present[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & (~present[j] | ~older[j][i]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & (~present[j] | older[i][j]);
        end
      end
    end
  end

endmodule
