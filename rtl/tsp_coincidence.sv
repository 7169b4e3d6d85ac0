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

  logic [15:0][31:0] difference;
  logic [15:0]       same_channel;
  logic [15:0]       stale;
  logic [15:0]       forward;
  logic [15:0]       backward;
  logic [15:0]       new_first;
  logic [15:0]       pair_match;
  logic [15:0]       shift;
  logic [10:0]       backward_limit;
  logic [14:0]       pair_pending;
  logic [14:0]       pair_first;
  logic [14:0]       pair_select;
  logic [2:0]        pair_count;
  logic              pair_last;
  logic              single_pending;
  logic              writing;
  logic              accept;
  logic              multiplicity_event;

  logic [7:0]       prescale_count;
  logic [8:0]       prescale_next;
  logic             prescale_hit;

  logic [31:0]      pair_time;
  logic [3:0]       pair_channel;
  logic             current_first;
  logic [63:0]      pair_record;
  logic [63:0]      single_record;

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
  assign writing = |pair_pending | single_pending;
  assign release_ready = clock_enable & ~writing;
  assign accept = release_valid & release_ready;

  // window search
  // An entry later than the new single pairs too, because a forced release can
  // let a single leave after singles that are later in time.
  assign backward_limit = 11'd1024 - {1'b0, window};

  for (genvar i = 0; i < 16; i++) begin : g_entry
    assign difference[i] = release_time - history_time[i];
    assign same_channel[i] = history_valid[i] & (history_channel[i] == release_channel);
    assign stale[i] = release_time[31:30] - history_time[i][31:30] == 2'd2;
    assign forward[i] = (difference[i][31:10] == 22'd0) & (difference[i][9:0] <= window);
    assign backward[i] = (&difference[i][31:10]) & ({1'b0, difference[i][9:0]} >= backward_limit);
    assign new_first[i] = backward[i] | ((release_time == history_time[i]) & (release_channel < history_channel[i]));
    assign pair_match[i] = history_valid[i] & ~stale[i] & (forward[i] | backward[i])
                           & (history_channel[i] != release_channel);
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
  assign pair_last = pair_count == 3'd6;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 15'd0;
      pair_count <= 3'd0;
      single_pending <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (accept) begin
        for (int j = 0; j < 15; j++) begin
          pair_pending[j] <= shift[j+1] ? pair_match[j] : pair_match[j+1];
        end
        pair_count <= 3'd0;
        single_pending <= prescale_hit;
      end else if (|pair_pending) begin
        pair_pending <= pair_last ? 15'd0 : pair_pending & ~pair_select;
        pair_count <= pair_count + 3'd1;
      end else begin
        single_pending <= 1'b0;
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
  assign pair_select = pair_pending & (~pair_pending + 15'd1);

  always_comb begin
    pair_time = 32'd0;
    pair_channel = 4'd0;
    current_first = 1'b0;
    for (int j = 0; j < 15; j++) begin
      pair_time = pair_time | ({32{pair_select[j]}} & history_time[j + 1]);
      pair_channel = pair_channel | ({4{pair_select[j]}} & history_channel[j + 1]);
      current_first = current_first | (pair_select[j] & pair_first[j]);
    end
  end

  always_comb begin
    if (current_first) begin
      pair_record = {2'b01, history_channel[0], pair_channel, pair_time[9:0] - history_time[0][9:0],
                     12'd0, history_time[0]};
    end else begin
      pair_record = {2'b01, pair_channel, history_channel[0], history_time[0][9:0] - pair_time[9:0],
                     12'd0, pair_time};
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
