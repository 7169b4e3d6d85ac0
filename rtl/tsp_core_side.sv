module tsp_core_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        hold_write,
  input  logic [11:2] hold_address,
  input  logic [31:0] hold_write_data,
  output logic        acknowledge,
  output logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done
);

  logic       request_seen;
  logic [1:0] settle;
  logic       busy;
  logic       start;
  logic       capture_enable;
  logic       capture_clk;

  tsp_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A request that is still high when the synchronizer has settled after
  // reset was cut short by the reset, so it must fall before core_ready rises.
  assign start = core_ready & request_seen & ~busy & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      core_ready <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen) begin
        core_ready <= 1'b1;
      end
      busy <= start | (busy & ~access_done);
      access_valid <= capture_enable;
      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The access registers reach the walk SRAMs, whose words survive a core reset, so their gate's
  // enable is reset only at a clock edge.
  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= start;
    end
  end

  // hold registers of the APB side are stable while the request is high
  tsp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_write_data <= hold_write_data;
  end

endmodule
