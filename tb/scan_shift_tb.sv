module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 20.0;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  int         cycles;

  // test_mode takes the resets straight from their pins, so both stay released for the whole shift
  scan_shift_dut dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift
  // scan_out is sampled just before each rising edge, when it shows the last flop's state after the
  // edges so far. Both clocks shift together at the 40 ns of the shift mode.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "+cycles not given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 8'($urandom);
      #(HALF_PERIOD_NS);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      pclk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
