module tsp_fitter #(
  parameter int FITTER = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clocked_rst_n,
  input  logic            scan_en,
  input  logic [7:0]      candidate_valid,
  input  logic [8*22-1:0] candidate_tc,
  input  logic [8*3-1:0]  candidate_n,
  input  logic [8*15-1:0] candidate_sum_y,
  input  logic [8*16-1:0] candidate_sum_ty,
  input  logic [8*18-1:0] candidate_charge,
  output logic [7:0]      candidate_take,
  input  logic            config_update,
  input  logic [8*14-1:0] config_skew,
  input  logic [3:0]      config_walk_shift,
  output logic            single_valid,
  input  logic            single_ready,
  output logic [31:0]     single_time,
  output logic [3:0]      single_channel,
  output logic [17:0]     single_charge,
  output logic            single_nofit,
  output logic            oldest_valid,
  output logic [31:0]     oldest_time,
  input  logic            walk_request,
  input  logic            walk_write,
  input  logic [7:0]      walk_address,
  input  logic [31:0]     walk_write_data,
  output logic            walk_done,
  output logic [31:0]     walk_read_data
);

  // St and Stt by n, six bits each with n = 0 lowest, and n never exceeds 6
  localparam logic [47:0] TIME_SUM = {6'd0, 6'd15, 6'd10, 6'd6, 6'd3, 6'd1, 6'd0, 6'd0};
  localparam logic [47:0] TIME_SQUARE_SUM = {6'd0, 6'd55, 6'd30, 6'd14, 6'd5, 6'd1, 6'd0, 6'd0};

  logic gated_clk;
  logic clock_enable;
  logic config_clk;
  logic [8*14-1:0] skew;
  logic [3:0] walk_shift;

  logic waiting;
  logic [7:0] oldest;
  logic start;
  logic spacing_ok;
  logic output_blocked;
  logic output_load;

  // stage[k] is set in the k-th cycle after a start
  logic [9:1] stage;

  logic [21:0] selected_tc;
  logic [2:0]  selected_n;
  logic [14:0] selected_sum_y;
  logic [15:0] selected_sum_ty;
  logic [17:0] selected_charge;
  logic [2:0]  selected_index;

  logic [21:0] fit_tc;
  logic [14:0] fit_sum_y;
  logic [15:0] fit_sum_ty;
  logic [17:0] fit_charge;
  logic [2:0]  fit_index;

  logic [5:0] time_sum_bits;
  logic [5:0] time_square_sum_bits;
  logic [5:0] count_bits;
  logic signed [21:0] numerator;
  logic signed [19:0] denominator;

  logic negative;
  logic [21:0] magnitude;
  logic nofit;
  logic clamp;
  logic divide_negative;
  logic divide_clamp;
  logic divide_nofit;
  logic divider_busy;
  logic divider_second_half;
  logic divider_last;
  logic [13:0] quotient;

  logic result_valid;
  logic [15:0] result_complement;
  logic result_nofit;
  logic delta_valid;
  logic signed [15:0] delta;
  logic delta_nofit;

  logic [33:0] charge_shifted;
  logic above_top;
  logic [7:0] walk_read_address;
  logic [15:0] walk_fraction;
  logic [31:0] walk_entry;
  logic signed [13:0] walk;
  logic signed [13:0] channel_skew;

  logic tail_valid;
  logic [15:0] tail_offset;
  logic [21:0] tail_tc;
  logic [21:0] tail_key;
  logic [17:0] tail_charge;
  logic [2:0]  tail_index;
  logic [31:0] corrected_time;
  logic [21:0] single_key;
  logic [2:0]  single_index;

  logic oldest_busy;

  // configuration copies, clocked only in the cycle after a write
  tsp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_update),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew <= '0;
      walk_shift <= 4'h8;
    end else begin
      skew <= config_skew;
      walk_shift <= config_walk_shift;
    end
  end

  // clock root
  // The walk read address and the read enable behind this gate reach a walk SRAM, whose words survive
  // a core reset, so the gate and the stage register are reset only at clock edges. The gate stays
  // open through the reset, which clears the stages.
  always_ff @(posedge clk) begin
    if (!clocked_rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= |candidate_valid || |stage || tail_valid || single_valid || oldest_busy;
    end
  end

  tsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // queue and start
  tsp_fit_queue u_queue (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .candidate_valid (candidate_valid),
    .candidate_take  (candidate_take),
    .waiting         (waiting),
    .oldest          (oldest)
  );

  // A start loads the divider seven cycles later, which must not come before the last
  // step of the running division, so a start waits for step 8 or later.
  assign spacing_ok = !(|stage[7:1]) && (!divider_busy || divider_second_half);
  assign output_blocked = single_valid && !single_ready;
  assign start = waiting && spacing_ok && !output_blocked;
  assign candidate_take = oldest & {8{start}};

  always_ff @(posedge gated_clk) begin
    if (!clocked_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[8:1], start};
    end
  end

  // candidate capture
  always_comb begin
    selected_tc = '0;
    selected_n = '0;
    selected_sum_y = '0;
    selected_sum_ty = '0;
    selected_charge = '0;
    selected_index = '0;
    for (int c = 0; c < 8; c++) begin
      selected_tc = selected_tc | (candidate_tc[22*c +: 22] & {22{oldest[c]}});
      selected_n = selected_n | (candidate_n[3*c +: 3] & {3{oldest[c]}});
      selected_sum_y = selected_sum_y | (candidate_sum_y[15*c +: 15] & {15{oldest[c]}});
      selected_sum_ty = selected_sum_ty | (candidate_sum_ty[16*c +: 16] & {16{oldest[c]}});
      selected_charge = selected_charge | (candidate_charge[18*c +: 18] & {18{oldest[c]}});
      selected_index = selected_index | (3'(c) & {3{oldest[c]}});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      fit_tc <= selected_tc;
      fit_sum_y <= selected_sum_y;
      fit_sum_ty <= selected_sum_ty;
      fit_charge <= selected_charge;
      fit_index <= selected_index;
    end
  end

  // numerator and denominator by shift and add over the six bits of St, Stt and n, msb first
  always_ff @(posedge gated_clk) begin
    if (start) begin
      time_sum_bits <= TIME_SUM[6*selected_n +: 6];
      time_square_sum_bits <= TIME_SQUARE_SUM[6*selected_n +: 6];
      count_bits <= 6'(selected_n);
    end else begin
      time_sum_bits <= time_sum_bits << 1;
      time_square_sum_bits <= time_square_sum_bits << 1;
      count_bits <= count_bits << 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    numerator <= (stage[1] ? 22'sd0 : numerator <<< 1)
               + $signed(22'(time_sum_bits[5] ? fit_sum_ty : 16'd0))
               - $signed(22'(time_square_sum_bits[5] ? fit_sum_y : 15'd0));
    denominator <= (stage[1] ? 20'sd0 : denominator <<< 1)
                 + $signed(20'(count_bits[5] ? fit_sum_ty : 16'd0))
                 - $signed(20'(time_sum_bits[5] ? fit_sum_y : 15'd0));
  end

  // divide
  assign negative = numerator[21];
  assign magnitude = negative ? 22'(-numerator) : 22'(numerator);
  // a channel gives Sty = 0 for n below 2, so den is 0 there and this test covers both rules
  assign nofit = denominator <= 20'sd0;
  assign clamp = {1'b0, magnitude} >= {1'b0, denominator[18:0], 3'd0};

  always_ff @(posedge gated_clk) begin
    if (stage[7]) begin
      divide_negative <= negative;
      divide_clamp <= clamp;
      divide_nofit <= nofit;
    end
  end

  tsp_divider u_divider (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .load        (stage[7]),
    .dividend    (magnitude),
    .divisor     (denominator[18:0]),
    .busy        (divider_busy),
    .second_half (divider_second_half),
    .last        (divider_last),
    .quotient    (quotient)
  );

  // t0 with its bits inverted when negative, which leaves the one of the two's
  // complement to the tail offset
  always_ff @(posedge gated_clk) begin
    result_nofit <= divide_nofit;
    if (divide_nofit) begin
      result_complement <= {16{divide_negative}};
    end else if (divide_clamp) begin
      // only a negative numerator can reach 8 * den, because St * St < n * Stt for every
      // n of 2 or more, so the clamp is always the lower limit
      result_complement <= 16'd8192 ^ {16{divide_negative}};
    end else begin
      result_complement <= 16'(quotient) ^ {16{divide_negative}};
    end
  end

  // walk bin and fraction
  assign charge_shifted = {fit_charge, 16'd0} >> walk_shift;
  assign above_top = |charge_shifted[33:21];

  always_ff @(posedge gated_clk) begin
    walk_read_address <= {fit_index, above_top ? 5'd31 : charge_shifted[20:16]};
    if (stage[1]) begin
      walk_fraction <= above_top ? 16'hFFFF : charge_shifted[15:0];
    end
  end

  tsp_walk_table u_walk_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .clocked_rst_n    (clocked_rst_n),
    .scan_en          (scan_en),
    .fitter_read_next (stage[1]),
    .fitter_read      (stage[2]),
    .fitter_address   (walk_read_address),
    .read_data        (walk_entry),
    .walk_request     (walk_request),
    .walk_write       (walk_write),
    .walk_address     (walk_address),
    .walk_write_data  (walk_write_data),
    .walk_done        (walk_done),
    .walk_read_data   (walk_read_data)
  );

  tsp_walk_multiplier u_walk_multiplier (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_load ({5{clock_enable}} & stage[8:4]),
    .slope      (walk_entry[31:16]),
    .offset     (walk_entry[15:0]),
    .fraction   (walk_fraction),
    .walk       (walk)
  );

  // skew, walk and the coarse time wait in the tail until the quotient is done
  always_ff @(posedge gated_clk) begin
    channel_skew <= skew[14*fit_index +: 14];
  end

  // The skew and walk are kept negated, together with the one that completes the
  // quotient's two's complement, so that the delta takes a single add.
  always_ff @(posedge gated_clk) begin
    if (stage[9]) begin
      tail_offset <= 16'(divide_negative) - 16'(channel_skew) - 16'(walk);
      tail_tc <= fit_tc;
      tail_key <= fit_tc + 22'd24;
      tail_charge <= fit_charge;
      tail_index <= fit_index;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= stage[9] || (tail_valid && !output_load);
    end
  end

  // t0 less the corrections, which waits here while the output register is full
  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      delta <= result_complement + tail_offset;
      delta_nofit <= result_nofit;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      delta_valid <= 1'b0;
    end else begin
      result_valid <= divider_last;
      delta_valid <= result_valid || (delta_valid && !output_load);
    end
  end

  // output register
  assign corrected_time = {tail_tc, 10'd0} + 32'(delta);
  assign output_load = delta_valid && !output_blocked;

  always_ff @(posedge gated_clk) begin
    if (output_load) begin
      single_time <= corrected_time;
      single_key <= tail_key + 22'($signed(delta[15:10]));
      single_charge <= tail_charge;
      single_index <= tail_index;
      single_nofit <= delta_nofit;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      single_valid <= 1'b0;
    end else begin
      single_valid <= output_load || (single_valid && !single_ready);
    end
  end

  assign single_channel = {FITTER[0], single_index};

  // watermark bound
  tsp_oldest_time u_oldest_time (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .candidate_valid (candidate_valid),
    .candidate_tc    (candidate_tc),
    .fresh_valid     (|stage),
    .fresh_tc        (fit_tc),
    .tail_valid      (tail_valid),
    .tail_tc         (tail_tc),
    .single_valid    (single_valid),
    .single_time     (single_time),
    .single_key      (single_key),
    .busy            (oldest_busy),
    .oldest_valid    (oldest_valid),
    .oldest_time     (oldest_time)
  );

endmodule
