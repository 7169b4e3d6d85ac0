`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real PCLK_PERIOD = 20.0;
  localparam integer CHECKED_CYCLES = 700;
  localparam integer APB_PATIENCE = 64;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b1;
  reg          presetn = 1'b1;
  reg  [191:0] adc_data = {16{12'd200}};
  reg          link_ready = 1'b0;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [63:0]  link_data;
  wire         link_valid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [7:0]   scan_out;

  sinu_tsp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .adc_data    (adc_data),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the two clocks share no edge
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // baseline noise below the low threshold, and a link that stalls
  integer cycle = 0;
  integer c;

  always @(posedge clk) begin
    cycle = cycle + 1;
    #1;
    for (c = 0; c < 16; c = c + 1)
      adc_data[12*c +: 12] = 12'd200 + (cycle * 7 + c * 3) % 5;
    link_ready = cycle % 7 < 4;
  end

  // outputs sampled just before each rising edge of either clock
  reg     checking = 1'b0;
  integer clk_edges = 0;
  integer pclk_edges = 0;
  integer unknowns = 0;

  task check_outputs;
    input [31:0] clock_name;
    begin
      if (^link_valid === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown link_valid=%b time=%0t clock=%0s", link_valid, $time, clock_name);
      end
      if (^apb_pready === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown apb_pready=%b time=%0t clock=%0s", apb_pready, $time, clock_name);
      end
      if (^apb_pslverr === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown apb_pslverr=%b time=%0t clock=%0s", apb_pslverr, $time, clock_name);
      end
      if (^scan_out === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown scan_out=%b time=%0t clock=%0s", scan_out, $time, clock_name);
      end
      if (link_valid === 1'b1 && ^link_data === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown link_data=%h time=%0t clock=%0s", link_data, $time, clock_name);
      end
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && ^apb_prdata === 1'bx) begin
        unknowns = unknowns + 1;
        $display("XCHECK unknown apb_prdata=%h time=%0t clock=%0s", apb_prdata, $time, clock_name);
      end
    end
  endtask

  always @(posedge clk)
    if (checking) begin
      clk_edges = clk_edges + 1;
      check_outputs("clk");
    end

  always @(posedge pclk)
    if (checking) begin
      pclk_edges = pclk_edges + 1;
      check_outputs("pclk");
    end

  // one APB3 transfer, driven just after the rising edges of pclk
  integer waited;

  task apb_access;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && waited < APB_PATIENCE) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (waited == APB_PATIENCE)
        $display("XCHECK apb_timeout address=%h time=%0t", address, $time);
      else
        $display("XCHECK apb %0s address=%h data=%h error=%b time=%0t", write ? "write" : "read",
                 address, write ? data : apb_prdata, apb_pslverr, $time);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task register_traffic;
    begin
      apb_access(1'b0, 12'h000, 32'd0);
      apb_access(1'b1, 12'h004, 32'h0000ffff);
      apb_access(1'b1, 12'h018, 32'h00000001);
      apb_access(1'b1, 12'h414, 32'h00020003);
      apb_access(1'b0, 12'h414, 32'd0);
      apb_access(1'b0, 12'h01c, 32'd0);
      apb_access(1'b0, 12'h024, 32'd0);
      apb_access(1'b0, 12'hffc, 32'd0);
      apb_access(1'b1, 12'h020, 32'd0);
    end
  endtask

  // both resets, then each alone during register traffic, all longer than 160 ns
  initial begin
    // A flop with an asynchronous reset acts only on the falling edge, so both
    // resets start high and fall before the first clock edge.
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200.3;
    rst_n = 1'b1;
    #32.4;
    presetn = 1'b1;
    checking = 1'b1;
    $display("XCHECK released time=%0t", $time);
    register_traffic;

    fork
      register_traffic;
      begin
        #412.6;
        rst_n = 1'b0;
        #173.9;
        rst_n = 1'b1;
      end
    join

    fork
      register_traffic;
      begin
        #377.2;
        presetn = 1'b0;
        #166.1;
        presetn = 1'b1;
      end
    join

    while (clk_edges < CHECKED_CYCLES)
      @(posedge clk);
    $display("XCHECK edges clk=%0d pclk=%0d unknown=%0d", clk_edges, pclk_edges, unknowns);
    $display("XCHECK done");
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK timeout time=%0t", $time);
    $finish;
  end

endmodule
