module tsp_walk_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        scan_en,
  input  logic        fitter_read_next,
  input  logic        fitter_read,
  input  logic [7:0]  fitter_address,
  output logic [31:0] read_data,
  input  logic        walk_request,
  input  logic        walk_write,
  input  logic [7:0]  walk_address,
  input  logic [31:0] walk_write_data,
  output logic        walk_done,
  output logic [31:0] walk_read_data
);

  logic bus_grant;
  logic bus_access;
  logic bus_capture;
  logic bus_copy;
  logic memory_enable;
  logic memory_clk;
  logic [31:0] memory_data;

  // bus sequence: access, capture, copy, done
  // A bus access is granted only when the fitter does not read in the next cycle,
  // which gives the fitter read priority and delays the bus by one cycle at most.
  assign bus_grant = walk_request && !(bus_access || bus_capture || bus_copy || walk_done) && !fitter_read_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_capture <= 1'b0;
      bus_copy <= 1'b0;
      walk_done <= 1'b0;
    end else begin
      bus_capture <= bus_access;
      bus_copy <= bus_capture;
      walk_done <= bus_copy;
    end
  end

  // memory clock root and access
  // The words survive a core reset, so every macro input and the gate's enable change only at clock
  // edges. An asynchronous clear would move them inside the macro's hold window after the edge of a
  // write, which could write another word.
  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      bus_access <= 1'b0;
      memory_enable <= 1'b0;
    end else begin
      bus_access <= bus_grant;
      memory_enable <= fitter_read_next || bus_grant || fitter_read || bus_access || bus_capture;
    end
  end

  tsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (memory_enable),
    .scan_en   (scan_en),
    .gated_clk (memory_clk)
  );

  tsp_sram_256x32 u_memory (
    .clk        (memory_clk),
    .scan_en    (scan_en),
    .enable     (fitter_read || bus_access),
    .write      (bus_access && walk_write),
    .address    (bus_access ? walk_address : fitter_address),
    .write_data (walk_write_data),
    .read_data  (memory_data)
  );

  // the capture register reloads on every memory clock edge, which is harmless
  // because the macro output holds the last read until the next one
  always_ff @(posedge memory_clk) begin
    read_data <= memory_data;
  end

  always_ff @(posedge memory_clk) begin
    if (bus_copy) begin
      walk_read_data <= read_data;
    end
  end

endmodule
