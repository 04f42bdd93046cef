// Edge stepper and merge

module kb_edge_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        band_valid,
  output logic        band_ready,
  input  logic [12:0] band_column,
  input  logic [7:0]  band_lines,

  input  logic [8:0]  neb_count,
  input  logic        neb_band_closed,
  input  logic [8:0]  neb_band_records,
  output logic        neb_pop,
  output logic        neb_room,
  input  logic        neb_pass,
  input  logic [63:0] neb_rdata,
  input  logic        neb_rvalid,
  output logic        neb_band_next,

  output logic        token_valid,
  input  logic        token_stall,
  output logic        token_end,
  output logic [10:0] token_t,
  output logic [8:0]  token_level,
  output logic        token_dir,
  output logic        token_last,
  output logic        token_mark,
  output logic        token_placeless,

  output logic        count_out_of_order,
  output logic        count_list_drop
);

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_PASS,
    STEP_FLUSH
  } step_state_t;

  step_state_t state;

  logic [12:0] column;
  logic [6:0]  last_line;
  logic [6:0]  line;
  logic        line_is_last;
  logic        current_is_b;
  logic        mark_current;
  logic        mark_next;
  logic        stall_seen;
  logic        advance;
  logic        band_start;
  logic        turn;
  logic        last_event;

  // Current list read-ahead
  logic [7:0]  read_address;
  logic [8:0]  reads_left;
  logic [8:0]  list_left;
  logic [1:0]  list_inflight;
  logic        read_sent;
  logic        read_back;
  logic        list_read;
  logic [2:0]  list_count;
  logic [60:0] list_head;
  logic [60:0] list_word;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;

  // New-edge buffer read-ahead
  logic [1:0]  neb_inflight;
  logic [2:0]  neb_fifo_count;
  logic [63:0] neb_head;
  logic [60:0] neb_entry;

  // Side buffer and window
  logic        side_ready;
  logic [60:0] side_head;
  logic        side_full;
  logic        side_insert;
  logic [60:0] side_insert_entry;
  logic        window_insert;
  logic        window_flush;
  logic        window_empty;
  logic        window_write;
  logic [60:0] window_write_entry;
  logic        window_write_late;

  // Next list writes
  logic [8:0]  next_length;
  logic        list_full;
  logic        list_write;

  // Merge
  logic        list_ready;
  logic        list_done;
  logic        neb_present;
  logic        neb_ready;
  logic        neb_done;
  logic        decided;
  logic        merge_slot;
  logic        take;
  logic        finish;
  logic        list_le_neb;
  logic        list_le_side;
  logic        neb_le_side;
  logic        pick_list;
  logic        pick_neb;
  logic        pick_side;
  logic [60:0] merged;

  // Crossing and step
  logic        e1_valid;
  logic        e1_end;
  logic        e1_last;
  logic        e1_mark;
  logic [60:0] e1_entry;
  logic [25:0] e1_x;
  logic [17:0] e1_dx;
  logic [6:0]  e1_remaining;
  logic        round_up;
  logic [17:0] crossing;
  logic [25:0] stepped_x;
  logic        keep;

  logic        e2_valid;
  logic        e2_end;
  logic        e2_last;
  logic        e2_mark;
  logic        e2_keep;
  logic [17:0] e2_crossing;
  logic [60:0] e2_entry;
  logic [10:0] t_clamped;
  logic [10:0] t_out;
  logic [10:0] t_previous;
  logic        token_held;

  // Step on through a stall while the token held gives no queue place
  // A crossing at the pixel of the token before it, or right of the column,
  // never closes a span, so it needs no place and may pass the stall.
  assign advance = !stall_seen || !token_held || token_placeless;
  assign band_ready = (state == STEP_IDLE);
  assign band_start = band_valid && band_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_seen <= 1'b0;
    end else begin
      stall_seen <= token_stall;
    end
  end

  // Read ahead from the current list
  assign list_read = (state == STEP_PASS) && (reads_left != 9'd0) && ({1'b0, list_count} + {2'b00, list_inflight} < 4'd4);
  assign list_word = current_is_b ? b_rdata[60:0] : a_rdata[60:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_back <= 1'b0;
      list_inflight <= 2'd0;
    end else begin
      read_sent <= list_read;
      read_back <= read_sent;
      list_inflight <= list_inflight + 2'(list_read) - 2'(read_back);
    end
  end

  kb_prefetch_fifo #(
    .WIDTH (61)
  ) u_list_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_back),
    .push_data (list_word),
    .pop       (take && pick_list),
    .head      (list_head),
    .count     (list_count)
  );

  // Read ahead from the new-edge buffer
  // The intake passes a record straight to the queue, without the buffer,
  // only while the buffer holds none of this band, so neb_pass and neb_pop
  // never come together and both return two cycles later in stream order.
  assign neb_room = (state != STEP_IDLE) && ({1'b0, neb_fifo_count} + {2'b00, neb_inflight} < 4'd4);
  assign neb_pop = neb_room && (neb_band_records != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      neb_inflight <= 2'd0;
    end else begin
      neb_inflight <= neb_inflight + 2'(neb_pop || neb_pass) - 2'(neb_rvalid);
    end
  end

  kb_prefetch_fifo #(
    .WIDTH (64)
  ) u_neb_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (neb_rvalid),
    .push_data (neb_rdata),
    .pop       (take && pick_neb),
    .head      (neb_head),
    .count     (neb_fifo_count)
  );

  // Convert a record to the list format
  // x gains two fraction bits. The count becomes the remaining line count.
  assign neb_entry = {{2{neb_head[63]}}, neb_head[63:42], 2'b00, neb_head[41:24], neb_head[16:10], neb_head[9:1], neb_head[0]};

  // Decide which streams are ready or done for this line
  assign list_ready = (list_count != 3'd0);
  assign list_done = (list_left == 9'd0);
  assign neb_present = (neb_fifo_count != 3'd0);
  assign neb_ready = neb_present && (neb_head[23:17] == line);
  assign neb_done = (neb_present && (neb_head[23:17] != line)) || (!neb_present && (neb_inflight == 2'd0) && neb_band_closed && (neb_band_records == 9'd0));
  assign decided = (list_ready || list_done) && (neb_ready || neb_done);
  assign merge_slot = (state == STEP_PASS) && advance && decided;
  assign take = merge_slot && (list_ready || neb_ready || side_ready);
  assign finish = merge_slot && !list_ready && !neb_ready && !side_ready;

  // Take the smallest x, ties in list, record, side order
  assign list_le_neb = ($signed(list_head[60:35]) <= $signed(neb_entry[60:35]));
  assign list_le_side = ($signed(list_head[60:35]) <= $signed(side_head[60:35]));
  assign neb_le_side = ($signed(neb_entry[60:35]) <= $signed(side_head[60:35]));

  assign pick_list = list_ready && (!neb_ready || list_le_neb) && (!side_ready || list_le_side);
  assign pick_neb = neb_ready && (!list_ready || !list_le_neb) && (!side_ready || neb_le_side);
  assign pick_side = side_ready && (!list_ready || !list_le_side) && (!neb_ready || !neb_le_side);

  // Pass on the picked edge
  // The word is read only when an edge is taken, so the side buffer's head
  // stands as the default.
  assign merged = pick_list ? list_head : (pick_neb ? neb_entry : side_head);

  // Load the crossing stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_end <= 1'b0;
      e1_last <= 1'b0;
      e1_mark <= 1'b0;
    end else if (advance) begin
      e1_valid <= take || finish;
      e1_end <= finish;
      e1_last <= line_is_last;
      e1_mark <= mark_current;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e1_entry <= merged;
    end
  end

  // Find the crossing pixel and step the edge
  assign e1_x = e1_entry[60:35];
  assign e1_dx = e1_entry[34:17];
  assign e1_remaining = e1_entry[16:10];
  assign round_up = (e1_x[9:0] > 10'd512);
  assign crossing = {{2{e1_x[25]}}, e1_x[25:10]} + {17'd0, round_up} - {5'd0, column};
  assign stepped_x = e1_x + {{8{e1_dx[17]}}, e1_dx};
  assign keep = (e1_remaining != 7'd1) && !line_is_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_end <= 1'b0;
      e2_last <= 1'b0;
      e2_mark <= 1'b0;
      e2_keep <= 1'b0;
    end else if (advance) begin
      e2_valid <= e1_valid;
      e2_end <= e1_end;
      e2_last <= e1_last;
      e2_mark <= e1_mark;
      e2_keep <= e1_valid && !e1_end && keep;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e2_crossing <= crossing;
      e2_entry <= {stepped_x, e1_dx, e1_remaining - 7'd1, e1_entry[9:0]};
    end
  end

  // Clamp to the tile and keep crossings of a line in order
  // An edge written out of order takes the pixel of the crossing before it.
  assign t_clamped = e2_crossing[17] ? 11'd0 : ((e2_crossing[16:10] != 7'd0) ? 11'd1024 : {1'b0, e2_crossing[9:0]});
  assign t_out = (t_clamped < t_previous) ? t_previous : t_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_previous <= 11'd0;
    end else if (advance && e2_valid) begin
      t_previous <= e2_end ? 11'd0 : t_out;
    end
  end

  // Issue the token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_held <= 1'b0;
      token_end <= 1'b0;
      token_t <= 11'd0;
      token_level <= 9'd0;
      token_dir <= 1'b0;
      token_last <= 1'b0;
      token_mark <= 1'b0;
      token_placeless <= 1'b0;
    end else if (advance) begin
      token_held <= e2_valid;
      if (e2_valid) begin
        token_end <= e2_end;
        token_t <= e2_end ? 11'd0 : t_out;
        token_level <= e2_end ? 9'd0 : e2_entry[9:1];
        token_dir <= !e2_end && e2_entry[0];
        token_last <= e2_end && e2_last;
        token_mark <= e2_end && e2_mark;
        token_placeless <= !e2_end && (t_out == t_previous || t_out[10]);
      end
    end
  end

  assign token_valid = token_held && advance;

  // Insert into the window or the side buffer
  assign window_insert = advance && e2_valid && e2_keep;
  assign window_flush = (state == STEP_FLUSH) && !(e1_valid && !e1_end) && !(e2_valid && !e2_end);

  kb_insert_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (state != STEP_IDLE),
    .clear        (turn),
    .insert_valid (window_insert),
    .insert_entry (e2_entry),
    .flush        (window_flush),
    .side_full    (side_full),
    .side_valid   (side_insert),
    .side_entry   (side_insert_entry),
    .write_valid  (window_write),
    .write_entry  (window_write_entry),
    .write_late   (window_write_late),
    .empty        (window_empty)
  );

  kb_side_buffer u_side (
    .clk          (clk),
    .rst_n        (rst_n),
    .parity       (line[0]),
    .insert_valid (side_insert),
    .insert_entry (side_insert_entry),
    .pop          (take && pick_side),
    .head_valid   (side_ready),
    .head_entry   (side_head),
    .full         (side_full)
  );

  // Write the next list, capped at 256 edges
  assign list_full = next_length[8];
  assign list_write = window_write && !list_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_list_drop <= 1'b0;
      count_out_of_order <= 1'b0;
    end else begin
      count_list_drop <= window_write && list_full;
      count_out_of_order <= list_write && window_write_late;
    end
  end

  // Active lists, swapped at every line
  kb_sram_256x64 u_list_a (
    .clk   (clk),
    .scan_en (scan_en),
    .req   (current_is_b ? list_write : list_read),
    .write (current_is_b),
    .addr  (current_is_b ? next_length[7:0] : read_address),
    .wdata ({3'b000, window_write_entry}),
    .rdata (a_rdata)
  );

  kb_sram_256x64 u_list_b (
    .clk   (clk),
    .scan_en (scan_en),
    .req   (current_is_b ? list_read : list_write),
    .write (!current_is_b),
    .addr  (current_is_b ? read_address : next_length[7:0]),
    .wdata ({3'b000, window_write_entry}),
    .rdata (b_rdata)
  );

  // Turn to the next line once the window has drained
  // The window's last write may still be in its output register. It goes to
  // the list that is now complete, so it is counted in the turn.
  assign turn = (state == STEP_FLUSH) && !(e1_valid && !e1_end) && !(e2_valid && !e2_end) && window_empty;
  assign last_event = window_write && (list_full || window_write_late);

  // Sequence lines and bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STEP_IDLE;
      column <= 13'd0;
      last_line <= 7'd0;
      line <= 7'd0;
      line_is_last <= 1'b0;
      current_is_b <= 1'b0;
      mark_current <= 1'b0;
      mark_next <= 1'b0;
      next_length <= 9'd0;
      read_address <= 8'd0;
      reads_left <= 9'd0;
      list_left <= 9'd0;
      neb_band_next <= 1'b0;
    end else begin
      neb_band_next <= 1'b0;

      if (list_read) begin
        read_address <= read_address + 8'd1;
        reads_left <= reads_left - 9'd1;
      end

      if (take && pick_list) begin
        list_left <= list_left - 9'd1;
      end

      if (list_write) begin
        next_length <= next_length + 9'd1;
      end

      if (last_event) begin
        mark_next <= 1'b1;
      end

      if (finish) begin
        state <= STEP_FLUSH;
      end

      if (band_start) begin
        state <= STEP_PASS;
        column <= band_column;
        last_line <= 7'(band_lines - 8'd1);
        line <= 7'd0;
        line_is_last <= (band_lines == 8'd1);
        mark_current <= 1'b0;
        mark_next <= 1'b0;
        next_length <= 9'd0;
        read_address <= 8'd0;
        reads_left <= 9'd0;
        list_left <= 9'd0;
      end

      if (turn && line_is_last) begin
        state <= STEP_IDLE;
        neb_band_next <= 1'b1;
      end

      if (turn && !line_is_last) begin
        state <= STEP_PASS;
        line <= line + 7'd1;
        line_is_last <= (line + 7'd1 == last_line);
        current_is_b <= !current_is_b;
        mark_current <= mark_next || last_event;
        mark_next <= 1'b0;
        next_length <= 9'd0;
        read_address <= 8'd0;
        reads_left <= next_length + 9'(list_write);
        list_left <= next_length + 9'(list_write);
      end
    end
  end

endmodule
