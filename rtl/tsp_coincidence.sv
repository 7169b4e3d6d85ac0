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
  logic config_clk;
  logic [9:0] window;
  logic [7:0] prescale;
  logic multiplicity_clear_pending;

  // Entry 0 is the most recent single. Entry 7 is never compared, and only keeps
  // the entry that the last accept pushed out of the window of seven for its pair record.
  logic [6:0]       history_valid;
  logic [7:0][31:0] history_time;
  logic [7:0][3:0]  history_channel;
  logic [17:0]      current_charge;
  logic             current_nofit;
  logic             current_late;

  logic [6:0][31:0] difference;
  logic [6:0]       in_window;
  logic [6:0]       pair_match;
  logic [6:0]       pair_pending;
  logic [6:0]       pair_select;
  logic             single_pending;
  logic             writing;
  logic             accept;
  logic             multiplicity_event;

  logic [7:0]       prescale_count;
  logic [8:0]       prescale_next;
  logic             prescale_hit;

  logic [31:0]      pair_time;
  logic [3:0]       pair_channel;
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
  for (genvar i = 0; i < 7; i++) begin : g_entry
    assign difference[i] = release_time - history_time[i];
    assign in_window[i] = (difference[i][31:10] == 22'd0) & (difference[i][9:0] <= window);
    assign pair_match[i] = history_valid[i] & in_window[i] & (history_channel[i] != release_channel);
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
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 7'd0;
    end else if (accept) begin
      history_valid <= {history_valid[5:0], 1'b1};
    end else if (history_clear) begin
      history_valid <= 7'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      history_time <= {history_time[6:0], release_time};
      history_channel <= {history_channel[6:0], release_channel};
      current_charge <= release_charge;
      current_nofit <= release_nofit;
      current_late <= release_late;
    end
  end

  // record sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 7'd0;
      single_pending <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (accept) begin
        pair_pending <= pair_match;
        single_pending <= prescale_hit;
      end else begin
        pair_pending <= pair_pending & ~pair_select;
        single_pending <= single_pending & |pair_pending;
      end
      record_valid <= writing;
    end
  end

  // The pending pair of the most recent entry goes first. After the accept the
  // entries have moved up by one, so pending bit j reads entry j + 1.
  assign pair_select = pair_pending & (~pair_pending + 7'd1);

  always_comb begin
    pair_time = 32'd0;
    pair_channel = 4'd0;
    for (int j = 0; j < 7; j++) begin
      pair_time = pair_time | ({32{pair_select[j]}} & history_time[j + 1]);
      pair_channel = pair_channel | ({4{pair_select[j]}} & history_channel[j + 1]);
    end
  end

  assign pair_record = {2'b01, pair_channel, history_channel[0], history_time[0][9:0] - pair_time[9:0],
                        12'd0, pair_time};
  assign single_record = {2'b10, history_channel[0], current_late, current_nofit, 6'd0, current_charge,
                          history_time[0]};

  always_ff @(posedge gated_clk) begin
    if (writing) begin
      record_data <= |pair_pending ? pair_record : single_record;
    end
  end

  // multiplicity counter
  // The event is registered to keep the window search out of the increment path.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicity_event <= 1'b0;
      multiplicity_count <= 16'd0;
    end else begin
      multiplicity_event <= accept & history_valid[6] & in_window[6];
      multiplicity_count <= multiplicity_clear_pending ? 16'd0
                            : multiplicity_count + {15'd0, multiplicity_event & ~&multiplicity_count};
    end
  end

endmodule
