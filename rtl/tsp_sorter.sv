module tsp_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [21:0] now,
  input  logic [1:0]  single_valid,
  output logic [1:0]  single_ready,
  input  logic [63:0] single_time,
  input  logic [7:0]  single_channel,
  input  logic [35:0] single_charge,
  input  logic [1:0]  single_nofit,
  input  logic [1:0]  oldest_valid,
  input  logic [63:0] oldest_time,
  output logic        release_valid,
  input  logic        release_ready,
  output logic [31:0] release_time,
  output logic [3:0]  release_channel,
  output logic [17:0] release_charge,
  output logic        release_nofit,
  output logic        release_late,
  output logic        history_clear,
  output logic [15:0] forced_count,
  input  logic        forced_clear,
  output logic [15:0] late_count,
  input  logic        late_clear
);

  // The idle term must cover a candidate until the fitter's oldest time shows it. That time lags the
  // candidate register by up to three cycles (one more while the fitter's root gate opens), and the
  // watermark registers add one, so five cycles are allowed on top of the channel's latency.
  localparam int FRONT_END_LATENCY = 4;
  localparam int OLDEST_TIME_LAG = 5;
  localparam logic [21:0] IDLE_LAG = 22'(64 + 24 + FRONT_END_LATENCY + OLDEST_TIME_LAG);

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return 1'((a - b) >> 31);
  endfunction

  function automatic logic key_earlier(input logic [35:0] a, input logic [35:0] b);
    return 1'((a - b) >> 35);
  endfunction

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  logic clock_enable;
  logic gated_clk;
  logic [5:1] rank_clk;
  logic held_clk;
  logic payload_clk;
  logic forced_clear_pending;
  logic late_clear_pending;

  logic [1:0]       queue_valid;
  logic [1:0][31:0] queue_time;
  logic [1:0][3:0]  queue_channel;
  logic [1:0][17:0] queue_charge;
  logic [1:0]       queue_nofit;

  logic [7:0]       held_valid;
  logic [7:0][31:0] held_time;
  logic [7:0][3:0]  held_channel;
  logic [7:0][2:0]  held_slot;
  logic [7:0][18:0] payload;

  logic [7:0][39:0] rank0;
  logic [7:0][39:0] rank1;
  logic [7:0][39:0] rank2;
  logic [7:0][39:0] rank3;
  logic [7:0][39:0] rank4;
  logic [7:0][39:0] rank5;
  logic [7:0][39:0] layer1;
  logic [7:0][39:0] layer2;
  logic [7:0][39:0] layer3;
  logic [7:0][39:0] layer4;
  logic [7:0][39:0] layer5;
  logic [7:0][39:0] layer6;
  logic [7:0]       sorted_valid;
  logic [7:0][31:0] sorted_time;
  logic [7:0][3:0]  sorted_channel;
  logic [7:0][2:0]  sorted_slot;
  logic [5:0]       pass_stage;
  logic             pass_running;
  logic             pass_end;

  logic        fitter_bound_valid;
  logic [31:0] fitter_bound;
  logic        queue_bound_valid;
  logic [31:0] queue_bound;
  logic        upstream_bound_valid;
  logic [31:0] upstream_bound;
  logic [31:0] watermark;
  logic [31:0] idle_bound;

  logic        reference_valid;
  logic [31:0] quiet_distance;
  logic        quiet;

  logic [7:0]  slot_used;
  logic [7:0]  slot_free;
  logic [2:0]  slot_first;
  logic [2:0]  slot_second;
  logic [2:0]  slot_queue1;

  logic        queue0_before_queue1;
  logic        queue0_before_head;
  logic        queue1_before_head;
  logic        queue0_first;
  logic [31:0] queue_earliest;
  logic        head_due;
  logic        output_free;
  logic        can_leave;
  logic        stalled;
  logic        want_pass;
  logic        overflow;
  logic        pass_start;
  logic        forced;
  logic        take;
  logic [1:0]  take_queue;
  logic        take_head;
  logic [31:0] source_time;
  logic [3:0]  source_channel;
  logic [18:0] source_payload;
  logic        previous_valid;
  logic [31:0] previous_time;
  logic        forced_event;
  logic        late_event;

  logic [3:0]  pass_age;
  logic        forced_since_quiet;

  // root clock gate
  // A counter clear is held for one cycle on the free clock, because the gate
  // opens only in the cycle after the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      forced_clear_pending <= 1'b0;
      late_clear_pending <= 1'b0;
    end else begin
      clock_enable <= |single_valid | |queue_valid | pass_running | held_valid[0] | release_valid
                      | reference_valid | forced_clear | late_clear;
      forced_clear_pending <= forced_clear;
      late_clear_pending <= late_clear;
    end
  end

  tsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // input queue
  assign single_ready = {2{clock_enable}} & ~queue_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (single_valid[f] & single_ready[f]) begin
          queue_valid[f] <= 1'b1;
        end else if (pass_start | take_queue[f]) begin
          queue_valid[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int f = 0; f < 2; f++) begin
      if (single_valid[f] & single_ready[f]) begin
        queue_time[f] <= single_time[32*f +: 32];
        queue_channel[f] <= single_channel[4*f +: 4];
        queue_charge[f] <= single_charge[18*f +: 18];
        queue_nofit[f] <= single_nofit[f];
      end
    end
  end

  // release decision
  assign queue0_before_queue1 = key_earlier({queue_time[0], queue_channel[0]}, {queue_time[1], queue_channel[1]});
  assign queue0_before_head = key_earlier({queue_time[0], queue_channel[0]}, {held_time[0], held_channel[0]});
  assign queue1_before_head = key_earlier({queue_time[1], queue_channel[1]}, {held_time[0], held_channel[0]});
  assign queue0_first = queue_valid[0] & (~queue_valid[1] | queue0_before_queue1);
  assign queue_earliest = queue0_first ? queue_time[0] : queue_time[1];

  assign head_due = held_valid[0] & earlier(held_time[0], watermark);
  assign output_free = ~release_valid | release_ready;
  assign can_leave = head_due & output_free & ~pass_running;
  assign stalled = |(queue_valid & single_valid);
  assign want_pass = |queue_valid & ~pass_running & (~can_leave | stalled);
  assign overflow = (held_valid[7] & |queue_valid) | (held_valid[6] & &queue_valid);
  assign pass_start = want_pass & ~overflow;
  assign forced = want_pass & overflow & output_free;
  assign take = forced | (can_leave & ~want_pass);

  // a forced release takes the earliest of the head and the waiting singles
  assign take_queue[0] = forced & queue_valid[0] & queue0_before_head & (~queue_valid[1] | queue0_before_queue1);
  assign take_queue[1] = forced & queue_valid[1] & queue1_before_head & (~queue_valid[0] | ~queue0_before_queue1);
  assign take_head = take & ~|take_queue;

  always_comb begin
    if (take_queue[0]) begin
      source_time = queue_time[0];
      source_channel = queue_channel[0];
      source_payload = {queue_nofit[0], queue_charge[0]};
    end else if (take_queue[1]) begin
      source_time = queue_time[1];
      source_channel = queue_channel[1];
      source_payload = {queue_nofit[1], queue_charge[1]};
    end else begin
      source_time = held_time[0];
      source_channel = held_channel[0];
      source_payload = payload[held_slot[0]];
    end
  end

  // slot allocation
  always_comb begin
    slot_used = 8'd0;
    for (int i = 0; i < 8; i++) begin
      slot_used = slot_used | ({7'd0, held_valid[i]} << held_slot[i]);
    end
  end

  assign slot_free = ~slot_used;
  assign slot_first = lowest_index(slot_free);
  assign slot_second = lowest_index(slot_free & (slot_free - 8'd1));
  assign slot_queue1 = queue_valid[0] ? slot_second : slot_first;

  // The payload and held-entry gates open between passes and in the last cycle of a pass, and the
  // registers keep their own load conditions. The release decision that loads them settles too late
  // in the cycle for a gate enable (-0.34 ns at 7_cts), and none of them loads inside a pass.
  tsp_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (clock_enable & ~pass_running),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (pass_start & queue_valid[0]) begin
      payload[slot_first] <= {queue_nofit[0], queue_charge[0]};
    end
    if (pass_start & queue_valid[1]) begin
      payload[slot_queue1] <= {queue_nofit[1], queue_charge[1]};
    end
  end

  // held entries
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 8'd0;
    end else if (pass_end) begin
      held_valid <= sorted_valid;
    end else if (pass_start) begin
      held_valid[6] <= held_valid[6] | &queue_valid;
      held_valid[7] <= 1'b1;
    end else if (take_head) begin
      held_valid <= {1'b0, held_valid[7:1]};
    end
  end

  tsp_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (clock_enable & (pass_end | ~pass_running)),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // Lane 7 is always empty when a pass starts, and lane 6 too when both singles wait.
  always_ff @(posedge held_clk) begin
    if (pass_end) begin
      held_time <= sorted_time;
      held_channel <= sorted_channel;
      held_slot <= sorted_slot;
    end else if (pass_start) begin
      if (&queue_valid) begin
        held_time[6] <= queue_time[0];
        held_channel[6] <= queue_channel[0];
        held_slot[6] <= slot_first;
      end
      held_time[7] <= queue_valid[1] ? queue_time[1] : queue_time[0];
      held_channel[7] <= queue_valid[1] ? queue_channel[1] : queue_channel[0];
      held_slot[7] <= queue_valid[1] ? slot_queue1 : slot_first;
    end else if (take_head) begin
      held_time[6:0] <= held_time[7:1];
      held_channel[6:0] <= held_channel[7:1];
      held_slot[6:0] <= held_slot[7:1];
    end
  end

  // pass sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= 6'd0;
    end else begin
      pass_stage <= {pass_stage[4:0], pass_start};
    end
  end

  assign pass_running = |pass_stage;
  assign pass_end = pass_stage[5];

  // odd-even merge network
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign rank0[i] = {held_valid[i], held_time[i], held_channel[i], held_slot[i]};
    assign {sorted_valid[i], sorted_time[i], sorted_channel[i], sorted_slot[i]} = layer6[i];
  end

  // layer 1
  tsp_compare_exchange u_layer1_0_1 (.first_in(rank0[0]), .second_in(rank0[1]), .first_out(layer1[0]), .second_out(layer1[1]));
  tsp_compare_exchange u_layer1_2_3 (.first_in(rank0[2]), .second_in(rank0[3]), .first_out(layer1[2]), .second_out(layer1[3]));
  tsp_compare_exchange u_layer1_4_5 (.first_in(rank0[4]), .second_in(rank0[5]), .first_out(layer1[4]), .second_out(layer1[5]));
  tsp_compare_exchange u_layer1_6_7 (.first_in(rank0[6]), .second_in(rank0[7]), .first_out(layer1[6]), .second_out(layer1[7]));

  // layer 2
  tsp_compare_exchange u_layer2_0_2 (.first_in(rank1[0]), .second_in(rank1[2]), .first_out(layer2[0]), .second_out(layer2[2]));
  tsp_compare_exchange u_layer2_1_3 (.first_in(rank1[1]), .second_in(rank1[3]), .first_out(layer2[1]), .second_out(layer2[3]));
  tsp_compare_exchange u_layer2_4_6 (.first_in(rank1[4]), .second_in(rank1[6]), .first_out(layer2[4]), .second_out(layer2[6]));
  tsp_compare_exchange u_layer2_5_7 (.first_in(rank1[5]), .second_in(rank1[7]), .first_out(layer2[5]), .second_out(layer2[7]));

  // layer 3
  tsp_compare_exchange u_layer3_1_2 (.first_in(rank2[1]), .second_in(rank2[2]), .first_out(layer3[1]), .second_out(layer3[2]));
  tsp_compare_exchange u_layer3_5_6 (.first_in(rank2[5]), .second_in(rank2[6]), .first_out(layer3[5]), .second_out(layer3[6]));
  assign layer3[0] = rank2[0];
  assign layer3[3] = rank2[3];
  assign layer3[4] = rank2[4];
  assign layer3[7] = rank2[7];

  // layer 4
  tsp_compare_exchange u_layer4_0_4 (.first_in(rank3[0]), .second_in(rank3[4]), .first_out(layer4[0]), .second_out(layer4[4]));
  tsp_compare_exchange u_layer4_1_5 (.first_in(rank3[1]), .second_in(rank3[5]), .first_out(layer4[1]), .second_out(layer4[5]));
  tsp_compare_exchange u_layer4_2_6 (.first_in(rank3[2]), .second_in(rank3[6]), .first_out(layer4[2]), .second_out(layer4[6]));
  tsp_compare_exchange u_layer4_3_7 (.first_in(rank3[3]), .second_in(rank3[7]), .first_out(layer4[3]), .second_out(layer4[7]));

  // layer 5
  tsp_compare_exchange u_layer5_2_4 (.first_in(rank4[2]), .second_in(rank4[4]), .first_out(layer5[2]), .second_out(layer5[4]));
  tsp_compare_exchange u_layer5_3_5 (.first_in(rank4[3]), .second_in(rank4[5]), .first_out(layer5[3]), .second_out(layer5[5]));
  assign layer5[0] = rank4[0];
  assign layer5[1] = rank4[1];
  assign layer5[6] = rank4[6];
  assign layer5[7] = rank4[7];

  // layer 6
  tsp_compare_exchange u_layer6_1_2 (.first_in(rank5[1]), .second_in(rank5[2]), .first_out(layer6[1]), .second_out(layer6[2]));
  tsp_compare_exchange u_layer6_3_4 (.first_in(rank5[3]), .second_in(rank5[4]), .first_out(layer6[3]), .second_out(layer6[4]));
  tsp_compare_exchange u_layer6_5_6 (.first_in(rank5[5]), .second_in(rank5[6]), .first_out(layer6[5]), .second_out(layer6[6]));
  assign layer6[0] = rank5[0];
  assign layer6[7] = rank5[7];

  // The held entries act as the input register of a pass, and layer 6 writes back
  // into them. Each rank is clocked only in its own cycle of a pass.
  // The bank gates take the free clock with the root gate's enable in theirs, so that their trees are
  // no deeper than the root gate's.
  for (genvar k = 1; k <= 5; k++) begin : g_rank_gate
    tsp_clock_gate u_rank_gate (
      .clk       (clk),
      .enable    (clock_enable & pass_stage[k-1]),
      .scan_en   (scan_en),
      .gated_clk (rank_clk[k])
    );
  end

  always_ff @(posedge rank_clk[1]) begin
    rank1 <= layer1;
  end

  always_ff @(posedge rank_clk[2]) begin
    rank2 <= layer2;
  end

  always_ff @(posedge rank_clk[3]) begin
    rank3 <= layer3;
  end

  always_ff @(posedge rank_clk[4]) begin
    rank4 <= layer4;
  end

  always_ff @(posedge rank_clk[5]) begin
    rank5 <= layer5;
  end

  // watermark
  // Singles inside a pass are left out of the bound, because no release and no
  // quiet-period decision reads the watermark while a pass runs.
  assign idle_bound = {now - IDLE_LAG, 10'd0};

  always_ff @(posedge gated_clk) begin
    fitter_bound_valid <= |oldest_valid;
    fitter_bound <= (oldest_valid[0] & (~oldest_valid[1] | earlier(oldest_time[31:0], oldest_time[63:32])))
                    ? oldest_time[31:0] : oldest_time[63:32];
    queue_bound_valid <= |queue_valid;
    queue_bound <= queue_earliest;
    upstream_bound_valid <= fitter_bound_valid | queue_bound_valid;
    upstream_bound <= (fitter_bound_valid & (~queue_bound_valid | earlier(fitter_bound, queue_bound)))
                      ? fitter_bound : queue_bound;
    watermark <= (upstream_bound_valid & earlier(upstream_bound, idle_bound)) ? upstream_bound : idle_bound;
  end

  // release register
  // The late flag compares the register with the single released before it, one
  // cycle after the load, so that no compare follows the forced-release select.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      release_valid <= take | (release_valid & ~release_ready);
      if (take) begin
        previous_valid <= reference_valid;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      release_time <= source_time;
      release_channel <= source_channel;
      release_charge <= source_payload[17:0];
      release_nofit <= source_payload[18];
      previous_time <= release_time;
    end
  end

  assign release_late = previous_valid & earlier(release_time, previous_time);

  // quiet period
  assign quiet_distance = watermark - release_time;
  assign quiet = ~quiet_distance[31] & ((|quiet_distance[30:12]) | (quiet_distance[11] & |quiet_distance[10:0]));
  assign history_clear = reference_valid & quiet & ~held_valid[0] & ~pass_running & ~release_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
    end else if (take) begin
      reference_valid <= 1'b1;
    end else if (history_clear) begin
      reference_valid <= 1'b0;
    end
  end

  // counters
  // The events are registered to keep the release compares out of the increment path.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_event <= 1'b0;
      late_event <= 1'b0;
      forced_count <= 16'd0;
      late_count <= 16'd0;
    end else begin
      forced_event <= forced;
      late_event <= release_valid & release_ready & release_late;
      forced_count <= forced_clear_pending ? 16'd0 : forced_count + {15'd0, forced_event & ~&forced_count};
      late_count <= late_clear_pending ? 16'd0 : late_count + {15'd0, late_event & ~&late_count};
    end
  end

  // checks
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_age <= 4'd0;
      forced_since_quiet <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_age <= 4'd1;
      end else if (pass_running & ~&pass_age) begin
        pass_age <= pass_age + 4'd1;
      end
      if (forced) begin
        forced_since_quiet <= 1'b1;
      end else if (history_clear) begin
        forced_since_quiet <= 1'b0;
      end
      pass_latency: assert (!(pass_running && pass_age > 4'd7));
      release_order: assert (!(release_valid && release_ready && release_late && !forced_since_quiet));
    end
  end

endmodule
