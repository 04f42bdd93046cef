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

  input  logic        flag_write,
  input  logic [8:0]  flag_level,
  input  logic        flag_rule,
  input  logic        flag_opaque,
  input  logic        flag_image,

  output logic        span_valid,
  input  logic        span_ready,
  output logic [10:0] span_start,
  output logic [10:0] span_stop,
  output logic [2:0]  span_layers,
  output logic [8:0]  span_level0,
  output logic [8:0]  span_level1,
  output logic [8:0]  span_level2,
  output logic [8:0]  span_level3,
  output logic [3:0]  span_image,
  output logic        span_eol,
  output logic        span_last,
  output logic        span_mark
);

  localparam int INDEX_BITS = $clog2(FILL_LEVELS);
  localparam int TABLE_SIZE = 1 << INDEX_BITS;
  localparam int PAYLOAD_BITS = 13;
  localparam int ENTRY_BITS = PAYLOAD_BITS + 3 + 36;
  localparam int QUEUE_ENTRIES = 32;
  localparam int CAPACITY = QUEUE_ENTRIES + 1;

  // Stall while fewer than two places are free: one for the token that
  // arrives with the decision and one for the token sent in the cycle the
  // stepper sees the stall. A wider margin costs the line two cycles per
  // place where the queue runs full, which the 640-cycle line cannot spare.
  localparam int STALL_LIMIT = CAPACITY - 2;

  logic        taken_valid;
  logic        taken_end;
  logic [10:0] taken_t;
  logic [8:0]  taken_level;
  logic        taken_dir;
  logic        taken_last;
  logic        taken_mark;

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
  logic [ENTRY_BITS-1:0]   result_entry;

  logic                    token_dropped;
  logic                    span_pop;
  logic [5:0]              reserved;
  logic [5:0]              reserved_next;

  logic [ENTRY_BITS-1:0]   queue_entry [QUEUE_ENTRIES];
  logic [4:0]              read_pointer;
  logic [4:0]              write_pointer;
  logic [5:0]              queue_count;
  logic                    load;
  logic                    queue_read;
  logic                    bypass;
  logic                    queue_push;
  logic [ENTRY_BITS-1:0]   next_entry;
  logic [10:0]             next_stop;
  logic                    next_last;
  logic                    next_mark;
  logic [2:0]              next_layers;
  logic [3:0][8:0]         next_level;
  logic [3:0]              next_image;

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
    end else begin
      taken_valid <= token_valid;
      taken_end <= token_end;
      taken_t <= token_t;
      taken_level <= token_level;
      taken_dir <= token_dir;
      taken_last <= token_last;
      taken_mark <= token_mark;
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

  assign result_entry = {result_payload, result_layers, result_level};

  // Count tokens and spans held, and stall before the queue can overflow
  assign token_dropped = taken_valid & ~close;
  assign span_pop = span_valid & span_ready;
  assign reserved_next = reserved + 6'(token_valid) - 6'(token_dropped) - 6'(span_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      token_stall <= 1'b1;
    end else begin
      reserved <= reserved_next;
      token_stall <= reserved_next > 6'(STALL_LIMIT);
    end
  end

  // Queue the spans
  assign load = ~span_valid | span_ready;
  assign queue_read = load & (queue_count != '0);
  assign bypass = load & (queue_count == '0) & result_valid;
  assign queue_push = result_valid & ~bypass;

  // Clock each entry through a gate of its own, which replaces a hold
  // multiplexer on every bit. The entries hold data only and are not reset.
  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry;

    kb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push & (write_pointer == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= result_entry;
    end

    assign queue_entry[e] = entry;
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 5'd1;
      end
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_read);
    end
  end

  // Look up the image flags of the next span
  assign image_padded = TABLE_SIZE'(level_image);
  assign next_entry = queue_read ? queue_entry[read_pointer] : result_entry;
  assign {next_stop, next_last, next_mark, next_layers, next_level} = next_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_image[k] = (3'(k) < next_layers) & image_padded[next_level[k][INDEX_BITS-1:0]];
    end
  end

  // Present the head span
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
      span_stop <= '0;
      span_last <= 1'b0;
      span_mark <= 1'b0;
      span_layers <= '0;
      span_level0 <= '0;
      span_level1 <= '0;
      span_level2 <= '0;
      span_level3 <= '0;
      span_image <= '0;
    end else if (load) begin
      span_valid <= queue_read | bypass;
      if (queue_read | bypass) begin
        span_stop <= next_stop;
        span_last <= next_last;
        span_mark <= next_mark;
        span_layers <= next_layers;
        span_level0 <= next_level[0];
        span_level1 <= next_level[1];
        span_level2 <= next_level[2];
        span_level3 <= next_level[3];
        span_image <= next_image;
      end
    end
  end

  // Start each span where the one before it stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_start <= '0;
    end else if (span_pop) begin
      if (span_eol) begin
        span_start <= '0;
      end else begin
        span_start <= span_stop;
      end
    end
  end

  assign span_eol = span_stop[10];

endmodule
