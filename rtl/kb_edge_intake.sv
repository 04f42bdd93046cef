// Edge stream intake

module kb_edge_intake #(
  parameter int FILL_LEVELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        edge_tvalid,
  output logic        edge_tready,
  input  logic [63:0] edge_tdata,
  input  logic        edge_tuser,
  input  logic        edge_tlast,

  output logic        column_push,
  output logic [12:0] column_value,
  input  logic        column_full,

  output logic        band_valid,
  input  logic        band_ready,
  output logic [12:0] band_column,
  output logic [7:0]  band_lines,

  output logic [8:0]  neb_count,
  output logic        neb_band_closed,
  output logic [8:0]  neb_band_records,
  input  logic        neb_pop,
  input  logic        neb_room,
  output logic        neb_pass,
  output logic [63:0] neb_rdata,
  output logic        neb_rvalid,
  input  logic        neb_band_next,

  output logic        flag_write,
  output logic [8:0]  flag_level,
  output logic        flag_rule,
  output logic        flag_opaque,
  output logic        flag_image,

  output logic        fill_write,
  output logic [8:0]  fill_level,
  output logic [47:0] fill_data,
  output logic        rect_write,
  output logic [2:0]  rect_index,
  output logic        rect_enable,
  output logic [8:0]  rect_level,
  output logic [12:0] rect_left,
  output logic [12:0] rect_width,
  output logic [6:0]  rect_first,
  output logic [7:0]  rect_count,

  input  logic        band_done,
  output logic        count_bad_word
);

  localparam logic [8:0] LEVEL_LIMIT = 9'(FILL_LEVELS);

  // Input stage
  logic [65:0] stage_word [2];
  logic [1:0]  stage_full;
  logic        edge_open;
  logic        accept;
  logic        consume;
  logic [1:0]  stage_count_next;
  logic [65:0] arriving;

  // Word at the head of the input stage
  logic [63:0] word;
  logic        is_command;
  logic        is_record;
  logic        word_last;
  logic [3:0]  opcode;
  logic [6:0]  start;
  logic [8:0]  command_level;
  logic        is_band;
  logic        is_fill;
  logic        is_image;
  logic        record_fault;
  logic        command_fault;
  logic        word_fault;
  logic        record_go;
  logic        band_go;
  logic        table_go;
  logic        record_write;
  logic        closing;

  // Open band
  logic        band_open;
  logic [6:0]  open_last_line;
  logic [6:0]  previous_start;
  logic        record_seen;
  logic [2:0]  bands_outstanding;
  logic [1:0]  column_guard;

  // Band queue and per-band record counts
  logic [12:0] waiting_column [2];
  logic [7:0]  waiting_lines [2];
  logic        waiting_head;
  logic [1:0]  waiting_count;
  logic        band_taken;
  logic [8:0]  slot_records [3];
  logic        slot_closed [3];
  logic [1:0]  head_slot;
  logic [1:0]  open_slot;
  logic [1:0]  tail_slot;

  // New-edge buffer
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        neb_full;
  logic        pop_sent;
  logic        pass_sent;
  logic        pass_back;
  logic [63:0] pass_word_sent;
  logic [63:0] pass_word_back;
  logic [63:0] buffer_rdata;

  // Close the port as soon as the reset pin falls
  // The pin is driven from a clk register, so edge_tready changes in step
  // with clk also when a core reset starts.
  assign edge_tready = edge_open && rst_n_pin;
  assign arriving = {edge_tlast, edge_tuser, edge_tdata};
  assign accept = edge_tvalid && edge_open;

  // Decode the head word
  assign word = stage_word[0][63:0];
  assign is_command = stage_word[0][64];
  assign is_record = !is_command;
  assign word_last = stage_word[0][65];
  assign opcode = word[63:60];
  assign start = word[23:17];
  assign is_band = (opcode == 4'd1);
  assign is_fill = (opcode == 4'd2);
  assign is_image = (opcode == 4'd3);
  assign command_level = is_fill ? word[56:48] : word[54:46];

  // Check the word
  assign record_fault = !band_open || (word[16:10] == 7'd0) || (word[9:1] >= LEVEL_LIMIT) || (start > open_last_line) || (start < previous_start);
  assign command_fault = !(is_band || is_fill || is_image) || (is_band && band_open) || ((is_fill || is_image) && (!band_open || record_seen || (command_level >= LEVEL_LIMIT)));
  assign word_fault = is_command ? command_fault : record_fault;

  // Decide whether the word can leave the stage in this cycle
  // A stepper read takes the buffer port first, so a record waits for it.
  assign neb_full = neb_count[8];
  assign record_go = is_record && !record_fault && !neb_pop && !neb_full;

  // Pass a record of the band being stepped straight to the stepper while the
  // buffer holds none of that band, so that it costs no buffer write or read
  assign neb_pass = stage_full[0] && is_record && !record_fault && neb_room && (neb_band_records == 9'd0)
                    && (open_slot == head_slot);
  assign band_go = is_command && is_band && !band_open && (waiting_count != 2'd2) && !column_full && (column_guard == 2'b00);
  assign table_go = is_command && (is_fill || is_image) && !command_fault && (bands_outstanding <= 3'd1);
  assign consume = stage_full[0] && (word_fault || record_go || neb_pass || band_go || table_go);
  assign record_write = stage_full[0] && record_go && !neb_pass;
  assign closing = consume && word_last && band_open;

  // Hold the input stage
  assign stage_count_next = 2'(stage_full[0]) + 2'(stage_full[1]) + 2'(accept) - 2'(consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_full <= 2'b00;
      edge_open <= 1'b0;
    end else begin
      edge_open <= (stage_count_next != 2'd2);
      case (stage_count_next)
        2'd0:    stage_full <= 2'b00;
        2'd1:    stage_full <= 2'b01;
        default: stage_full <= 2'b11;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (consume && stage_full[1]) begin
      stage_word[0] <= stage_word[1];
    end else if (accept && (consume || !stage_full[0])) begin
      stage_word[0] <= arriving;
    end

    if (accept) begin
      stage_word[1] <= arriving;
    end
  end

  // Track the open band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_open <= 1'b0;
      open_last_line <= 7'd0;
      previous_start <= 7'd0;
      record_seen <= 1'b0;
    end else if (consume) begin
      if (band_go) begin
        band_open <= !word_last;
        open_last_line <= word[22:16];
        previous_start <= 7'd0;
        record_seen <= 1'b0;
      end else if (word_last) begin
        band_open <= 1'b0;
      end

      if (is_record && band_open) begin
        record_seen <= 1'b1;
      end

      if (record_go || neb_pass) begin
        previous_start <= start;
      end
    end
  end

  // Count bands that have not yet left the compositor
  // The compositor's column_full lags a push by up to two cycles, so a
  // second BAND waits out that lag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bands_outstanding <= 3'd0;
      column_guard <= 2'b00;
    end else begin
      bands_outstanding <= bands_outstanding + 3'(consume && band_go) - 3'(band_done);
      column_guard <= {column_guard[0], consume && band_go};
    end
  end

  // Register the outputs to the compositor and the level table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_push <= 1'b0;
      column_value <= 13'd0;
      flag_write <= 1'b0;
      flag_level <= 9'd0;
      flag_rule <= 1'b0;
      flag_opaque <= 1'b0;
      flag_image <= 1'b0;
      fill_write <= 1'b0;
      fill_level <= 9'd0;
      fill_data <= 48'd0;
      rect_write <= 1'b0;
      rect_index <= 3'd0;
      rect_enable <= 1'b0;
      rect_level <= 9'd0;
      rect_left <= 13'd0;
      rect_width <= 13'd0;
      rect_first <= 7'd0;
      rect_count <= 8'd0;
      count_bad_word <= 1'b0;
    end else begin
      column_push <= consume && band_go;
      flag_write <= consume && table_go && is_fill;
      fill_write <= consume && table_go && is_fill;
      rect_write <= consume && table_go && is_image;
      count_bad_word <= consume && word_fault;

      if (consume && band_go) begin
        column_value <= word[12:0];
      end

      if (consume && table_go && is_fill) begin
        flag_level <= word[56:48];
        flag_rule <= word[42];
        flag_opaque <= !word[45];
        flag_image <= word[44];
        fill_level <= word[56:48];
        fill_data <= {word[45:44], word[42], 5'd0, word[39:0]};
      end

      if (consume && table_go && is_image) begin
        rect_index <= word[58:56];
        rect_enable <= word[55];
        rect_level <= word[54:46];
        rect_left <= word[45:33];
        rect_width <= word[32:20];
        rect_first <= word[19:13];
        rect_count <= word[7:0];
      end
    end
  end

  // Queue bands for the stepper
  // A band is offered only after the stepper has finished the one before,
  // so at most three bands hold records in the buffer.
  assign band_valid = (waiting_count != 2'd0) && !band_taken;
  assign band_column = waiting_column[waiting_head];
  assign band_lines = waiting_lines[waiting_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_head <= 1'b0;
      waiting_count <= 2'd0;
      band_taken <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        waiting_column[i] <= 13'd0;
        waiting_lines[i] <= 8'd0;
      end
    end else begin
      if (consume && band_go) begin
        waiting_column[waiting_head ^ waiting_count[0]] <= word[12:0];
        waiting_lines[waiting_head ^ waiting_count[0]] <= {1'b0, word[22:16]} + 8'd1;
      end

      if (band_valid && band_ready) begin
        waiting_head <= !waiting_head;
        band_taken <= 1'b1;
      end else if (neb_band_next) begin
        band_taken <= 1'b0;
      end

      waiting_count <= waiting_count + 2'(consume && band_go) - 2'(band_valid && band_ready);
    end
  end

  // Count the records of each band in the buffer
  // neb_pop comes late from the stepper, so it only selects between counts
  // that are already incremented and decremented.
  always_comb begin
    case (head_slot)
      2'd1: begin
        neb_band_records = slot_records[1];
        neb_band_closed = slot_closed[1];
      end
      2'd2: begin
        neb_band_records = slot_records[2];
        neb_band_closed = slot_closed[2];
      end
      default: begin
        neb_band_records = slot_records[0];
        neb_band_closed = slot_closed[0];
      end
    endcase
  end

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic       added;
    logic       taken;
    logic [8:0] records_up;
    logic [8:0] records_down;

    assign added = record_write && (open_slot == 2'(i));
    assign taken = neb_pop && (head_slot == 2'(i));
    assign records_up = slot_records[i] + 9'd1;
    assign records_down = slot_records[i] - 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_records[i] <= 9'd0;
        slot_closed[i] <= 1'b0;
      end else if (consume && band_go && (tail_slot == 2'(i))) begin
        slot_records[i] <= 9'd0;
        slot_closed[i] <= word_last;
      end else if (neb_band_next && (head_slot == 2'(i))) begin
        slot_records[i] <= 9'd0;
        slot_closed[i] <= 1'b0;
      end else begin
        if (added && !taken) begin
          slot_records[i] <= records_up;
        end else if (taken && !added) begin
          slot_records[i] <= records_down;
        end

        if (closing && (open_slot == 2'(i))) begin
          slot_closed[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_slot <= 2'd0;
      open_slot <= 2'd0;
      tail_slot <= 2'd0;
    end else begin
      if (consume && band_go) begin
        open_slot <= tail_slot;
        tail_slot <= (tail_slot == 2'd2) ? 2'd0 : tail_slot + 2'd1;
      end

      if (neb_band_next) begin
        head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
      end
    end
  end

  // New-edge buffer, a circular queue of records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      neb_count <= 9'd0;
      pop_sent <= 1'b0;
      pass_sent <= 1'b0;
      pass_back <= 1'b0;
      neb_rvalid <= 1'b0;
    end else begin
      if (record_write) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (neb_pop) begin
        read_pointer <= read_pointer + 8'd1;
      end

      if (record_write && !neb_pop) begin
        neb_count <= neb_count + 9'd1;
      end else if (neb_pop && !record_write) begin
        neb_count <= neb_count - 9'd1;
      end

      pop_sent <= neb_pop;
      pass_sent <= neb_pass;
      pass_back <= pass_sent;
      neb_rvalid <= pop_sent || pass_sent;
    end
  end

  // Delay a passed record as a buffer read would be
  always_ff @(posedge clk) begin
    if (neb_pass) begin
      pass_word_sent <= word;
    end

    if (pass_sent) begin
      pass_word_back <= pass_word_sent;
    end
  end

  assign neb_rdata = pass_back ? pass_word_back : buffer_rdata;

  kb_sram_256x64 u_neb (
    .clk   (clk),
    .scan_en (scan_en),
    .req   (neb_pop || record_write),
    .write (!neb_pop),
    .addr  (neb_pop ? read_pointer : write_pointer),
    .wdata (word),
    .rdata (buffer_rdata)
  );

endmodule
