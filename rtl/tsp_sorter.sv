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

  // The flow maps a subtract as a ripple of carries, so the order of two times is formed from a
  // compare tree: the sign of a - b is the top bits' difference and the borrow of the bits below.
  function automatic logic less_than(input logic [35:0] a, input logic [35:0] b);
    logic [35:0] lower;
    logic [35:0] equal;
    lower = ~a & b;
    equal = a ~^ b;
    for (int span = 1; span < 36; span = 2 * span) begin
      for (int i = 0; i + span < 36; i = i + 2 * span) begin
        lower[i] = lower[i + span] | (equal[i + span] & lower[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return lower[0];
  endfunction

  function automatic logic earlier(input logic [31:0] a, input logic [31:0] b);
    return a[31] ^ b[31] ^ less_than({5'd0, a[30:0]}, {5'd0, b[30:0]});
  endfunction

  function automatic logic key_earlier(input logic [35:0] a, input logic [35:0] b);
    return a[35] ^ b[35] ^ less_than({1'b0, a[34:0]}, {1'b0, b[34:0]});
  endfunction

  // sum with Kogge-Stone carries
  function automatic logic [21:0] cycle_sum(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 22; span = 2 * span) begin
      for (int i = 21; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return a ^ b ^ {generate_bits[20:0], 1'b0};
  endfunction

  // a == b + 1, checked bit by bit against the carry that a zero sum a + ~b needs from below
  function automatic logic follows(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] agree;
    agree[0] = a[0] ^ b[0];
    for (int i = 1; i < 21; i++) begin
      agree[i] = (a[i] ~^ b[i]) == (a[i-1] | ~b[i-1]);
    end
    return &agree;
  endfunction

  // The second lane moves up when it is valid and earlier, or when the first is empty.
  function automatic logic exchange(input logic [39:0] first, input logic [39:0] second);
    return second[39] & (~first[39] | key_earlier(second[38:3], first[38:3]));
  endfunction

  // swap of a next-layer element from the four orders of the lanes that can reach it
  function automatic logic exchange_after(input logic [39:0] first, input logic [39:0] first_partner,
                                          input logic first_moved, input logic [39:0] second,
                                          input logic [39:0] second_partner, input logic second_moved);
    logic [3:0] order;
    order[0] = exchange(first, second);
    order[1] = exchange(first, second_partner);
    order[2] = exchange(first_partner, second);
    order[3] = exchange(first_partner, second_partner);
    return order[{first_moved, second_moved}];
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
  logic [1:0][39:0] queue_lane;
  logic [3:0]       rank0_swap;
  logic [3:0]       rank1_swap;
  logic [1:0]       rank2_swap;
  logic [3:0]       rank3_swap;
  logic [1:0]       rank4_swap;
  logic [2:0]       rank5_swap;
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
  logic        quiet_near;
  logic        quiet;

  logic [7:0]  slot_used;
  logic [7:0]  slot_free;
  logic [2:0]  slot_first;
  logic [2:0]  slot_second;
  logic [2:0]  slot_queue1;

  logic [1:0]       queue_load;
  logic [1:0][35:0] arriving_key;
  logic [1:0][35:0] waiting_key;
  logic [35:0]      sorted_key;
  logic [35:0]      second_key;
  logic [35:0]      head_key;
  logic [1:0]       arriving_before_head;
  logic [1:0]       waiting_before_head;
  logic             queue0_before_queue1;
  logic             queue0_before_head;
  logic             queue1_before_head;
  logic        queue0_first;
  logic [31:0] queue_earliest;
  logic        head_due;
  logic        watermark_upstream;
  logic [1:0]  due_sorted;
  logic [1:0]  due_second;
  logic [1:0]  due_head;
  logic [1:0]  due_next;
  logic        output_free;
  logic        can_leave;
  logic        stalled;
  logic        want_pass;
  logic        overflow;
  logic        pass_start;
  logic        forced_pick;
  logic        pick;
  logic [1:0]  pick_queue;
  logic        pick_head;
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
        if (queue_load[f]) begin
          queue_valid[f] <= 1'b1;
        end else if (pass_start | take_queue[f]) begin
          queue_valid[f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int f = 0; f < 2; f++) begin
      if (queue_load[f]) begin
        queue_time[f] <= single_time[32*f +: 32];
        queue_channel[f] <= single_channel[4*f +: 4];
        queue_charge[f] <= single_charge[18*f +: 18];
        queue_nofit[f] <= single_nofit[f];
      end
    end
  end

  // release decision
  // The orders of the waiting singles against the head and against each other are registered too.
  // Each next order is chosen from the compares of the keys that its operands can take next: a
  // single loaded into its slot or the one waiting, against sorted lane 0, lane 1 or lane 0.
  assign queue_load = single_valid & single_ready;
  assign sorted_key = {sorted_time[0], sorted_channel[0]};
  assign second_key = {held_time[1], held_channel[1]};
  assign head_key = {held_time[0], held_channel[0]};

  for (genvar f = 0; f < 2; f++) begin : g_queue_order
    assign arriving_key[f] = {single_time[32*f +: 32], single_channel[4*f +: 4]};
    assign waiting_key[f] = {queue_time[f], queue_channel[f]};
    assign arriving_before_head[f] = pass_end ? key_earlier(arriving_key[f], sorted_key)
                                     : take_head ? key_earlier(arriving_key[f], second_key)
                                     : key_earlier(arriving_key[f], head_key);
    assign waiting_before_head[f] = pass_end ? key_earlier(waiting_key[f], sorted_key)
                                    : take_head ? key_earlier(waiting_key[f], second_key)
                                    : key_earlier(waiting_key[f], head_key);
  end

  always_ff @(posedge gated_clk) begin
    queue0_before_head <= queue_load[0] ? arriving_before_head[0] : waiting_before_head[0];
    queue1_before_head <= queue_load[1] ? arriving_before_head[1] : waiting_before_head[1];
    case (queue_load)
      2'b00: queue0_before_queue1 <= key_earlier(waiting_key[0], waiting_key[1]);
      2'b01: queue0_before_queue1 <= key_earlier(arriving_key[0], waiting_key[1]);
      2'b10: queue0_before_queue1 <= key_earlier(waiting_key[0], arriving_key[1]);
      default: queue0_before_queue1 <= key_earlier(arriving_key[0], arriving_key[1]);
    endcase
  end

  assign queue0_first = queue_valid[0] & (~queue_valid[1] | queue0_before_queue1);
  assign queue_earliest = queue0_first ? queue_time[0] : queue_time[1];

  // release_ready arrives late, from the coincidence unit's pending records, so every decision is
  // formed for a free release register and output_free is applied last.
  assign can_leave = head_due & ~pass_running;
  assign stalled = |(queue_valid & single_valid);
  assign want_pass = |queue_valid & ~pass_running & (~can_leave | stalled);
  assign overflow = (held_valid[7] & |queue_valid) | (held_valid[6] & &queue_valid);
  assign forced_pick = want_pass & overflow;
  assign pick = forced_pick | (can_leave & ~want_pass);

  // a forced release takes the earliest of the head and the waiting singles
  assign pick_queue[0] = forced_pick & queue_valid[0] & queue0_before_head & (~queue_valid[1] | queue0_before_queue1);
  assign pick_queue[1] = forced_pick & queue_valid[1] & queue1_before_head & (~queue_valid[0] | ~queue0_before_queue1);
  assign pick_head = pick & ~|pick_queue;

  assign output_free = ~release_valid | release_ready;
  assign pass_start = ~overflow & (output_free ? want_pass : |queue_valid & ~pass_running);
  assign forced = output_free & forced_pick;
  assign take = output_free & pick;
  assign take_queue = {2{output_free}} & pick_queue;
  assign take_head = output_free & pick_head;

  always_comb begin
    if (pick_queue[0]) begin
      source_time = queue_time[0];
      source_channel = queue_channel[0];
      source_payload = {queue_nofit[0], queue_charge[0]};
    end else if (pick_queue[1]) begin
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

  for (genvar f = 0; f < 2; f++) begin : g_queue_lane
    assign queue_lane[f] = {1'b1, queue_time[f], queue_channel[f], 3'd0};
  end

  // Each layer's swaps are loaded with the rank ahead of it, so a layer is a lane select alone and
  // its compares run beside the select of the layer before. Layer 1 takes its swaps in the cycle
  // that starts the pass, from the lanes as the pass loads them (lanes 0 to 5 keep their entries).
  always_ff @(posedge held_clk) begin
    rank0_swap[0] <= exchange(rank0[0], rank0[1]);
    rank0_swap[1] <= exchange(rank0[2], rank0[3]);
    rank0_swap[2] <= exchange(rank0[4], rank0[5]);
    rank0_swap[3] <= exchange_after(rank0[6], queue_lane[0], &queue_valid, queue_lane[0], queue_lane[1], queue_valid[1]);
  end

  // layer 1
  tsp_compare_exchange u_layer1_0_1 (.first_in(rank0[0]), .second_in(rank0[1]), .swap(rank0_swap[0]), .first_out(layer1[0]), .second_out(layer1[1]));
  tsp_compare_exchange u_layer1_2_3 (.first_in(rank0[2]), .second_in(rank0[3]), .swap(rank0_swap[1]), .first_out(layer1[2]), .second_out(layer1[3]));
  tsp_compare_exchange u_layer1_4_5 (.first_in(rank0[4]), .second_in(rank0[5]), .swap(rank0_swap[2]), .first_out(layer1[4]), .second_out(layer1[5]));
  tsp_compare_exchange u_layer1_6_7 (.first_in(rank0[6]), .second_in(rank0[7]), .swap(rank0_swap[3]), .first_out(layer1[6]), .second_out(layer1[7]));

  // layer 2
  tsp_compare_exchange u_layer2_0_2 (.first_in(rank1[0]), .second_in(rank1[2]), .swap(rank1_swap[0]), .first_out(layer2[0]), .second_out(layer2[2]));
  tsp_compare_exchange u_layer2_1_3 (.first_in(rank1[1]), .second_in(rank1[3]), .swap(rank1_swap[1]), .first_out(layer2[1]), .second_out(layer2[3]));
  tsp_compare_exchange u_layer2_4_6 (.first_in(rank1[4]), .second_in(rank1[6]), .swap(rank1_swap[2]), .first_out(layer2[4]), .second_out(layer2[6]));
  tsp_compare_exchange u_layer2_5_7 (.first_in(rank1[5]), .second_in(rank1[7]), .swap(rank1_swap[3]), .first_out(layer2[5]), .second_out(layer2[7]));

  // layer 3
  tsp_compare_exchange u_layer3_1_2 (.first_in(rank2[1]), .second_in(rank2[2]), .swap(rank2_swap[0]), .first_out(layer3[1]), .second_out(layer3[2]));
  tsp_compare_exchange u_layer3_5_6 (.first_in(rank2[5]), .second_in(rank2[6]), .swap(rank2_swap[1]), .first_out(layer3[5]), .second_out(layer3[6]));
  assign layer3[0] = rank2[0];
  assign layer3[3] = rank2[3];
  assign layer3[4] = rank2[4];
  assign layer3[7] = rank2[7];

  // layer 4
  tsp_compare_exchange u_layer4_0_4 (.first_in(rank3[0]), .second_in(rank3[4]), .swap(rank3_swap[0]), .first_out(layer4[0]), .second_out(layer4[4]));
  tsp_compare_exchange u_layer4_1_5 (.first_in(rank3[1]), .second_in(rank3[5]), .swap(rank3_swap[1]), .first_out(layer4[1]), .second_out(layer4[5]));
  tsp_compare_exchange u_layer4_2_6 (.first_in(rank3[2]), .second_in(rank3[6]), .swap(rank3_swap[2]), .first_out(layer4[2]), .second_out(layer4[6]));
  tsp_compare_exchange u_layer4_3_7 (.first_in(rank3[3]), .second_in(rank3[7]), .swap(rank3_swap[3]), .first_out(layer4[3]), .second_out(layer4[7]));

  // layer 5
  tsp_compare_exchange u_layer5_2_4 (.first_in(rank4[2]), .second_in(rank4[4]), .swap(rank4_swap[0]), .first_out(layer5[2]), .second_out(layer5[4]));
  tsp_compare_exchange u_layer5_3_5 (.first_in(rank4[3]), .second_in(rank4[5]), .swap(rank4_swap[1]), .first_out(layer5[3]), .second_out(layer5[5]));
  assign layer5[0] = rank4[0];
  assign layer5[1] = rank4[1];
  assign layer5[6] = rank4[6];
  assign layer5[7] = rank4[7];

  // layer 6
  tsp_compare_exchange u_layer6_1_2 (.first_in(rank5[1]), .second_in(rank5[2]), .swap(rank5_swap[0]), .first_out(layer6[1]), .second_out(layer6[2]));
  tsp_compare_exchange u_layer6_3_4 (.first_in(rank5[3]), .second_in(rank5[4]), .swap(rank5_swap[1]), .first_out(layer6[3]), .second_out(layer6[4]));
  tsp_compare_exchange u_layer6_5_6 (.first_in(rank5[5]), .second_in(rank5[6]), .swap(rank5_swap[2]), .first_out(layer6[5]), .second_out(layer6[6]));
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
    rank1_swap[0] <= exchange_after(rank0[0], rank0[1], rank0_swap[0], rank0[2], rank0[3], rank0_swap[1]);
    rank1_swap[1] <= exchange_after(rank0[1], rank0[0], rank0_swap[0], rank0[3], rank0[2], rank0_swap[1]);
    rank1_swap[2] <= exchange_after(rank0[4], rank0[5], rank0_swap[2], rank0[6], rank0[7], rank0_swap[3]);
    rank1_swap[3] <= exchange_after(rank0[5], rank0[4], rank0_swap[2], rank0[7], rank0[6], rank0_swap[3]);
  end

  always_ff @(posedge rank_clk[2]) begin
    rank2 <= layer2;
    rank2_swap[0] <= exchange_after(rank1[1], rank1[3], rank1_swap[1], rank1[2], rank1[0], rank1_swap[0]);
    rank2_swap[1] <= exchange_after(rank1[5], rank1[7], rank1_swap[3], rank1[6], rank1[4], rank1_swap[2]);
  end

  always_ff @(posedge rank_clk[3]) begin
    rank3 <= layer3;
    rank3_swap[0] <= exchange(rank2[0], rank2[4]);
    rank3_swap[1] <= exchange_after(rank2[1], rank2[2], rank2_swap[0], rank2[5], rank2[6], rank2_swap[1]);
    rank3_swap[2] <= exchange_after(rank2[2], rank2[1], rank2_swap[0], rank2[6], rank2[5], rank2_swap[1]);
    rank3_swap[3] <= exchange(rank2[3], rank2[7]);
  end

  always_ff @(posedge rank_clk[4]) begin
    rank4 <= layer4;
    rank4_swap[0] <= exchange_after(rank3[2], rank3[6], rank3_swap[2], rank3[4], rank3[0], rank3_swap[0]);
    rank4_swap[1] <= exchange_after(rank3[3], rank3[7], rank3_swap[3], rank3[5], rank3[1], rank3_swap[1]);
  end

  always_ff @(posedge rank_clk[5]) begin
    rank5 <= layer5;
    rank5_swap[0] <= rank4_swap[0] ? exchange(rank4[1], rank4[4]) : exchange(rank4[1], rank4[2]);
    rank5_swap[1] <= exchange_after(rank4[3], rank4[5], rank4_swap[1], rank4[4], rank4[2], rank4_swap[0]);
    rank5_swap[2] <= rank4_swap[1] ? exchange(rank4[3], rank4[6]) : exchange(rank4[5], rank4[6]);
  end

  // watermark
  // Singles inside a pass are left out of the bound, because no release and no
  // quiet-period decision reads the watermark while a pass runs.
  // The idle bound is registered from the time base with one cycle less of lag, which gives the
  // same bound a cycle later and keeps the path from the time base out of the watermark compare.
  always_ff @(posedge gated_clk) begin
    idle_bound <= {cycle_sum(now, 22'd1 - IDLE_LAG), 10'd0};
    fitter_bound_valid <= |oldest_valid;
    fitter_bound <= (oldest_valid[0] & (~oldest_valid[1] | earlier(oldest_time[31:0], oldest_time[63:32])))
                    ? oldest_time[31:0] : oldest_time[63:32];
    queue_bound_valid <= |queue_valid;
    queue_bound <= queue_earliest;
    upstream_bound_valid <= fitter_bound_valid | queue_bound_valid;
    upstream_bound <= (fitter_bound_valid & (~queue_bound_valid | earlier(fitter_bound, queue_bound)))
                      ? fitter_bound : queue_bound;
    watermark <= watermark_upstream ? upstream_bound : idle_bound;
  end

  assign watermark_upstream = upstream_bound_valid & earlier(upstream_bound, idle_bound);

  // The head's test against the watermark is registered, so that the release decision starts from a
  // flop. The next head is sorted lane 0, lane 1 or lane 0, and each is tested against both bounds
  // that can become the watermark (upstream in bit 1, idle in bit 0).
  assign due_sorted = {2{sorted_valid[0]}} & {earlier(sorted_time[0], upstream_bound), earlier(sorted_time[0], idle_bound)};
  assign due_second = {2{held_valid[1]}} & {earlier(held_time[1], upstream_bound), earlier(held_time[1], idle_bound)};
  assign due_head = {2{held_valid[0]}} & {earlier(held_time[0], upstream_bound), earlier(held_time[0], idle_bound)};
  assign due_next = pass_end ? due_sorted : take_head ? due_second : due_head;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_due <= 1'b0;
    end else begin
      head_due <= watermark_upstream ? due_next[1] : due_next[0];
    end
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
  // The watermark lies 0 to 2,048 LSB above the release when its 2,048 LSB units are equal or one
  // apart, with the remainders in order. The test is registered to keep it out of the clear path.
  // After a new release it is a cycle stale only while release_valid still holds history_clear low.
  assign quiet_near = ((watermark[31:11] == release_time[31:11])
                       & ~less_than({25'd0, watermark[10:0]}, {25'd0, release_time[10:0]}))
                      | (follows(watermark[31:11], release_time[31:11])
                         & ~less_than({25'd0, release_time[10:0]}, {25'd0, watermark[10:0]}));

  always_ff @(posedge gated_clk) begin
    quiet <= ~earlier(watermark, release_time) & ~quiet_near;
  end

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
      if (forced_clear_pending) begin
        forced_count <= 16'd0;
      end else if (forced_event & ~&forced_count) begin
        forced_count <= forced_count + 16'd1;
      end
      if (late_clear_pending) begin
        late_count <= 16'd0;
      end else if (late_event & ~&late_count) begin
        late_count <= late_count + 16'd1;
      end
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
