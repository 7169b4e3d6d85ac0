module tsp_register_bus (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          access_valid,
  input  logic          access_write,
  input  logic [11:2]   access_address,
  input  logic [31:0]   access_write_data,
  output logic          access_done,
  output logic [31:0]   access_read_data,
  output logic          access_error,
  input  logic [21:0]   now,
  output logic [15:0]   channel_enable,
  output logic [11:0]   low_threshold,
  output logic [11:0]   high_threshold,
  output logic [5:0]    gate_minus_one,
  output logic [3:0]    walk_shift,
  output logic [9:0]    window,
  output logic [7:0]    prescale,
  output logic [16*14-1:0] skew,
  output logic [15:0]   front_end_update,
  output logic [1:0]    fitter_update,
  output logic          coincidence_update,
  input  logic [15:0]   lost,
  input  logic [15:0]   forced_count,
  output logic          forced_clear,
  input  logic [15:0]   late_count,
  output logic          late_clear,
  input  logic [15:0]   multiplicity_count,
  output logic          multiplicity_clear,
  input  logic [15:0]   dropped_count,
  output logic          dropped_clear,
  output logic [1:0]    walk_request,
  output logic          walk_write,
  output logic [7:0]    walk_address,
  output logic [31:0]   walk_write_data,
  input  logic [1:0]    walk_done,
  input  logic [2*32-1:0] walk_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h54535031;
  localparam logic [9:0] WINDOW_MAX = 10'd546;

  logic        root_clk;
  logic        config_clk;
  logic        root_enable;
  logic        config_enable;
  logic        register_stage;
  logic        lost_clear;
  logic [4:0]  lost_number;
  logic [4:0]  lost_sum;
  logic [15:0] lost_count;
  logic [16:0] lost_total;

  logic        register_space;
  logic        skew_space;
  logic [1:0]  walk_space;
  logic [3:0]  index;
  logic        clear_write;
  logic [31:0] register_read;
  logic [13:0] skew_register [16];
  logic        register_hit;

  // address map: registers at 0x000, skews at 0x040, walk tables at 0x400 and 0x800
  assign register_space = access_address[11:6] == 6'd0;
  assign skew_space = access_address[11:6] == 6'd1;
  assign walk_space[0] = access_address[11:10] == 2'd1;
  assign walk_space[1] = access_address[11:10] == 2'd2;
  assign index = access_address[5:2];

  always_comb begin
    register_read = '0;
    register_hit = 1'b1;
    if (skew_space) begin
      register_read = {{18{1'b0}}, skew_register[index]};
    end else if (register_space) begin
      case (index)
        4'd0: register_read = BLOCK_ID;
        4'd1: register_read = {16'd0, channel_enable};
        4'd2: register_read = {4'd0, high_threshold, 4'd0, low_threshold};
        4'd3: register_read = {26'd0, gate_minus_one};
        4'd4: register_read = {28'd0, walk_shift};
        4'd5: register_read = {22'd0, window};
        4'd6: register_read = {24'd0, prescale};
        4'd7: register_read = {10'd0, now};
        4'd8: register_read = {16'd0, lost_count};
        4'd9: register_read = {16'd0, forced_count};
        4'd10: register_read = {16'd0, late_count};
        4'd11: register_read = {16'd0, multiplicity_count};
        4'd12: register_read = {16'd0, dropped_count};
        default: register_hit = 1'b0;
      endcase
    end else begin
      register_hit = 1'b0;
    end
  end

  always_comb begin
    lost_sum = '0;
    for (int c = 0; c < 16; c++) begin
      lost_sum = lost_sum + {4'd0, lost[c]};
    end
  end

  assign clear_write = access_valid & access_write & register_space;

  // free-running control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
      config_enable <= 1'b0;
      register_stage <= 1'b0;
      walk_request <= '0;
      access_done <= 1'b0;
      lost_number <= '0;
      lost_clear <= 1'b0;
      forced_clear <= 1'b0;
      late_clear <= 1'b0;
      multiplicity_clear <= 1'b0;
      dropped_clear <= 1'b0;
      front_end_update <= '0;
      fitter_update <= '0;
      coincidence_update <= 1'b0;
    end else begin
      root_enable <= access_valid | (|lost) | (|walk_request);
      config_enable <= access_valid & access_write & (access_address[11:10] == 2'd0);
      register_stage <= access_valid & ~(|walk_space);
      for (int f = 0; f < 2; f++) begin
        if (walk_request[f]) begin
          walk_request[f] <= ~walk_done[f];
        end else begin
          walk_request[f] <= access_valid & walk_space[f];
        end
      end
      access_done <= register_stage | (|walk_done);
      lost_number <= lost_sum;
      lost_clear <= clear_write & (index == 4'd8);
      forced_clear <= clear_write & (index == 4'd9);
      late_clear <= clear_write & (index == 4'd10);
      multiplicity_clear <= clear_write & (index == 4'd11);
      dropped_clear <= clear_write & (index == 4'd12);

      // Each unit copies its settings in the cycle after a write to them. An enable write opens only
      // the gates of channels whose bit changes, which also keeps synthesis from merging their flops.
      for (int c = 0; c < 16; c++) begin
        front_end_update[c] <= config_enable & register_space
          & ((index == 4'd2) | (index == 4'd3) | ((index == 4'd1) & (access_write_data[c] ^ channel_enable[c])));
      end
      for (int f = 0; f < 2; f++) begin
        fitter_update[f] <= config_enable & ((skew_space & (index[3] == 1'(f))) | (register_space & (index == 4'd4)));
      end
      coincidence_update <= config_enable & register_space & ((index == 4'd5) | (index == 4'd6));
    end
  end

  assign walk_write = access_write;
  assign walk_address = access_address[9:2];
  assign walk_write_data = access_write_data;

  // read data, error and the lost-singles counter
  tsp_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  assign lost_total = {1'b0, lost_count} + {12'd0, lost_number};

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_clear) begin
      lost_count <= '0;
    end else begin
      lost_count <= lost_total[16] ? 16'hffff : lost_total[15:0];
    end
  end

  // Read data and error have no reset. They hold from access_done until the
  // next access, and the APB side samples them after the acknowledge crosses.
  always_ff @(posedge root_clk) begin
    if (register_stage) begin
      access_read_data <= register_read;
      access_error <= ~register_hit;
    end else if (walk_done[0]) begin
      access_read_data <= walk_read_data[31:0];
      access_error <= 1'b0;
    end else if (walk_done[1]) begin
      access_read_data <= walk_read_data[63:32];
      access_error <= 1'b0;
    end
  end

  // configuration registers, clocked only for a register write
  tsp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_enable <= 16'h0000;
      low_threshold <= 12'h020;
      high_threshold <= 12'h200;
      gate_minus_one <= 6'h3f;
      walk_shift <= 4'h8;
      window <= WINDOW_MAX;
      prescale <= 8'h00;
    end else if (register_space) begin
      case (index)
        4'd1: channel_enable <= access_write_data[15:0];
        4'd2: begin
          low_threshold <= access_write_data[11:0];
          high_threshold <= access_write_data[27:16];
        end
        4'd3: gate_minus_one <= access_write_data[5:0];
        4'd4: walk_shift <= access_write_data[3:0];
        4'd5: window <= (access_write_data[9:0] > WINDOW_MAX) ? WINDOW_MAX : access_write_data[9:0];
        4'd6: prescale <= access_write_data[7:0];
        default: ;
      endcase
    end
  end

  // skews, one register each
  // Each skew has its own decode, because Yosys mapped an indexed part-select write with a variable
  // index to channel 0 alone.
  for (genvar channel = 0; channel < 16; channel++) begin : g_skew
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        skew_register[channel] <= '0;
      end else if (skew_space && index == channel) begin
        skew_register[channel] <= access_write_data[13:0];
      end
    end

    assign skew[channel*14 +: 14] = skew_register[channel];
  end

endmodule
