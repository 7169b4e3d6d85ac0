module tsp_apb_side (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        hold_write,
  output logic [11:2] hold_address,
  output logic [31:0] hold_write_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    FINISH,
    DONE
  } state_t;

  state_t     state;
  logic       acknowledge_seen;
  logic       core_ready_seen;
  logic [1:0] settle;
  logic       start;
  logic       gate_enable;
  logic       hold_clk;

  tsp_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  tsp_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  // Any selected transfer that has not been answered starts, in setup or in
  // access phase, so one that began during reset is served once the
  // synchronizers have settled. PENABLE adds nothing to this.
  assign start = apb_psel & ~apb_pready & settle[1];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      apb_pready <= 1'b0;
      gate_enable <= 1'b0;
      case (state)
        IDLE: begin
          if (start && core_ready_seen) begin
            gate_enable <= 1'b1;
            state <= REQUEST;
          end else if (start) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end
        REQUEST: begin
          // an acknowledge that has crossed wins over a core reset seen at the same time
          if (acknowledge_seen) begin
            request <= 1'b0;
            gate_enable <= 1'b1;
            state <= FINISH;
          end else if (!core_ready_seen) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else begin
            request <= 1'b1;
          end
        end
        FINISH: begin
          apb_pready <= 1'b1;
          apb_pslverr <= read_error;
          gate_enable <= 1'b1;
          state <= DONE;
        end
        DONE: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold and read data registers
  // The gate is open in the first cycle of REQUEST and of DONE and in FINISH.
  // The APB inputs still carry the same transfer then, so reloading is harmless.
  tsp_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= apb_pwrite;
    hold_address <= apb_paddr;
    hold_write_data <= apb_pwdata;
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= (state == FINISH) ? read_data : '0;
    end
  end

endmodule
