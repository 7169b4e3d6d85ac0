module tsp_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_valid,
  input  logic [63:0] record_data,
  output logic        link_valid,
  output logic [63:0] link_data,
  input  logic        link_ready,
  output logic [15:0] dropped_count,
  input  logic        dropped_clear
);

  logic        record_clk;
  logic        write_clk;
  logic        read_clk;
  logic        write_enable;
  logic        read_enable;

  logic [63:0] record_word;
  logic        write_now;
  logic        write_loss;
  logic        drop_now;
  logic        clear_now;
  logic [9:0]  write_pointer;
  logic [10:0] unread;
  logic [31:0] loss_count;
  logic        loss_pending;

  logic        read_first;
  logic        read_second;
  logic [3:0]  macro_stage;
  logic [3:0]  capture_stage;
  logic [9:0]  read_pointer;
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [63:0] queue [4];
  logic        ready_registered;
  logic        queue_pop;
  logic        link_busy;

  logic [9:0]  write_pointer_next;
  logic [9:0]  read_pointer_next;
  logic [10:0] unread_next;
  logic        count_up;
  logic        count_same;
  logic        count_down_one;
  logic        count_down_two;
  logic        filled_next;
  logic        single_next;
  logic [1:0]  offset_next;
  logic [2:0]  queue_read_pointer_next;
  logic [2:0]  reserved_next;
  logic [1:0]  write_bank_next;
  logic [1:0]  first_bank_next;
  logic [1:0]  second_bank_next;
  logic        room_next;
  logic        loss_pending_next;
  logic        write_next;
  logic        write_loss_next;
  logic        drop_next;
  logic        read_first_next;
  logic        read_second_next;
  logic [63:0] write_word;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;
  logic [3:0]  bank_request_next;
  logic [3:0]  bank_write;
  logic [3:0]  bank_read;
  logic [63:0] bank_data [4];
  logic [9:0]  bank_word [4];
  logic [2:0]  queue_written;
  logic        queue_filled;
  logic [1:0]  head_bank;
  logic        head_valid;
  logic [63:0] head_word;

  // record register
  // A record gives no notice a cycle ahead, so this gate opens straight from
  // record_valid, which is a flop in the coincidence unit with no logic after it.
  tsp_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_word <= record_data;
  end

  // pointers and occupancy for the next cycle
  assign write_pointer_next = write_pointer + {9'd0, write_now};
  assign read_pointer_next = read_pointer + {9'd0, read_first} + {9'd0, read_second};
  assign unread_next = unread + {10'd0, write_now} - {10'd0, read_first} - {10'd0, read_second};

  // The decisions test the next count as unread against each value less the
  // step, so that the count's adder stays off their path. The count never
  // exceeds 1024 and a read never runs ahead of the writes.
  assign count_up = write_now & ~read_first;
  assign count_same = (write_now ~^ read_first) & ~read_second;
  assign count_down_one = read_first & (write_now ~^ read_second);
  assign count_down_two = ~write_now & read_second;
  assign room_next = ~((count_up & (unread == 11'd1023)) | (count_same & (unread == 11'd1024)));
  assign filled_next = ~((count_same & (unread == 11'd0)) | (count_down_one & (unread == 11'd1))
                       | (count_down_two & (unread == 11'd2)));
  assign single_next = (count_up & (unread == 11'd0)) | (count_same & (unread == 11'd1))
                     | (count_down_one & (unread == 11'd2)) | (count_down_two & (unread == 11'd3));
  assign offset_next = unread_next[1:0];

  // write decision, one cycle ahead
  // loss_pending is set exactly while loss_count is not zero, and keeps the
  // 32-bit test off the path to the bank requests.
  assign loss_pending_next = drop_now | (loss_pending & ~write_loss);
  assign write_next = room_next & (loss_pending_next | record_valid);
  assign write_loss_next = room_next & loss_pending_next;
  assign drop_next = record_valid & ~(room_next & ~loss_pending_next);

  // read decision, one cycle ahead
  // At most four words are read and not yet popped, which is what the queue
  // holds. Two banks can be read in one cycle, so the reads catch up after a
  // write has taken the bank of the next word. The write bank lies
  // offset_next banks past the first read bank.
  assign queue_read_pointer_next = queue_read_pointer + {2'd0, queue_pop};
  assign reserved_next = read_pointer_next[2:0] - queue_read_pointer_next;
  assign write_bank_next = write_pointer_next[1:0];
  assign first_bank_next = read_pointer_next[1:0];
  assign second_bank_next = read_pointer_next[1:0] + 2'd1;
  assign read_first_next = filled_next & (reserved_next < 3'd4) & ~(write_next & (offset_next == 2'd0));
  assign read_second_next = read_first_next & ~single_next & (reserved_next < 3'd3)
                          & ~(write_next & (offset_next == 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 1'b0;
      write_loss <= 1'b0;
      drop_now <= 1'b0;
      clear_now <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      ready_registered <= 1'b0;
    end else begin
      write_now <= write_next;
      write_loss <= write_loss_next;
      drop_now <= drop_next;
      clear_now <= dropped_clear;
      write_enable <= write_next | drop_next | dropped_clear | read_first_next;
      read_enable <= filled_next | (|macro_stage) | (|capture_stage) | queue_filled | link_busy;
      ready_registered <= link_ready;
    end
  end

  // write side
  // The write side keeps the count of unread words, so its gate also opens
  // for each read decision. A decision that the closed read side drops gives
  // an extra edge here, which leaves every register of this side as it is.
  tsp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      unread <= '0;
      loss_count <= '0;
      loss_pending <= 1'b0;
      dropped_count <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      unread <= unread_next;
      loss_pending <= loss_pending_next;
      if (write_loss) begin
        loss_count <= {31'd0, drop_now};
      end else if (drop_now && !(&loss_count)) begin
        loss_count <= loss_count + 32'd1;
      end
      if (clear_now) begin
        dropped_count <= '0;
      end else if (drop_now && !(&dropped_count)) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  assign write_word = write_loss ? {2'b11, 30'd0, loss_count} : record_word;

  // banks, record i in bank i mod 4
  assign first_bank = read_pointer[1:0];
  assign second_bank = read_pointer[1:0] + 2'd1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_write[b] = write_now & (write_pointer[1:0] == b);
    assign bank_read[b] = (read_first & (first_bank == b)) | (read_second & (second_bank == b));
    assign bank_word[b] = read_pointer + {8'd0, 2'(b) - first_bank};
    assign bank_request_next[b] = (write_next & (write_bank_next == b))
                                | (read_first_next & (first_bank_next == b))
                                | (read_second_next & (second_bank_next == b))
                                | bank_read[b];

    tsp_buffer_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .request_next (bank_request_next[b]),
      .enable       (bank_write[b] | bank_read[b]),
      .write        (bank_write[b]),
      .address      (bank_write[b] ? write_pointer[9:2] : bank_word[b][9:2]),
      .write_data   (write_word),
      .read_data    (bank_data[b])
    );
  end

  // read side
  tsp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  assign queue_written = {2'd0, capture_stage[0]} + {2'd0, capture_stage[1]}
                       + {2'd0, capture_stage[2]} + {2'd0, capture_stage[3]};

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      macro_stage <= '0;
      capture_stage <= '0;
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_first <= read_first_next;
      read_second <= read_second_next;
      macro_stage <= bank_read;
      capture_stage <= macro_stage;
      queue_write_pointer <= queue_write_pointer + queue_written;
      queue_read_pointer <= queue_read_pointer_next;
    end
  end

  // Words leave the banks in bank order, so queue entry i is only ever
  // loaded from bank i and needs no bank mux.
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry;

    tsp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (capture_stage[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_data[i];
    end

    assign queue[i] = entry;
  end

  // An empty queue passes the word of its head bank straight from the
  // capture register, to keep enough words in reserve for a lost read.
  assign queue_filled = queue_write_pointer != queue_read_pointer;
  assign head_bank = queue_read_pointer[1:0];
  assign head_valid = queue_filled | capture_stage[head_bank];
  assign head_word = queue_filled ? queue[head_bank] : bank_data[head_bank];

  tsp_link_stage u_link_stage (
    .clk              (read_clk),
    .rst_n            (rst_n),
    .word_valid       (head_valid),
    .word             (head_word),
    .ready_registered (ready_registered),
    .word_taken       (queue_pop),
    .busy             (link_busy),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_ready       (link_ready)
  );

endmodule
