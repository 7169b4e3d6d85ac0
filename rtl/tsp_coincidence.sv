module tsp_coincidence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [31:0] release_time,
  input  logic [3:0]  release_channel,
  input  logic [17:0] release_charge,
  input  logic        release_nofit,
  input  logic        release_late,
  input  logic        history_clear,
  input  logic        config_update,
  input  logic [9:0]  config_window,
  input  logic [7:0]  config_prescale,
  output logic        record_valid,
  output logic [63:0] record_data,
  output logic [15:0] multiplicity_count,
  input  logic        multiplicity_clear
);

  logic clock_enable;
  logic gated_clk;
  logic history_clk;
  logic record_clk;
  logic config_clk;
  logic [9:0] window;
  logic [7:0] prescale;
  logic multiplicity_clear_pending;

  // Entry 0 is the most recent single, and each channel has at most one entry.
  logic [15:0]       history_valid;
  logic [15:0][31:0] history_time;
  logic [15:0][3:0]  history_channel;
  logic [17:0]       current_charge;
  logic              current_nofit;
  logic              current_late;

  logic [15:0]       cycle_equal;
  logic [15:0]       cycle_after;
  logic [15:0]       cycle_before;
  logic [15:0][11:0] upper_margin;
  logic [15:0][11:0] lower_margin;
  logic [15:0]       in_window;
  logic [15:0]       same_channel;
  logic [15:0]       stale;
  logic [15:0]       backward;
  logic [15:0]       new_first;
  logic [15:0]       pair_match;
  logic [15:0]       shift;
  logic [14:0]       pair_pending;
  logic [14:0]       pair_first;
  logic [14:0]       pair_select;
  logic [3:0]        group_pending;
  logic [2:0]        pair_count;
  logic              pair_last;
  logic              single_pending;
  logic              writing;
  logic              accept;
  logic              multiplicity_event;

  logic [7:0]       prescale_count;
  logic [8:0]       prescale_next;
  logic             prescale_hit;

  logic [14:0][36:0] pair_candidate;
  logic [31:0]      pair_time;
  logic [3:0]       pair_channel;
  logic             current_first;
  logic [11:0]      gap_after;
  logic [11:0]      gap_before;
  logic [63:0]      pair_record;
  logic [63:0]      single_record;

  // The flow maps an add as a ripple of carries, so the window arithmetic is written with carry
  // trees. The sum of three 12-bit numbers is reduced to two by full adders and added with
  // Kogge-Stone carries.
  function automatic logic [11:0] sum_of_three(input logic [11:0] a, input logic [11:0] b,
                                                input logic [11:0] c, input logic carry_in);
    logic [11:0] half;
    logic [11:0] carry;
    logic [11:0] generate_bits;
    logic [11:0] propagate_bits;
    half = a ^ b ^ c;
    carry = {(a[10:0] & b[10:0]) | (a[10:0] & c[10:0]) | (b[10:0] & c[10:0]), carry_in};
    generate_bits = half & carry;
    propagate_bits = half ^ carry;
    for (int span = 1; span < 12; span = 2 * span) begin
      for (int i = 11; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    return half ^ carry ^ {generate_bits[10:0], 1'b0};
  endfunction

  function automatic logic less_than(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] lower;
    logic [11:0] equal;
    lower = ~a & b;
    equal = a ~^ b;
    for (int span = 1; span < 12; span = 2 * span) begin
      for (int i = 0; i + span < 12; i = i + 2 * span) begin
        lower[i] = lower[i + span] | (equal[i + span] & lower[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return lower[0];
  endfunction

  // or of the one-hot candidates as a balanced tree
  function automatic logic [36:0] or_tree(input logic [14:0][36:0] words);
    for (int span = 1; span < 15; span = 2 * span) begin
      for (int i = 0; i + span < 15; i = i + 2 * span) begin
        words[i] = words[i] | words[i + span];
      end
    end
    return words[0];
  endfunction

  // The test of a == b + 1 is that a + ~b is zero. Each bit is checked against the carry that a zero
  // sum needs from the bit below, so no carry chain lies between the time registers and the match.
  function automatic logic follows(input logic [21:0] a, input logic [21:0] b);
    logic [21:0] agree;
    agree[0] = a[0] ^ b[0];
    for (int i = 1; i < 22; i++) begin
      agree[i] = (a[i] ~^ b[i]) == (a[i-1] | ~b[i-1]);
    end
    return &agree;
  endfunction

  // configuration copies, clocked only in the cycle after a write
  tsp_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_update),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 10'd546;
      prescale <= 8'h00;
    end else begin
      window <= config_window;
      prescale <= config_prescale;
    end
  end

  // root clock gate
  // The gate stays open while any history entry is valid, so that history_clear is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      multiplicity_clear_pending <= 1'b0;
    end else begin
      clock_enable <= release_valid | writing | |history_valid | multiplicity_clear;
      multiplicity_clear_pending <= multiplicity_clear;
    end
  end

  tsp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // handshake
  // writing is a register equal to |pair_pending | single_pending, so that release_ready reaches
  // the sorter's release decision and the history gate from flops.
  assign release_ready = clock_enable & ~writing;
  assign accept = release_valid & release_ready;

  // window search
  // An entry later than the new single pairs too, because a forced release can
  // let a single leave after singles that are later in time.
  // A window below 1,024 LSB reaches only the cycles on either side, so the cycle numbers are
  // compared for equality and the fractions through two margins: the fraction difference less
  // the window less one (upper) and plus the window (lower), both 12 bits.
  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign cycle_equal[i] = release_time[31:10] == history_time[i][31:10];
    assign cycle_after[i] = follows(release_time[31:10], history_time[i][31:10]);
    assign cycle_before[i] = follows(history_time[i][31:10], release_time[31:10]);
    assign upper_margin[i] = sum_of_three({2'b00, release_time[9:0]}, ~{2'b00, history_time[i][9:0]},
                                          ~{2'b00, window}, 1'b1);
    assign lower_margin[i] = sum_of_three({2'b00, release_time[9:0]}, ~{2'b00, history_time[i][9:0]},
                                          {2'b00, window}, 1'b1);
    assign in_window[i] = (cycle_equal[i] & upper_margin[i][11] & ~lower_margin[i][11])
                          | (cycle_after[i] & (upper_margin[i][11:10] == 2'b10))
                          | (cycle_before[i] & (lower_margin[i][11:10] == 2'b01));
    assign backward[i] = (cycle_equal[i] & ~lower_margin[i][11]
                          & less_than({2'b00, release_time[9:0]}, {2'b00, history_time[i][9:0]}))
                         | (cycle_before[i] & (lower_margin[i][11:10] == 2'b01));
    assign same_channel[i] = history_valid[i] & (history_channel[i] == release_channel);
    assign stale[i] = release_time[31:30] - history_time[i][31:30] == 2'd2;
    assign new_first[i] = backward[i] | ((release_time == history_time[i]) & (release_channel < history_channel[i]));
    assign pair_match[i] = history_valid[i] & ~stale[i] & in_window[i] & (history_channel[i] != release_channel);
  end

  // the new single's channel leaves its old place, and the entries above it move down by one
  assign shift[0] = 1'b0;

  for (genvar i = 1; i < 16; i++) begin : g_shift
    assign shift[i] = ~|same_channel[i-1:0];
  end

  // prescaler
  assign prescale_next = {1'b0, prescale_count} + 9'd1;
  assign prescale_hit = (prescale != 8'd0) & (prescale_next >= {1'b0, prescale});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_count <= 8'd0;
    end else if (accept & (prescale != 8'd0)) begin
      prescale_count <= prescale_hit ? 8'd0 : prescale_next[7:0];
    end
  end

  // history
  // The bank gates take the free clock with the root gate's enable in theirs, so that their trees are
  // no deeper than the root gate's.
  tsp_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (clock_enable & accept),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 16'd0;
    end else if (accept) begin
      history_valid[0] <= 1'b1;
      for (int i = 1; i < 16; i++) begin
        history_valid[i] <= shift[i] ? history_valid[i-1] & ~stale[i-1] : history_valid[i] & ~stale[i];
      end
    end else if (history_clear) begin
      history_valid <= 16'd0;
    end
  end

  always_ff @(posedge history_clk) begin
    history_time[0] <= release_time;
    history_channel[0] <= release_channel;
    for (int i = 1; i < 16; i++) begin
      if (shift[i]) begin
        history_time[i] <= history_time[i-1];
        history_channel[i] <= history_channel[i-1];
      end
    end
    current_charge <= release_charge;
    current_nofit <= release_nofit;
    current_late <= release_late;
  end

  // record sequence
  // Pending bit j reads entry j + 1, where the entry found for it stands after the accept.
  // After an accept, writing is formed from the matches themselves: the entry that leaves the
  // history is the new single's own channel, which never matches, or else entry 15.
  assign pair_last = pair_count == 3'd6;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 15'd0;
      pair_count <= 3'd0;
      single_pending <= 1'b0;
      writing <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (accept) begin
        for (int j = 0; j < 15; j++) begin
          pair_pending[j] <= shift[j+1] ? pair_match[j] : pair_match[j+1];
        end
        pair_count <= 3'd0;
        single_pending <= prescale_hit;
        writing <= |pair_match[14:0] | (pair_match[15] & ~shift[15]) | prescale_hit;
      end else if (|pair_pending) begin
        pair_pending <= pair_last ? 15'd0 : pair_pending & ~pair_select;
        pair_count <= pair_count + 3'd1;
        writing <= (~pair_last & |(pair_pending & ~pair_select)) | single_pending;
      end else begin
        single_pending <= 1'b0;
        writing <= 1'b0;
      end
      record_valid <= writing;
    end
  end

  always_ff @(posedge history_clk) begin
    for (int j = 0; j < 15; j++) begin
      pair_first[j] <= shift[j+1] ? new_first[j] : new_first[j+1];
    end
  end

  // the most recent entry goes first, and at most seven pairs are written
  // The first pending entry is found in groups of four, so that no entry waits on a chain of the
  // entries before it.
  for (genvar g = 0; g < 4; g++) begin : g_pair_group
    assign group_pending[g] = |pair_pending[4*g +: (g == 3 ? 3 : 4)];
  end

  for (genvar j = 0; j < 15; j++) begin : g_pair_select
    logic before_group;
    logic before_entry;
    if (j < 4) begin : g_first_group
      assign before_group = 1'b0;
    end else begin : g_later_group
      assign before_group = |group_pending[j/4-1:0];
    end
    if (j % 4 == 0) begin : g_group_start
      assign before_entry = 1'b0;
    end else begin : g_group_rest
      assign before_entry = |pair_pending[j-1:4*(j/4)];
    end
    assign pair_select[j] = pair_pending[j] & ~before_group & ~before_entry;
  end

  for (genvar j = 0; j < 15; j++) begin : g_pair_candidate
    assign pair_candidate[j] = {37{pair_select[j]}}
                               & {pair_first[j], history_channel[j + 1], history_time[j + 1]};
  end

  assign {current_first, pair_channel, pair_time} = or_tree(pair_candidate);
  assign gap_after = sum_of_three({2'b00, pair_time[9:0]}, ~{2'b00, history_time[0][9:0]}, 12'd0, 1'b1);
  assign gap_before = sum_of_three({2'b00, history_time[0][9:0]}, ~{2'b00, pair_time[9:0]}, 12'd0, 1'b1);

  always_comb begin
    if (current_first) begin
      pair_record = {2'b01, history_channel[0], pair_channel, gap_after[9:0], 12'd0, history_time[0]};
    end else begin
      pair_record = {2'b01, pair_channel, history_channel[0], gap_before[9:0], 12'd0, pair_time};
    end
  end

  assign single_record = {2'b10, history_channel[0], current_late, current_nofit, 6'd0, current_charge,
                          history_time[0]};

  tsp_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (clock_enable & writing),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= |pair_pending ? pair_record : single_record;
  end

  // multiplicity counter
  // A single that finds a seventh pair may have more than seven earlier singles in the window.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicity_event <= 1'b0;
      multiplicity_count <= 16'd0;
    end else begin
      multiplicity_event <= pair_last & |pair_pending;
      multiplicity_count <= multiplicity_clear_pending ? 16'd0
                            : multiplicity_count + {15'd0, multiplicity_event & ~&multiplicity_count};
    end
  end

endmodule
