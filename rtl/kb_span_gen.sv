// Span generator

module kb_span_gen #(
  parameter int FILL_LEVELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        token_valid,
  output logic        token_stall,
  input  logic        token_end,
  input  logic [10:0] token_t,
  input  logic [8:0]  token_level,
  input  logic        token_dir,
  input  logic        token_last,
  input  logic        token_mark,
  input  logic        token_placeless,

  input  logic        flag_write,
  input  logic [8:0]  flag_level,
  input  logic        flag_rule,
  input  logic        flag_opaque,
  input  logic        flag_image,

  output logic        span_valid,
  input  logic        span_ready,
  output logic [10:0] span_start,
  output logic [10:0] span_stop,
  output logic        span_empty,
  output logic        span_final,
  output logic [8:0]  span_level,
  output logic        span_image,
  output logic        span_eol,
  output logic        span_last,
  output logic        span_mark
);

  localparam int INDEX_BITS = $clog2(FILL_LEVELS);
  localparam int TABLE_SIZE = 1 << INDEX_BITS;
  localparam int PAYLOAD_BITS = 13;
  localparam int ENTRY_BITS = PAYLOAD_BITS + 1 + INDEX_BITS;
  localparam int QUEUE_ENTRIES = 256;
  localparam int BANK_ENTRIES = QUEUE_ENTRIES / 4;
  localparam int POINTER_BITS = $clog2(QUEUE_ENTRIES);
  localparam int CAPACITY = QUEUE_ENTRIES + 1;

  // A span takes one place for its top layer and its payload, and the layers
  // below it share places of two levels each, so a place stands for at least
  // one compositor cycle. A token in flight holds three places, as many as a
  // span of four layers takes, until its span is written, because its layer
  // count is not known before then. Stall while fewer than six places are
  // free: three for the token that arrives with the decision and three for
  // the token sent in the cycle the stepper sees the stall.
  localparam int STALL_LIMIT = CAPACITY - 6;

  logic        taken_valid;
  logic        taken_end;
  logic [10:0] taken_t;
  logic [8:0]  taken_level;
  logic        taken_dir;
  logic        taken_last;
  logic        taken_mark;
  logic        taken_placeless;

  logic        crossing;
  logic        line_end;
  logic        close_crossing;
  logic        close;
  logic [10:0] close_stop;
  logic [9:0]  open_start;

  logic [FILL_LEVELS-1:0]  level_inside;
  logic [FILL_LEVELS-1:0]  level_opaque;
  logic [FILL_LEVELS-1:0]  level_image;
  logic [TABLE_SIZE-1:0]   image_padded;

  logic                    result_valid;
  logic [PAYLOAD_BITS-1:0] result_payload;
  logic [2:0]              result_layers;
  logic [3:0][8:0]         result_level;

  logic                    token_dropped;
  logic                    span_pop;
  logic                    place_done;
  logic [2:0]              result_places;
  logic [8:0]              reserved;
  logic [8:0]              reserved_next;

  logic [ENTRY_BITS-1:0]   top_entry;
  logic [INDEX_BITS-1:0]   lower_level;
  logic [INDEX_BITS-1:0]   lower_second;
  logic [ENTRY_BITS-1:0]   lower_entry [2];
  logic [ENTRY_BITS-1:0]   bank_entry [4][BANK_ENTRIES];
  logic [ENTRY_BITS-1:0]   bank_write_entry [4];
  logic [3:0]              bank_write;
  logic [POINTER_BITS-3:0] bank_write_index [4];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    load;
  logic                    queue_read;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [10:0]             head_stop;
  logic                    head_last;
  logic                    head_mark;
  logic                    head_empty;
  logic                    head_final;
  logic [INDEX_BITS-1:0]   head_second;
  logic                    head_more;
  logic                    rest_waiting;
  logic [INDEX_BITS-1:0]   rest_level;

  // Register the token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken_end <= 1'b0;
      taken_t <= '0;
      taken_level <= '0;
      taken_dir <= 1'b0;
      taken_last <= 1'b0;
      taken_mark <= 1'b0;
      taken_placeless <= 1'b0;
    end else begin
      taken_valid <= token_valid;
      taken_end <= token_end;
      taken_t <= token_t;
      taken_level <= token_level;
      taken_dir <= token_dir;
      taken_last <= token_last;
      taken_mark <= token_mark;
      taken_placeless <= token_placeless;
    end
  end

  // Close the open span at a crossing right of its start, or at the line end
  assign crossing = taken_valid & ~taken_end;
  assign line_end = taken_valid & taken_end;
  assign close_crossing = crossing & ~taken_t[10] & (taken_t[9:0] > open_start);
  assign close = close_crossing | line_end;
  assign close_stop = line_end ? 11'd1024 : taken_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_start <= '0;
    end else if (line_end) begin
      open_start <= '0;
    end else if (close_crossing) begin
      open_start <= taken_t[9:0];
    end
  end

  // Count the crossing and clear at the line end. A crossing at 1024 covers
  // no pixel, so it is not counted, to keep it out of the line's last span.
  kb_level_table #(
    .FILL_LEVELS (FILL_LEVELS)
  ) u_level_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .update       (crossing & ~taken_t[10]),
    .update_level (taken_level),
    .update_dir   (taken_dir),
    .clear        (line_end),
    .flag_write   (flag_write),
    .flag_level   (flag_level),
    .flag_rule    (flag_rule),
    .flag_opaque  (flag_opaque),
    .flag_image   (flag_image),
    .level_inside (level_inside),
    .level_opaque (level_opaque),
    .level_image  (level_image)
  );

  // Find the visible levels from the counters before this token
  kb_level_priority #(
    .FILL_LEVELS  (FILL_LEVELS),
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_level_priority (
    .clk              (clk),
    .rst_n            (rst_n),
    .snapshot_valid   (close),
    .level_inside     (level_inside),
    .level_opaque     (level_opaque),
    .snapshot_payload ({close_stop, taken_last & line_end, taken_mark & line_end}),
    .result_valid     (result_valid),
    .result_payload   (result_payload),
    .result_layers    (result_layers),
    .result_level     (result_level)
  );

  // Count the places that each result takes
  assign result_places = (result_layers == 3'd4) ? 3'd3 : (result_layers >= 3'd2) ? 3'd2 : 3'd1;

  // Count places reserved and held, and stall before the queue can overflow
  assign token_dropped = taken_valid & ~close;
  assign span_pop = span_valid & span_ready;
  assign place_done = span_pop & ~rest_waiting;
  assign reserved_next = reserved + (token_valid & ~token_placeless ? 9'd3 : 9'd0)
                       - (token_dropped & ~taken_placeless ? 9'd3 : 9'd0)
                       - (result_valid ? 9'(3'd3 - result_places) : 9'd0) - 9'(place_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      token_stall <= 1'b1;
    end else begin
      reserved <= reserved_next;
      token_stall <= reserved_next > 9'(STALL_LIMIT);
    end
  end

  // Pack the layers below the top one, bottom layer first
  // A second slot past the span's last lower layer repeats the first, which
  // never happens within a span, so the reader knows where to stop. The top
  // flag's bit lies between the slots and is 0.
  assign lower_level = result_level[result_layers == 3'd4 ? 3 : (result_layers == 3'd3 ? 2 : 1)][INDEX_BITS-1:0];
  assign lower_second = result_level[result_layers == 3'd4 ? 2 : 1][INDEX_BITS-1:0];
  assign lower_entry[0] = ENTRY_BITS'({lower_second, 1'b0, lower_level});
  assign lower_entry[1] = ENTRY_BITS'({result_level[1][INDEX_BITS-1:0], 1'b0, result_level[1][INDEX_BITS-1:0]});

  // Store the stop without its bit 10, which is set exactly when the other
  // ten bits are 0, because a crossing closes a span only right of pixel 0.
  assign top_entry = {result_payload[PAYLOAD_BITS-2:0], result_layers == 3'd0, 1'b1, result_level[0][INDEX_BITS-1:0]};

  // Spread the places of a span over four banks, top place last
  // Place j of a span goes to write_pointer + j, which lies in bank
  // (write_pointer + j) mod 4, so every bank takes at most one place a cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] offset;
      logic [POINTER_BITS-1:0] place;
      offset = 2'(b) - write_pointer[1:0];
      place = write_pointer + POINTER_BITS'(offset);
      bank_write[b] = result_valid & (3'(offset) < result_places);
      bank_write_index[b] = place[POINTER_BITS-1:2];
      bank_write_entry[b] = (3'(offset) == result_places - 3'd1) ? top_entry : lower_entry[offset[0]];
    end
  end

  // Clock each place through a gate of its own, which replaces a hold
  // multiplexer on every bit. The places hold data only and are not reset.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar e = 0; e < BANK_ENTRIES; e++) begin : g_place
      logic                  place_clk;
      logic [ENTRY_BITS-1:0] place;

      kb_clock_gate u_place_gate (
        .clk       (clk),
        .enable    (bank_write[b] & (bank_write_index[b] == (POINTER_BITS-2)'(e))),
        .scan_en   (scan_en),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place <= bank_write_entry[b];
      end

      assign bank_entry[b][e] = place;
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (result_valid) begin
        write_pointer <= write_pointer + POINTER_BITS'(result_places);
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (result_valid ? (POINTER_BITS+1)'(result_places) : '0) - (POINTER_BITS+1)'(queue_read);
    end
  end

  // Read the head place
  // A place of lower layers is presented over two cycles when its second
  // slot holds a layer, which then waits in rest_level. Its image flag is
  // looked up from rest_level in a lookup of its own, so the read of the
  // head passes one lookup on its way to span_image. The place leaves the
  // count of reserved places with its last layer.
  assign load = ~span_valid | span_ready;
  assign queue_read = load & ~rest_waiting & (queue_count != '0);
  assign head_entry = bank_entry[read_pointer[1:0]][read_pointer[POINTER_BITS-1:2]];
  assign {head_stop[9:0], head_last, head_mark, head_empty, head_final} = head_entry[ENTRY_BITS-1:INDEX_BITS];
  assign head_stop[10] = head_stop[9:0] == 10'd0;
  assign head_second = head_entry[2*INDEX_BITS:INDEX_BITS+1];
  assign head_more = ~head_final & (head_second != head_entry[INDEX_BITS-1:0]);
  assign image_padded = TABLE_SIZE'(level_image);

  // Present the head layer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      span_stop <= '0;
      span_last <= 1'b0;
      span_mark <= 1'b0;
      span_empty <= 1'b0;
      span_final <= 1'b0;
      span_level <= '0;
      span_image <= 1'b0;
      rest_waiting <= 1'b0;
    end else if (load) begin
      span_valid <= queue_read | rest_waiting;
      rest_waiting <= queue_read & head_more;
      if (queue_read) begin
        span_final <= head_final;
        span_empty <= head_final & head_empty;
      end
      if (queue_read & head_final) begin
        span_stop <= head_stop;
        span_last <= head_last;
        span_mark <= head_mark;
      end
      if (queue_read | rest_waiting) begin
        span_level <= queue_read ? 9'(head_entry[INDEX_BITS-1:0]) : 9'(rest_level);
        span_image <= queue_read ? image_padded[head_entry[INDEX_BITS-1:0]] : image_padded[rest_level];
      end
    end
  end

  // Keep the second layer of a place of lower layers
  always_ff @(posedge clk) begin
    if (queue_read) begin
      rest_level <= head_second;
    end
  end

  // Start each span where the one before it stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_start <= '0;
    end else if (span_pop & span_final) begin
      if (span_eol) begin
        span_start <= '0;
      end else begin
        span_start <= span_stop;
      end
    end
  end

  assign span_eol = span_stop[10];

endmodule
