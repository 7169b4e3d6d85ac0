module sinu_tsp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [191:0] adc_data,
  output logic [63:0]  link_data,
  output logic         link_valid,
  input  logic         link_ready,
  input  logic         apb_psel,
  // the bridge follows the transfer phase itself, and bits 1:0 of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int NUM_CHANNELS = 16;
  localparam int PER_FITTER = NUM_CHANNELS / 2;

  logic core_reset_n;
  logic core_clocked_reset_n;
  logic apb_reset_n;

  logic [21:0] now;

  logic [NUM_CHANNELS-1:0]    channel_enable;
  logic [11:0]                low_threshold;
  logic [11:0]                high_threshold;
  logic [5:0]                 gate_minus_one;
  logic [3:0]                 walk_shift;
  logic [9:0]                 window;
  logic [7:0]                 prescale;
  logic [NUM_CHANNELS*14-1:0] skew;
  logic [NUM_CHANNELS/4-1:0]  front_end_update;
  logic [NUM_CHANNELS-1:0]    local_enable;
  logic [4*12-1:0]            local_low_threshold;
  logic [4*12-1:0]            local_high_threshold;
  logic [4*6-1:0]             local_gate_minus_one;
  logic [1:0]                 fitter_update;
  logic                       coincidence_update;

  logic [NUM_CHANNELS-1:0]    candidate_valid;
  logic [NUM_CHANNELS*22-1:0] candidate_tc;
  logic [NUM_CHANNELS*3-1:0]  candidate_n;
  logic [NUM_CHANNELS*15-1:0] candidate_sum_y;
  logic [NUM_CHANNELS*16-1:0] candidate_sum_ty;
  logic [NUM_CHANNELS*18-1:0] candidate_charge;
  logic [NUM_CHANNELS-1:0]    candidate_take;
  logic [NUM_CHANNELS-1:0]    lost;

  logic [1:0]  single_valid;
  logic [1:0]  single_ready;
  logic [63:0] single_time;
  logic [7:0]  single_channel;
  logic [35:0] single_charge;
  logic [1:0]  single_nofit;
  logic [1:0]  oldest_valid;
  logic [63:0] oldest_time;
  logic [1:0]  walk_request;
  logic        walk_write;
  logic [7:0]  walk_address;
  logic [31:0] walk_write_data;
  logic [1:0]  walk_done;
  logic [63:0] walk_read_data;

  logic        release_valid;
  logic        release_ready;
  logic [31:0] release_time;
  logic [3:0]  release_channel;
  logic [17:0] release_charge;
  logic        release_nofit;
  logic        release_late;
  logic        history_clear;
  logic [15:0] forced_count;
  logic        forced_clear;
  logic [15:0] late_count;
  logic        late_clear;

  logic        record_valid;
  logic [63:0] record_data;
  logic [15:0] multiplicity_count;
  logic        multiplicity_clear;
  logic [15:0] dropped_count;
  logic        dropped_clear;

  logic        access_valid;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  assign scan_out = '0;

  // resets
  tsp_reset_sync u_core_reset (
    .clk             (clk),
    .reset_n_in      (rst_n),
    .test_mode       (test_mode),
    .reset_n_out     (core_reset_n),
    .clocked_reset_n (core_clocked_reset_n)
  );

  tsp_reset_sync u_apb_reset (
    .clk             (pclk),
    .reset_n_in      (presetn),
    .test_mode       (test_mode),
    .reset_n_out     (apb_reset_n),
    .clocked_reset_n ()
  );

  tsp_time_base u_time_base (
    .clk   (clk),
    .rst_n (core_reset_n),
    .now   (now)
  );

  // settings of each group of four channels, copied among them
  for (genvar g = 0; g < NUM_CHANNELS / 4; g++) begin : g_settings
    tsp_channel_settings u_settings (
      .clk                   (clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .config_update         (front_end_update[g]),
      .config_enable         (channel_enable[4*g +: 4]),
      .config_low_threshold  (low_threshold),
      .config_high_threshold (high_threshold),
      .config_gate_minus_one (gate_minus_one),
      .enable                (local_enable[4*g +: 4]),
      .low_threshold         (local_low_threshold[12*g +: 12]),
      .high_threshold        (local_high_threshold[12*g +: 12]),
      .gate_minus_one        (local_gate_minus_one[6*g +: 6])
    );
  end

  // front ends
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    tsp_channel #(
      .CHANNEL (c)
    ) u_channel (
      .clk                   (clk),
      .rst_n                 (core_reset_n),
      .scan_en               (scan_en),
      .adc_sample            (adc_data[12*c +: 12]),
      .now                   (now),
      .enable                (local_enable[c]),
      .low_threshold         (local_low_threshold[12*(c/4) +: 12]),
      .high_threshold        (local_high_threshold[12*(c/4) +: 12]),
      .gate_minus_one        (local_gate_minus_one[6*(c/4) +: 6]),
      .candidate_valid       (candidate_valid[c]),
      .candidate_tc          (candidate_tc[22*c +: 22]),
      .candidate_n           (candidate_n[3*c +: 3]),
      .candidate_sum_y       (candidate_sum_y[15*c +: 15]),
      .candidate_sum_ty      (candidate_sum_ty[16*c +: 16]),
      .candidate_charge      (candidate_charge[18*c +: 18]),
      .candidate_take        (candidate_take[c]),
      .lost                  (lost[c])
    );
  end

  // fitter f serves channels 8f to 8f+7
  for (genvar f = 0; f < 2; f++) begin : g_fitter
    tsp_fitter #(
      .FITTER (f)
    ) u_fitter (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .clocked_rst_n     (core_clocked_reset_n),
      .scan_en           (scan_en),
      .candidate_valid   (candidate_valid[PER_FITTER*f +: PER_FITTER]),
      .candidate_tc      (candidate_tc[22*PER_FITTER*f +: 22*PER_FITTER]),
      .candidate_n       (candidate_n[3*PER_FITTER*f +: 3*PER_FITTER]),
      .candidate_sum_y   (candidate_sum_y[15*PER_FITTER*f +: 15*PER_FITTER]),
      .candidate_sum_ty  (candidate_sum_ty[16*PER_FITTER*f +: 16*PER_FITTER]),
      .candidate_charge  (candidate_charge[18*PER_FITTER*f +: 18*PER_FITTER]),
      .candidate_take    (candidate_take[PER_FITTER*f +: PER_FITTER]),
      .config_update     (fitter_update[f]),
      .config_skew       (skew[14*PER_FITTER*f +: 14*PER_FITTER]),
      .config_walk_shift (walk_shift),
      .single_valid      (single_valid[f]),
      .single_ready      (single_ready[f]),
      .single_time       (single_time[32*f +: 32]),
      .single_channel    (single_channel[4*f +: 4]),
      .single_charge     (single_charge[18*f +: 18]),
      .single_nofit      (single_nofit[f]),
      .oldest_valid      (oldest_valid[f]),
      .oldest_time       (oldest_time[32*f +: 32]),
      .walk_request      (walk_request[f]),
      .walk_write        (walk_write),
      .walk_address      (walk_address),
      .walk_write_data   (walk_write_data),
      .walk_done         (walk_done[f]),
      .walk_read_data    (walk_read_data[32*f +: 32])
    );
  end

  tsp_sorter u_sorter (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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

  tsp_coincidence u_coincidence (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_time       (release_time),
    .release_channel    (release_channel),
    .release_charge     (release_charge),
    .release_nofit      (release_nofit),
    .release_late       (release_late),
    .history_clear      (history_clear),
    .config_update      (coincidence_update),
    .config_window      (window),
    .config_prescale    (prescale),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .multiplicity_count (multiplicity_count),
    .multiplicity_clear (multiplicity_clear)
  );

  tsp_event_buffer u_event_buffer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_ready    (link_ready),
    .dropped_count (dropped_count),
    .dropped_clear (dropped_clear)
  );

  // configuration and status
  tsp_register_bus u_register_bus (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .now                (now),
    .channel_enable     (channel_enable),
    .low_threshold      (low_threshold),
    .high_threshold     (high_threshold),
    .gate_minus_one     (gate_minus_one),
    .walk_shift         (walk_shift),
    .window             (window),
    .prescale           (prescale),
    .skew               (skew),
    .front_end_update   (front_end_update),
    .fitter_update      (fitter_update),
    .coincidence_update (coincidence_update),
    .lost               (lost),
    .forced_count       (forced_count),
    .forced_clear       (forced_clear),
    .late_count         (late_count),
    .late_clear         (late_clear),
    .multiplicity_count (multiplicity_count),
    .multiplicity_clear (multiplicity_clear),
    .dropped_count      (dropped_count),
    .dropped_clear      (dropped_clear),
    .walk_request       (walk_request),
    .walk_write         (walk_write),
    .walk_address       (walk_address),
    .walk_write_data    (walk_write_data),
    .walk_done          (walk_done),
    .walk_read_data     (walk_read_data)
  );

  tsp_apb_bridge u_apb_bridge (
    .pclk              (pclk),
    .presetn           (apb_reset_n),
    .clk               (clk),
    .rst_n             (core_reset_n),
    .clocked_rst_n     (core_clocked_reset_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

endmodule
