module tsp_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clocked_rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request;
  logic        acknowledge;
  logic        core_ready;
  logic        hold_write;
  logic [11:2] hold_address;
  logic [31:0] hold_write_data;

  tsp_apb_side u_apb_side (
    .pclk            (pclk),
    .rst_n           (presetn),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .hold_write      (hold_write),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .acknowledge     (acknowledge),
    .core_ready      (core_ready),
    .read_data       (access_read_data),
    .read_error      (access_error)
  );

  tsp_core_side u_core_side (
    .clk               (clk),
    .rst_n             (rst_n),
    .clocked_rst_n     (clocked_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_write_data   (hold_write_data),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done)
  );

endmodule
