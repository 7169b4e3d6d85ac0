`timescale 1ns / 1ps

package walk_watch;

  // A zero-delay flop changes in the time step of its clock edge, so a later change of a walk SRAM
  // input or of its gate enable comes from an asynchronous path.
  localparam real WINDOW_NS = 0.1;

  bit armed = 1'b0;
  real period_ns = 6.666;
  int macros = 0;
  int gates = 0;
  int write_starts = 0;
  int writes = 0;
  int stray_changes = 0;

  function automatic void note_change(input string pin, input real moment);
    real phase;
    phase = moment - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    if (!armed || phase <= WINDOW_NS || phase >= period_ns - 0.001)
      return;
    stray_changes++;
    if (stray_changes <= 8)
      $display("%s changed %.3f ns after a rising clk edge, at %.3f ns", pin, phase, moment);
  endfunction

  function automatic bit in_walk_table(input string path);
    for (int i = 0; i + 12 <= path.len(); i++)
      if (path.substr(i, i + 11) == "u_walk_table")
        return 1'b1;
    return 1'b0;
  endfunction

endpackage

// The monitors are bound to the macro and gate cells by module name, because the mutant runs simulate
// a flattened design in which the RTL hierarchy has no scopes left.
module walk_macro_watch (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic [7:0]  A_ADDR,
  input logic [31:0] A_DIN
);

  string path;
  logic write_enabled;

  initial begin
    path = $sformatf("%m");
    walk_watch::macros++;
  end

  assign write_enabled = A_MEN && A_WEN;

  always @(A_MEN)
    walk_watch::note_change({path, " A_MEN"}, $realtime);

  always @(A_WEN)
    walk_watch::note_change({path, " A_WEN"}, $realtime);

  always @(A_ADDR)
    walk_watch::note_change({path, " A_ADDR"}, $realtime);

  always @(A_DIN)
    walk_watch::note_change({path, " A_DIN"}, $realtime);

  always @(posedge write_enabled)
    walk_watch::write_starts++;

  always @(posedge A_CLK)
    if (A_MEN && A_WEN)
      walk_watch::writes++;

endmodule

module walk_gate_watch (
  input logic GATE
);

  string path;
  bit watched = 1'b0;

  initial begin
    path = $sformatf("%m");
    watched = walk_watch::in_walk_table(path);
    if (watched)
      walk_watch::gates++;
  end

  always @(GATE)
    if (watched)
      walk_watch::note_change({path, " GATE"}, $realtime);

endmodule

module sinu_tsp_extra_tb;

  localparam int CHANNELS = 16;
  localparam int PULSE_DEPTH = 8192;
  localparam int RECORD_DEPTH = 8192;
  localparam int APB_TIMEOUT_CYCLES = 200;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_PHASE_NS = 3.1;
  localparam real RESET_MINIMUM_NS = 160.0;
  localparam real EDGE_CLEARANCE_NS = 0.4;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CHANNEL_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDRESS_GATE = 12'h00C;
  localparam logic [11:0] ADDRESS_WALK_SHIFT = 12'h010;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h014;
  localparam logic [11:0] ADDRESS_PRESCALE = 12'h018;
  localparam logic [11:0] ADDRESS_TIME = 12'h01C;
  localparam logic [11:0] ADDRESS_LOST_SINGLES = 12'h020;
  localparam logic [11:0] ADDRESS_FORCED_RELEASES = 12'h024;
  localparam logic [11:0] ADDRESS_LATE_SINGLES = 12'h028;
  localparam logic [11:0] ADDRESS_MULTIPLICITY = 12'h02C;
  localparam logic [11:0] ADDRESS_DROPPED_RECORDS = 12'h030;
  localparam logic [11:0] ADDRESS_SKEW = 12'h040;
  localparam logic [11:0] ADDRESS_WALK0 = 12'h400;
  localparam logic [11:0] ADDRESS_WALK1 = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5453_5031;

  // Every pulse is one sample above HIGH with a gate of one sample, so it has no edge sample, the
  // fit gives no-fit with t0 = 0, and with a walk shift of 15 and a flat bin 0 the time is
  // Tc * 1024 - skew - offset.
  localparam logic [11:0] BASELINE = 12'd100;
  localparam logic [11:0] HEIGHT = 12'd1000;
  localparam int WALK_SHIFT = 15;

  // dark step
  localparam logic [11:0] DARK_LEVEL = 12'd200;
  localparam int STEPPED_CHANNEL = 5;
  localparam int STEP_HEIGHT = 62;
  localparam int STEP_NOISE = 30;
  localparam int STEP_CYCLES = 30000;
  localparam int STEP_SETTLE_CYCLES = 4000;
  localparam int STEP_SINGLES_MAX = 100;

  // channel steps
  // Every fourth step sample of the stepped channel dips to 36 above the old baseline, within LOW, and
  // the other samples lie 52 to 72 above it. The run holds through each dip, so the reload comes at the
  // latest one step sample after s + G + 127, at s + 159 for a gate of 16. Every single from the step
  // starts before the reload, and t0 moves its time by up to 8 cycles.
  localparam int PHASE_CYCLES = 2048;
  localparam int CHANNEL_STEP_DELAY = 512;
  localparam int CHANNEL_STEP_CYCLES = 1024;
  localparam int CHANNEL_STEP_NOISE = 10;
  localparam int DIP_HEIGHT = 36;
  localparam int CHANNEL_STEP_SETTLE = 167;
  localparam int CHANNEL_STEP_SINGLES_MAX = 8;

  // thresholds of the tail and held-level runs
  localparam int LOW = 40;
  localparam int HIGH = 400;

  // full rate tails
  // Each pulse rises by 150 per sample to 1,000 and decays with a time constant of 30 samples. It is
  // 150 at the last sample of its gate of 64, above LOW until 39 samples after the gate and 18 when the
  // channel's next pulse restarts the table, which is legal traffic. The fit moves t0 at most 8 cycles.
  localparam int TAIL_FRAMES = 40;
  localparam int TAIL_RISE = 150;
  localparam int TAIL_PEAK = 1000;
  localparam real TAIL_TIME_CONSTANT = 30.0;
  localparam int TAIL_GATE = 64;
  localparam int SHAPE_LENGTH = 240;
  localparam int TIME_TOLERANCE = 8192;

  // mixed heights
  // Both heights cross the baseline 0.15 sample before a sample, rise linearly for 5 samples and decay
  // with a time constant of 30 samples. The first sample is 30 for a height of 1,000, within LOW, and
  // 60 for 2,000, so the gate starts one sample later on the smaller pulse. The larger one is back
  // within LOW 122 samples after it starts and is 34 when the next pulse comes.
  localparam int MIXED_HIGH = 900;
  localparam int MIXED_FRAMES = 40;
  localparam int MIXED_SMALL = 1000;
  localparam int MIXED_LARGE = 2000;
  localparam int MIXED_CYCLE = 4;
  localparam real MIXED_LEAD = 0.15;
  localparam real MIXED_RISE = 5.0;
  localparam real MIXED_TIME_CONSTANT = 30.0;

  // held levels
  localparam int HELD_CASES = 6;
  localparam int HELD_DELAY = 256;
  localparam int HELD_CYCLES = 5120;
  localparam int HELD_RECOVERY = 512;
  localparam int HELD_PHASE_CYCLES = HELD_DELAY + HELD_CYCLES + HELD_RECOVERY;
  localparam int HELD_SETTLE_CYCLES = 4000;
  localparam int HELD_DIP_INTERVAL = 100;

  // flat pulses, HEIGHT at the first sample and FLAT_HEIGHT after it
  localparam int FLAT_HEIGHT = 60;
  localparam int LONG_GATE = 64;

  // long tails
  localparam int LONG_TAIL_FRAMES = 12;
  localparam int LONG_TAIL_MAX = 111;

  // close pulses
  localparam int CLOSE_ROUNDS = 4;
  localparam int CLOSE_ROUND_CYCLES = 384;
  localparam int CLOSE_SPACING = 110;
  localparam int CLOSE_SHORT_TAIL = 8;
  localparam int CLOSE_LONG_TAIL = 70;

  // reload spacing
  localparam int SPACING_STAGGER = 24;
  localparam int SPACING_LEVEL = 120;
  localparam int SPACING_DELAY = 100;
  localparam int SPACING_CHECK = 800;

  // channel levels
  localparam int LEVEL_DEPTH = 256;

  // walk words
  localparam int WALK_WORDS = 512;
  localparam real RESET_DELAY_NS = 0.3;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [191:0] adc_data = {CHANNELS{BASELINE}};
  logic [63:0] link_data;
  logic link_valid;
  logic link_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sinu_tsp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .adc_data    (adc_data),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist walk_macro_watch u_walk_macro_watch (.*);
  bind sg13g2_slgcp_1 walk_gate_watch u_walk_gate_watch (.GATE(GATE));

  // bench state
  string test_name = "";
  real period_ns = 6.666;
  int error_count = 0;
  longint cycle_count = 0;
  longint watchdog_cycles = 200000;
  logic monitor_armed = 1'b0;

  int release_edges = 0;
  logic core_running = 1'b0;
  logic [21:0] bench_time = '0;
  int core_reset_events = 0;
  int edge_reset_events = 0;

  // pulse schedule, in time base order
  logic [21:0] pulse_time [PULSE_DEPTH];
  logic [3:0] pulse_channel [PULSE_DEPTH];
  int pulse_charge [PULSE_DEPTH];
  int pulse_height [PULSE_DEPTH];
  int pulse_count = 0;
  int pulse_next = 0;

  // singles of the model and records
  logic [31:0] single_time [PULSE_DEPTH];
  logic [3:0] single_channel [PULSE_DEPTH];
  int single_count = 0;
  logic [63:0] expected [RECORD_DEPTH];
  int expected_count = 0;
  logic [63:0] received [RECORD_DEPTH];
  logic [21:0] received_time [RECORD_DEPTH];
  int received_count = 0;
  longint last_receive_cycle = 0;
  logic hold_pending = 1'b0;
  logic [63:0] held_data = '0;

  // input levels
  logic [11:0] dark_level = BASELINE;
  int step_channel = -1;
  logic [21:0] step_start = '0;
  int step_length = 0;
  int step_height = STEP_HEIGHT;
  int step_noise = STEP_NOISE;
  logic step_dips = 1'b0;
  int dip_interval = 0;
  logic [31:0] noise_state = 32'h2545_F491;

  // levels over the dark level, one schedule per channel in time base order
  logic [21:0] level_time [CHANNELS][LEVEL_DEPTH];
  int level_value [CHANNELS][LEVEL_DEPTH];
  int level_count [CHANNELS];
  int level_next [CHANNELS];
  int level_offset [CHANNELS];

  // shaped pulses, one table index per channel
  logic shaped_pulses = 1'b0;
  int shape [SHAPE_LENGTH];
  int shape_index [CHANNELS];
  int shape_height [CHANNELS];

  // pulses matched with their singles, in runs whose stepped channel gives singles of its own
  int next_pulse [CHANNELS];
  int matched_pulses = 0;
  int missing_pulses = 0;
  int unmatched_singles = 0;

  // settings as written
  logic [13:0] skew_setting [CHANNELS];
  logic [15:0] offset_setting [CHANNELS];
  logic [9:0] window_setting = 10'd546;
  logic [7:0] prescale_setting = 8'd0;

  // helpers
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL %s (cycle %0d, time base %0d)", message, cycle_count, bench_time);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  endfunction

  function automatic string describe(input logic [63:0] record);
    case (record[63:62])
      2'b01: return $sformatf("pair %0d-%0d difference %0d time %h", record[61:58], record[57:54], record[53:44], record[31:0]);
      2'b10: return $sformatf("single %0d late %0b nofit %0b charge %0d time %h", record[61:58], record[57], record[56], record[49:32], record[31:0]);
      2'b11: return $sformatf("loss %0d", record[31:0]);
      default: return $sformatf("malformed %h", record);
    endcase
  endfunction

  function automatic real pclk_distance(input real moment);
    real phase;
    phase = (moment - PCLK_PHASE_NS) - 10.0 * $floor((moment - PCLK_PHASE_NS) / 10.0);
    return phase < 10.0 - phase ? phase : 10.0 - phase;
  endfunction

  function automatic real edge_distance(input real moment);
    real half;
    real phase;
    real clk_distance;
    half = period_ns / 2.0;
    phase = moment - half * $floor(moment / half);
    clk_distance = phase < half - phase ? phase : half - phase;
    return clk_distance < pclk_distance(moment) ? clk_distance : pclk_distance(moment);
  endfunction

  // xorshift, so that a run repeats on any simulator
  function automatic logic [31:0] next_noise(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // sample k of a pulse of the given height, scaled from one shape
  function automatic int scaled_shape(input int height, input int k);
    real moment;
    moment = real'(k) + MIXED_LEAD;
    if (moment <= MIXED_RISE)
      return $rtoi(real'(height) * moment / MIXED_RISE + 0.5);
    return $rtoi(real'(height) * $exp(-(moment - MIXED_RISE) / MIXED_TIME_CONSTANT) + 0.5);
  endfunction

  // a reset edge that meets a clock edge is a race in zero-delay simulation, so keep it clear of both
  task automatic wait_clear_of_edges(input real length_ns);
    while (edge_distance($realtime) < EDGE_CLEARANCE_NS || edge_distance($realtime + length_ns) < EDGE_CLEARANCE_NS)
      #0.1;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.666;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  always @(negedge rst_n) begin
    core_reset_events++;
    #0.2;
    if (monitor_armed && link_valid)
      fail("link_valid stays high after rst_n falls");
  end

  // core clock side
  always @(posedge clk) begin
    logic was_running;
    logic reset_since_edge;
    logic [191:0] sample;
    int level;
    cycle_count++;
    was_running = core_running;
    reset_since_edge = core_reset_events != edge_reset_events;
    edge_reset_events = core_reset_events;

    if (cycle_count > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end

    // time base
    if (!rst_n) begin
      release_edges = 0;
      core_running = 1'b0;
    end else if (!core_running) begin
      release_edges++;
      if (release_edges == 2) begin
        core_running = 1'b1;
        bench_time = '0;
      end
    end else begin
      bench_time++;
    end

    // link
    if (!was_running || reset_since_edge) begin
      if (monitor_armed && link_valid && !reset_since_edge)
        fail("link_valid high while the core is in reset");
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && !(link_valid && link_data == held_data))
        fail($sformatf("link word %h withdrawn or changed before it was taken", held_data));
      if (link_valid && link_ready) begin
        if (received_count < RECORD_DEPTH) begin
          received[received_count] = link_data;
          received_time[received_count] = bench_time - 22'd1;
        end
        received_count++;
        last_receive_cycle = cycle_count;
      end
      hold_pending = link_valid && !link_ready;
      held_data = link_data;
    end

    // adc samples, the channel levels and one cycle of HEIGHT above the dark level for each scheduled pulse
    sample = {CHANNELS{dark_level}};
    if (core_running) begin
      for (int c = 0; c < CHANNELS; c++) begin
        while (level_next[c] < level_count[c] && level_time[c][level_next[c]] == bench_time) begin
          level_offset[c] = level_value[c][level_next[c]];
          level_next[c]++;
        end
        sample[12 * c +: 12] = 12'(int'(dark_level) + level_offset[c]);
      end
      while (pulse_next < pulse_count && pulse_time[pulse_next] == bench_time) begin
        if (shaped_pulses) begin
          shape_index[pulse_channel[pulse_next]] = 0;
          shape_height[pulse_channel[pulse_next]] = pulse_height[pulse_next];
        end else
          sample[12 * pulse_channel[pulse_next] +: 12] = dark_level + HEIGHT;
        pulse_next++;
      end
      for (int c = 0; c < CHANNELS; c++)
        if (shape_index[c] < SHAPE_LENGTH) begin
          if (shape_height[c] > 0)
            sample[12 * c +: 12] = 12'(int'(dark_level) + scaled_shape(shape_height[c], shape_index[c]));
          else
            sample[12 * c +: 12] = 12'(int'(dark_level) + shape[shape_index[c]]);
          shape_index[c]++;
        end
      if (step_channel >= 0 && 22'(bench_time - step_start) < 22'(step_length)) begin
        noise_state = next_noise(noise_state);
        level = int'(dark_level) + step_height + int'(noise_state % (2 * step_noise + 1)) - step_noise;
        if (step_dips && bench_time[5:0] == 6'(step_channel))
          level = int'(dark_level) + DIP_HEIGHT;
        if (dip_interval > 0 && int'(22'(bench_time - step_start)) % dip_interval == dip_interval - 1)
          level = int'(dark_level);
        sample[12 * step_channel +: 12] = 12'(level);
      end
    end
    adc_data <= sample;
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic answered, output logic error, output logic [31:0] read_data);
    int cycles;
    answered = 1'b0;
    error = 1'b0;
    read_data = '0;
    cycles = 0;
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    while (!answered && cycles < APB_TIMEOUT_CYCLES) begin
      @(posedge pclk);
      cycles++;
      if (apb_pready) begin
        answered = 1'b1;
        error = apb_pslverr;
        read_data = apb_prdata;
      end
    end
    if (!answered)
      fail($sformatf("APB access to %h not answered", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic answered;
    logic error;
    logic [31:0] unused;
    apb_access(1'b1, address, data, answered, error, unused);
    if (!answered || error)
      fail($sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic answered;
    logic error;
    apb_access(1'b0, address, '0, answered, error, data);
    if (!answered || error)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_time(input logic [21:0] moment);
    while (!core_running || bench_time != moment)
      @(posedge clk);
  endtask

  // resets
  task automatic reset_at_start();
    // a pulse ahead of the first clock edge clears a synchronizer that starts released, so that the
    // real assertion gives every flop an edge to reset on from any start state
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    fork
      begin
        repeat (2)
          @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
      end
      begin
        repeat (2)
          @(posedge pclk);
        #7.0;
        presetn = 1'b0;
      end
    join
    monitor_armed = 1'b1;
    #200.0;
    wait_clear_of_edges(0.0);
    rst_n = 1'b1;
    #13.0;
    wait_clear_of_edges(0.0);
    presetn = 1'b1;
    while (!core_running)
      @(posedge clk);
    repeat (10)
      @(posedge pclk);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    wait_clear_of_edges(length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    while (!core_running)
      @(posedge clk);
    repeat (10)
      @(posedge pclk);
  endtask

  // configuration
  task automatic write_skew(input int channel, input int value);
    skew_setting[channel] = 14'(value);
    write_register(ADDRESS_SKEW + 12'(4 * channel), 32'(value) & 32'h3FFF);
  endtask

  task automatic write_offset(input int channel, input int value);
    offset_setting[channel] = 16'(value);
    write_register((channel < 8 ? ADDRESS_WALK0 : ADDRESS_WALK1) + 12'(4 * 32 * (channel % 8)), 32'(value) & 32'hFFFF);
  endtask

  // bin 0 of every channel flat at offset 0, gates of one sample, every single on the link
  task automatic configure(input logic [9:0] window, input logic [7:0] prescale);
    for (int c = 0; c < CHANNELS; c++) begin
      write_offset(c, 0);
      write_skew(c, 0);
    end
    write_register(ADDRESS_GATE, 32'h0);
    write_register(ADDRESS_WALK_SHIFT, 32'(WALK_SHIFT));
    write_register(ADDRESS_PRESCALE, 32'(prescale));
    write_register(ADDRESS_WINDOW, 32'(window));
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFF);
    window_setting = window;
    prescale_setting = prescale;
  endtask

  // T of a pulse on a channel at coarse time tc
  function automatic logic [31:0] pulse_single_time(input logic [21:0] tc, input int channel);
    int walk;
    walk = int'($signed(offset_setting[channel]));
    if (walk > 8191)
      walk = 8191;
    if (walk < -8192)
      walk = -8192;
    return 32'(longint'(tc) * 1024 - longint'($signed(skew_setting[channel])) - longint'(walk));
  endfunction

  task automatic schedule_pulse(input logic [21:0] tc, input int channel);
    if (pulse_count > pulse_next && 22'(tc - pulse_time[pulse_count - 1]) > 22'h1FFFFF)
      fail("pulses scheduled out of order");
    pulse_time[pulse_count] = tc;
    pulse_channel[pulse_count] = 4'(channel);
    pulse_charge[pulse_count] = int'(HEIGHT);
    pulse_height[pulse_count] = 0;
    pulse_count++;
    single_time[single_count] = pulse_single_time(tc, channel);
    single_channel[single_count] = 4'(channel);
    single_count++;
  endtask

  // A pulse may be given ahead of pulses scheduled for earlier times, as long as the run has not
  // reached them yet.
  task automatic insert_pulse(input logic [21:0] tc, input int channel, input int charge);
    int k;
    if (single_count != pulse_count || (pulse_next > 0 && 22'(tc - pulse_time[pulse_next - 1]) > 22'h1FFFFF))
      fail("pulse inserted behind the run");
    k = pulse_count;
    while (k > pulse_next && 22'(tc - pulse_time[k - 1]) > 22'h1FFFFF) begin
      pulse_time[k] = pulse_time[k - 1];
      pulse_channel[k] = pulse_channel[k - 1];
      pulse_charge[k] = pulse_charge[k - 1];
      pulse_height[k] = pulse_height[k - 1];
      single_time[k] = single_time[k - 1];
      single_channel[k] = single_channel[k - 1];
      k--;
    end
    pulse_time[k] = tc;
    pulse_channel[k] = 4'(channel);
    pulse_charge[k] = charge;
    pulse_height[k] = 0;
    single_time[k] = pulse_single_time(tc, channel);
    single_channel[k] = 4'(channel);
    pulse_count++;
    single_count++;
  endtask

  // the channel's input is dark_level + offset from this time base on
  task automatic schedule_level(input logic [21:0] moment, input int channel, input int offset);
    int last;
    last = level_count[channel] - 1;
    if (level_count[channel] == LEVEL_DEPTH || (last >= level_next[channel] && 22'(moment - level_time[channel][last]) > 22'h1FFFFF))
      fail($sformatf("level change of channel %0d scheduled out of order or beyond the schedule", channel));
    level_time[channel][level_count[channel]] = moment;
    level_value[channel][level_count[channel]] = offset;
    level_count[channel]++;
  endtask

  // model
  // Singles leave in time order, equal times in channel order, and each is compared with the last
  // single of every other channel, most recent first. The first seven within the window give pair
  // records, then every Nth single gives a single record.
  function automatic logic key_before(input int a, input int b);
    logic [31:0] difference;
    difference = single_time[a] - single_time[b];
    if (difference == 0)
      return single_channel[a] < single_channel[b];
    return difference[31];
  endfunction

  task automatic build_expected();
    int order [PULSE_DEPTH];
    int history [CHANNELS];
    int history_length;
    int pairs;
    int count;
    int single;
    int entry;
    logic [31:0] difference;
    logic [31:0] earlier_time;
    logic first_earlier;
    for (int i = 0; i < single_count; i++) begin
      int j;
      j = i;
      order[i] = i;
      while (j > 0 && key_before(order[j], order[j - 1])) begin
        order[j] = order[j - 1];
        order[j - 1] = i;
        j--;
      end
    end
    expected_count = 0;
    history_length = 0;
    count = 0;
    for (int i = 0; i < single_count; i++) begin
      single = order[i];
      pairs = 0;
      for (int k = 0; k < history_length; k++) begin
        entry = history[k];
        if (single_channel[entry] == single_channel[single])
          continue;
        difference = single_time[single] - single_time[entry];
        if (difference[31])
          difference = -difference;
        if (difference > 32'(window_setting))
          continue;
        if (pairs < 7) begin
          first_earlier = key_before(entry, single);
          earlier_time = first_earlier ? single_time[entry] : single_time[single];
          expected[expected_count] = {2'b01, first_earlier ? single_channel[entry] : single_channel[single],
                                      first_earlier ? single_channel[single] : single_channel[entry],
                                      10'(difference), 12'd0, earlier_time};
          expected_count++;
        end
        pairs++;
      end
      if (prescale_setting != 0) begin
        count++;
        if (count >= int'(prescale_setting)) begin
          expected[expected_count] = {2'b10, single_channel[single], 1'b0, 1'b1, 6'd0, 18'(HEIGHT), single_time[single]};
          expected_count++;
          count = 0;
        end
      end
      for (int k = 0; k < history_length; k++)
        if (single_channel[history[k]] == single_channel[single]) begin
          for (int m = k; m < history_length - 1; m++)
            history[m] = history[m + 1];
          history_length--;
          break;
        end
      for (int m = history_length; m > 0; m--)
        history[m] = history[m - 1];
      history[0] = single;
      history_length++;
    end
  endtask

  task automatic compare_records(input string what);
    int mismatches;
    int limit;
    mismatches = 0;
    limit = received_count < expected_count ? received_count : expected_count;
    for (int i = 0; i < limit; i++)
      if (received[i] !== expected[i]) begin
        if (mismatches < 5)
          fail($sformatf("%s record %0d at time base %0d: got %s, expected %s", what, i, received_time[i],
                         describe(received[i]), describe(expected[i])));
        mismatches++;
      end
    if (received_count != expected_count) begin
      fail($sformatf("%s: %0d records received, %0d expected", what, received_count, expected_count));
      if (received_count > expected_count)
        fail($sformatf("%s: first extra record %s", what, describe(received[expected_count])));
      else
        fail($sformatf("%s: first missing record %s", what, describe(expected[received_count])));
    end
    $display("%s: %0d records received, %0d expected, %0d mismatches", what, received_count, expected_count, mismatches);
  endtask

  task automatic wait_link_quiet();
    while (pulse_next < pulse_count)
      @(posedge clk);
    wait_cycles(400);
    while (cycle_count - last_receive_cycle < 400)
      @(posedge clk);
  endtask

  task automatic drain(input string what);
    wait_link_quiet();
    build_expected();
    compare_records(what);
  endtask

  task automatic start_matching();
    for (int c = 0; c < CHANNELS; c++)
      next_pulse[c] = 0;
    matched_pulses = 0;
    missing_pulses = 0;
    unmatched_singles = 0;
  endtask

  // A single must carry the time and charge of its channel's next pulse, and pulses before it gave none.
  task automatic match_single(input int index);
    logic [63:0] record;
    logic [31:0] difference;
    int channel;
    record = received[index];
    channel = int'(record[61:58]);
    while (next_pulse[channel] < pulse_count) begin
      if (pulse_channel[next_pulse[channel]] != 4'(channel)) begin
        next_pulse[channel]++;
        continue;
      end
      difference = single_time[next_pulse[channel]] - record[31:0];
      if (!difference[31])
        break;
      if (missing_pulses < 3)
        fail($sformatf("no single for the pulse of channel %0d at time base %0d", channel, pulse_time[next_pulse[channel]]));
      missing_pulses++;
      next_pulse[channel]++;
    end
    if (next_pulse[channel] < pulse_count && single_time[next_pulse[channel]] == record[31:0]
        && record[49:32] == 18'(pulse_charge[next_pulse[channel]])) begin
      matched_pulses++;
      next_pulse[channel]++;
    end else begin
      if (unmatched_singles < 3) begin
        if (next_pulse[channel] < pulse_count && single_time[next_pulse[channel]] == record[31:0])
          fail($sformatf("channel %0d: charge %0d of the pulse at time base %0d, expected %0d", channel, record[49:32],
                         pulse_time[next_pulse[channel]], pulse_charge[next_pulse[channel]]));
        else
          fail($sformatf("record %0d at time base %0d matches no pulse: %s", index, received_time[index], describe(record)));
      end
      unmatched_singles++;
    end
  endtask

  task automatic finish_matching();
    for (int c = 0; c < CHANNELS; c++)
      for (int k = next_pulse[c]; k < pulse_count; k++)
        if (pulse_channel[k] == 4'(c)) begin
          if (missing_pulses < 3)
            fail($sformatf("no single for the pulse of channel %0d at time base %0d", c, pulse_time[k]));
          missing_pulses++;
        end
  endtask

  // A single of a shaped pulse must lie within the t0 range of its channel's next pulse, and pulses
  // whose range it has passed gave none. The index of the matched pulse is returned, else -1.
  task automatic match_near_single(input int index, output int pulse);
    logic [63:0] record;
    logic [31:0] difference;
    int channel;
    record = received[index];
    channel = int'(record[61:58]);
    pulse = -1;
    while (next_pulse[channel] < pulse_count) begin
      if (pulse_channel[next_pulse[channel]] != 4'(channel)) begin
        next_pulse[channel]++;
        continue;
      end
      difference = record[31:0] - single_time[next_pulse[channel]];
      if ($signed(difference) <= TIME_TOLERANCE)
        break;
      if (missing_pulses < 3)
        fail($sformatf("no single for the pulse of channel %0d at time base %0d", channel, pulse_time[next_pulse[channel]]));
      missing_pulses++;
      next_pulse[channel]++;
    end
    if (next_pulse[channel] < pulse_count && $signed(difference) >= -TIME_TOLERANCE) begin
      pulse = next_pulse[channel];
      matched_pulses++;
      next_pulse[channel]++;
    end else begin
      if (unmatched_singles < 3)
        fail($sformatf("record %0d at time base %0d matches no pulse: %s", index, received_time[index], describe(record)));
      unmatched_singles++;
    end
  endtask

  function automatic void build_shape();
    int peak;
    peak = (TAIL_PEAK + TAIL_RISE - 1) / TAIL_RISE - 1;
    for (int i = 0; i < SHAPE_LENGTH; i++)
      if (i < peak)
        shape[i] = TAIL_RISE * (i + 1);
      else
        shape[i] = $rtoi(real'(TAIL_PEAK) * $exp(-real'(i - peak) / TAIL_TIME_CONSTANT) + 0.5);
  endfunction

  // tests

  // A single that reaches the sorter's input queue while all eight lanes are held must leave at once
  // when it is the earliest, also when its key differs from the head's only in the channel or in the
  // low bits of the time. The eight channels of one fitter start together, so the last one fitted
  // arrives behind seven singles of its own fitter and one of the other, and the fitter's queue keeps
  // the watermark below all of them until then.
  task automatic test_close_times();
    int frames;
    int fitter;
    int last;
    int head;
    int last_skew [8];
    int head_skew [8];
    logic [21:0] start;
    frames = 8;
    // equal times, a few LSB apart, a difference at bit 8 or bit 2, and across a cycle boundary
    last_skew = '{0, -3, 0, 1, 0, -3, -200, 1};
    head_skew = '{0, -8, -256, -1, 0, -8, -204, -1};
    set_watchdog_cycles(200000);
    reset_at_start();
    configure(10'd16, 8'd1);
    for (int frame = 0; frame < frames; frame++) begin
      fitter = frame < 4 ? 0 : 1;
      last = fitter == 0 ? 7 : 15;
      head = fitter == 0 ? 8 : 0;
      for (int c = 0; c < 7; c++)
        write_skew(8 * fitter + c, -1000 * (c + 1));
      write_skew(last, last_skew[frame]);
      write_skew(head, head_skew[frame]);
      start = bench_time + 22'd20;
      for (int c = 0; c < 8; c++)
        schedule_pulse(start, 8 * fitter + c);
      schedule_pulse(start, head);
      wait_time(start + 22'd300);
    end
    drain("close times");
    check_register(ADDRESS_LATE_SINGLES, 32'd0, "no single leaves late");
  endtask

  // The history keeps the last single of every channel for as long as traffic holds off the quiet
  // period, so an entry can be 16,383 cycles older than a new single whose cycle number ends in 14
  // ones. Such an entry is far outside the window and must give no pair. The entry of channel 3 is
  // the oldest of the sixteen when channel 9 gives its single, and singles every 24 cycles on the
  // other channels keep a single held in the sorter throughout.
  task automatic test_cycle_edges();
    logic [21:0] moment;
    int channel;
    set_watchdog_cycles(80000);
    reset_at_start();
    configure(10'd546, 8'd1);

    // channel 3 in cycle 0x8000 at fraction 16, channel 9 in cycle 0xBFFF at fraction 1000
    write_skew(3, 1008);
    write_skew(9, 24);
    schedule_pulse(22'h8001, 3);
    moment = 22'h8001;
    channel = 0;
    while (moment + 22'd48 < 22'hC000) begin
      moment += 22'd24;
      schedule_pulse(moment, channel);
      channel = channel == 15 ? 0 : channel + 1;
      if (channel == 3)
        channel = 4;
    end
    schedule_pulse(22'hC000, 9);
    drain("cycle edges");
  endtask

  // A core reset in mid-traffic returns every register to its reset value and clears the counters, keeps
  // the walk tables, and leaves nothing of the traffic before it on the link or in the history.
  task automatic test_reset_reads();
    logic [31:0] data;
    logic [21:0] moment;
    logic [31:0] last_time;
    int taken;
    int last;
    int channel;
    set_watchdog_cycles(100000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_offset(5, 700);
    write_offset(13, -700);
    for (int c = 0; c < CHANNELS; c++)
      write_skew(c, 37 * c - 300);
    write_register(ADDRESS_THRESHOLD, 32'h0300_0040);
    write_register(ADDRESS_GATE, 32'h0);

    // traffic with pairs, cut by the reset while singles are in every unit
    moment = 22'd4000;
    for (int k = 0; k < 40; k++) begin
      schedule_pulse(moment, k % 8);
      schedule_pulse(moment, 8 + (k + 3) % 8);
      moment += 22'd18;
    end
    wait_time(moment - 22'd300);
    pulse_core_reset(RESET_MINIMUM_NS);
    taken = received_count;
    pulse_next = pulse_count;
    $display("core reset after %0d records", taken);

    // registers
    check_register(ADDRESS_ID, ID_VALUE, "ID after rst_n");
    check_register(ADDRESS_CHANNEL_ENABLE, 32'h0, "CHANNEL_ENABLE after rst_n");
    check_register(ADDRESS_THRESHOLD, 32'h0200_0020, "THRESHOLD after rst_n");
    check_register(ADDRESS_GATE, 32'h3F, "GATE after rst_n");
    check_register(ADDRESS_WALK_SHIFT, 32'h8, "WALK_SHIFT after rst_n");
    check_register(ADDRESS_WINDOW, 32'd546, "WINDOW after rst_n");
    check_register(ADDRESS_PRESCALE, 32'h0, "PRESCALE after rst_n");
    for (int c = 0; c < CHANNELS; c++)
      check_register(ADDRESS_SKEW + 12'(4 * c), 32'h0, "SKEW after rst_n");
    check_register(ADDRESS_LOST_SINGLES, 32'h0, "LOST_SINGLES after rst_n");
    check_register(ADDRESS_FORCED_RELEASES, 32'h0, "FORCED_RELEASES after rst_n");
    check_register(ADDRESS_LATE_SINGLES, 32'h0, "LATE_SINGLES after rst_n");
    check_register(ADDRESS_MULTIPLICITY, 32'h0, "MULTIPLICITY after rst_n");
    check_register(ADDRESS_DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS after rst_n");
    check_register(ADDRESS_WALK0 + 12'(4 * 32 * 5), 32'(700) & 32'hFFFF, "walk word after rst_n");
    check_register(ADDRESS_WALK1 + 12'(4 * 32 * 5), 32'(-700) & 32'hFFFF, "walk word after rst_n");
    read_register(ADDRESS_TIME, data);
    if (data > 32'd2000)
      fail($sformatf("TIME reads %0d soon after rst_n", data));
    wait_cycles(200);
    if (received_count != taken)
      fail($sformatf("%0d records on the link after rst_n", received_count - taken));

    // The time base starts again from 0, so a single of another channel can be placed within the
    // window of the last single released before the reset. Only a history that kept its entries
    // through the reset pairs the two.
    last = -1;
    for (int i = 0; i < taken; i++)
      if (received[i][63:62] == 2'b10)
        last = i;
    if (last < 0)
      fail("no single released before rst_n");
    last_time = received[last][31:0];
    channel = (int'(received[last][61:58]) + 3) % 8;

    // the same traffic again, against the model from an empty block
    received_count = 0;
    single_count = 0;
    pulse_count = 0;
    pulse_next = 0;
    for (int c = 0; c < CHANNELS; c++)
      skew_setting[c] = '0;
    window_setting = 10'd546;
    prescale_setting = 8'd0;
    check_register(ADDRESS_LATE_SINGLES, 32'h0, "LATE_SINGLES after the traffic was cut");
    for (int c = 0; c < CHANNELS; c++)
      write_skew(c, 37 * c - 300);
    write_register(ADDRESS_GATE, 32'h0);
    write_register(ADDRESS_WALK_SHIFT, 32'(WALK_SHIFT));
    write_register(ADDRESS_PRESCALE, 32'd3);
    prescale_setting = 8'd3;
    write_register(ADDRESS_CHANNEL_ENABLE, 32'hFFFF);
    moment = 22'((longint'(last_time) + longint'($signed(skew_setting[channel])) + 512) / 1024);
    if (22'(moment - bench_time) > 22'h1FFFFF || 22'(moment - bench_time) < 22'd10)
      fail($sformatf("time base at %0d, past the single at %0d", bench_time, moment));
    schedule_pulse(moment, channel);
    moment += 22'd40;
    for (int k = 0; k < 40; k++) begin
      schedule_pulse(moment, k % 8);
      schedule_pulse(moment, 8 + (k + 3) % 8);
      moment += 22'd18;
    end
    drain("after rst_n");
    check_register(ADDRESS_LATE_SINGLES, 32'h0, "LATE_SINGLES after the traffic");
  endtask

  // One channel's input steps from the dark level by 62 with noise of +-30 and stays there for 30,000
  // cycles, so about one sample in seven lies within LOW of the old baseline. The channel must follow
  // the new level and stop giving singles from it within 4,000 cycles, while full-rate pulses on the
  // other fifteen channels each give their single. Those pulses are one sample high and the rest of
  // their gate of 16 samples sits at the baseline, so their times and charges are as elsewhere here.
  task automatic test_dark_step();
    logic [21:0] first;
    logic [21:0] start;
    logic [21:0] last_start;
    logic [21:0] since;
    logic [31:0] forced;
    logic [31:0] lost;
    logic [63:0] record;
    int frames;
    int stored;
    int channel;
    int stepped_singles;
    int stepped_pairs;
    int stepped_late;
    dark_level = DARK_LEVEL;
    set_watchdog_cycles(60000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'd400, 4'd0, 12'd40});
    write_register(ADDRESS_GATE, 32'd15);

    // traffic, with the step 1,024 cycles in
    first = bench_time + 22'd200;
    step_start = first + 22'd1024;
    frames = (1024 + STEP_CYCLES + 2048) / 128;
    for (int frame = 0; frame < frames; frame++)
      for (int c = 0; c < CHANNELS; c++)
        if (c != STEPPED_CHANNEL)
          schedule_pulse(first + 22'(128 * frame + 8 * c), c);
    step_length = STEP_CYCLES;
    step_channel = STEPPED_CHANNEL;
    wait_link_quiet();
    read_register(ADDRESS_FORCED_RELEASES, forced);
    read_register(ADDRESS_LOST_SINGLES, lost);

    // singles by channel
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    if (received_count > RECORD_DEPTH)
      fail($sformatf("%0d records, more than the %0d that the bench keeps", received_count, RECORD_DEPTH));
    stepped_singles = 0;
    stepped_pairs = 0;
    stepped_late = 0;
    last_start = step_start;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] == 2'b01 && (record[61:58] == STEPPED_CHANNEL || record[57:54] == STEPPED_CHANNEL))
        stepped_pairs++;
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);

      // t0 moves a single at most 8 cycles from its start
      if (channel == STEPPED_CHANNEL) begin
        start = record[31:10];
        since = start - step_start;
        stepped_singles++;
        last_start = start;
        if (since > 22'(STEP_SETTLE_CYCLES) && since < 22'(STEP_CYCLES)) begin
          if (stepped_late < 3)
            fail($sformatf("channel %0d gives a single %0d cycles after its input stepped: %s", channel, since, describe(record)));
          stepped_late++;
        end
        continue;
      end
      match_single(i);
    end
    finish_matching();
    if (stepped_singles >= STEP_SINGLES_MAX)
      fail($sformatf("channel %0d gives %0d singles from a held step, %0d at most", STEPPED_CHANNEL, stepped_singles, STEP_SINGLES_MAX - 1));

    $display("dark step: channel %0d gives %0d singles, %0d of them more than %0d cycles into the step, the last starting about %0d cycles after the step",
             STEPPED_CHANNEL, stepped_singles, stepped_late, STEP_SETTLE_CYCLES, 22'(last_start - step_start));
    $display("dark step: %0d pair records with channel %0d, %0d forced releases, %0d lost singles", stepped_pairs, STEPPED_CHANNEL, forced, lost);
    $display("dark step: other channels give %0d singles for %0d pulses, %0d missing, %0d unmatched", matched_pulses, pulse_count, missing_pulses,
             unmatched_singles);
  endtask

  // Each channel in turn steps from the dark level for 1,024 cycles to a noisy level that straddles LOW,
  // with full-rate pulses on the other fifteen channels. A channel whose run ended at an in-range step
  // sample would restart its count at every dip and never reload, so every channel must stop giving
  // singles from the step within the bound, and every pulse of another channel must give its single.
  task automatic test_channel_steps();
    logic [21:0] first;
    logic [21:0] phase_start;
    logic [21:0] start;
    logic [21:0] since;
    logic [63:0] record;
    int frames;
    int stored;
    int channel;
    int phase;
    int total;
    int latest;
    int late;
    int stepped_singles [CHANNELS];
    int last_since [CHANNELS];
    dark_level = DARK_LEVEL;
    step_height = STEP_HEIGHT;
    step_noise = CHANNEL_STEP_NOISE;
    step_dips = 1'b1;
    set_watchdog_cycles(60000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'd400, 4'd0, 12'd40});
    write_register(ADDRESS_GATE, 32'd15);

    // pulses on every channel but the one that steps in that phase
    first = bench_time + 22'd200;
    frames = CHANNELS * PHASE_CYCLES / 128;
    for (int frame = 0; frame < frames; frame++)
      for (int c = 0; c < CHANNELS; c++)
        if (c != 128 * frame / PHASE_CYCLES)
          schedule_pulse(first + 22'(128 * frame + 8 * c), c);

    // steps
    step_length = CHANNEL_STEP_CYCLES;
    for (int c = 0; c < CHANNELS; c++) begin
      phase_start = first + 22'(PHASE_CYCLES * c);
      wait_time(phase_start);
      step_start = phase_start + 22'(CHANNEL_STEP_DELAY);
      step_channel = c;
    end
    wait_link_quiet();
    step_channel = -1;

    // singles by channel, those of a channel in its own phase from the step
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    if (received_count > RECORD_DEPTH)
      fail($sformatf("%0d records, more than the %0d that the bench keeps", received_count, RECORD_DEPTH));
    for (int c = 0; c < CHANNELS; c++) begin
      stepped_singles[c] = 0;
      last_since[c] = -1;
    end
    late = 0;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);
      start = record[31:10];
      phase = int'(22'(start - first)) / PHASE_CYCLES;
      if (22'(start - first) < 22'(CHANNELS * PHASE_CYCLES) && phase == channel) begin
        since = start - (first + 22'(PHASE_CYCLES * channel + CHANNEL_STEP_DELAY));
        stepped_singles[channel]++;
        last_since[channel] = int'($signed(since));
        if (!since[21] && since > 22'(CHANNEL_STEP_SETTLE)) begin
          if (late < 3)
            fail($sformatf("channel %0d gives a single %0d cycles after its input stepped: %s", channel, since, describe(record)));
          late++;
        end
        continue;
      end
      match_single(i);
    end
    finish_matching();

    total = 0;
    latest = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      total += stepped_singles[c];
      if (last_since[c] > latest)
        latest = last_since[c];
      if (stepped_singles[c] == 0 || stepped_singles[c] > CHANNEL_STEP_SINGLES_MAX)
        fail($sformatf("channel %0d gives %0d singles from its step, 1 to %0d expected", c, stepped_singles[c], CHANNEL_STEP_SINGLES_MAX));
    end
    $display("channel steps: %0d singles from %0d steps, %0d of them more than %0d cycles after the step, the last starting %0d cycles after its step",
             total, CHANNELS, late, CHANNEL_STEP_SETTLE, latest);
    $display("channel steps: other channels give %0d singles for %0d pulses, %0d missing, %0d unmatched", matched_pulses, pulse_count,
             missing_pulses, unmatched_singles);
  endtask

  // Every channel takes a shaped pulse in every 128-cycle frame, so each tail is still above LOW while
  // the channel is done and comes back within LOW 39 samples after its gate. No sample of this legal
  // traffic may reload a baseline: every pulse must give its single, and the charge of each single is
  // the shape's sum over the gate less 64 times a baseline that only the idle samples between the
  // pulses move, by at most 3 from one pulse to the next and never beyond LOW.
  task automatic test_full_rate_tails();
    logic [21:0] first;
    logic [31:0] forced;
    logic [31:0] lost;
    logic [31:0] dropped;
    logic [31:0] late;
    logic [63:0] record;
    string short_channels;
    int gate_sum;
    int stored;
    int channel;
    int pulse;
    int pulse_frame;
    int excess;
    int baseline;
    int offset;
    int pairs;
    int no_fits;
    int wrong_charges;
    int short_count;
    int lowest_offset;
    int highest_offset;
    int singles [CHANNELS];
    int lowest_baseline [CHANNELS];
    int highest_baseline [CHANNELS];
    int last_baseline [CHANNELS];
    dark_level = DARK_LEVEL;
    shaped_pulses = 1'b1;
    set_watchdog_cycles(30000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(HIGH), 4'd0, 12'(LOW)});
    write_register(ADDRESS_GATE, 32'(TAIL_GATE - 1));

    // channel c at 8c in every frame
    first = bench_time + 22'd200;
    for (int frame = 0; frame < TAIL_FRAMES; frame++)
      for (int c = 0; c < CHANNELS; c++)
        schedule_pulse(first + 22'(128 * frame + 8 * c), c);
    wait_link_quiet();
    read_register(ADDRESS_FORCED_RELEASES, forced);
    read_register(ADDRESS_LOST_SINGLES, lost);
    read_register(ADDRESS_DROPPED_RECORDS, dropped);
    read_register(ADDRESS_LATE_SINGLES, late);

    gate_sum = 0;
    for (int i = 0; i < TAIL_GATE; i++)
      gate_sum += shape[i];

    // singles by channel
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    for (int c = 0; c < CHANNELS; c++) begin
      singles[c] = 0;
      lowest_baseline[c] = 4096;
      highest_baseline[c] = -1;
      last_baseline[c] = int'(DARK_LEVEL);
    end
    pairs = 0;
    no_fits = 0;
    wrong_charges = 0;
    lowest_offset = TIME_TOLERANCE;
    highest_offset = -TIME_TOLERANCE;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] == 2'b01) begin
        if (pairs < 3)
          fail($sformatf("pair record from singles at least 8 cycles apart: %s", describe(record)));
        pairs++;
        continue;
      end
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);
      match_near_single(i, pulse);
      if (pulse < 0)
        continue;
      singles[channel]++;
      offset = int'($signed(record[31:0] - single_time[pulse]));
      if (offset < lowest_offset)
        lowest_offset = offset;
      if (offset > highest_offset)
        highest_offset = offset;
      if (record[56]) begin
        if (no_fits < 3)
          fail($sformatf("a pulse with two edge samples gives no fit: %s", describe(record)));
        no_fits++;
      end

      // charge against the baseline it implies, which starts at the dark level
      pulse_frame = pulse / CHANNELS;
      excess = gate_sum + TAIL_GATE * int'(DARK_LEVEL) - int'(record[49:32]);
      baseline = excess / TAIL_GATE;
      if (excess % TAIL_GATE != 0 || baseline < int'(DARK_LEVEL) || baseline > int'(DARK_LEVEL) + LOW
          || baseline - last_baseline[channel] > 3 || last_baseline[channel] - baseline > 3
          || (pulse_frame == 0 && baseline != int'(DARK_LEVEL))) begin
        if (wrong_charges < 5)
          fail($sformatf("channel %0d: charge %0d of the pulse at time base %0d is not the shape's %0d less 64 times a baseline near %0d",
                         channel, record[49:32], pulse_time[pulse], gate_sum, last_baseline[channel]));
        wrong_charges++;
      end
      last_baseline[channel] = baseline;
      if (baseline < lowest_baseline[channel])
        lowest_baseline[channel] = baseline;
      if (baseline > highest_baseline[channel])
        highest_baseline[channel] = baseline;
    end
    finish_matching();

    short_count = 0;
    short_channels = "";
    for (int c = 0; c < CHANNELS; c++) begin
      $display("full rate tails: channel %0d gives %0d singles of %0d, implied baseline %0d to %0d", c, singles[c], TAIL_FRAMES,
               lowest_baseline[c], highest_baseline[c]);
      if (singles[c] != TAIL_FRAMES) begin
        short_channels = {short_channels, $sformatf(" %0d (%0d of %0d)", c, singles[c], TAIL_FRAMES)};
        short_count++;
      end
    end
    if (short_count > 0)
      fail($sformatf("%0d channels give fewer singles than pulses:%s", short_count, short_channels));
    if (lost != 0)
      fail($sformatf("LOST_SINGLES reads %0d", lost));
    if (dropped != 0)
      fail($sformatf("DROPPED_RECORDS reads %0d", dropped));
    $display("full rate tails: %0d singles for %0d pulses, %0d missing, %0d unmatched, %0d with a wrong charge, %0d pair records",
             matched_pulses, pulse_count, missing_pulses, unmatched_singles, wrong_charges, pairs);
    $display("full rate tails: times %0d to %0d LSB from the first sample, %0d lost singles, %0d dropped records, %0d forced releases, %0d late singles",
             lowest_offset, highest_offset, lost, dropped, forced, late);
  endtask

  // Every channel takes a shaped pulse in every 128-cycle frame, three of 1,000 and then one of 2,000.
  // The tail of the larger pulse stays beyond LOW for 58 samples after its gate, and the step samples
  // of the tails within LOW move the baseline up while the channel is idle. This is legal traffic at
  // every step phase, so no baseline may be reloaded. Every pulse must give its single, with the
  // charge of its gate less 64 times a rise of the baseline from the dark level below LOW. The rise
  // also decides whether the first sample of the larger pulse is beyond LOW and starts its gate.
  task automatic test_mixed_heights();
    logic [21:0] first;
    logic [31:0] lost;
    logic [31:0] dropped;
    logic [63:0] record;
    string short_channels;
    int gate_charge [2][LOW];
    int heights [2] = '{MIXED_SMALL, MIXED_LARGE};
    int stored;
    int channel;
    int pulse;
    int size;
    int rise;
    int start;
    int pairs;
    int no_fits;
    int wrong_charges;
    int singles [CHANNELS];
    int good_charges [CHANNELS];
    int lowest_rise [CHANNELS];
    int highest_rise [CHANNELS];
    dark_level = DARK_LEVEL;
    shaped_pulses = 1'b1;
    set_watchdog_cycles(40000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(MIXED_HIGH), 4'd0, 12'(LOW)});
    write_register(ADDRESS_GATE, 32'(TAIL_GATE - 1));

    // the larger charge falls in bin 1, so every walk word is cleared
    for (int word = 0; word < WALK_WORDS; word++)
      write_register(walk_word_address(word), 32'h0);

    // channel c at 8c in every frame
    first = bench_time + 22'd200;
    for (int frame = 0; frame < MIXED_FRAMES; frame++)
      for (int c = 0; c < CHANNELS; c++) begin
        schedule_pulse(first + 22'(128 * frame + 8 * c), c);
        pulse_height[pulse_count - 1] = frame % MIXED_CYCLE == MIXED_CYCLE - 1 ? MIXED_LARGE : MIXED_SMALL;
      end
    wait_link_quiet();
    read_register(ADDRESS_LOST_SINGLES, lost);
    read_register(ADDRESS_DROPPED_RECORDS, dropped);

    // charge of each height for each rise of the baseline
    foreach (heights[h])
      for (int r = 0; r < LOW; r++) begin
        start = 0;
        while (scaled_shape(heights[h], start) - r <= LOW)
          start++;
        gate_charge[h][r] = 0;
        for (int k = start; k < start + TAIL_GATE; k++)
          gate_charge[h][r] += scaled_shape(heights[h], k) - r;
      end

    // singles by channel
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    for (int c = 0; c < CHANNELS; c++) begin
      singles[c] = 0;
      good_charges[c] = 0;
      lowest_rise[c] = LOW;
      highest_rise[c] = -1;
    end
    pairs = 0;
    no_fits = 0;
    wrong_charges = 0;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] == 2'b01) begin
        if (pairs < 3)
          fail($sformatf("pair record from singles at least 8 cycles apart: %s", describe(record)));
        pairs++;
        continue;
      end
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);
      match_near_single(i, pulse);
      if (pulse < 0)
        continue;
      singles[channel]++;
      if (record[56]) begin
        if (no_fits < 3)
          fail($sformatf("a pulse with two or more edge samples gives no fit: %s", describe(record)));
        no_fits++;
      end

      // charge against a rise of the baseline, none before the first pulse
      size = pulse_height[pulse] == MIXED_LARGE ? 1 : 0;
      rise = -1;
      for (int r = 0; r < LOW; r++)
        if (int'(record[49:32]) == gate_charge[size][r] && rise < 0)
          rise = r;
      if (rise < 0 || (pulse < CHANNELS && rise != 0)) begin
        if (wrong_charges < 5)
          fail($sformatf("channel %0d: charge %0d of the %0d pulse at time base %0d, expected %0d less 64 times a rise of the baseline below %0d",
                         channel, record[49:32], pulse_height[pulse], pulse_time[pulse], gate_charge[size][0], LOW));
        wrong_charges++;
        continue;
      end
      good_charges[channel]++;
      if (rise < lowest_rise[channel])
        lowest_rise[channel] = rise;
      if (rise > highest_rise[channel])
        highest_rise[channel] = rise;
    end
    finish_matching();

    short_channels = "";
    for (int c = 0; c < CHANNELS; c++) begin
      $display("mixed heights: channel %0d gives %0d singles of %0d, %0d with a charge in range, baseline rise %0d to %0d", c,
               singles[c], MIXED_FRAMES, good_charges[c], lowest_rise[c], highest_rise[c]);
      if (singles[c] != MIXED_FRAMES || good_charges[c] != MIXED_FRAMES)
        short_channels = {short_channels, $sformatf(" %0d (%0d singles, %0d charges in range)", c, singles[c], good_charges[c])};
    end
    if (short_channels != "")
      fail($sformatf("channels without a single in range for each of their %0d pulses:%s", MIXED_FRAMES, short_channels));
    if (lost != 0)
      fail($sformatf("LOST_SINGLES reads %0d", lost));
    if (dropped != 0)
      fail($sformatf("DROPPED_RECORDS reads %0d", dropped));
    $display("mixed heights: %0d singles for %0d pulses, %0d missing, %0d unmatched, %0d with a wrong charge, %0d no-fits, %0d pair records, %0d lost singles, %0d dropped records",
             matched_pulses, pulse_count, missing_pulses, unmatched_singles, wrong_charges, no_fits, pairs, lost, dropped);
  endtask

  // One channel at a time holds a level that lies mostly beyond LOW of its dark baseline, while the
  // other fifteen take full-rate pulses that must each give their single. The held channel must give no
  // single that starts later than 4,000 cycles after its step, and a bounded number before. After the
  // hold it returns to the dark level, which gives one single after a fall and none after a rise. With
  // one held channel at a time, seven channels of legal traffic share its fitter, and LOST_SINGLES
  // counts its replaced candidates alone. Each case has a channel of its own, so a single of a held
  // channel that recovers late cannot be taken for one of the next case.
  task automatic test_held_levels();
    // A noisy level gives singles until a reload lands within LOW - 30 of its mean, which took up to 19
    // singles with other noise seeds. The dipped level gives one single from the step and one after its
    // first dip, ahead of the reload.
    int held_channel [HELD_CASES] = '{2, 13, 6, 9, 4, 11};
    int held_height [HELD_CASES] = '{60, 70, -60, -70, 50, 120};
    int held_noise [HELD_CASES] = '{30, 30, 30, 30, 30, 0};
    int held_dips [HELD_CASES] = '{0, 0, 0, 0, 0, HELD_DIP_INTERVAL};
    int held_singles_max [HELD_CASES] = '{24, 24, 24, 24, 24, 4};
    logic [21:0] first;
    logic [21:0] step_time [HELD_CASES];
    logic [21:0] start;
    logic [31:0] count;
    logic [63:0] record;
    int lost [HELD_CASES];
    int held_singles [HELD_CASES];
    int return_singles [HELD_CASES];
    int last_since [HELD_CASES];
    int late_singles;
    int stored;
    int channel;
    int held;
    int since;
    dark_level = DARK_LEVEL;
    set_watchdog_cycles(60000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(HIGH), 4'd0, 12'(LOW)});
    write_register(ADDRESS_GATE, 32'd15);

    // pulses on every channel but the one held in that phase
    first = bench_time + 22'd200;
    for (int frame = 0; frame < HELD_CASES * HELD_PHASE_CYCLES / 128; frame++)
      for (int c = 0; c < CHANNELS; c++)
        if (c != held_channel[128 * frame / HELD_PHASE_CYCLES])
          schedule_pulse(first + 22'(128 * frame + 8 * c), c);

    // holds, with the lost singles of each phase
    step_length = HELD_CYCLES;
    for (int k = 0; k < HELD_CASES; k++) begin
      wait_time(first + 22'(HELD_PHASE_CYCLES * k));
      step_time[k] = first + 22'(HELD_PHASE_CYCLES * k + HELD_DELAY);
      step_start = step_time[k];
      step_height = held_height[k];
      step_noise = held_noise[k];
      dip_interval = held_dips[k];
      step_channel = held_channel[k];
      if (k > 0) begin
        read_register(ADDRESS_LOST_SINGLES, count);
        lost[k - 1] = int'(count);
      end
      write_register(ADDRESS_LOST_SINGLES, 32'd0);
    end
    wait_link_quiet();
    read_register(ADDRESS_LOST_SINGLES, count);
    lost[HELD_CASES - 1] = int'(count);
    step_channel = -1;

    // singles of a held channel within its own phase, and matched pulses of the others
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    if (received_count > RECORD_DEPTH)
      fail($sformatf("%0d records, more than the %0d that the bench keeps", received_count, RECORD_DEPTH));
    for (int k = 0; k < HELD_CASES; k++) begin
      held_singles[k] = 0;
      return_singles[k] = 0;
      last_since[k] = -1;
    end
    late_singles = 0;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);
      start = record[31:10];
      held = int'(22'(start - first)) / HELD_PHASE_CYCLES;
      if (22'(start - first) < 22'(HELD_CASES * HELD_PHASE_CYCLES) && channel == held_channel[held]) begin
        since = int'($signed(22'(start - step_time[held])));

        // t0 can place a single up to 8 cycles ahead of its pulse
        if (since < -8)
          fail($sformatf("channel %0d gives a single %0d cycles before its step: %s", channel, -since, describe(record)));
        else if (since >= HELD_CYCLES - 8)
          return_singles[held]++;
        else begin
          held_singles[held]++;
          last_since[held] = since;
          if (since > HELD_SETTLE_CYCLES) begin
            if (late_singles < 3)
              fail($sformatf("channel %0d gives a single %0d cycles into its held level: %s", channel, since, describe(record)));
            late_singles++;
          end
        end
        continue;
      end
      match_single(i);
    end
    finish_matching();

    for (int k = 0; k < HELD_CASES; k++) begin
      $display("held levels: channel %0d at %s%0d +-%0d%s gives %0d singles (at most %0d), the last starting %0d cycles after the step, %0d lost, %0d on the return",
               held_channel[k], held_height[k] < 0 ? "-" : "+", held_height[k] < 0 ? -held_height[k] : held_height[k], held_noise[k], held_dips[k] > 0 ? $sformatf(" with a dip every %0d", held_dips[k]) : "",
               held_singles[k], held_singles_max[k], last_since[k], lost[k], return_singles[k]);
      if (held_singles[k] > held_singles_max[k])
        fail($sformatf("channel %0d gives %0d singles from its held level, %0d at most", held_channel[k], held_singles[k], held_singles_max[k]));
      if (held_height[k] > 0 && held_singles[k] == 0)
        fail($sformatf("channel %0d gives no single from a rise of %0d", held_channel[k], held_height[k]));
      if (return_singles[k] != (held_height[k] < 0 ? 1 : 0))
        fail($sformatf("channel %0d gives %0d singles on its return to the dark level, %0d expected", held_channel[k], return_singles[k],
                       held_height[k] < 0 ? 1 : 0));
    end
    $display("held levels: %0d singles more than %0d cycles into a held level", late_singles, HELD_SETTLE_CYCLES);
    $display("held levels: other channels give %0d singles for %0d pulses, %0d missing, %0d unmatched", matched_pulses, pulse_count,
             missing_pulses, unmatched_singles);
  endtask

  // Every pulse must give exactly its single, with its time and charge. No two channels start in the
  // same cycle, so no pair record may appear.
  task automatic check_channel_singles(input string what);
    logic [31:0] lost;
    logic [63:0] record;
    string short_channels;
    int singles [CHANNELS];
    int pulses [CHANNELS];
    int stored;
    int channel;
    int matched;
    int pairs;
    wait_link_quiet();
    read_register(ADDRESS_LOST_SINGLES, lost);
    stored = received_count < RECORD_DEPTH ? received_count : RECORD_DEPTH;
    if (received_count > RECORD_DEPTH)
      fail($sformatf("%0d records, more than the %0d that the bench keeps", received_count, RECORD_DEPTH));
    for (int c = 0; c < CHANNELS; c++) begin
      singles[c] = 0;
      pulses[c] = 0;
    end
    for (int k = 0; k < pulse_count; k++)
      pulses[pulse_channel[k]]++;
    pairs = 0;
    start_matching();
    for (int i = 0; i < stored; i++) begin
      record = received[i];
      if (record[63:62] == 2'b01) begin
        if (pairs < 3)
          fail($sformatf("%s: pair record from singles of different cycles: %s", what, describe(record)));
        pairs++;
        continue;
      end
      if (record[63:62] != 2'b10)
        continue;
      channel = int'(record[61:58]);
      matched = matched_pulses;
      match_single(i);
      if (matched_pulses != matched)
        singles[channel]++;
    end
    finish_matching();

    short_channels = "";
    for (int c = 0; c < CHANNELS; c++)
      if (singles[c] != pulses[c])
        short_channels = {short_channels, $sformatf(" %0d (%0d of %0d)", c, singles[c], pulses[c])};
    if (short_channels != "")
      fail($sformatf("%s: channels without a matching single for every pulse:%s", what, short_channels));
    if (lost != 0)
      fail($sformatf("%s: LOST_SINGLES reads %0d", what, lost));
    $display("%s: %0d singles for %0d pulses, %0d missing, %0d unmatched, %0d pair records, %0d lost singles", what,
             matched_pulses, pulse_count, missing_pulses, unmatched_singles, pairs, lost);
  endtask

  // Every channel takes a pulse in every 128-cycle frame with a tail that stays above LOW for as long
  // as legal traffic allows: 111 samples after the gate, or up to the sample before the next pulse.
  // This is done with gates of 1, 16 and 64 samples, and the stagger of 8 cycles puts the sixteen
  // channels at every phase of their step samples. No sample of this traffic may reload a baseline, so
  // every single must carry the charge of its gate over the dark level.
  task automatic test_long_tails();
    int gates [3] = '{1, 16, 64};
    logic [21:0] first;
    logic [21:0] start;
    int tail;
    dark_level = DARK_LEVEL;
    set_watchdog_cycles(40000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(HIGH), 4'd0, 12'(LOW)});

    // the gate is changed while every channel is idle
    foreach (gates[g]) begin
      write_register(ADDRESS_GATE, 32'(gates[g] - 1));
      tail = gates[g] + LONG_TAIL_MAX < 128 ? LONG_TAIL_MAX : 127 - gates[g];
      first = bench_time + 22'd200;
      for (int frame = 0; frame < LONG_TAIL_FRAMES; frame++)
        for (int c = 0; c < CHANNELS; c++) begin
          start = first + 22'(128 * frame + 8 * c);
          insert_pulse(start, c, int'(HEIGHT) + FLAT_HEIGHT * (gates[g] - 1));
          schedule_level(start + 22'd1, c, FLAT_HEIGHT);
          schedule_level(start + 22'(gates[g] + tail), c, 0);
        end
      wait_time(first + 22'(128 * LONG_TAIL_FRAMES + 128));
    end
    check_channel_singles("long tails");
  endtask

  // the rest of the gate and the tail after it are held at one height
  task automatic schedule_flat_pulse(input logic [21:0] tc, input int channel, input int gate, input int tail, input int height,
                                     input int charge);
    insert_pulse(tc, channel, charge);
    schedule_level(tc + 22'd1, channel, height);
    schedule_level(tc + 22'(gate + tail), channel, 0);
  endtask

  // Each channel takes rounds of three pulses with gates of 64 samples, 110 samples apart. The first is
  // spaced, and its tail of 8 samples begins a run that the quiet stretch after it ends. The second and
  // third are not spaced but start outside a run, so they are in range and give their singles. The tail
  // of 70 samples after the third stays short of a reload, and the next round's spaced pulse must find
  // the dark baseline. The channels start 8 cycles apart, at every step phase.
  task automatic test_close_pulses();
    logic [21:0] first;
    logic [21:0] start;
    int charge;
    dark_level = DARK_LEVEL;
    set_watchdog_cycles(30000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(HIGH), 4'd0, 12'(LOW)});
    write_register(ADDRESS_GATE, 32'(LONG_GATE - 1));

    // the last round holds its spaced pulse alone
    first = bench_time + 22'd200;
    charge = int'(HEIGHT) + FLAT_HEIGHT * (LONG_GATE - 1);
    for (int round = 0; round <= CLOSE_ROUNDS; round++)
      for (int c = 0; c < CHANNELS; c++) begin
        start = first + 22'(CLOSE_ROUND_CYCLES * round + 8 * c);
        schedule_flat_pulse(start, c, LONG_GATE, CLOSE_SHORT_TAIL, FLAT_HEIGHT, charge);
        if (round == CLOSE_ROUNDS)
          continue;
        schedule_flat_pulse(start + 22'(CLOSE_SPACING), c, LONG_GATE, 0, FLAT_HEIGHT, charge);
        schedule_flat_pulse(start + 22'(2 * CLOSE_SPACING), c, LONG_GATE, CLOSE_LONG_TAIL, FLAT_HEIGHT, charge);
      end
    check_channel_singles("close pulses");
  endtask

  // Each channel holds a level 120 above its dark baseline from a spaced pulse on. One sample back at
  // the dark level returns it to idle, so that the next sample starts a second pulse 100 samples later,
  // inside the run. Another such sample just before the run's eighth step sample makes the reload fall
  // on a sample above LOW in the idle state. The input then drops to the dark level, which begins a new
  // run, and a third pulse comes 100 samples after the reload. It is spaced from the second pulse, so it
  // ends that run and gives its single against the reloaded baseline. A fourth pulse checks that the
  // later run reloaded the dark level. The start of the channels 24 cycles apart, from a multiple of 16,
  // puts them at every step phase without two singles in one cycle.
  task automatic test_reload_spacing();
    logic [21:0] first;
    logic [21:0] start;
    logic [21:0] reload_time;
    int held_charge;
    int delay;
    dark_level = DARK_LEVEL;
    set_watchdog_cycles(30000);
    reset_at_start();
    configure(10'd546, 8'd1);
    write_register(ADDRESS_THRESHOLD, {4'd0, 12'(HIGH), 4'd0, 12'(LOW)});
    write_register(ADDRESS_GATE, 32'(LONG_GATE - 1));

    first = bench_time + 22'd200;
    first[3:0] = 4'd0;
    held_charge = int'(HEIGHT) + SPACING_LEVEL * (LONG_GATE - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      start = first + 22'(SPACING_STAGGER * c);

      // the run begins after the first gate, and its eighth step sample comes 112 samples after its first
      delay = (c - int'(4'(start + 22'(LONG_GATE)))) & 15;
      reload_time = start + 22'(LONG_GATE + delay + 112);

      insert_pulse(start, c, held_charge);
      schedule_level(start, c, SPACING_LEVEL);
      schedule_level(start + 22'(SPACING_DELAY - 1), c, 0);
      insert_pulse(start + 22'(SPACING_DELAY), c, held_charge);
      schedule_level(start + 22'(SPACING_DELAY), c, SPACING_LEVEL);
      schedule_level(reload_time - 22'd1, c, 0);
      schedule_level(reload_time, c, SPACING_LEVEL);
      schedule_level(reload_time + 22'd1, c, 0);
      schedule_flat_pulse(reload_time + 22'(SPACING_DELAY), c, LONG_GATE, 0, SPACING_LEVEL + FLAT_HEIGHT,
                          int'(HEIGHT) - SPACING_LEVEL + FLAT_HEIGHT * (LONG_GATE - 1));
      schedule_flat_pulse(start + 22'(SPACING_CHECK), c, LONG_GATE, 0, FLAT_HEIGHT, int'(HEIGHT) + FLAT_HEIGHT * (LONG_GATE - 1));
    end
    check_channel_singles("reload spacing");
  endtask

  function automatic logic [11:0] walk_word_address(input int word);
    return (word < WALK_WORDS / 2 ? ADDRESS_WALK0 : ADDRESS_WALK1) + 12'(4 * (word % (WALK_WORDS / 2)));
  endfunction

  // An odd multiplier maps distinct word and round numbers to distinct values.
  function automatic logic [31:0] walk_word_value(input int word, input int round);
    return 32'(word + WALK_WORDS * round) * 32'h9E37_79B1;
  endfunction

  // A reset that would fall near a pclk edge is left out, and the write then completes.
  task automatic write_walk_across_reset(input int word, input logic [31:0] data, input logic at_write,
                                         output logic reset_made);
    int seen;
    string edge_name;
    logic answered;
    logic error;
    logic [31:0] unused;
    reset_made = 1'b0;
    seen = at_write ? walk_watch::writes : walk_watch::write_starts;
    edge_name = at_write ? "is written" : "reaches the macro";
    fork
      apb_access(1'b1, walk_word_address(word), data, answered, error, unused);
      begin
        if (at_write)
          wait (walk_watch::writes != seen);
        else
          wait (walk_watch::write_starts != seen);
        if (pclk_distance($realtime + RESET_DELAY_NS) >= EDGE_CLEARANCE_NS) begin
          #(RESET_DELAY_NS);
          rst_n = 1'b0;
          reset_made = 1'b1;
          $display("rst_n falls %.1f ns after the edge at which walk word %0d %s", RESET_DELAY_NS, word, edge_name);
          #(RESET_MINIMUM_NS);
          wait_clear_of_edges(0.0);
          rst_n = 1'b1;
        end
      end
    join
    if (reset_made) begin
      while (!core_running)
        @(posedge clk);
      repeat (10)
        @(posedge pclk);
    end else if (!answered || error) begin
      fail($sformatf("write of walk word %0d refused", word));
    end
  endtask

  // A core reset that falls during a walk SRAM write keeps every other walk word, and the word being
  // written holds its old or its new value. Zero-delay simulation writes the macro from the values at
  // the edge, so no macro input or walk gate enable may change away from a rising clk edge either,
  // because in the layout that change can fall inside the macro's hold window.
  task automatic test_walk_reset_edge();
    logic [31:0] expected_word [WALK_WORDS];
    logic [31:0] old_word [WALK_WORDS];
    logic either_word [WALK_WORDS];
    logic [31:0] data;
    logic reset_made;
    int word;
    int resets;
    int wrong;
    set_watchdog_cycles(120000);
    reset_at_start();
    walk_watch::period_ns = period_ns;
    if (walk_watch::macros != 2 || walk_watch::gates != 2)
      fail($sformatf("%0d walk SRAMs and %0d walk gates watched, 2 of each expected", walk_watch::macros, walk_watch::gates));
    walk_watch::armed = 1'b1;

    for (int w = 0; w < WALK_WORDS; w++) begin
      expected_word[w] = walk_word_value(w, 0);
      old_word[w] = expected_word[w];
      either_word[w] = 1'b0;
      write_register(walk_word_address(w), expected_word[w]);
    end

    // reset in the cycle of the write, then after the writing edge
    word = 37;
    for (int at_write = 0; at_write < 2; at_write++) begin
      reset_made = 1'b0;
      while (!reset_made && word < 64) begin
        data = walk_word_value(word, 1);
        write_walk_across_reset(word, data, 1'(at_write), reset_made);
        old_word[word] = expected_word[word];
        expected_word[word] = data;
        either_word[word] = reset_made;
        word++;
      end
      if (!reset_made)
        fail("no walk write was clear of the pclk edges");
    end

    resets = 0;
    wrong = 0;
    for (int w = 0; w < WALK_WORDS; w++) begin
      read_register(walk_word_address(w), data);
      if (either_word[w])
        resets++;
      if (data === expected_word[w] || (either_word[w] && data === old_word[w]))
        continue;
      if (wrong < 5)
        fail($sformatf("walk word %0d (%h) reads %h, written %h%s", w, walk_word_address(w), data, expected_word[w],
                       either_word[w] ? $sformatf(" or %h before", old_word[w]) : ""));
      wrong++;
    end
    walk_watch::armed = 1'b0;
    $display("walk reset edge: %0d resets during writes, %0d of %0d words wrong, %0d walk SRAM writes, %0d changes away from a clk edge",
             resets, wrong, WALK_WORDS, walk_watch::writes, walk_watch::stray_changes);
    if (walk_watch::stray_changes != 0)
      fail($sformatf("%0d walk SRAM input or gate enable changes away from a rising clk edge", walk_watch::stray_changes));
  endtask

  task automatic set_watchdog_cycles(input longint cycles);
    watchdog_cycles = cycle_count + cycles;
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int c = 0; c < CHANNELS; c++) begin
      skew_setting[c] = '0;
      offset_setting[c] = '0;
      shape_index[c] = SHAPE_LENGTH;
      shape_height[c] = 0;
      level_count[c] = 0;
      level_next[c] = 0;
      level_offset[c] = 0;
    end
    build_shape();
    case (test_name)
      "close_times": test_close_times();
      "cycle_edges": test_cycle_edges();
      "reset_reads": test_reset_reads();
      "dark_step": test_dark_step();
      "channel_steps": test_channel_steps();
      "walk_reset_edge": test_walk_reset_edge();
      "full_rate_tails": test_full_rate_tails();
      "mixed_heights": test_mixed_heights();
      "held_levels": test_held_levels();
      "long_tails": test_long_tails();
      "close_pulses": test_close_pulses();
      "reload_spacing": test_reload_spacing();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
