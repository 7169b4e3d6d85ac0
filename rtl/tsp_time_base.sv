module tsp_time_base (
  input  logic        clk,
  input  logic        rst_n,
  output logic [21:0] now
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 22'd1;
    end
  end

endmodule
