`timescale 1ns / 1ps

module sinu_tsp_tb;

  localparam int CHANNELS = 16;
  localparam int ADC_DEPTH = 262144;
  localparam int CONFIG_DEPTH = 4096;
  localparam int RECORD_DEPTH = 65536;
  localparam int BUFFER_RECORDS = 1024;
  localparam int STALL_BACKLOG = 900;
  localparam int SETTLE_CYCLES = 2000;
  localparam int PROGRESS_CYCLES = 20000;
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
  localparam int CLAMP_OFFSETS [16] = '{-8195, 8195, -8193, 8193, -8192, 8192, -8191, 8191,
                                        -8190, 8190, -8189, 8189, -8188, 8188, -8187, 8187};

  localparam logic [31:0] ID_VALUE = 32'h5453_5031;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0200_0020;
  localparam logic [31:0] GATE_RESET = 32'h0000_003F;
  localparam logic [31:0] WINDOW_LIMIT = 32'd546;
  localparam logic [31:0] SKEW_MASK = 32'h0000_3FFF;

  localparam int CONTROLS = 6;
  localparam logic [11:0] CONTROL_ADDRESS [CONTROLS] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018};
  localparam logic [31:0] CONTROL_RESET [CONTROLS] = '{32'h0, 32'h0200_0020, 32'h3F, 32'h8, 32'h222, 32'h0};
  localparam logic [31:0] CONTROL_MASK [CONTROLS] = '{32'hFFFF, 32'h0FFF_0FFF, 32'h3F, 32'hF, 32'h3FF, 32'hFF};

  localparam int COUNTERS = 5;
  localparam int LOST = 0;
  localparam int FORCED = 1;
  localparam int LATE = 2;
  localparam int MULTIPLICITY = 3;
  localparam int DROPPED = 4;
  localparam logic [11:0] COUNTER_ADDRESS [COUNTERS] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};

  typedef enum logic [1:0] {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM} ready_mode_t;
  typedef enum logic [1:0] {STREAM_IDLE, STREAM_ARMED, STREAM_PLAYING, STREAM_DONE} stream_state_t;
  typedef enum logic [1:0] {INTERRUPT_NONE, INTERRUPT_APB, INTERRUPT_CORE, INTERRUPT_BOTH} interruption_t;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic [191:0] adc_data = '0;
  logic [63:0] link_data;
  logic link_valid;
  logic link_ready = 1'b0;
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

  // case files
  logic [207:0] adc_lines [ADC_DEPTH];
  logic [67:0] config_lines [CONFIG_DEPTH];
  logic [63:0] expected [RECORD_DEPTH];
  logic [63:0] case_expected [RECORD_DEPTH];
  int case_expected_count = 0;
  logic [31:0] start_line [1];
  logic [31:0] frames_line [1];
  int config_count = 0;
  int expected_count = 0;
  longint stream_cycles = 0;
  logic [21:0] start_time = '0;
  logic [191:0] idle_sample = '0;
  logic late_countable = 1'b0;
  logic case_late_countable = 1'b0;
  logic case_prescale_one = 1'b0;
  logic window_countable = 1'b0;
  logic [31:0] case_window = 32'h222;
  logic [31:0] case_channel_enable = '0;

  // bench state
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 7.5;
  int error_count = 0;
  longint cycle_count = 0;
  longint watchdog_cycles = 400000;
  logic monitor_armed = 1'b0;

  int release_edges = 0;
  logic core_running = 1'b0;
  logic [21:0] bench_time = '0;
  int core_reset_events = 0;
  int edge_reset_events = 0;
  real core_assert_ns = 0.0;
  real core_release_ns = 0.0;
  int apb_reset_events = 0;
  int apb_release_edges = 0;
  real apb_release_ns = 0.0;

  stream_state_t stream_state = STREAM_IDLE;
  logic setup_done = 1'b0;
  int adc_line = 0;
  int adc_remaining = 0;
  longint case_elapsed = 0;
  longint stream_end_cycle = 0;
  longint mark_cycles = -1;
  real stream_start_ns = 0.0;
  real stream_end_ns = 0.0;
  real mark_ns = 0.0;
  logic pattern_active = 1'b0;
  logic pattern_fast = 1'b0;
  int pulse_channel = 0;
  int pulse_length = 0;
  int pulse_step = 0;
  logic [11:0] pulse_values [2];
  logic [21:0] pulse_time = '0;

  ready_mode_t ready_mode = READY_LOW;
  int ready_duty = 50;
  logic [63:0] received [RECORD_DEPTH];
  logic [21:0] received_time [RECORD_DEPTH];
  int received_count = 0;
  longint last_receive_cycle = 0;
  logic hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic drain_active = 1'b0;
  logic drain_flowing = 1'b0;
  int drain_target = 0;
  int drain_wait = 0;

  logic [15:0] counter_values [COUNTERS];
  logic [31:0] control_shadow [CONTROLS];
  logic [31:0] skew_shadow [CHANNELS];
  logic [31:0] walk_shadow [2][256];
  int access_length = 0;
  int last_access_cycles = 0;

  // helpers
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL %s (cycle %0d, time base %0d, %0.1f ns)", message, cycle_count, bench_time, $realtime);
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

  function automatic logic mapped(input logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return word <= 10'd12 || (word >= 10'h010 && word <= 10'h01F) || (word >= 10'h100 && word <= 10'h2FF);
  endfunction

  function automatic logic [31:0] stored_control(input int index, input logic [31:0] data);
    logic [31:0] value;
    value = data & CONTROL_MASK[index];
    if (CONTROL_ADDRESS[index] == ADDRESS_WINDOW && value > WINDOW_LIMIT)
      value = WINDOW_LIMIT;
    return value;
  endfunction

  function automatic logic [11:0] walk_address(input int fitter, input int word);
    return (fitter == 0 ? ADDRESS_WALK0 : ADDRESS_WALK1) + 12'(4 * word);
  endfunction

  function automatic logic [21:0] config_time(input int line);
    return config_lines[line][65:44];
  endfunction

  function automatic longint config_offset(input int line);
    return longint'(22'(config_time(line) - start_time));
  endfunction

  function automatic logic is_timed(input int line);
    return config_lines[line][67:44] != 0;
  endfunction

  function automatic real edge_distance(input real moment);
    real half;
    real phase;
    real clk_distance;
    real pclk_distance;
    half = period_ns / 2.0;
    phase = moment - half * $floor(moment / half);
    clk_distance = phase < half - phase ? phase : half - phase;
    phase = (moment - PCLK_PHASE_NS) - 10.0 * $floor((moment - PCLK_PHASE_NS) / 10.0);
    pclk_distance = phase < 10.0 - phase ? phase : 10.0 - phase;
    return clk_distance < pclk_distance ? clk_distance : pclk_distance;
  endfunction

  // an asynchronous reset edge that meets a clock edge in zero-delay simulation is a race, so move it clear of both clocks
  task automatic wait_clear_of_edges(input real length_ns);
    while (edge_distance($realtime) < EDGE_CLEARANCE_NS || edge_distance($realtime + length_ns) < EDGE_CLEARANCE_NS)
      #0.1;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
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

  // reset tracking
  always @(negedge rst_n) begin
    core_reset_events++;
    core_assert_ns = $realtime;
    #0.2;
    if (monitor_armed && link_valid)
      fail("link_valid stays high after rst_n falls");
  end

  always @(posedge rst_n)
    core_release_ns = $realtime;

  always @(negedge presetn)
    apb_reset_events++;

  always @(posedge presetn)
    apb_release_ns = $realtime;

  // core clock side
  always @(posedge clk) begin
    logic was_running;
    logic reset_since_edge;
    logic [191:0] sample;
    int phase;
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

    // link monitor
    if (!was_running || reset_since_edge) begin
      if (monitor_armed && link_valid && !reset_since_edge)
        fail("link_valid high while the core is in reset");
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && !(link_valid && link_data == held_data))
        fail($sformatf("link word %h withdrawn or changed before it was taken", held_data));
      if (drain_active && received_count < drain_target && link_ready) begin
        if (link_valid)
          drain_flowing = 1'b1;
        else if (drain_flowing || drain_wait >= 2)
          fail($sformatf("link idle with ready high while the buffer holds records (%0d of %0d taken)", received_count, drain_target));
        else
          drain_wait++;
      end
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

    // adc stream
    if (!rst_n && stream_state != STREAM_IDLE)
      stream_state = STREAM_IDLE;
    case (stream_state)
      STREAM_ARMED:
        if (core_running && bench_time == start_time) begin
          if (!setup_done)
            fail("setup writes not finished at the start time");
          stream_state = STREAM_PLAYING;
          adc_line = 0;
          adc_remaining = int'(adc_lines[0][207:192]);
          case_elapsed = 0;
          stream_start_ns = $realtime;
        end
      STREAM_PLAYING: begin
        case_elapsed++;
        adc_remaining--;
        if (adc_remaining == 0) begin
          adc_line++;
          adc_remaining = int'(adc_lines[adc_line][207:192]);
          if (adc_remaining == 0) begin
            stream_state = STREAM_DONE;
            stream_end_ns = $realtime;
            stream_end_cycle = cycle_count;
          end
        end
      end
      STREAM_DONE:
        case_elapsed++;
      default: ;
    endcase
    if (stream_state != STREAM_IDLE && case_elapsed == mark_cycles)
      mark_ns = $realtime;

    if (stream_state == STREAM_PLAYING)
      adc_data <= adc_lines[adc_line][191:0];
    else if (pattern_active) begin
      // fast single-sample pulses for 200 cycles in every 1000, then three bursts that hit every channel at once
      phase = int'(cycle_count % 1000);
      if (pattern_fast)
        phase = int'(cycle_count % 2);
      for (int c = 0; c < CHANNELS; c++)
        sample[12 * c +: 12] = ((phase < 200 && phase % 2 == 1) || phase == 400 || phase == 600 || phase == 800) ? 12'd250 : 12'd100;
      adc_data <= sample;
    end else if (pulse_length > 0) begin
      sample = idle_sample;
      sample[12 * pulse_channel +: 12] = pulse_values[pulse_step];
      if (pulse_step == 0)
        pulse_time = bench_time;
      pulse_step++;
      if (pulse_step == pulse_length)
        pulse_length = 0;
      adc_data <= sample;
    end else if (stream_state == STREAM_IDLE || stream_state == STREAM_ARMED)
      adc_data <= idle_sample;

    // link ready
    case (ready_mode)
      READY_HIGH: link_ready <= 1'b1;
      READY_LOW: link_ready <= 1'b0;
      READY_TOGGLE: link_ready <= !link_ready;
      default: begin
        if ($urandom_range(63) == 0)
          ready_duty = $urandom_range(95, 5);
        link_ready <= $urandom_range(99) < ready_duty;
      end
    endcase
  end

  // apb side in reset
  always @(posedge pclk) begin
    if (monitor_armed && (!presetn || apb_release_edges < 2) && apb_pready)
      fail("apb_pready high while the APB side is in reset");
    if (!presetn)
      apb_release_edges = 0;
    else if (apb_release_edges < 2)
      apb_release_edges++;
  end

  // apb master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic answered, output logic error, output logic [31:0] read_data);
    int apb_events;
    int core_events;
    int cycles;
    real start_ns;
    logic core_refusing;
    logic core_settled;
    answered = 1'b0;
    error = 1'b0;
    read_data = '0;
    cycles = 0;
    @(posedge pclk);
    while (!presetn)
      @(posedge pclk);
    apb_events = apb_reset_events;
    core_events = core_reset_events;
    start_ns = $realtime;
    core_refusing = !rst_n && start_ns - core_assert_ns >= 3.0 * PCLK_PERIOD_NS
                    && start_ns - apb_release_ns >= 4.0 * PCLK_PERIOD_NS;
    core_settled = rst_n && start_ns - core_release_ns > 8.0 * PCLK_PERIOD_NS;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    if (apb_reset_events == apb_events) begin
      apb_penable <= 1'b1;
      while (!answered && cycles < APB_TIMEOUT_CYCLES) begin
        @(posedge pclk);
        cycles++;
        if (apb_reset_events != apb_events)
          break;
        if (apb_pready) begin
          answered = 1'b1;
          error = apb_pslverr;
          read_data = apb_prdata;
        end
      end
      if (!answered && apb_reset_events == apb_events)
        fail($sformatf("APB access to %h not answered", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    last_access_cycles = cycles;

    // response rules
    if (answered) begin
      if (error && read_data != '0)
        fail($sformatf("refused access to %h reads %h", address, read_data));
      if (core_refusing && !rst_n && core_reset_events == core_events && !(error && cycles == 1))
        fail($sformatf("access to %h during core reset not refused at once", address));
      if (core_settled && core_reset_events == core_events && error != !mapped(address))
        fail($sformatf("access to %h answered with pslverr %0b", address, error));
    end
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

  task automatic check_time_register();
    logic [21:0] first;
    logic [21:0] last;
    logic [31:0] data;
    first = bench_time;
    read_register(ADDRESS_TIME, data);
    last = bench_time;
    if (data[31:22] != 0 || 22'(data[21:0] - first) > 22'(last - first))
      fail($sformatf("TIME reads %0d outside %0d to %0d", data, first, last));
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(COUNTER_ADDRESS[i], data);
      if (data[31:16] != 0)
        fail($sformatf("counter %h reads %h", COUNTER_ADDRESS[i], data));
      counter_values[i] = data[15:0];
    end
    $display("counters: lost %0d forced %0d late %0d multiplicity %0d dropped %0d",
             counter_values[LOST], counter_values[FORCED], counter_values[LATE], counter_values[MULTIPLICITY], counter_values[DROPPED]);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic set_watchdog(input longint cycles);
    watchdog_cycles = cycle_count + cycles;
  endtask

  // resets
  task automatic reset_at_start();
    // a pulse ahead of the first clock edge clears a synchronizer that starts released, and the synchronizers are then let go once,
    // so the real assertion gives every flop, gated or not, an edge to reset on from any start state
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
    repeat (10)
      @(posedge pclk);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    wait_clear_of_edges(length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real length_ns);
    wait_clear_of_edges(length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic wait_core_settled();
    while (!core_running)
      @(posedge clk);
    repeat (10)
      @(posedge pclk);
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    logic [21:0] prescale;
    logic prescale_timed;
    logic counter_written;
    logic window_timed;
    int line;
    folder = {"tests/cases/", name, "/"};
    foreach (adc_lines[i])
      adc_lines[i] = '0;
    foreach (config_lines[i])
      config_lines[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
    start_line[0] = '1;
    $readmemh({folder, "adc.hex"}, adc_lines);
    $readmemh({folder, "start.hex"}, start_line);
    $readmemh({folder, "config.hex"}, config_lines);
    $readmemh({folder, "expected.hex"}, expected);

    stream_cycles = 0;
    line = 0;
    while (line < ADC_DEPTH && adc_lines[line][207:192] != 0) begin
      stream_cycles += longint'(adc_lines[line][207:192]);
      line++;
    end
    if (line == 0 || line == ADC_DEPTH)
      fail($sformatf("%sadc.hex has no stream or no end line", folder));
    idle_sample = adc_lines[0][191:0];

    if (start_line[0][31:22] != 0)
      fail($sformatf("%sstart.hex holds %h", folder, start_line[0]));
    start_time = start_line[0][21:0];

    config_count = 0;
    while (config_count < CONFIG_DEPTH && config_lines[config_count] != '1)
      config_count++;
    if (config_count == CONFIG_DEPTH)
      fail($sformatf("%sconfig.hex has no end line", folder));

    expected_count = 0;
    while (expected_count < RECORD_DEPTH && expected[expected_count] != '1)
      expected_count++;
    if (expected_count == RECORD_DEPTH)
      fail($sformatf("%sexpected.hex has no end line", folder));
    case_expected = expected;
    case_expected_count = expected_count;

    // every released single gives a single record when PRESCALE stays at 1, so the late flags must add up to LATE_SINGLES
    prescale = '0;
    prescale_timed = 1'b0;
    counter_written = 1'b0;
    window_timed = 1'b0;
    case_window = 32'h222;
    case_channel_enable = '0;
    for (int i = 0; i < config_count; i++) begin
      if (config_lines[i][43:34] == ADDRESS_PRESCALE[11:2]) begin
        if (is_timed(i))
          prescale_timed = 1'b1;
        else
          prescale = 22'(config_lines[i][7:0]);
      end
      if (config_lines[i][43:34] == ADDRESS_WINDOW[11:2]) begin
        if (is_timed(i))
          window_timed = 1'b1;
        else
          case_window = stored_control(4, config_lines[i][31:0]);
      end
      if (config_lines[i][43:34] >= ADDRESS_LOST_SINGLES[11:2] && config_lines[i][43:34] <= ADDRESS_DROPPED_RECORDS[11:2])
        counter_written = 1'b1;
      if (config_lines[i][43:34] == ADDRESS_CHANNEL_ENABLE[11:2] && !is_timed(i))
        case_channel_enable = config_lines[i][31:0] & 32'hFFFF;
      if (is_timed(i) && config_offset(i) >= stream_cycles)
        fail($sformatf("timed write on line %0d lies outside the stream", i));
    end
    case_prescale_one = prescale == 1 && !prescale_timed;
    case_late_countable = case_prescale_one && !counter_written;
    late_countable = case_late_countable;
    window_countable = !window_timed;
    $display("case %s: start %0d, %0d stream cycles, %0d configuration writes, %0d expected records",
             name, start_time, stream_cycles, config_count, expected_count);
  endtask

  // case playback
  task automatic arm_stream();
    setup_done = 1'b0;
    stream_state = STREAM_ARMED;
  endtask

  // the case streams use PRESCALE 1, so every single record stands for a released single and any other N keeps every Nth
  task automatic select_prescale(input int prescale);
    int count;
    count = 0;
    expected_count = 0;
    for (int i = 0; i < case_expected_count; i++) begin
      if (case_expected[i][63:62] == 2'b10) begin
        count++;
        if (prescale != 0 && count == prescale) begin
          expected[expected_count] = case_expected[i];
          expected_count++;
          count = 0;
        end
      end else begin
        expected[expected_count] = case_expected[i];
        expected_count++;
      end
    end
    for (int i = 0; i < config_count; i++)
      if (!is_timed(i) && config_lines[i][43:34] == ADDRESS_PRESCALE[11:2])
        config_lines[i][31:0] = 32'(prescale);
    if (!case_prescale_one)
      fail("the case does not use PRESCALE 1");
    late_countable = case_late_countable && prescale == 1;
    $display("PRESCALE %0d: %0d expected records", prescale, expected_count);
  endtask

  // channels are independent, so a case played on fewer channels keeps exactly the records of those channels
  task automatic select_channels(input logic [15:0] enable);
    logic [3:0] first;
    logic [3:0] second;
    expected_count = 0;
    for (int i = 0; i < case_expected_count; i++) begin
      first = case_expected[i][61:58];
      second = case_expected[i][57:54];
      if (enable[first] && (case_expected[i][63:62] != 2'b01 || enable[second])) begin
        expected[expected_count] = case_expected[i];
        expected_count++;
      end
    end
    expected[expected_count] = '1;
    for (int i = 0; i < config_count; i++)
      if (!is_timed(i) && config_lines[i][43:34] == ADDRESS_CHANNEL_ENABLE[11:2])
        config_lines[i][31:0] = 32'(enable);
    case_channel_enable = 32'(enable);
    $display("CHANNEL_ENABLE %h: %0d expected records", enable, expected_count);
  endtask

  // WINDOW goes last, after the other setting of the coincidence unit, so that a WINDOW write is seen to
  // reach the unit by itself.
  task automatic configure_case();
    check_time_register();
    for (int i = 0; i < config_count; i++)
      if (!is_timed(i) && config_lines[i][43:34] != ADDRESS_WINDOW[11:2])
        write_register(config_lines[i][43:32], config_lines[i][31:0]);
    for (int i = 0; i < config_count; i++)
      if (!is_timed(i) && config_lines[i][43:34] == ADDRESS_WINDOW[11:2])
        write_register(config_lines[i][43:32], config_lines[i][31:0]);
    setup_done = 1'b1;
    $display("setup finished %0d cycles ahead of the start time", 22'(start_time - bench_time));
  endtask

  task automatic perform_interruption(input interruption_t interruption);
    logic answered;
    logic error;
    logic [31:0] data;
    logic inflight_answered;
    logic inflight_error;
    logic [31:0] inflight_data;
    int cycle;
    real offset;
    int events;
    cycle = $urandom_range(access_length + 2);
    offset = 1.0 + real'($urandom_range(170)) / 10.0;
    events = core_reset_events;
    case (interruption)
      INTERRUPT_APB: begin
        fork
          apb_access(1'b0, ADDRESS_CHANNEL_ENABLE, '0, inflight_answered, inflight_error, inflight_data);
          begin
            @(posedge pclk);
            repeat (cycle)
              @(posedge pclk);
            #(offset);
            pulse_apb_reset(RESET_MINIMUM_NS);
          end
        join
        if (inflight_answered && (inflight_error || inflight_data != case_channel_enable))
          fail($sformatf("read cut by presetn answered %h with pslverr %0b", inflight_data, inflight_error));
        check_register(ADDRESS_ID, ID_VALUE, "first access after presetn");
        check_register(ADDRESS_CHANNEL_ENABLE, case_channel_enable, "after presetn");
        if (inflight_answered)
          $display("presetn in cycle %0d of a read at case cycle %0d, read answered", cycle, case_elapsed);
        else
          $display("presetn in cycle %0d of a read at case cycle %0d, read cut", cycle, case_elapsed);
      end
      INTERRUPT_CORE: begin
        fork
          begin
            apb_access(1'b0, ADDRESS_CHANNEL_ENABLE, '0, inflight_answered, inflight_error, inflight_data);
            while ($realtime - core_assert_ns < 3.5 * PCLK_PERIOD_NS || core_reset_events == events)
              @(posedge pclk);
            apb_access(1'b1, ADDRESS_THRESHOLD, 32'h0123_0456, answered, error, data);
            apb_access(1'b0, ADDRESS_ID, '0, answered, error, data);
            wait (rst_n);
            apb_access(1'b0, ADDRESS_ID, '0, answered, error, data);
            if (!answered || (!error && data != ID_VALUE))
              fail($sformatf("first access after rst_n answered %h with pslverr %0b", data, error));
          end
          begin
            @(posedge pclk);
            repeat (cycle)
              @(posedge pclk);
            #(offset);
            // long enough for the refused write and read to fit inside it
            pulse_core_reset(4.0 * RESET_MINIMUM_NS);
          end
        join
        if (inflight_answered && !inflight_error && inflight_data != case_channel_enable)
          fail($sformatf("read cut by rst_n answered %h with OKAY", inflight_data));
        if (!inflight_answered)
          fail("read cut by rst_n not answered");
        $display("rst_n in cycle %0d of a read at case cycle %0d, %0d records taken", cycle, case_elapsed, received_count);
      end
      INTERRUPT_BOTH: begin
        fork
          apb_access(1'b0, ADDRESS_CHANNEL_ENABLE, '0, inflight_answered, inflight_error, inflight_data);
          begin
            @(posedge pclk);
            repeat (cycle)
              @(posedge pclk);
            #(offset);
            wait_clear_of_edges(RESET_MINIMUM_NS + 1.0);
            rst_n = 1'b0;
            #1.0;
            presetn = 1'b0;
            #(RESET_MINIMUM_NS);
            if ($urandom_range(1) == 0) begin
              rst_n = 1'b1;
              #1.0;
              presetn = 1'b1;
            end else begin
              presetn = 1'b1;
              apb_access(1'b0, ADDRESS_ID, '0, answered, error, data);
              if (!answered || (!error && data != ID_VALUE))
                fail($sformatf("first access after presetn answered %h with pslverr %0b", data, error));
              wait_clear_of_edges(0.0);
              rst_n = 1'b1;
            end
          end
        join
        if (inflight_answered && !inflight_error && inflight_data != case_channel_enable)
          fail($sformatf("read cut by both resets answered %h with OKAY", inflight_data));
        apb_access(1'b0, ADDRESS_ID, '0, answered, error, data);
        if (!answered || (!error && data != ID_VALUE))
          fail($sformatf("first access after both resets answered %h with pslverr %0b", data, error));
        $display("both resets in cycle %0d of a read at case cycle %0d, %0d records taken", cycle, case_elapsed, received_count);
      end
      default: ;
    endcase
  endtask

  task automatic play_timed_writes(input interruption_t interruption, input longint interrupt_at);
    logic pending;
    longint next;
    pending = interruption != INTERRUPT_NONE;
    for (int i = 0; i <= config_count; i++) begin
      next = -1;
      if (i < config_count && is_timed(i))
        next = config_offset(i);
      if (pending && (i == config_count || (next >= 0 && interrupt_at <= next))) begin
        while (stream_state == STREAM_ARMED || (stream_state != STREAM_IDLE && case_elapsed < interrupt_at))
          @(posedge pclk);
        perform_interruption(interruption);
        pending = 1'b0;
        if (interruption != INTERRUPT_APB)
          return;
      end
      if (next >= 0) begin
        while (stream_state == STREAM_ARMED || (stream_state != STREAM_IDLE && case_elapsed < next))
          @(posedge pclk);
        if (stream_state == STREAM_IDLE)
          return;
        write_register(config_lines[i][43:32], config_lines[i][31:0]);
      end
    end
  endtask

  task automatic wait_for_records(input int count);
    while (stream_state != STREAM_DONE)
      @(posedge clk);
    while (received_count < count && cycle_count - (last_receive_cycle > stream_end_cycle ? last_receive_cycle : stream_end_cycle) < PROGRESS_CYCLES)
      @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
  endtask

  task automatic run_case();
    received_count = 0;
    arm_stream();
    configure_case();
    fork
      play_timed_writes(INTERRUPT_NONE, 0);
      wait_for_records(expected_count);
    join
  endtask

  function automatic longint choose_interruption(input longint low, input longint high);
    longint moment;
    logic clear;
    moment = low;
    for (int attempt = 0; attempt < 200; attempt++) begin
      moment = low + longint'($urandom_range(32'(high - low)));
      clear = 1'b1;
      for (int i = 0; i < config_count; i++)
        if (is_timed(i) && config_offset(i) + 60 > moment && config_offset(i) < moment + 200)
          clear = 1'b0;
      if (clear)
        return moment;
    end
    return moment;
  endfunction

  // checks of the received stream
  task automatic compare_exact(input string what);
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
      else if (received_count < expected_count)
        fail($sformatf("%s: first missing record %s", what, describe(expected[received_count])));
    end
    $display("%s: %0d records received, %0d expected, %0d mismatches", what, received_count, expected_count, mismatches);
  endtask

  // Late singles leave out of time order, and the seven pairs that a single with more partners writes
  // follow the release order. The singles are therefore matched with the model by content, whatever their
  // late flag, and the pair records are rebuilt from the received release order by the coincidence rule:
  // one entry per channel, most recent first, the first seven within the window in either direction. A
  // pair of the model may be missing only where its later-released single found more than seven partners.
  task automatic count_error(inout int errors, input string message);
    if (errors < 5)
      fail(message);
    errors++;
  endtask

  task automatic compare_released(input string what);
    logic used [RECORD_DEPTH];
    int partners [RECORD_DEPTH];
    int position [RECORD_DEPTH];
    logic [31:0] last_time [CHANNELS];
    logic last_valid [CHANNELS];
    int last_index [CHANNELS];
    int order [CHANNELS];
    logic [63:0] single;
    logic [63:0] pair;
    logic [31:0] difference;
    logic [31:0] earlier_time;
    logic found;
    logic first_earlier;
    int channel;
    int written;
    int cursor;
    int singles;
    int errors;
    int dropped;
    int a;
    int b;
    errors = 0;
    dropped = 0;
    singles = 0;
    cursor = 0;
    for (int j = 0; j < expected_count; j++)
      used[j] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      last_valid[c] = 1'b0;
      order[c] = c;
    end

    for (int i = 0; i < received_count && i < RECORD_DEPTH; i++) begin
      if (received[i][63:62] != 2'b10)
        continue;
      single = received[i];
      channel = int'(single[61:58]);

      // singles against the model
      found = 1'b0;
      for (int j = 0; j < expected_count && !found; j++)
        if (!used[j] && expected[j][63:62] == 2'b10 && (expected[j] | 64'(1) << 57) == (single | 64'(1) << 57)) begin
          used[j] = 1'b1;
          found = 1'b1;
        end
      if (!found)
        count_error(errors, $sformatf("%s record %0d matches no single of the model: %s", what, i, describe(single)));

      // pairs in history order
      written = 0;
      partners[singles] = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        int c;
        c = order[k];
        difference = single[31:0] - last_time[c];
        if (difference[31])
          difference = -difference;
        if (c == channel || !last_valid[c] || difference > case_window)
          continue;
        partners[singles]++;
        if (written == 7)
          continue;
        first_earlier = $signed(last_time[c] - single[31:0]) < 0 || (last_time[c] == single[31:0] && c < channel);
        earlier_time = first_earlier ? last_time[c] : single[31:0];
        pair = {2'b01, 4'(first_earlier ? c : channel), 4'(first_earlier ? channel : c),
                10'(difference), 12'd0, earlier_time};
        if ((cursor + written >= i || received[cursor + written] !== pair))
          count_error(errors, $sformatf("%s record %0d: got %s, the release order gives %s", what, cursor + written,
                         describe(received[cursor + written]), describe(pair)));
        written++;
      end
      if (cursor + written != i)
        count_error(errors, $sformatf("%s: %0d pair records before record %0d, the release order gives %0d", what, i - cursor, i, written));
      position[singles] = i;
      singles++;
      cursor = i + 1;

      // most recent first
      for (int k = 0; k < CHANNELS; k++)
        if (order[k] == channel) begin
          for (int m = k; m > 0; m--)
            order[m] = order[m - 1];
          order[0] = channel;
          break;
        end
      last_time[channel] = single[31:0];
      last_valid[channel] = 1'b1;
    end
    if (cursor != received_count)
      count_error(errors, $sformatf("%s: %0d records after the last single record", what, received_count - cursor));

    for (int j = 0; j < expected_count; j++) begin
      if (expected[j][63:62] == 2'b10) begin
        if (!used[j])
          count_error(errors, $sformatf("%s: single of the model not received: %s", what, describe(expected[j])));
        continue;
      end

      // a pair of the model is either received or dropped by the limit of seven
      found = 1'b0;
      for (int i = 0; i < received_count && !found; i++)
        if (received[i] === expected[j])
          found = 1'b1;
      if (found)
        continue;
      a = -1;
      b = -1;
      for (int k = 0; k < singles; k++) begin
        single = received[position[k]];
        if (single[61:58] == expected[j][61:58] && single[31:0] == expected[j][31:0])
          a = k;
        if (single[61:58] == expected[j][57:54] && single[31:0] == expected[j][31:0] + 32'(expected[j][53:44]))
          b = k;
      end
      if (a >= 0 && b >= 0 && partners[a > b ? a : b] > 7)
        dropped++;
      else
        count_error(errors, $sformatf("%s: pair of the model not received: %s", what, describe(expected[j])));
    end
    $display("%s: %0d records received, %0d expected, %0d singles, %0d pairs of the model beyond seven, %0d errors",
             what, received_count, expected_count, singles, dropped, errors);
  endtask

  // The lateness of a late single is the latest time released before it less its own, which the
  // specification bounds below 48 cycles.
  task automatic check_lateness(input string what);
    logic [31:0] latest;
    logic [31:0] difference;
    logic held;
    int worst;
    held = 1'b0;
    worst = 0;
    for (int i = 0; i < received_count && i < RECORD_DEPTH; i++)
      if (received[i][63:62] == 2'b10) begin
        difference = latest - received[i][31:0];
        if (held && !difference[31]) begin
          if (difference >= 32'd49152)
            fail($sformatf("%s record %0d leaves %0d LSB after a released time: %s", what, i, difference, describe(received[i])));
          if (int'(difference) > worst)
            worst = int'(difference);
        end else
          latest = received[i][31:0];
        held = 1'b1;
      end
    $display("FIGURE lateness_lsb_%s %0d", what, worst);
  endtask

  task automatic compare_prefix(input string what);
    int limit;
    limit = received_count < expected_count ? received_count : expected_count;
    for (int i = 0; i < limit; i++)
      if (received[i] !== expected[i]) begin
        fail($sformatf("%s record %0d: got %s, expected %s", what, i, describe(received[i]), describe(expected[i])));
        break;
      end
    if (received_count > expected_count)
      fail($sformatf("%s: %0d records received, %0d expected", what, received_count, expected_count));
    $display("%s: %0d records before the reset match", what, received_count);
  endtask

  task automatic compare_with_gaps(output int gaps, output longint dropped, output int first_gap);
    int position;
    gaps = 0;
    dropped = 0;
    first_gap = -1;
    position = 0;
    for (int i = 0; i < received_count; i++) begin
      if (received[i][63:62] == 2'b11) begin
        if (received[i][61:32] != 0 || received[i][31:0] == 0)
          fail($sformatf("malformed loss record %h", received[i]));
        if (gaps == 0)
          first_gap = position;
        if (gaps < 8)
          $display("loss record %0d after %0d expected records: %0d dropped", i, position, received[i][31:0]);
        gaps++;
        dropped += longint'(received[i][31:0]);
        position += int'(received[i][31:0]);
      end else begin
        if (position >= expected_count || received[i] !== expected[position]) begin
          fail($sformatf("record %0d at time base %0d: got %s, expected %s", i, received_time[i], describe(received[i]),
                         position < expected_count ? describe(expected[position]) : "none"));
          return;
        end
        position++;
      end
    end
    if (position != expected_count)
      fail($sformatf("received stream with its loss records covers %0d of %0d expected records", position, expected_count));
  endtask

  // The history holds the last single of each channel, so a single counts once it pairs with seven of them
  // in either direction of time.
  function automatic int count_multiplicity();
    logic [31:0] last_time [CHANNELS];
    logic last_valid [CHANNELS];
    logic [31:0] difference;
    int channel;
    int pairs;
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      last_valid[c] = 1'b0;
    for (int i = 0; i < received_count; i++)
      if (received[i][63:62] == 2'b10) begin
        channel = int'(received[i][61:58]);
        pairs = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          difference = received[i][31:0] - last_time[c];
          if (difference[31])
            difference = -difference;
          if (c != channel && last_valid[c] && difference <= case_window)
            pairs++;
        end
        if (pairs >= 7)
          count++;
        last_time[channel] = received[i][31:0];
        last_valid[channel] = 1'b1;
      end
    return count;
  endfunction

  // With every released single on the link, a single is late exactly when its time lies below that of the
  // single record before it. A loss record breaks the sequence.
  task automatic check_late_flags(input string what, output int late);
    logic [31:0] previous;
    logic [31:0] difference;
    logic held;
    int wrong;
    held = 1'b0;
    late = 0;
    wrong = 0;
    for (int i = 0; i < received_count && i < RECORD_DEPTH; i++)
      case (received[i][63:62])
        2'b10: begin
          difference = received[i][31:0] - previous;
          if (received[i][57])
            late++;
          // A single leaves late by less than 48 cycles. A longer step back follows a quiet period,
          // which clears the late-flag reference, as the time base nears its wrap.
          if (received[i][57] != (held && difference[31] && 32'(-difference) < 32'd49152)) begin
            if (wrong < 5)
              fail($sformatf("%s record %0d: late flag %0b after a single at %h: %s", what, i, received[i][57], previous,
                             describe(received[i])));
            wrong++;
          end
          previous = received[i][31:0];
          held = 1'b1;
        end
        2'b11: held = 1'b0;
        default: ;
      endcase
  endtask

  task automatic check_counters_after_case(input logic link_kept_up);
    int late;
    int multiplicity;
    read_counters();
    if (link_kept_up && counter_values[DROPPED] != 0)
      fail("records dropped although the link kept up");
    if (late_countable) begin
      check_late_flags("late flags", late);
      if (late > 65535)
        late = 65535;
      if (counter_values[LATE] != late)
        fail($sformatf("LATE_SINGLES reads %0d, %0d single records carry the late flag", counter_values[LATE], late));
      multiplicity = count_multiplicity();
      if (multiplicity > 65535)
        multiplicity = 65535;
      if (window_countable && counter_values[MULTIPLICITY] != multiplicity)
        fail($sformatf("MULTIPLICITY reads %0d, the single records give %0d", counter_values[MULTIPLICITY], multiplicity));
    end
  endtask

  // T of a single-sample pulse, which gives n below 2 and so t0 = 0
  function automatic logic [31:0] pulse_single_time(input logic [21:0] coarse, input int channel, input logic [17:0] charge,
                                                    input int shift);
    logic [31:0] word;
    longint fraction;
    longint product;
    longint quotient;
    longint remainder;
    longint walk;
    int bin;
    bin = (charge >> shift) > 31 ? 31 : int'(charge >> shift);
    word = walk_shadow[channel / 8][(channel % 8) * 32 + bin];
    if ((charge >> shift) > 31)
      fraction = 65535;
    else
      fraction = longint'(charge % (18'd1 << shift)) << (16 - shift);
    product = longint'($signed(word[31:16])) * fraction;
    quotient = product >>> 16;
    remainder = product - quotient * 65536;
    if (remainder > 32768 || (remainder == 32768 && quotient % 2 != 0))
      quotient++;
    walk = longint'($signed(word[15:0])) + quotient;
    if (walk > 8191)
      walk = 8191;
    if (walk < -8192)
      walk = -8192;
    return 32'(longint'(coarse) * 1024 - longint'($signed(skew_shadow[channel][13:0])) - walk);
  endfunction

  task automatic drive_pulse(input int channel, input int length, input logic [11:0] first, input logic [11:0] second);
    pulse_values[0] = first;
    pulse_values[1] = second;
    pulse_channel = channel;
    pulse_step = 0;
    pulse_length = length;
    while (pulse_length != 0)
      @(posedge clk);
  endtask

  // tests
  task automatic test_workload();
    int frames;
    int window;
    int delivered;
    load_case("workload");
    frames_line[0] = '0;
    $readmemh("tests/cases/workload/frames.hex", frames_line);
    frames = int'(frames_line[0]);
    if (frames == 0)
      fail("tests/cases/workload/frames.hex holds no frame count");
    window = 128 * frames;
    mark_cycles = window;
    set_watchdog(longint'(start_time) + stream_cycles + 200000);
    reset_at_start();
    ready_mode = READY_HIGH;
    run_case();
    compare_exact("workload");
    delivered = 0;
    for (int i = 0; i < received_count; i++)
      if (received[i][63:62] == 2'b10 && 22'(received[i][31:10] - start_time) < 22'(window))
        delivered++;
    $display("%0d single records in %0d frames", delivered, frames);
    $display("FIGURE singles_per_kcycle %0.2f", real'(delivered) * 1000.0 / real'(window));
    $display("FIGURE workload_start_ns %0.1f", stream_start_ns);
    $display("FIGURE workload_end_ns %0.1f", mark_ns);
    check_counters_after_case(1'b1);
  endtask

  task automatic test_idle();
    load_case("idle");
    set_watchdog(longint'(start_time) + stream_cycles + 200000);
    reset_at_start();
    ready_mode = READY_HIGH;
    run_case();
    compare_exact("idle");
    $display("FIGURE idle_start_ns %0.1f", stream_start_ns);
    $display("FIGURE idle_end_ns %0.1f", stream_end_ns);
    read_counters();
    for (int i = 0; i < COUNTERS; i++)
      if (counter_values[i] != 0)
        fail($sformatf("counter %h reads %0d after baseline noise alone", COUNTER_ADDRESS[i], counter_values[i]));
  endtask

  task automatic test_exact(input string name);
    load_case(name);
    set_watchdog(longint'(start_time) + stream_cycles + 200000);
    reset_at_start();
    ready_mode = READY_HIGH;
    run_case();
    compare_exact(name);
    check_counters_after_case(1'b1);
  endtask

  task automatic drive_link_phases();
    while (stream_state != STREAM_PLAYING)
      @(posedge clk);
    ready_mode = READY_HIGH;
    while (case_elapsed < stream_cycles / 4)
      @(posedge clk);
    ready_mode = READY_TOGGLE;
    while (case_elapsed < stream_cycles / 2)
      @(posedge clk);
    ready_mode = READY_RANDOM;
    while (case_elapsed < 3 * stream_cycles / 4 || expected_count - received_count > STALL_BACKLOG)
      @(posedge clk);
    ready_mode = READY_LOW;
    while (stream_state != STREAM_DONE)
      @(posedge clk);
    wait_cycles(3000);
    $display("link stalled from case cycle %0d, %0d records waiting when traffic stopped", case_elapsed - 3000,
             expected_count - received_count);
    if (received_count >= expected_count)
      fail("no record waited in the buffer during the stall");
    drain_flowing = 1'b0;
    drain_wait = 0;
    drain_target = expected_count;
    drain_active = 1'b1;
    ready_mode = READY_HIGH;
    while (received_count < expected_count && cycle_count - last_receive_cycle < 1000)
      @(posedge clk);
    drain_active = 1'b0;
  endtask

  task automatic test_link();
    load_case("coincidence");
    set_watchdog(longint'(start_time) + 2 * stream_cycles + 200000);
    reset_at_start();
    received_count = 0;
    arm_stream();
    configure_case();
    fork
      play_timed_writes(INTERRUPT_NONE, 0);
      drive_link_phases();
    join
    wait_cycles(SETTLE_CYCLES);
    compare_exact("link");
    check_counters_after_case(1'b1);
  endtask

  task automatic test_overflow();
    int gaps;
    longint dropped;
    int first_gap;
    logic [31:0] data;
    load_case("overflow");
    set_watchdog(longint'(start_time) + stream_cycles + 300000);
    reset_at_start();
    ready_mode = READY_LOW;
    received_count = 0;
    arm_stream();
    configure_case();
    fork
      play_timed_writes(INTERRUPT_NONE, 0);
      begin
        // the stall outlasts the first drop by most of the case, so the loss record is written while traffic goes on
        data = '0;
        while (data == 0 && stream_state != STREAM_DONE)
          read_register(ADDRESS_DROPPED_RECORDS, data);
        $display("first record dropped by case cycle %0d", case_elapsed);
        if (data == 0)
          fail("the buffer never filled");
        while (case_elapsed < 7 * stream_cycles / 10)
          @(posedge clk);
        if (received_count != 0)
          fail("records taken while the link was stalled");

        // The full buffer must drain at one record per cycle while records keep arriving, because a write
        // that takes the bank of the next word costs a read that only a second read in one cycle makes up.
        drain_flowing = 1'b0;
        drain_wait = 0;
        drain_target = BUFFER_RECORDS;
        drain_active = 1'b1;
        ready_mode = READY_HIGH;
      end
    join
    wait_for_records(expected_count);
    drain_active = 1'b0;

    compare_with_gaps(gaps, dropped, first_gap);
    $display("overflow: %0d records received, %0d loss records for %0d records dropped from record %0d on",
             received_count, gaps, dropped, first_gap);
    if (gaps == 0)
      fail("no loss record");
    if (first_gap < BUFFER_RECORDS)
      fail($sformatf("records dropped after %0d records, before the buffer was full", first_gap));
    for (int i = first_gap; i < first_gap + gaps; i++)
      if (received[i][63:62] != 2'b11)
        fail("the loss records do not stand together, so the dropped records do not form one gap");
    read_counters();
    if (32'(counter_values[DROPPED]) != (dropped > 65535 ? 32'd65535 : 32'(dropped)))
      fail($sformatf("DROPPED_RECORDS reads %0d for %0d dropped records", counter_values[DROPPED], dropped));
    write_register(ADDRESS_DROPPED_RECORDS, 32'hFFFF_FFFF);
    check_register(ADDRESS_DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS after clearing");
  endtask

  task automatic check_all_registers(input string what);
    logic [31:0] data;
    check_register(ADDRESS_ID, ID_VALUE, what);
    for (int i = 0; i < CONTROLS; i++)
      check_register(CONTROL_ADDRESS[i], control_shadow[i], what);
    for (int c = 0; c < CHANNELS; c++)
      check_register(ADDRESS_SKEW + 12'(4 * c), skew_shadow[c], what);
    for (int i = 0; i < COUNTERS; i++)
      check_register(COUNTER_ADDRESS[i], 32'(counter_values[i]), what);
    check_time_register();
  endtask

  task automatic write_control(input int index, input logic [31:0] data);
    write_register(CONTROL_ADDRESS[index], data);
    control_shadow[index] = stored_control(index, data);
  endtask

  task automatic write_walk(input int fitter, input int word, input logic [31:0] data);
    write_register(walk_address(fitter, word), data);
    walk_shadow[fitter][word] = data;
  endtask

  task automatic check_walk(input int fitter, input int word, input string what);
    check_register(walk_address(fitter, word), walk_shadow[fitter][word], what);
  endtask

  task automatic test_walk();
    logic [31:0] data;
    logic answered;
    logic error;
    logic [11:0] address;
    logic [15:0] counted [COUNTERS];
    int gaps;
    int loss_position;
    int shift;
    int channel;
    int height;
    int tail;
    int late;
    logic [17:0] charge;
    idle_sample = {CHANNELS{12'd100}};
    set_watchdog(600000);
    reset_at_start();
    ready_mode = READY_LOW;

    // reset values
    for (int i = 0; i < CONTROLS; i++)
      control_shadow[i] = CONTROL_RESET[i];
    for (int c = 0; c < CHANNELS; c++)
      skew_shadow[c] = '0;
    for (int i = 0; i < COUNTERS; i++)
      counter_values[i] = '0;
    check_all_registers("reset value");
    check_register(12'h003, ID_VALUE, "byte address bits ignored");
    check_register(12'h00E, GATE_RESET, "byte address bits ignored");

    // walk tables with the fitters idle
    for (int f = 0; f < 2; f++)
      for (int a = 0; a < 256; a++)
        write_walk(f, a, $urandom);
    for (int f = 0; f < 2; f++)
      for (int a = 0; a < 256; a++)
        check_walk(f, a, "walk table read-back");

    // register read-back
    for (int i = 0; i < CONTROLS; i++) begin
      write_control(i, $urandom);
      check_register(CONTROL_ADDRESS[i], control_shadow[i], "random write");
      write_control(i, 32'hFFFF_FFFF);
      check_register(CONTROL_ADDRESS[i], control_shadow[i], "all ones");
      write_control(i, 32'h0);
      check_register(CONTROL_ADDRESS[i], control_shadow[i], "all zeros");
    end
    foreach (skew_shadow[c]) begin
      data = $urandom;
      write_register(ADDRESS_SKEW + 12'(4 * c), data);
      skew_shadow[c] = data & SKEW_MASK;
    end
    for (int i = 0; i < CONTROLS; i++)
      write_control(i, $urandom);
    write_register(ADDRESS_SKEW + 12'(4 * 5) + 12'd2, 32'h0000_2AAA);
    skew_shadow[5] = 32'h0000_2AAA;
    check_all_registers("after writes to every register");

    // window limit
    write_control(4, 32'd545);
    check_register(ADDRESS_WINDOW, 32'd545, "window");
    write_control(4, 32'd546);
    check_register(ADDRESS_WINDOW, 32'd546, "window");
    write_control(4, 32'd547);
    check_register(ADDRESS_WINDOW, 32'd546, "window above the limit");
    write_control(4, 32'h0000_0400);
    check_register(ADDRESS_WINDOW, 32'd0, "window unused bits");

    // read-only and unmapped addresses
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_TIME, 32'h0000_0000);
    for (int i = 0; i < 24; i++) begin
      case (i)
        0: address = 12'h034;
        1: address = 12'h038;
        2: address = 12'h03C;
        3: address = 12'h080;
        4: address = 12'h0FC;
        5: address = 12'h100;
        6: address = 12'h3FC;
        7: address = 12'hC00;
        8: address = 12'hFFC;
        9: address = 12'h084;
        10: address = 12'hC04;
        11: address = 12'h037;
        default: begin
          address = 12'($urandom_range(12'hFFF));
          while (mapped(address))
            address = 12'($urandom_range(12'hFFF));
        end
      endcase
      apb_access(1'b1, address, $urandom, answered, error, data);
      if (!answered || !error)
        fail($sformatf("write to unmapped %h not refused", address));
      apb_access(1'b0, address, '0, answered, error, data);
      if (!answered || !error || data != 0)
        fail($sformatf("read of unmapped %h answered %h with pslverr %0b", address, data, error));
    end
    check_all_registers("after writes to read-only and unmapped addresses");
    for (int f = 0; f < 2; f++)
      for (int a = 0; a < 256; a += 17)
        check_walk(f, a, "walk table after unmapped writes");

    // core reset keeps the walk tables
    pulse_core_reset(RESET_MINIMUM_NS);
    wait_core_settled();
    for (int i = 0; i < CONTROLS; i++)
      control_shadow[i] = CONTROL_RESET[i];
    for (int c = 0; c < CHANNELS; c++)
      skew_shadow[c] = '0;
    check_all_registers("reset value after rst_n");
    for (int f = 0; f < 2; f++)
      for (int a = 3; a < 256; a += 16)
        check_walk(f, a, "walk table after rst_n");

    // traffic with the link stalled
    for (int f = 0; f < 2; f++)
      for (int a = 0; a < 256; a += 32)
        write_walk(f, a, {16'($signed(7'($urandom))), 16'($signed(7'($urandom)))});
    write_control(2, 32'h0);
    write_control(5, 32'h1);
    write_control(0, 32'hFFFF);
    pattern_active = 1'b1;
    for (int step = 0; step < 160; step++) begin
      case (step % 8)
        0: write_walk(step / 8 % 2, (step / 16 % 8) * 32, {16'($signed(6'($urandom))), 16'($signed(6'($urandom)))});
        1: check_time_register();
        default: check_walk($urandom_range(1), $urandom_range(255), "walk table with the fitters busy");
      endcase
    end
    pattern_fast = 1'b1;
    wait_cycles(8000);
    pattern_fast = 1'b0;
    pattern_active = 1'b0;
    wait_cycles(3000);

    // counters
    read_counters();
    if (counter_values[LOST] != 16'hFFFF)
      fail("LOST_SINGLES does not saturate");
    if (counter_values[MULTIPLICITY] == 0)
      fail("MULTIPLICITY did not count");
    if (counter_values[DROPPED] == 0)
      fail("DROPPED_RECORDS did not count");
    for (int i = 0; i < COUNTERS; i++)
      counted[i] = counter_values[i];
    for (int i = 0; i < COUNTERS; i++) begin
      write_register(COUNTER_ADDRESS[i], $urandom);
      counter_values[i] = '0;
      for (int j = 0; j < COUNTERS; j++)
        check_register(COUNTER_ADDRESS[j], 32'(counter_values[j]), "counters after clearing one");
    end

    // drain
    drain_flowing = 1'b0;
    drain_wait = 0;
    drain_target = BUFFER_RECORDS;
    drain_active = 1'b1;
    ready_mode = READY_HIGH;
    while (cycle_count - last_receive_cycle < 1000 || received_count == 0)
      @(posedge clk);
    drain_active = 1'b0;
    gaps = 0;
    loss_position = -1;
    for (int i = 0; i < received_count; i++)
      case (received[i][63:62])
        2'b01:
          if (received[i][43:32] != 0 || received[i][61:58] == received[i][57:54] || received[i][53:44] > WINDOW_LIMIT)
            fail($sformatf("malformed record %0d: %s", i, describe(received[i])));
        2'b10:
          if (received[i][55:50] != 0)
            fail($sformatf("malformed record %0d: %h", i, received[i]));
        2'b11: begin
          gaps++;
          loss_position = i;
          if (counted[DROPPED] != 16'hFFFF && received[i] != {2'b11, 30'd0, 32'(counted[DROPPED])})
            fail($sformatf("loss record %s after DROPPED_RECORDS read %0d", describe(received[i]), counted[DROPPED]));
        end
        default:
          fail($sformatf("malformed record %0d: %h", i, received[i]));
      endcase
    $display("walk: %0d records drained, loss record at %0d", received_count, loss_position);
    check_late_flags("walk traffic", late);
    $display("walk traffic: %0d late singles", late);
    if (gaps != 1 || loss_position != received_count - 1 || loss_position < BUFFER_RECORDS)
      fail($sformatf("%0d loss records, the last at %0d of %0d", gaps, loss_position, received_count));
    check_register(ADDRESS_DROPPED_RECORDS, 32'h0, "DROPPED_RECORDS after the drain");

    // single-sample pulses against skew, walk shift and walk table
    for (int c = 0; c < CHANNELS; c++) begin
      data = $urandom;
      write_register(ADDRESS_SKEW + 12'(4 * c), data);
      skew_shadow[c] = data & SKEW_MASK;
    end
    received_count = 0;
    expected_count = 0;
    for (int segment = 0; segment < 6; segment++) begin
      case (segment)
        0: shift = 1;
        1: shift = 6;
        2: shift = 0;
        3: shift = 4;
        default: shift = 15;
      endcase
      write_control(3, 32'(shift));
      write_control(2, segment == 3 ? 32'd1 : 32'd0);

      // bin 0 offsets on both sides of each walk clamp, with no slope
      if (segment == 5)
        for (int c = 0; c < CHANNELS; c++)
          write_walk(c / 8, (c % 8) * 32, {16'd0, 16'(CLAMP_OFFSETS[c])});
      wait_cycles(100);
      for (int i = 0; i < CHANNELS; i++) begin
        channel = (5 * i + segment) % CHANNELS;
        case (segment)
          0: height = $urandom_range(63, 33);
          1: height = i % 2 == 0 ? $urandom_range(3995, 2048) : $urandom_range(2047, 33);
          2: height = $urandom_range(600, 33);
          3: height = i % 2 == 0 ? $urandom_range(90, 33) : $urandom_range(200, 33);
          default: height = $urandom_range(3995, 33);
        endcase
        // a second sample below LOW ends the edge, and one far below the baseline makes the gate charge negative
        tail = 100;
        if (segment == 3)
          tail = i % 2 == 0 ? $urandom_range(99 - height, 0) : $urandom_range(132, 0);
        charge = 18'(height + tail - 100);
        if (height + tail < 100)
          charge = '0;
        drive_pulse(channel, segment == 3 ? 2 : 1, 12'(100 + height), 12'(tail));
        expected[expected_count] = {2'b10, 4'(channel), 1'b0, 1'b1, 6'd0, charge, pulse_single_time(pulse_time, channel, charge, shift)};
        expected_count++;
        wait_cycles(200);
      end
    end
    expected[expected_count] = '1;
    while (received_count < expected_count && cycle_count - last_receive_cycle < 1000)
      @(posedge clk);
    wait_cycles(500);
    compare_exact("walk formula");
  endtask

  task automatic test_apb_resets();
    logic answered;
    logic error;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] later_value;
    logic [31:0] target_after;
    logic [31:0] other_value;
    logic [11:0] target;
    logic [11:0] other;
    logic core_kind;
    logic write;
    logic walk_target;
    logic target_resets;
    string access_kind;
    real offset;
    idle_sample = {CHANNELS{12'd100}};
    set_watchdog(600000);
    reset_at_start();
    ready_mode = READY_HIGH;

    read_register(ADDRESS_ID, data);
    access_length = last_access_cycles + 1;
    $display("an APB access to the core takes %0d pclk cycles", access_length);

    for (int pass = 0; pass < 8; pass++) begin
      core_kind = pass[2];
      write = pass[1];
      walk_target = pass[0];
      target_resets = core_kind && !walk_target;
      access_kind = "read";
      if (write)
        access_kind = "write";
      for (int cycle = 0; cycle <= access_length + 8; cycle++) begin
        // known contents
        target = walk_target ? walk_address(1, $urandom_range(255)) : ADDRESS_THRESHOLD;
        other = walk_target ? ADDRESS_THRESHOLD : walk_address(0, $urandom_range(255));
        old_value = walk_target ? $urandom : stored_control(1, $urandom);
        new_value = walk_target ? ~old_value : stored_control(1, ~old_value);
        other_value = walk_target ? stored_control(1, $urandom) : $urandom;
        write_register(target, old_value);
        write_register(other, other_value);
        offset = 1.0 + real'($urandom_range(180)) / 10.0;

        fork
          apb_access(write, target, new_value, answered, error, data);
          begin
            @(posedge pclk);
            repeat (cycle)
              @(posedge pclk);
            #(offset);
            if (core_kind)
              pulse_core_reset(RESET_MINIMUM_NS);
            else
              pulse_apb_reset(RESET_MINIMUM_NS);
          end
        join
        if (core_kind)
          wait_core_settled();
        else
          repeat (3)
            @(posedge pclk);

        // response
        if (core_kind && !answered)
          fail($sformatf("access cut by rst_n in cycle %0d not answered", cycle));
        if (!core_kind && answered && error)
          fail($sformatf("access cut by presetn in cycle %0d refused", cycle));
        if (!write && answered && !error && data != old_value)
          fail($sformatf("read cut by a reset in cycle %0d answered %h with OKAY, holds %h", cycle, data, old_value));

        // contents after the reset
        if (core_kind && walk_target)
          other_value = THRESHOLD_RESET;
        check_register(other, other_value, $sformatf("other register after a reset in cycle %0d", cycle));
        read_register(target, data);
        if (target_resets)
          target_after = THRESHOLD_RESET;
        else if (!write)
          target_after = old_value;
        else if (answered && !error)
          target_after = new_value;
        else
          target_after = data == new_value ? new_value : old_value;
        if (data != target_after)
          fail($sformatf("%s of %h cut in cycle %0d leaves %h (old %h, new %h, answered %0b, pslverr %0b)",
                         access_kind, target, cycle, data, old_value, new_value, answered, error));

        // no late repeat of the cut write
        if (write) begin
          later_value = walk_target ? $urandom : stored_control(1, $urandom);
          write_register(target, later_value);
          check_register(target, later_value, "write after a reset");
          repeat (20)
            @(posedge pclk);
          check_register(target, later_value, "write after a reset, later");
        end
      end
      if (core_kind)
        $display("rst_n in every cycle of %0d accesses to %h and after", access_length + 9, target);
      else
        $display("presetn in every cycle of %0d accesses to %h and after", access_length + 9, target);
    end
  endtask

  task automatic test_resets();
    longint moment;
    logic [31:0] data;
    int taken;
    interruption_t interruption;
    string reset_name;
    logic [3:0] order_channels [2];
    int order_count;
    order_count = 0;
    load_case("coincidence");
    set_watchdog(5 * (longint'(start_time) + stream_cycles) + 300000);
    reset_at_start();
    ready_mode = READY_HIGH;
    read_register(ADDRESS_ID, data);
    access_length = last_access_cycles + 1;

    // presetn alone, then the case to its end
    select_prescale(0);
    received_count = 0;
    arm_stream();
    configure_case();
    moment = choose_interruption(stream_cycles / 5, stream_cycles / 2);
    fork
      play_timed_writes(INTERRUPT_APB, moment);
      wait_for_records(expected_count);
    join
    compare_exact("resets, presetn in mid-traffic");

    // rst_n alone and both together, each in mid-traffic and followed by a fresh configuration
    for (int pass = 0; pass < 2; pass++) begin
      interruption = pass == 0 ? INTERRUPT_CORE : INTERRUPT_BOTH;
      reset_name = "both resets";
      if (pass == 0)
        reset_name = "rst_n";
      pulse_core_reset(RESET_MINIMUM_NS);
      wait_core_settled();
      select_prescale(pass == 0 ? 2 : 5);
      received_count = 0;
      arm_stream();
      configure_case();
      moment = choose_interruption(stream_cycles / 5, 4 * stream_cycles / 5);
      play_timed_writes(interruption, moment);
      taken = received_count;
      compare_prefix({"resets, ", reset_name, " in mid-traffic"});
      wait_core_settled();
      if (received_count != taken)
        fail("records delivered after the core reset");
      if (pass == 0)
        check_register(ADDRESS_THRESHOLD, THRESHOLD_RESET, "write refused during rst_n");

      // the prescale count must start again from 0
      select_prescale(pass == 0 ? 3 : 1);
      received_count = 0;
      arm_stream();
      configure_case();
      fork
        play_timed_writes(INTERRUPT_NONE, 0);
        wait_for_records(expected_count);
      join
      compare_exact({"resets, case after ", reset_name});
    end
    check_counters_after_case(1'b1);

    // The history keeps its times through a core reset, so a single after the reset that falls inside the
    // window of the last one before it shows whether the reset cleared the history.
    load_case("history");
    for (int i = 0; i < case_expected_count; i++)
      if (case_expected[i][63:62] == 2'b10)
        order_channels[order_count++ % 2] = case_expected[i][61:58];
    if (order_count != 2)
      fail($sformatf("history case holds %0d single records", order_count));
    for (int pass = 0; pass < 2; pass++) begin
      set_watchdog(longint'(start_time) + stream_cycles + 200000);
      pulse_core_reset(RESET_MINIMUM_NS);
      wait_core_settled();
      select_channels(16'(1) << order_channels[pass]);
      run_case();
      compare_exact($sformatf("resets, channel %0d alone", order_channels[pass]));
    end
  endtask

  // Cases after the first follow a core reset of the minimum length. Where late singles are allowed, the
  // records are matched by content and the lateness is bounded.
  task automatic play_cases(input string names [], input logic late_allowed);
    foreach (names[i]) begin
      load_case(names[i]);
      set_watchdog(longint'(start_time) + stream_cycles + 200000);
      if (i == 0)
        reset_at_start();
      else begin
        pulse_core_reset(RESET_MINIMUM_NS);
        wait_core_settled();
      end
      ready_mode = READY_HIGH;
      run_case();
      if (late_allowed) begin
        compare_released(names[i]);
        check_lateness(names[i]);
      end else
        compare_exact(names[i]);
      check_counters_after_case(1'b1);
      $display("FIGURE late_singles_%s %0d", names[i], counter_values[LATE]);
      $display("FIGURE forced_releases_%s %0d", names[i], counter_values[FORCED]);
    end
  endtask

  // main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    void'($urandom(seed));
    for (int i = 0; i < COUNTERS; i++)
      counter_values[i] = '0;
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "r1": play_cases('{"r1", "queue"}, 1'b0);
      "r3": play_cases('{"r3", "order_both"}, 1'b0);
      "coincidence": test_exact("coincidence");
      "quiet": test_exact("quiet");
      "recovery": play_cases('{"dc_step", "recovery"}, 1'b0);
      "order": play_cases('{"order_fitter0", "order_fitter1", "order_skew0", "order_skew1", "order_all", "order_close"}, 1'b1);
      "link": test_link();
      "overflow": test_overflow();
      "walk": test_walk();
      "apb_resets": test_apb_resets();
      "resets": test_resets();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
