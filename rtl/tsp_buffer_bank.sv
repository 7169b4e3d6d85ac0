module tsp_buffer_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request_next,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        clock_enable;
  logic        bank_clk;
  logic [63:0] macro_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= request_next;
    end
  end

  tsp_clock_gate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  tsp_sram_256x64 u_sram (
    .clk        (bank_clk),
    .scan_en    (scan_en),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // The capture register loads at every edge of the bank clock, so its
  // contents are a read result only in the cycle after the read edge.
  always_ff @(posedge bank_clk) begin
    read_data <= macro_data;
  end

endmodule
