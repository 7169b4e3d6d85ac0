module tsp_link_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        ready_registered,
  output logic        word_taken,
  output logic        busy,
  output logic        link_valid,
  output logic [63:0] link_data,
  input  logic        link_ready
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        load;

  // The queue sees only the registered ready, so a word taken in the cycle
  // that ready falls waits in the skid entry. The skid entry is also filled
  // during a stall, to have a word behind the link register when ready rises.
  assign word_taken = word_valid & (ready_registered | ~skid_valid);
  assign busy = link_valid | skid_valid;

  // hold or load, straight from the pin
  assign load = ~link_valid | link_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (load) begin
        link_valid <= skid_valid | word_taken;
        link_data <= skid_valid ? skid_data : word;
      end
      skid_valid <= load ? skid_valid & word_taken : skid_valid | word_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      skid_data <= word;
    end
  end

endmodule
