module tsp_channel #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] adc_sample,
  input  logic [21:0] now,
  input  logic        enable,
  input  logic [11:0] low_threshold,
  input  logic [11:0] high_threshold,
  input  logic [5:0]  gate_minus_one,
  output logic        candidate_valid,
  output logic [21:0] candidate_tc,
  output logic [2:0]  candidate_n,
  output logic [14:0] candidate_sum_y,
  output logic [15:0] candidate_sum_ty,
  output logic [17:0] candidate_charge,
  input  logic        candidate_take,
  output logic        lost
);

  localparam int FRONT_END_LATENCY = 4;
  localparam int BASELINE_PERIOD = 16;
  localparam int RELOAD_COUNT = 8;
  localparam int PULSE_SPACING = 120;

  // bit 1 is set in the states whose sample is accumulated in the next cycle, so it
  // also opens the accumulator clock gate
  typedef enum logic [1:0] {
    IDLE = 2'b00,
    DONE = 2'b01,
    GATE = 2'b10,
    EDGE = 2'b11
  } state_t;

  // sign of a + b + c + 1, in which the added one completes the negation of an inverted operand
  function automatic logic sum_negative(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] sum_bits;
    logic [13:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return 1'((sum_bits + carry_bits + 14'd1) >> 13);
  endfunction

  state_t state;
  state_t state_next;
  logic starting;

  logic [11:0] sample;
  logic [17:0] baseline_sum;
  logic baseline_step;
  logic baseline_select;
  logic baseline_clk;
  logic [11:0] step_sample;
  logic [11:0] baseline;
  logic [11:0] held_sample;
  logic held_enable;
  logic above_low;
  logic within_high;
  logic below_low;
  logic out_of_range;
  logic run_seen;
  logic run_cut;
  logic in_run;
  logic chained;
  logic [2:0] run_steps;
  logic reload;
  logic recent;
  logic fresh;
  logic [6:0] pulse_age;
  logic age_clk;

  logic held_clk;
  logic accumulate_clk;
  logic start_clk;
  logic candidate_clk;
  logic [5:0] gate_count;
  logic [5:0] gate_length;
  logic [5:0] samples_before;
  logic [5:0] pulse_gate;
  logic [21:0] start_time;
  logic edge_room;
  logic finishing;

  logic signed [12:0] pulse_height;
  logic first_sample;
  logic edge_sample;
  logic finished;
  logic [2:0] edge_index;
  logic [2:0] edge_count;
  logic [14:0] edge_sum_y;
  logic [15:0] edge_sum_ty;
  logic signed [18:0] charge_sum;
  logic [2:0] edge_count_next;
  logic [14:0] edge_sum_y_next;
  logic [15:0] edge_sum_ty_next;
  logic signed [18:0] charge_sum_next;
  logic [11:0] edge_height;

  // sample and baseline
  always_ff @(posedge clk) begin
    sample <= adc_sample;
  end

  // Each threshold test is the sign of a sum of the raw sample, the baseline and a threshold, taken
  // through one carry-save layer and a single carry chain. An add of the threshold to the baseline
  // ahead of a compare put two chains in series on the state and held-gate paths.
  assign baseline = baseline_sum[17:6];
  assign above_low = !sum_negative(14'(sample), ~14'(baseline), ~14'(low_threshold));
  assign within_high = !sum_negative(14'(baseline), 14'(high_threshold), ~14'(sample));
  assign below_low = sum_negative(14'(sample), 14'(low_threshold), ~14'(baseline));

  // baseline steps
  // The sample of coarse time k sits in the sample register while the time base reads k + 1, so the
  // enable is set one cycle after the time base matches the channel's phase. Phases differ by
  // channel, which also keeps synthesis from merging the enable flops of their gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_step <= 1'b0;
    end else begin
      baseline_step <= now[3:0] == 4'(CHANNEL % BASELINE_PERIOD);
    end
  end

  tsp_clock_gate u_baseline_gate (
    .clk       (clk),
    .enable    (baseline_step),
    .scan_en   (scan_en),
    .gated_clk (baseline_clk)
  );

  // The adder sees the baseline instead of the sample between steps, so it holds still while
  // its register is gated. The enable flop sits beside its gate near the clock root, so the
  // select comes from a copy inside the channel. The copy has no reset, which keeps synthesis
  // from merging the two.
  always_ff @(posedge clk) begin
    baseline_select <= now[3:0] == 4'(CHANNEL % BASELINE_PERIOD);
  end

  assign step_sample = baseline_select ? sample : baseline;

  always_ff @(posedge baseline_clk) begin
    if (!enable || reload) begin
      baseline_sum <= {sample, 6'd0};
    end else if (state == IDLE && !above_low && !below_low) begin
      baseline_sum <= baseline_sum + 18'(step_sample) - 18'(baseline);
    end
  end

  // baseline reload after a step of the DC level
  // A run ends at a step sample whose interval of 16 samples was wholly in range, so that a level which
  // straddles LOW still reloads, or at the start of a pulse 120 or more samples after the previous one.
  // Legal pulses arrive 128 cycles apart, and a small pulse's first sample above LOW can lag its
  // arrival by up to 8 samples, the longest edge that the fit can time. A pulse that starts sooner
  // during a run counts as out of range in all its samples, and its start flag is taken while it is
  // still in the sample register. The sample that
  // finishes a pulse is handled in the done state, while the state register still reads its last pulse
  // state, so that sample takes the done state's range test.
  assign recent = pulse_age != 7'd0;
  assign fresh = enable && state == IDLE && above_low && !recent;
  assign in_run = run_seen || (run_steps != 3'd0 && !run_cut);
  assign out_of_range = enable && (state == DONE || finishing ? above_low || below_low :
                                   state == IDLE ? below_low || (above_low && in_run && recent) :
                                   starting ? in_run : chained);
  assign reload = baseline_select && out_of_range && run_steps == 3'(RELOAD_COUNT - 1) && !run_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      run_cut <= 1'b0;
    end else begin
      run_seen <= enable && !baseline_select && !fresh && (run_seen || out_of_range);
      run_cut <= enable && (fresh || (run_cut && !baseline_select));
    end
  end

  always_ff @(posedge baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_steps <= '0;
    end else if (!enable || reload || fresh || !(run_seen || out_of_range)) begin
      run_steps <= '0;
    end else if (run_cut) begin
      run_steps <= 3'd1;
    end else if (run_steps != 3'(RELOAD_COUNT - 1)) begin
      run_steps <= run_steps + 3'd1;
    end
  end

  // samples since the last pulse start, counted down from 119 to 0
  // The counter stops at zero, so its clock runs only in the 120 cycles after each start.
  tsp_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (recent || (state == IDLE && above_low)),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_age <= '0;
    end else if (!enable) begin
      pulse_age <= '0;
    end else if (state == IDLE && above_low && !reload) begin
      pulse_age <= 7'(PULSE_SPACING - 1);
    end else if (recent) begin
      pulse_age <= pulse_age - 7'd1;
    end
  end

  // pulse state
  always_comb begin
    state_next = state;
    if (!enable || reload) begin
      state_next = IDLE;
    end else if (finishing || state == DONE) begin
      state_next = DONE;
      if (!above_low) begin
        state_next = IDLE;
      end
    end else if (state == IDLE && above_low) begin
      state_next = GATE;
      if (within_high) begin
        state_next = EDGE;
      end
    end else if (state == EDGE && !(above_low && within_high && edge_room)) begin
      state_next = GATE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      starting <= 1'b0;
    end else begin
      state <= state_next;
      starting <= state == IDLE && above_low;
    end
  end

  // The gate opens for every sample that can start or continue a pulse, a superset of state_next[1],
  // so that its enable leaves out the state decision and meets the gate's early clock. A sample held
  // without being accumulated is never read.
  assign held_enable = state[1] || (state == IDLE && above_low);

  tsp_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_enable),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sample <= sample;
  end

  // gate count and pulse height, one sample behind the state
  // The gate stays open in the cycle after a pulse's last sample, in which the finished flag loads the
  // candidate register and clears itself.
  tsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (state[1] || finished),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  assign samples_before = starting ? 6'd0 : gate_count;
  assign pulse_gate = starting ? gate_minus_one : gate_length;
  assign finishing = state[1] && samples_before == pulse_gate;
  assign edge_room = samples_before < 6'd5;

  always_ff @(posedge accumulate_clk) begin
    gate_count <= samples_before + 6'd1;
    pulse_height <= $signed({1'b0, held_sample}) - $signed({1'b0, baseline});
    first_sample <= starting;
    edge_sample <= state == EDGE;
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= finishing;
    end
  end

  // sums, one sample behind the height
  assign edge_index = first_sample ? 3'd0 : edge_count;
  assign edge_height = edge_sample ? pulse_height[11:0] : 12'd0;
  assign edge_count_next = edge_index + 3'(edge_sample);
  assign edge_sum_y_next = (first_sample ? 15'd0 : edge_sum_y) + 15'(edge_height);
  assign edge_sum_ty_next = (first_sample ? 16'd0 : edge_sum_ty) + 16'(edge_index) * 16'(edge_height);
  assign charge_sum_next = (first_sample ? 19'sd0 : charge_sum) + 19'(pulse_height);

  always_ff @(posedge accumulate_clk) begin
    edge_count <= edge_count_next;
    edge_sum_y <= edge_sum_y_next;
    edge_sum_ty <= edge_sum_ty_next;
    charge_sum <= charge_sum_next;
  end

  // The start and candidate gates are fed from the free clock, not from the accumulator gate, because
  // a gate behind a gate would lengthen the tree at the corner channels, which set the insertion delay.

  // pulse start, held for the whole pulse
  tsp_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (state[1] && starting),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    gate_length <= gate_minus_one;
    start_time <= now;
    chained <= in_run;
  end

  // candidate register
  // The start time is the time base two cycles after the first sample was on the pins, one stage
  // ahead of this register. The two cycles are taken off here, away from the time base's long wire.
  tsp_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (finished),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_tc <= start_time - 22'(FRONT_END_LATENCY - 2);
    candidate_n <= edge_count_next;
    candidate_sum_y <= edge_sum_y_next;
    candidate_sum_ty <= edge_sum_ty_next;
    candidate_charge <= charge_sum_next[18] ? 18'd0 : charge_sum_next[17:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      lost <= 1'b0;
    end else begin
      candidate_valid <= finished || (candidate_valid && !candidate_take);
      lost <= finished && candidate_valid && !candidate_take;
    end
  end

endmodule
