module tsp_sorter_tb;

  typedef struct packed {
    logic [31:0] timestamp;
    logic [3:0]  channel;
    logic [17:0] charge;
    logic        nofit;
  } single_t;

  localparam int LATENCY_LIMIT = 7;
  localparam int OUTSIDE_STAGES = 2;
  localparam int CYCLE_LSB = 1024;
  localparam int QUIET_LSB = 2048;

  // The idle term is (now - 64 - L) * 1024 - 24 * 1024. The bench does not know the
  // front end latency L and takes it to lie between 0 and 96 cycles.
  localparam int IDLE_OFFSET = 64 + 24;
  localparam int FRONT_END_LATENCY_BOUND = 96;

  // the sorter must act within these many cycles once it can
  localparam int RELEASE_PATIENCE = 40;
  localparam int CLEAR_PATIENCE = 16;
  localparam int COUNTER_SETTLE = 3;

  // A taken single counts in the watermark until its pass ends, six cycles at the least.
  // The bench counts it for four.
  localparam int PASS_COVER = 4;

  real period_ns = 7.5;
  string test_name = "";
  int unsigned random_state = 32'h1234_5678;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [21:0] now = '0;
  logic [1:0]  single_valid = '0;
  logic [1:0]  single_ready;
  logic [63:0] single_time = '0;
  logic [7:0]  single_channel = '0;
  logic [35:0] single_charge = '0;
  logic [1:0]  single_nofit = '0;
  logic [1:0]  oldest_valid = '0;
  logic [63:0] oldest_time = '0;
  logic        release_valid;
  logic        release_ready = 1'b0;
  logic [31:0] release_time;
  logic [3:0]  release_channel;
  logic [17:0] release_charge;
  logic        release_nofit;
  logic        release_late;
  logic        history_clear;
  logic [15:0] forced_count;
  logic        forced_clear = 1'b0;
  logic [15:0] late_count;
  logic        late_clear = 1'b0;

  tsp_sorter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .now             (now),
    .single_valid    (single_valid),
    .single_ready    (single_ready),
    .single_time     (single_time),
    .single_channel  (single_channel),
    .single_charge   (single_charge),
    .single_nofit    (single_nofit),
    .oldest_valid    (oldest_valid),
    .oldest_time     (oldest_time),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_time    (release_time),
    .release_channel (release_channel),
    .release_charge  (release_charge),
    .release_nofit   (release_nofit),
    .release_late    (release_late),
    .history_clear   (history_clear),
    .forced_count    (forced_count),
    .forced_clear    (forced_clear),
    .late_count      (late_count),
    .late_clear      (late_clear)
  );

  // stimulus
  logic [1:0]  offer_valid = '0;
  single_t     offer [2];
  logic [1:0]  floor_valid = '0;
  logic [31:0] floor_time [2];
  int          ready_percent = 100;
  int          ready_low_cycles = 0;
  logic        forced_clear_request = 1'b0;
  logic        late_clear_request = 1'b0;
  logic        in_reset = 1'b1;
  logic        reset_ending = 1'b0;

  // reference state
  single_t     outstanding [logic [35:0]];
  int          taken_at [logic [35:0]];
  single_t     released [$];
  int          cycle_count = 0;
  event        cycle_done;
  logic        late_reference_valid = 1'b0;
  logic [31:0] late_reference;
  logic        quiet_reference_valid = 1'b0;
  logic [31:0] quiet_reference;
  int          clears_since_release = 0;
  int          clears_seen = 0;
  int          forced_least = 0;
  int          forced_most = 0;
  int          late_expected = 0;
  int          cycles_since_take = 0;
  int          quiet_cycles = 0;
  int          stalled_cycles = 0;
  int          settled_cycles = 0;
  logic        measure_latency = 1'b0;
  int          latency_worst = 0;

  // sampled before each rising edge, accounted after it
  logic [1:0]  sample_take = '0;
  logic        sample_release = 1'b0;
  single_t     sample_single;
  logic        sample_late = 1'b0;
  logic        sample_clear = 1'b0;
  logic [31:0] sample_mark = '0;
  int          sample_offered = 0;
  logic        sample_forced_clear = 1'b0;
  logic        sample_late_clear = 1'b0;

  // a release is judged from the first cycle in which it is offered
  logic        presenting = 1'b0;
  logic [35:0] presented_key;
  int          presented_since;
  logic [31:0] presented_mark;
  logic        presented_crowded;

  // generated traffic
  single_t     batch [2][$];
  single_t     stream [2][$];
  logic [31:0] stream_floor [2][$];
  int          stream_due [2][$];
  int          stream_next [2];
  logic [31:0] stream_tail;
  logic        stream_active = 1'b0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s at cycle %0d", test_name, message, cycle_count);
    // The simulator completes the time step after $finish, so the caller must not go on to print a pass.
    $finish;
    wait (1'b0);
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic is_earlier(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  function automatic logic [31:0] earlier(logic [31:0] a, logic [31:0] b);
    return is_earlier(a, b) ? a : b;
  endfunction

  function automatic logic precedes(single_t a, single_t b);
    if (a.timestamp == b.timestamp)
      return a.channel < b.channel;
    return is_earlier(a.timestamp, b.timestamp);
  endfunction

  function automatic logic [35:0] key_of(single_t s);
    return {s.timestamp, s.channel};
  endfunction

  function automatic logic [31:0] cycles_ago(int cycles);
    return (32'(now) - 32'(cycles)) << 10;
  endfunction

  // the bench keeps its times below the idle term, so that the fitter bounds alone set the watermark
  function automatic logic near_idle_term(logic [31:0] timestamp);
    return !is_earlier(timestamp, cycles_ago(IDLE_OFFSET + FRONT_END_LATENCY_BOUND + 100));
  endfunction

  function automatic single_t make_single(int fitter, logic [31:0] timestamp, int channel_in_fitter);
    single_t s;
    s.timestamp = timestamp;
    s.channel = 4'(8 * fitter + channel_in_fitter);
    s.charge = 18'(random_word());
    s.nofit = random_word() % 4 == 0;
    return s;
  endfunction

  function automatic string describe(single_t s);
    return $sformatf("%08h/ch%0d", s.timestamp, s.channel);
  endfunction

  function automatic int saturated(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  // watermark as far as the bench knows it, for a front end latency
  function automatic logic [31:0] mark_for(int front_end_latency);
    logic [31:0] mark;
    mark = cycles_ago(IDLE_OFFSET + front_end_latency);
    for (int f = 0; f < 2; f++)
      if (oldest_valid[f])
        mark = earlier(mark, oldest_time[32*f +: 32]);
    return mark;
  endfunction

  // accounting of one edge
  task automatic take(int fitter);
    single_t s;
    s = offer[fitter];
    if (outstanding.exists(key_of(s)))
      fail($sformatf("stimulus repeats %s", describe(s)));
    outstanding[key_of(s)] = s;
    taken_at[key_of(s)] = cycle_count;
    offer_valid[fitter] = 1'b0;
    cycles_since_take = 0;
    if (stream_active && stream_next[fitter] < stream[fitter].size()
        && key_of(stream[fitter][stream_next[fitter]]) == key_of(s))
      stream_next[fitter]++;
  endtask

  task automatic clear_seen();
    if (clears_since_release != 0)
      fail("history_clear repeated without a release between");
    if (quiet_reference_valid && !($signed(sample_mark - quiet_reference) > QUIET_LSB))
      fail($sformatf("history_clear with the watermark %08h within 2048 LSB of the latest release %08h",
                     sample_mark, quiet_reference));
    clears_since_release++;
    clears_seen++;
    late_reference_valid = 1'b0;
    quiet_reference_valid = 1'b0;
  endtask

  task automatic release_seen();
    single_t s;
    single_t held;
    logic late;
    s = sample_single;
    if (!outstanding.exists(key_of(s)))
      fail($sformatf("released %s, which the sorter does not hold", describe(s)));
    held = outstanding[key_of(s)];
    if (held.charge != s.charge || held.nofit != s.nofit)
      fail($sformatf("released %s with charge %05h nofit %0d instead of %05h %0d",
                     describe(s), s.charge, s.nofit, held.charge, held.nofit));

    // only more singles than lanes may push one out past the watermark
    if (!is_earlier(s.timestamp, presented_mark)) begin
      if (!presented_crowded)
        fail($sformatf("released %s at or above the watermark %08h with room in the window",
                       describe(s), presented_mark));
      forced_least++;
    end
    if (presented_crowded)
      forced_most++;

    // whatever leaves is the earliest single inside the sorter when it is offered
    foreach (outstanding[key])
      if (taken_at[key] < presented_since
          && (is_earlier(outstanding[key].timestamp, s.timestamp)
              || (outstanding[key].timestamp == s.timestamp && outstanding[key].channel < s.channel)))
        fail($sformatf("released %s while %s is held", describe(s), describe(outstanding[key])));

    late = late_reference_valid && is_earlier(s.timestamp, late_reference);
    if (sample_late !== late && !sample_clear)
      fail($sformatf("released %s with late flag %0d, expected %0d", describe(s), sample_late, late));
    if (sample_late)
      late_expected++;

    // The sorter latency runs from the input register to the sorted output register. Seen from the
    // ports, the input queue adds one cycle ahead of it and the release register one cycle after.
    if (measure_latency && presented_since - taken_at[key_of(s)] - OUTSIDE_STAGES > latency_worst)
      latency_worst = presented_since - taken_at[key_of(s)] - OUTSIDE_STAGES;

    outstanding.delete(key_of(s));
    taken_at.delete(key_of(s));
    released.push_back(s);
    late_reference = s.timestamp;
    late_reference_valid = 1'b1;
    if (!quiet_reference_valid || !is_earlier(s.timestamp, quiet_reference))
      quiet_reference = s.timestamp;
    quiet_reference_valid = 1'b1;
    clears_since_release = 0;
    stalled_cycles = 0;
    settled_cycles = 0;
  endtask

  task automatic account();
    for (int f = 0; f < 2; f++)
      if (sample_take[f])
        take(f);
    if (sample_clear)
      clear_seen();
    if (sample_release)
      release_seen();

    // an event in the cycle of a clear is lost
    if (sample_forced_clear) begin
      forced_least = 0;
      forced_most = 0;
      settled_cycles = 0;
    end
    if (sample_late_clear) begin
      late_expected = 0;
      settled_cycles = 0;
    end
  endtask

  task automatic drive();
    if (reset_ending) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      reset_ending = 1'b0;
      now = '0;
    end else if (!in_reset) begin
      now = now + 1;
    end

    for (int f = 0; f < 2; f++) begin
      if (stream_active) begin
        floor_valid[f] = 1'b1;
        floor_time[f] = stream_next[f] < stream[f].size() ? stream_floor[f][stream_next[f]] : stream_tail;
      end
      single_valid[f] = offer_valid[f];
      oldest_valid[f] = offer_valid[f] || floor_valid[f];
      // fields without a valid carry noise
      if (offer_valid[f]) begin
        single_time[32*f +: 32] = offer[f].timestamp;
        single_channel[4*f +: 4] = offer[f].channel;
        single_charge[18*f +: 18] = offer[f].charge;
        single_nofit[f] = offer[f].nofit;
      end else begin
        single_time[32*f +: 32] = random_word();
        single_channel[4*f +: 4] = 4'(random_word());
        single_charge[18*f +: 18] = 18'(random_word());
        single_nofit[f] = random_word() % 2 == 1;
      end
      if (floor_valid[f] && offer_valid[f])
        oldest_time[32*f +: 32] = earlier(floor_time[f], offer[f].timestamp);
      else if (floor_valid[f])
        oldest_time[32*f +: 32] = floor_time[f];
      else if (offer_valid[f])
        oldest_time[32*f +: 32] = offer[f].timestamp;
      else
        oldest_time[32*f +: 32] = random_word();
    end

    if (ready_low_cycles > 0) begin
      release_ready = 1'b0;
      ready_low_cycles--;
    end else begin
      release_ready = random_below(100) < ready_percent;
    end

    forced_clear = forced_clear_request;
    late_clear = late_clear_request;
    forced_clear_request = 1'b0;
    late_clear_request = 1'b0;
  endtask

  task automatic observe();
    logic [31:0] mark_low;
    logic found;
    single_t first;

    if (in_reset) begin
      if (release_valid !== 1'b0 || history_clear !== 1'b0)
        fail("release_valid or history_clear high during reset");
      if (forced_count !== 16'd0 || late_count !== 16'd0)
        fail("counters not cleared by reset");
      sample_take = '0;
      sample_release = 1'b0;
      sample_clear = 1'b0;
      sample_forced_clear = 1'b0;
      sample_late_clear = 1'b0;
      return;
    end

    sample_take = single_valid & single_ready;
    sample_release = release_valid && release_ready;
    sample_single = '{release_time, release_channel, release_charge, release_nofit};
    sample_late = release_late;
    sample_clear = history_clear;
    sample_mark = mark_for(0);
    foreach (outstanding[key])
      if (cycle_count - taken_at[key] <= PASS_COVER)
        sample_mark = earlier(sample_mark, outstanding[key].timestamp);
    sample_offered = int'(single_valid[0]) + int'(single_valid[1]);
    sample_forced_clear = forced_clear;
    sample_late_clear = late_clear;
    mark_low = mark_for(FRONT_END_LATENCY_BOUND);

    if (release_valid && !(presenting && presented_key == key_of(sample_single))) begin
      presented_key = key_of(sample_single);
      presented_since = cycle_count;
      presented_mark = sample_mark;
      presented_crowded = 1'b0;
    end
    presenting = release_valid;
    presented_crowded |= outstanding.num() + sample_offered > 8;

    // a single below the watermark must leave
    found = 1'b0;
    foreach (outstanding[key])
      if (!found || precedes(outstanding[key], first)) begin
        first = outstanding[key];
        found = 1'b1;
      end
    if (found && is_earlier(first.timestamp, mark_low) && release_ready && !sample_release)
      stalled_cycles++;
    else if (!found || !is_earlier(first.timestamp, mark_low))
      stalled_cycles = 0;
    if (stalled_cycles > RELEASE_PATIENCE)
      fail($sformatf("%s stays held below the watermark", describe(first)));

    // a quiet period must clear the history once the sorter is empty
    cycles_since_take++;
    if (quiet_reference_valid && clears_since_release == 0 && outstanding.num() == 0 && cycles_since_take > CLEAR_PATIENCE
        && $signed(mark_low - quiet_reference) > QUIET_LSB && !sample_release && !sample_clear)
      quiet_cycles++;
    else
      quiet_cycles = 0;
    if (quiet_cycles > CLEAR_PATIENCE)
      fail($sformatf("no history_clear with the watermark %08h past the latest release %08h", mark_low, quiet_reference));

    // a counter may count a release when it is offered or when it is taken
    settled_cycles = release_valid ? 0 : settled_cycles + 1;
    if (settled_cycles > COUNTER_SETTLE
        && (forced_count < 16'(saturated(forced_least)) || forced_count > 16'(saturated(forced_most))
            || late_count != 16'(saturated(late_expected))))
      fail($sformatf("counters read forced %0d late %0d, expected forced %0d to %0d and late %0d",
                     forced_count, late_count, forced_least, forced_most, late_expected));
  endtask

  // one step of the reference model per cycle, with inputs driven at the falling edge
  always begin
    @(negedge clk);
    cycle_count++;
    if (!in_reset)
      account();
    drive();
    #(period_ns / 8.0);
    observe();
    -> cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle();
  endtask

  task automatic set_floor(logic [31:0] timestamp);
    floor_valid = 2'b11;
    floor_time[0] = timestamp;
    floor_time[1] = timestamp;
  endtask

  // asserted in mid-cycle and released at a falling edge, as by the reset synchronizer
  task automatic reset_core(int cycles, logic [31:0] first_floor);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    now = '0;
    offer_valid = '0;
    stream_active = 1'b0;
    outstanding.delete();
    taken_at.delete();
    released.delete();
    late_reference_valid = 1'b0;
    quiet_reference_valid = 1'b0;
    clears_since_release = 0;
    forced_least = 0;
    forced_most = 0;
    late_expected = 0;
    stalled_cycles = 0;
    quiet_cycles = 0;
    settled_cycles = 0;
    set_floor(first_floor);
    idle(cycles);
    reset_ending = 1'b1;
    cycle();
  endtask

  task automatic offer_single(int fitter, single_t s);
    offer[fitter] = s;
    offer_valid[fitter] = 1'b1;
    for (int wait_cycles = 0; offer_valid[fitter]; wait_cycles++) begin
      if (wait_cycles > 100)
        fail($sformatf("%s not taken", describe(s)));
      cycle();
    end
  endtask

  task automatic offer_pair(single_t first, single_t second);
    offer[0] = first;
    offer[1] = second;
    offer_valid = 2'b11;
    for (int wait_cycles = 0; offer_valid != 2'b00; wait_cycles++) begin
      if (wait_cycles > 100)
        fail($sformatf("%s or %s not taken", describe(first), describe(second)));
      cycle();
    end
  endtask

  // both fitters offer their own lists at once
  task automatic offer_batch();
    for (int wait_cycles = 0; batch[0].size() + batch[1].size() + offer_valid[0] + offer_valid[1] != 0; wait_cycles++) begin
      if (wait_cycles > 400)
        fail("batch not taken");
      for (int f = 0; f < 2; f++)
        if (!offer_valid[f] && batch[f].size() != 0) begin
          offer[f] = batch[f].pop_front();
          offer_valid[f] = 1'b1;
        end
      cycle();
    end
  endtask

  task automatic await_releases(int count, int limit);
    for (int wait_cycles = 0; released.size() < count; wait_cycles++) begin
      if (wait_cycles > limit)
        fail($sformatf("%0d of %0d singles released", released.size(), count));
      cycle();
    end
  endtask

  task automatic expect_released(int first, single_t expected [$]);
    for (int i = 0; i < expected.size(); i++)
      if (first + i >= released.size() || key_of(released[first + i]) != key_of(expected[i]))
        fail($sformatf("release %0d is %s, expected %s", first + i,
                       first + i < released.size() ? describe(released[first + i]) : "missing",
                       describe(expected[i])));
  endtask

  task automatic expect_counts(int forced, int late);
    idle(COUNTER_SETTLE + 1);
    if (forced_count != 16'(forced) || late_count != 16'(late))
      fail($sformatf("counters read forced %0d late %0d, expected %0d and %0d", forced_count, late_count, forced, late));
  endtask

  task automatic drain(logic [31:0] floor);
    set_floor(floor);
    for (int wait_cycles = 0; outstanding.num() != 0; wait_cycles++) begin
      if (wait_cycles > 400)
        fail($sformatf("%0d singles left after the drain", outstanding.num()));
      cycle();
    end
    idle(2 * CLEAR_PATIENCE + 2);
  endtask

  // latency

  task automatic test_latency();
    logic [31:0] mark;
    single_t s;
    int released_before;
    int idle_cycles;

    mark = cycles_ago(300);
    reset_core(4, mark);
    measure_latency = 1'b1;
    for (int trial = 0; trial < 8; trial++) begin
      idle(6 + trial);
      s = make_single(trial % 2, mark + 32'(random_below(CYCLE_LSB)), random_below(8));
      released_before = released.size();
      offer_single(trial % 2, s);
      mark = s.timestamp + 32'(CYCLE_LSB);
      set_floor(mark);
      await_releases(released_before + 1, 40);
    end
    measure_latency = 1'b0;
    $display("FIGURE sorter_latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT)
      fail($sformatf("sorter latency %0d cycles, over %0d", latency_worst, LATENCY_LIMIT));

    // either fitter's bound alone holds a single of the other
    for (int f = 0; f < 2; f++) begin
      floor_time[f] = mark;
      floor_valid = 2'b01 << f;
      s = make_single(1 - f, mark + 32'(500), 5);
      released_before = released.size();
      offer_single(1 - f, s);
      idle(20);
      if (released.size() != released_before)
        fail($sformatf("the bound of fitter %0d alone did not hold a single", f));
      mark = s.timestamp + 32'(CYCLE_LSB);
      floor_time[f] = mark;
      await_releases(released_before + 1, 40);
    end

    // with no fitter bound left only the idle term holds a single
    idle(20);
    s = make_single(0, cycles_ago(40), 3);
    floor_valid = 2'b01;
    floor_time[0] = s.timestamp;
    idle(4);
    released_before = released.size();
    offer_single(0, s);
    floor_valid = 2'b00;
    for (idle_cycles = 0; released.size() == released_before; idle_cycles++) begin
      if (idle_cycles > 40 + IDLE_OFFSET + FRONT_END_LATENCY_BOUND)
        fail("single held by the idle term never released");
      cycle();
    end
    $display("idle term released a single %0d cycles after its time", int'(now) - int'(s.timestamp >> 10));
    idle(2 * CLEAR_PATIENCE + 2);
    expect_counts(0, 0);
  endtask

  // order

  task automatic build_stream(int count, int start);
    int due [2];
    int latest;
    single_t s;
    logic [31:0] timestamp;
    logic [31:0] low;
    logic used [logic [35:0]];

    latest = start;
    for (int f = 0; f < 2; f++) begin
      stream[f].delete();
      stream_floor[f].delete();
      stream_due[f].delete();
      due[f] = start;
    end
    for (int i = 0; i < count; i++)
      for (int f = 0; f < 2; f++) begin
        case (random_below(10))
          0, 1: due[f] += 1 + random_below(4);
          2: due[f] += 30 + random_below(50);
          default: due[f] += 8 + random_below(17);
        endcase
        latest = due[f] > latest ? due[f] : latest;
        timestamp = 32'((due[f] - 300) * CYCLE_LSB + random_below(16 * CYCLE_LSB) - 8 * CYCLE_LSB);
        if (random_below(8) == 0 && stream[1 - f].size() != 0 && due[f] - stream_due[1 - f][$] inside {[-8:8]})
          timestamp = stream[1 - f][$].timestamp;
        else if (random_below(16) == 0 && stream[f].size() != 0)
          timestamp = stream[f][$].timestamp;
        do
          s = make_single(f, timestamp, random_below(8));
        while (used.exists(key_of(s)));
        used[key_of(s)] = 1'b1;
        stream[f].push_back(s);
        stream_due[f].push_back(due[f]);
      end

    // each fitter bounds the singles it has yet to deliver
    for (int f = 0; f < 2; f++) begin
      low = stream[f][count - 1].timestamp;
      for (int i = count - 1; i >= 0; i--) begin
        low = earlier(low, stream[f][i].timestamp);
        stream_floor[f].push_front(low);
      end
      stream_next[f] = 0;
    end
    stream_tail = 32'((latest - 292) * CYCLE_LSB);
  endtask

  task automatic run_stream(int count);
    int stall_due;
    int blocked_cycles;
    int released_before;
    logic blocked;

    build_stream(count, 20);
    stream_active = 1'b1;
    ready_percent = 80;
    stall_due = 400;
    blocked_cycles = 0;
    while (stream_next[0] < count || stream_next[1] < count) begin
      released_before = released.size();
      blocked = 1'b0;

      // a full window is overfilled only once the sorter has stopped releasing
      for (int f = 0; f < 2; f++)
        if (!offer_valid[f] && stream_next[f] < count && int'(now) >= stream_due[f][stream_next[f]]) begin
          if (outstanding.num() + offer_valid[0] + offer_valid[1] < 8 || blocked_cycles > 20) begin
            offer[f] = stream[f][stream_next[f]];
            offer_valid[f] = 1'b1;
          end else begin
            blocked = 1'b1;
          end
        end

      if (int'(now) > stall_due) begin
        ready_low_cycles = 30;
        stall_due += 400 + random_below(400);
      end
      cycle();
      if (!blocked || released.size() != released_before)
        blocked_cycles = 0;
      else if (release_ready)
        blocked_cycles++;
      if (int'(now) > 40 * count + 2000)
        fail("stream not taken");
    end
    stream_active = 1'b0;
  endtask

  // a window held below the watermark, then let go at once
  task automatic run_batch(logic [31:0] base, int size);
    single_t s;
    logic used [logic [35:0]];
    int released_before;
    int fitter;

    set_floor(base);
    for (int i = 0; i < size; i++) begin
      fitter = random_below(2);
      s = make_single(fitter, base + 32'(random_below(40 * CYCLE_LSB)), 4 + random_below(4));
      if (i == 0)
        s.timestamp = base;
      // ties arrive after their partner, within a fitter with a lower channel
      if (i % 4 == 2 && batch[fitter].size() != 0) begin
        s.timestamp = batch[fitter][$].timestamp;
        s.channel = 4'(8 * fitter + random_below(4));
      end else if (i % 4 == 3 && batch[1 - fitter].size() != 0) begin
        s.timestamp = batch[1 - fitter][$].timestamp;
      end
      if (!used.exists(key_of(s))) begin
        used[key_of(s)] = 1'b1;
        batch[fitter].push_back(s);
      end
    end
    released_before = released.size();
    offer_batch();
    idle(12);
    if (released.size() != released_before)
      fail("a single at or above the watermark left a window with room");
    set_floor(base + 32'(64 * CYCLE_LSB));
    await_releases(released_before + used.num(), 200);
  endtask

  task automatic test_order();
    logic [31:0] base;
    logic [31:0] last;

    reset_core(4, cycles_ago(330));
    run_stream(300);
    ready_percent = 100;
    base = stream_tail;
    drain(base);
    $display("order: stream of %0d singles with %0d forced and %0d late", 2 * 300, forced_count, late_count);
    forced_clear_request = 1'b1;
    late_clear_request = 1'b1;
    expect_counts(0, 0);

    ready_percent = 85;
    for (int round = 0; round < 40; round++) begin
      while (is_earlier(cycles_ago(400), base))
        cycle();
      run_batch(base, 8 - round % 3);
      base += 32'(64 * CYCLE_LSB);
      idle(2 * CLEAR_PATIENCE + 2);
    end
    ready_percent = 100;

    // watermark exactly 2048 LSB past the last release, then one more
    while (is_earlier(cycles_ago(400), base))
      cycle();
    set_floor(base);
    last = base + 32'(3 * CYCLE_LSB + 5);
    batch[0].push_back(make_single(0, base + 32'(700), 2));
    batch[1].push_back(make_single(1, last, 4));
    batch[1].push_back(make_single(1, base + 32'(2 * CYCLE_LSB), 6));
    offer_batch();
    idle(12);
    set_floor(last + 32'(QUIET_LSB));
    await_releases(released.size() + 3, 40);
    clears_seen = 0;
    idle(4 * CLEAR_PATIENCE);
    if (clears_seen != 0)
      fail("history_clear at exactly 2048 LSB past the last release");
    set_floor(last + 32'(QUIET_LSB + 1));
    idle(4 * CLEAR_PATIENCE);
    if (clears_seen != 1)
      fail($sformatf("%0d history_clear pulses after the quiet period, expected 1", clears_seen));

    // a single close to the last release keeps the history while it sorts
    base = last + 32'(QUIET_LSB + 1);
    batch[0].push_back(make_single(0, base, 5));
    offer_batch();
    set_floor(base + 32'(1000));
    await_releases(released.size() + 1, 40);
    batch[1].push_back(make_single(1, base + 32'(1500), 2));
    offer_batch();
    set_floor(base + 32'(40 * CYCLE_LSB));
    await_releases(released.size() + 1, 40);
    idle(4 * CLEAR_PATIENCE);

    test_pass_start(base + 32'(40 * CYCLE_LSB));
    expect_counts(0, 0);
    $display("order: %0d singles released", released.size());
  endtask

  // a further single behind a full queue slot starts the next pass before held entries leave
  task automatic test_pass_start(logic [31:0] base);
    single_t queued;
    int released_before;

    while (near_idle_term(base + 32'(30 * CYCLE_LSB)))
      cycle();
    set_floor(base);
    for (int i = 0; i < 4; i++)
      batch[i % 2].push_back(make_single(i % 2, base + 32'((i + 1) * CYCLE_LSB), i));
    offer_batch();
    idle(12);
    offer_single(1, make_single(1, base + 32'(20 * CYCLE_LSB), 1));
    queued = make_single(1, base + 32'(21 * CYCLE_LSB), 2);
    offer_single(1, queued);
    offer[1] = make_single(1, base + 32'(22 * CYCLE_LSB), 3);
    offer_valid[1] = 1'b1;
    set_floor(base + 32'(10 * CYCLE_LSB));
    released_before = released.size();
    for (int wait_cycles = 0; offer_valid[1]; wait_cycles++) begin
      if (released.size() != released_before)
        fail("held entries left before the pass for a single behind a full slot");
      if (wait_cycles > 40)
        fail("single behind a full slot not taken");
      cycle();
    end
    drain(base + 32'(30 * CYCLE_LSB));
  endtask

  // forced release

  task automatic test_forced();
    logic [31:0] base;
    single_t held [9];
    single_t early;
    single_t tie;
    single_t spare [2];
    single_t expected [$];
    int first;

    base = cycles_ago(300);
    reset_core(4, base);

    // a full window that the watermark holds
    held[1] = make_single(0, base + 32'(10 * CYCLE_LSB), 2);
    held[2] = make_single(1, base + 32'(20 * CYCLE_LSB), 1);
    held[3] = make_single(1, base + 32'(30 * CYCLE_LSB), 6);
    held[4] = make_single(0, base + 32'(30 * CYCLE_LSB), 1);
    held[5] = make_single(0, base + 32'(40 * CYCLE_LSB), 5);
    held[6] = make_single(1, base + 32'(50 * CYCLE_LSB), 0);
    held[7] = make_single(0, base + 32'(60 * CYCLE_LSB), 7);
    held[8] = make_single(1, base + 32'(70 * CYCLE_LSB), 3);
    batch[0] = '{held[5], held[1], held[4], held[7]};
    batch[1] = '{held[3], held[8], held[2], held[6]};
    offer_batch();
    idle(16);
    if (released.size() != 0)
      fail("a single left a window that was not full");
    expect_counts(0, 0);

    // a waiting single earlier than every held entry leaves directly, both while the coincidence unit waits
    early = make_single(0, base + 32'(5 * CYCLE_LSB), 3);
    spare[1] = make_single(1, base + 32'(80 * CYCLE_LSB), 2);
    ready_low_cycles = 12;
    offer_pair(early, spare[1]);
    await_releases(2, 40);
    expected = '{early, held[1]};
    expect_released(0, expected);
    expect_counts(2, 0);

    // a forced release waits for the coincidence unit
    spare[0] = make_single(0, base + 32'(90 * CYCLE_LSB), 4);
    ready_low_cycles = 12;
    offer_single(0, spare[0]);
    await_releases(3, 40);
    expected = '{held[2]};
    expect_released(2, expected);

    // below the single released before it, so late
    early = make_single(1, base + 32'(15 * CYCLE_LSB), 5);
    offer_single(1, early);
    await_releases(4, 40);
    expected = '{early};
    expect_released(3, expected);
    expect_counts(4, 1);

    // above the single released before it, so not late
    early = make_single(0, base + 32'(25 * CYCLE_LSB), 6);
    offer_single(0, early);
    await_releases(5, 40);
    expected = '{early};
    expect_released(4, expected);

    // equal times leave by channel
    offer_pair(make_single(0, base + 32'(95 * CYCLE_LSB), 2), make_single(1, base + 32'(100 * CYCLE_LSB), 4));
    await_releases(7, 40);
    expected = '{held[4], held[3]};
    expect_released(5, expected);
    expect_counts(7, 1);

    // clearing one counter leaves the other
    forced_clear_request = 1'b1;
    expect_counts(0, 1);
    early = make_single(1, base + 32'(45 * CYCLE_LSB), 1);
    offer_single(1, early);
    await_releases(8, 40);
    expected = '{held[5]};
    expect_released(7, expected);
    expect_counts(1, 1);

    // ties between a held entry and a waiting single go by channel too
    tie = make_single(0, base + 32'(45 * CYCLE_LSB), 1);
    offer_single(0, tie);
    await_releases(9, 40);
    expected = '{tie};
    expect_released(8, expected);
    offer_single(1, make_single(1, base + 32'(50 * CYCLE_LSB), 4));
    await_releases(10, 40);
    expected = '{early};
    expect_released(9, expected);
    tie = make_single(0, base + 32'(50 * CYCLE_LSB), 3);
    offer_single(0, tie);
    await_releases(11, 40);
    expected = '{tie};
    expect_released(10, expected);
    offer_single(1, make_single(1, base + 32'(50 * CYCLE_LSB), 7));
    await_releases(12, 40);
    expected = '{held[6]};
    expect_released(11, expected);
    tie = make_single(1, base + 32'(50 * CYCLE_LSB), 1);
    offer_single(1, tie);
    await_releases(13, 40);
    expected = '{tie};
    expect_released(12, expected);
    expect_counts(6, 1);

    // the rest leaves in order once the watermark passes
    first = released.size();
    drain(base + 32'(128 * CYCLE_LSB));
    for (int i = first + 1; i < released.size(); i++)
      if (!precedes(released[i - 1], released[i]))
        fail("drain after forced releases out of order");
    expect_counts(6, 1);

    // clears reach the counters of an idle sorter too
    idle(4 * CLEAR_PATIENCE);
    late_clear_request = 1'b1;
    expect_counts(6, 0);
    idle(4 * CLEAR_PATIENCE);
    forced_clear_request = 1'b1;
    expect_counts(0, 0);

    test_frames(base + 32'(128 * CYCLE_LSB));
    test_reset_in_traffic();
  endtask

  // at full rate fitter 0 runs a full window behind fitter 1, so each of its singles finds eight later ones held
  task automatic test_frames(logic [31:0] base);
    single_t lead [$];
    single_t lag [$];
    int forced_before;
    int released_before;
    logic [31:0] slot;

    while (is_earlier(cycles_ago(300), base + 32'(26 * 16 * CYCLE_LSB)))
      cycle();
    forced_before = forced_count;
    for (int k = 0; k < 26; k++) begin
      slot = base + 32'(16 * k * CYCLE_LSB);
      lag.push_back(make_single(0, slot + 32'(102), k % 8));
      lead.push_back(make_single(1, slot + 32'(410), k % 8));
    end
    floor_valid = 2'b11;
    floor_time[0] = lag[0].timestamp;
    for (int k = 0; k < 8; k++) begin
      floor_time[1] = lead[k].timestamp;
      offer_single(1, lead[k]);
    end
    floor_time[1] = lead[8].timestamp;
    idle(10);
    released_before = released.size();
    for (int k = 0; k < 16; k++) begin
      offer_single(0, lag[k]);
      await_releases(released_before + 2 * k + 1, 40);
      floor_time[0] = lag[k + 1].timestamp;
      await_releases(released_before + 2 * k + 2, 40);
      floor_time[1] = lead[k + 9].timestamp;
      offer_single(1, lead[k + 8]);
    end
    for (int k = 0; k < 16; k++)
      if (key_of(released[released_before + 2 * k]) != key_of(lag[k])
          || key_of(released[released_before + 2 * k + 1]) != key_of(lead[k]))
        fail($sformatf("frame slot %0d released out of order", k));
    expect_counts(forced_before + 16, 0);
    drain(base + 32'(26 * 16 * CYCLE_LSB));
    expect_counts(forced_before + 16, 0);
  endtask

  // a reset in mid-traffic empties the window and forgets the last release
  task automatic test_reset_in_traffic();
    logic [31:0] base;
    logic [31:0] latest;

    base = cycles_ago(200);
    set_floor(base);
    for (int i = 0; i < 3; i++) begin
      batch[0].push_back(make_single(0, base + 32'((10 * i + 3) * CYCLE_LSB), i));
      batch[1].push_back(make_single(1, base + 32'((10 * i + 7) * CYCLE_LSB), i));
    end
    offer_batch();
    set_floor(base + 32'(5 * CYCLE_LSB));
    await_releases(released.size() + 1, 40);
    latest = base + 32'(50 * CYCLE_LSB);
    offer[0] = make_single(0, latest, 5);
    offer_valid[0] = 1'b1;
    idle(2);
    reset_core(3, 32'(-100 * CYCLE_LSB));

    // the first release after the reset has no reference, however early it is
    offer_single(0, make_single(0, 32'(-99 * CYCLE_LSB), 4));
    set_floor(32'(-50 * CYCLE_LSB));
    await_releases(1, 40);

    // anything kept over the reset would now lie below the watermark
    floor_valid = 2'b00;
    while (!is_earlier(latest, cycles_ago(IDLE_OFFSET + FRONT_END_LATENCY_BOUND)))
      cycle();
    idle(20);
    run_batch(cycles_ago(80) & ~32'(CYCLE_LSB - 1), 6);
    expect_counts(0, 0);
  endtask

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("seed=%d", seed))
      random_state ^= seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // an asynchronous reset acts on its falling edge, which must come before the first clock edge
    #1;
    rst_n = 1'b0;

    case (test_name)
      "latency": test_latency();
      "order": test_order();
      "forced": test_forced();
      default: fail("unknown test");
    endcase

    if (outstanding.num() != 0)
      fail($sformatf("%0d singles never released", outstanding.num()));
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    fail("watchdog");
  end

endmodule
