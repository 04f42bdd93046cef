// Compositor

module kb_compositor #(
  parameter int FILL_LEVELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        span_valid,
  output logic        span_ready,
  input  logic [10:0] span_start,
  input  logic [10:0] span_stop,
  input  logic        span_empty,
  input  logic        span_final,
  input  logic [8:0]  span_level,
  input  logic        span_image,
  input  logic        span_eol,
  input  logic        span_last,
  input  logic        span_mark,

  input  logic        fill_write,
  input  logic [8:0]  fill_level,
  input  logic [47:0] fill_data,

  input  logic        rect_write,
  input  logic [2:0]  rect_index,
  input  logic        rect_enable,
  input  logic [8:0]  rect_level,
  input  logic [12:0] rect_left,
  input  logic [12:0] rect_width,
  input  logic [6:0]  rect_first,
  input  logic [7:0]  rect_count,

  input  logic        column_push,
  input  logic [12:0] column_value,
  output logic        column_full,

  input  logic        image_valid,
  output logic        image_ready,
  input  logic [63:0] image_data,

  input  logic [31:0] bg_color,

  output logic        lb_write,
  output logic [8:0]  lb_addr,
  output logic [63:0] lb_data,
  output logic [63:0] lb_mask,
  input  logic        lb_ready,
  output logic        lb_line_done,
  output logic        lb_line_mark,
  output logic        lb_line_last,

  output logic        band_done
);

  localparam int SPAN_DEPTH = 6;
  localparam int LAYER_DEPTH = 16;

  typedef struct packed {
    logic [31:0] match;
    logic [3:0]  first;
    logic        mark;
    logic        last;
    logic [2:0]  layers;
    logic        split;
    logic [8:0]  last_pair;
  } span_entry_t;

  typedef struct packed {
    logic [8:0]  weight;
    logic [31:0] color;
  } layer_entry_t;

  // Queue band columns
  logic [12:0] column_mem [4];
  logic [1:0]  column_read;
  logic [1:0]  column_write;
  logic [2:0]  column_count;
  logic [2:0]  column_count_next;
  logic        column_take;
  logic        column_pop;
  logic [12:0] column_head;
  logic [12:0] column_second;

  assign column_take = column_push && column_count != 3'd4;
  assign column_head = column_mem[column_read];
  assign column_second = column_mem[column_read + 2'd1];
  assign column_count_next = column_count + {2'b00, column_take} - {2'b00, column_pop};

  always_ff @(posedge clk) begin
    if (column_take) begin
      column_mem[column_write] <= column_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_read <= '0;
      column_write <= '0;
      column_count <= '0;
      column_full <= 1'b0;
    end else begin
      column_read <= column_read + {1'b0, column_pop};
      column_write <= column_write + {1'b0, column_take};
      column_count <= column_count_next;
      column_full <= column_count_next == 3'd4;
    end
  end

  // Count buffer entries
  function automatic logic [3:0] advance_layer(logic [3:0] slot, logic [2:0] step);
    return slot + {1'b0, step};
  endfunction

  function automatic logic [2:0] advance_slot(logic [2:0] slot, logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, slot} + {2'b00, step};
    return sum >= 4'(SPAN_DEPTH) ? 3'(sum - 4'(SPAN_DEPTH)) : sum[2:0];
  endfunction

  logic [2:0]  span_tail;
  logic [2:0]  span_head;
  logic [3:0]  span_used;
  logic [SPAN_DEPTH-1:0] span_complete;
  logic [2:0]  span_after_head;
  logic [3:0]  layer_tail;
  logic [4:0]  layer_used;
  logic        span_free;
  logic        layer_free;

  assign span_free = span_used < 4'(SPAN_DEPTH);
  assign span_after_head = advance_slot(span_head, 2'd1);
  assign layer_free = layer_used < 5'(LAYER_DEPTH);

  // Fetch the span at the input
  // The layers of a span arrive on span_* one at a time, bottom layer first,
  // and each leaves when its fill read is issued, so the input itself serves
  // as the fetch stage.
  logic [1:0]  fetch_index;
  logic [3:0]  fetch_first;
  logic [7:0]  fetch_match [3];
  logic        fetch_empty;
  logic        fetch_final;
  logic [8:0]  fetch_read_level;
  logic [7:0]  match_now;
  logic [7:0]  rect_match;
  logic        fetch_step;
  logic        fetch_issue;
  logic        fetch_alloc;
  span_entry_t span_word;

  assign fetch_empty = span_empty;
  assign fetch_final = span_final;
  assign fetch_read_level = span_level;
  assign match_now = span_image ? rect_match : 8'd0;

  // Issue one fill read per layer, bottom layer first
  // Fill writes arrive only while no band is in the compositor. A write still
  // takes the port ahead of a read, which then waits a cycle.
  always_comb begin
    if (fetch_empty) begin
      fetch_step = span_valid && span_free;
    end else begin
      fetch_step = span_valid && layer_free && !fill_write && (!fetch_final || span_free);
    end
  end

  assign fetch_issue = fetch_step && !fetch_empty;
  assign fetch_alloc = fetch_step && fetch_final;
  assign span_ready = fetch_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (fetch_alloc) begin
      fetch_index <= '0;
    end else if (fetch_issue) begin
      fetch_index <= fetch_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue && fetch_index == 2'd0) begin
      fetch_first <= layer_tail;
    end
    if (fetch_issue && !fetch_final) begin
      fetch_match[fetch_index] <= match_now;
    end
  end

  // Assemble the span entry
  always_comb begin
    span_word.last_pair = span_stop[9:1] - {8'd0, !span_stop[0]};
    span_word.split = span_stop[0];
    span_word.layers = fetch_empty ? 3'd0 : 3'(fetch_index) + 3'd1;
    span_word.last = span_last;
    span_word.mark = span_mark;
    span_word.first = fetch_index == 2'd0 ? layer_tail : fetch_first;
    for (int i = 0; i < 4; i++) begin
      if (i < int'(fetch_index)) begin
        span_word.match[8*i +: 8] = fetch_match[i];
      end else if (i == int'(fetch_index) && !fetch_empty) begin
        span_word.match[8*i +: 8] = match_now;
      end else begin
        span_word.match[8*i +: 8] = 8'd0;
      end
    end
  end

  // Read the fill table
  logic        fill_req;
  logic [8:0]  fill_addr;
  logic [47:0] fill_rdata;

  assign fill_req = fill_write || fetch_issue;
  assign fill_addr = fill_write ? fill_level : fetch_read_level;

  if (FILL_LEVELS <= 256) begin : g_fill_small
    kb_sram_256x48 u_fill_table (
      .clk   (clk),
      .scan_en (scan_en),
      .req   (fill_req),
      .write (fill_write),
      .addr  (fill_addr[7:0]),
      .wdata (fill_data),
      .rdata (fill_rdata)
    );
  end else begin : g_fill_large
    logic [63:0] rdata_wide;

    kb_sram_512x64 u_fill_table (
      .clk   (clk),
      .scan_en (scan_en),
      .req   (fill_req),
      .write (fill_write),
      .addr  (fill_addr),
      .wdata ({16'd0, fill_data}),
      .wmask ({64{1'b1}}),
      .rdata (rdata_wide)
    );

    assign fill_rdata = rdata_wide[47:0];
  end

  // Follow reads to their data
  // A span without layers completes as late as a fetched one. With a shorter
  // path the pairs behind the first fetched span after such spans slip by a
  // cycle, and a line of fetched spans after one of background spans then
  // takes 641 cycles.
  logic       arrive1_valid;
  logic       arrive1_last;
  logic [3:0] arrive1_index;
  logic [2:0] arrive1_slot;
  logic       arrive2_valid;
  logic       arrive2_last;
  logic [3:0] arrive2_index;
  logic [2:0] arrive2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive1_valid <= 1'b0;
      arrive1_last <= 1'b0;
      arrive1_index <= '0;
      arrive1_slot <= '0;
      arrive2_valid <= 1'b0;
      arrive2_last <= 1'b0;
      arrive2_index <= '0;
      arrive2_slot <= '0;
    end else begin
      arrive1_valid <= fetch_issue;
      arrive1_last <= fetch_alloc;
      arrive1_index <= layer_tail;
      arrive1_slot <= span_tail;
      arrive2_valid <= arrive1_valid;
      arrive2_last <= arrive1_last;
      arrive2_index <= arrive1_index;
      arrive2_slot <= arrive1_slot;
    end
  end

  // Store fetched layers
  layer_entry_t layer_word;
  layer_entry_t layer_mem [LAYER_DEPTH];

  assign layer_word.color = fill_rdata[31:0];
  assign layer_word.weight = fill_rdata[47] ? {1'b0, fill_rdata[39:32]} + {8'd0, fill_rdata[39]} : 9'd256;

  for (genvar e = 0; e < LAYER_DEPTH; e++) begin : g_layer
    logic         entry_clk;
    layer_entry_t entry;

    kb_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive2_valid && arrive2_index == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // Clear the entry in reset
    // A background span reads whatever entry its index names as the source
    // and blends it with weight 0, so an entry never written since reset
    // would carry x into a four-state simulation's pixels.
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= layer_word;
      end
    end

    assign layer_mem[e] = entry;
  end

  // Store span entries
  span_entry_t span_mem [SPAN_DEPTH];

  for (genvar e = 0; e < SPAN_DEPTH; e++) begin : g_span
    logic        entry_clk;
    span_entry_t entry;

    kb_clock_gate u_gate (
      .clk       (clk),
      .enable    (fetch_alloc && span_tail == e),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= span_word;
    end

    assign span_mem[e] = entry;
  end

  // Test image rectangles
  logic [13:0] x_ahead;
  logic [6:0]  line_ahead;
  logic        new_line_ahead;
  logic        load_pair;
  logic [7:0]  cover_ahead;
  logic [63:0] order;

  kb_image_rects #(
    .LEVEL_BITS ($clog2(FILL_LEVELS))
  ) u_rects (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rect_write     (rect_write),
    .rect_index     (rect_index),
    .rect_enable    (rect_enable),
    .rect_level     (rect_level),
    .rect_left      (rect_left),
    .rect_width     (rect_width),
    .rect_first     (rect_first),
    .rect_count     (rect_count),
    .match_level    (fetch_read_level),
    .match          (rect_match),
    .cover_x        (x_ahead),
    .cover_line     (line_ahead),
    .cover_new_line (new_line_ahead),
    .cover_load     (load_pair),
    .covered        (cover_ahead),
    .order          (order)
  );

  // Hold the sequencer state
  logic        stall;
  logic        stale;
  logic [8:0]  pair;
  logic [6:0]  line;
  logic [13:0] x_pair;
  logic [7:0]  pair_cover;
  logic [7:0]  pending;
  logic [2:0]  op_count [2];
  logic        line_open;

  // Select the span of each pixel
  // A pair is composed whole. When a span ends on the even pixel, the odd
  // pixel takes its layers from the next span in the same cycles.
  span_entry_t current_span;
  span_entry_t next_span;
  span_entry_t pixel_span [2];
  logic        current_ok;
  logic        next_ok;
  logic        current_complete;
  logic        next_complete;
  logic        current_ends;
  logic        odd_next;
  logic        next_ends;
  logic        can_work;

  // Read the span buffer within its six entries
  // The slot pointers are three bits wide and never pass 5, so codes 6 and 7
  // read entry 5 rather than an entry that does not exist.
  always_comb begin
    current_span = span_mem[SPAN_DEPTH-1];
    next_span = span_mem[SPAN_DEPTH-1];
    current_complete = span_complete[SPAN_DEPTH-1];
    next_complete = span_complete[SPAN_DEPTH-1];
    for (int e = 0; e < SPAN_DEPTH - 1; e++) begin
      if (span_head == 3'(e)) begin
        current_span = span_mem[e];
        current_complete = span_complete[e];
      end
      if (span_after_head == 3'(e)) begin
        next_span = span_mem[e];
        next_complete = span_complete[e];
      end
    end
  end

  assign current_ok = span_used != 4'd0 && current_complete;
  assign next_ok = span_used > 4'd1 && next_complete;
  assign current_ends = current_span.last_pair == pair;
  assign odd_next = current_ends && current_span.split;
  assign next_ends = next_span.last_pair == pair;
  assign pixel_span[0] = current_span;
  assign pixel_span[1] = odd_next ? next_span : current_span;
  assign can_work = current_ok && (!odd_next || next_ok) && !stale && !stall;

  // Find the next image word of the pair
  logic [7:0] head;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      head[r] = pending[r] && (pending & order[8*r +: 8]) == 8'd0;
    end
  end

  // Step each pixel through its layers
  logic [2:0]   total     [2];
  logic         done      [2];
  logic [7:0]   layer_match [2];
  logic [7:0]   selected  [2];
  logic [7:0]   needed    [2];
  logic         need      [2];
  logic         consume   [2];
  logic         block     [2];
  logic         advance   [2];
  logic         finish    [2];
  logic [31:0]  source    [2];
  logic [8:0]   weight    [2];
  layer_entry_t layer     [2];
  logic         pop;
  logic [7:0]   pending_left;
  logic         pair_done;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [7:0] masked;

      total[q] = pixel_span[q].layers == 3'd0 ? 3'd1 : pixel_span[q].layers;
      done[q] = op_count[q] == total[q];
      layer_match[q] = pixel_span[q].match[8*op_count[q][1:0] +: 8] & pair_cover;
      selected[q] = layer_match[q] & (~layer_match[q] + 8'd1);
      need[q] = layer_match[q] != 8'd0;
      needed[q] = 8'd0;
      for (int k = 0; k < 4; k++) begin
        masked = pixel_span[q].match[8*k +: 8] & pair_cover;
        needed[q] = needed[q] | (masked & (~masked + 8'd1));
      end
      consume[q] = !done[q] && need[q] && (selected[q] & head) != 8'd0;
      block[q] = !done[q] && (needed[q] & head) != 8'd0 && !consume[q];
    end
  end

  // Pop a word only when no pixel still waits for it at a higher layer
  assign pop = can_work && image_valid && pending != 8'd0 && !block[0] && !block[1];
  assign pending_left = pending & ~(pop ? head : 8'd0);
  assign image_ready = pop;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      advance[q] = can_work && !done[q] && (!need[q] || (consume[q] && pop));
      finish[q] = done[q] || (advance[q] && op_count[q] + 3'd1 == total[q]);
    end
  end

  assign pair_done = can_work && finish[0] && finish[1] && pending_left == 8'd0;

  // Select each pixel's operands
  // Each half of the buffer is read by an eight-way multiplexer of its own.
  // A background span blends with weight 0, which passes the base through,
  // so its source is left as the layer read gives it.
  logic [3:0]   layer_index [2];
  layer_entry_t layer_low   [2];
  layer_entry_t layer_high  [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      layer_index[q] = advance_layer(pixel_span[q].first, op_count[q]);
      layer_low[q] = layer_mem[{1'b0, layer_index[q][2:0]}];
      layer_high[q] = layer_mem[{1'b1, layer_index[q][2:0]}];
      layer[q] = layer_index[q][3] ? layer_high[q] : layer_low[q];
      source[q] = need[q] ? image_data[32*q +: 32] : layer[q].color;
      weight[q] = pixel_span[q].layers == 3'd0 ? 9'd0 : layer[q].weight;
    end
  end

  // Prepare the next pair
  // The pair after the line's last one starts the next line, whose column
  // comes from the next band when this line ends the band. When that band's
  // column is not known yet, the pair is marked stale and set up again
  // once it is.
  logic        line_end_here;
  logic        band_end_here;
  logic        resolve;
  logic [1:0]  retire_count;
  logic        retire_current;
  logic        retire_next;
  logic [3:0]  retire_layers;

  assign line_end_here = pair == 9'd511;
  assign band_end_here = line_end_here && pixel_span[1].last;
  assign new_line_ahead = stale || line_end_here;
  assign resolve = stale && !rect_write && column_count != 3'd0 && !stall;
  assign load_pair = pair_done || resolve;

  always_comb begin
    if (stale) begin
      x_ahead = {1'b0, column_head};
      line_ahead = line;
    end else if (line_end_here) begin
      x_ahead = {1'b0, band_end_here ? column_second : column_head};
      line_ahead = band_end_here ? 7'd0 : line + 7'd1;
    end else begin
      x_ahead = x_pair + 14'd2;
      line_ahead = line;
    end
  end

  assign column_pop = pair_done && band_end_here;
  assign retire_current = pair_done && current_ends;
  assign retire_next = pair_done && odd_next && next_ends;
  assign retire_count = {1'b0, retire_current} + {1'b0, retire_next};
  assign retire_layers = (retire_current ? {1'b0, current_span.layers} : 4'd0) + (retire_next ? {1'b0, next_span.layers} : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b1;
      pair <= '0;
      line <= '0;
      x_pair <= '0;
      pair_cover <= '0;
      pending <= '0;
      op_count[0] <= '0;
      op_count[1] <= '0;
      line_open <= 1'b0;
    end else begin
      if (rect_write) begin
        stale <= 1'b1;
      end else if (resolve) begin
        stale <= 1'b0;
      end else if (pair_done && band_end_here && column_count < 3'd2) begin
        stale <= 1'b1;
      end

      if (load_pair) begin
        x_pair <= x_ahead;
        pair_cover <= cover_ahead;
        pending <= cover_ahead;
        line <= line_ahead;
      end else if (pop) begin
        pending <= pending_left;
      end

      if (pair_done) begin
        pair <= line_end_here ? 9'd0 : pair + 9'd1;
        op_count[0] <= '0;
        op_count[1] <= '0;
      end else begin
        op_count[0] <= op_count[0] + {2'b00, advance[0]};
        op_count[1] <= op_count[1] + {2'b00, advance[1]};
      end

      if (pair_done && line_end_here) begin
        line_open <= 1'b0;
      end else if (advance[0] || advance[1]) begin
        line_open <= 1'b1;
      end
    end
  end

  // Track buffer occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_tail <= '0;
      span_head <= '0;
      span_used <= '0;
      span_complete <= '0;
      layer_tail <= '0;
      layer_used <= '0;
    end else begin
      span_tail <= advance_slot(span_tail, {1'b0, fetch_alloc});
      span_head <= advance_slot(span_head, retire_count);
      span_used <= span_used + {3'b000, fetch_alloc} - {2'b00, retire_count};
      layer_tail <= advance_layer(layer_tail, {2'b00, fetch_issue});
      layer_used <= layer_used + {4'b0000, fetch_issue} - {1'b0, retire_layers};
      for (int e = 0; e < SPAN_DEPTH; e++) begin
        if (fetch_alloc && span_tail == 3'(e)) begin
          span_complete[e] <= 1'b0;
        end else if (arrive2_last && arrive2_slot == 3'(e)) begin
          span_complete[e] <= 1'b1;
        end
      end
    end
  end

  // Register the blend operations
  // Keep the two pixels' flags in packed vectors. Synthesis and the sign-off
  // RTL reader number the elements of an unpacked one-bit array in opposite
  // orders, and the register comparison then pairs each pixel's flag with the
  // other pixel's.
  logic [1:0]  blend_op;
  logic [1:0]  blend_first;
  logic        blend_write;
  logic        blend_line_done;
  logic        blend_mark;
  logic        blend_last;
  logic [8:0]  blend_addr;
  logic [31:0] blend_source [2];
  logic [8:0]  blend_weight [2];
  logic [31:0] background;
  logic [31:0] pixel        [2];
  logic [31:0] blend_result [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_op[0] <= 1'b0;
      blend_op[1] <= 1'b0;
      blend_first[0] <= 1'b0;
      blend_first[1] <= 1'b0;
      blend_write <= 1'b0;
      blend_line_done <= 1'b0;
      blend_mark <= 1'b0;
      blend_last <= 1'b0;
      blend_addr <= '0;
    end else if (!stall) begin
      blend_op[0] <= advance[0];
      blend_op[1] <= advance[1];
      blend_first[0] <= op_count[0] == 3'd0;
      blend_first[1] <= op_count[1] == 3'd0;
      blend_write <= pair_done;
      blend_line_done <= pair_done && line_end_here;
      blend_mark <= pixel_span[1].mark;
      blend_last <= band_end_here;
      blend_addr <= pair;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_pixel
    logic        operand_clk;
    logic        pixel_clk;
    logic [31:0] source_reg;
    logic [8:0]  weight_reg;
    logic [31:0] pixel_reg;

    kb_clock_gate u_operand_gate (
      .clk       (clk),
      .enable    (advance[q]),
      .scan_en   (scan_en),
      .gated_clk (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      source_reg <= source[q];
      weight_reg <= weight[q];
    end

    assign blend_source[q] = source_reg;
    assign blend_weight[q] = weight_reg;

    kb_blend_pixel u_blend (
      .base   (blend_first[q] ? background : pixel[q]),
      .source (blend_source[q]),
      .weight (blend_weight[q]),
      .result (blend_result[q])
    );

    kb_clock_gate u_pixel_gate (
      .clk       (clk),
      .enable    (blend_op[q] && !stall),
      .scan_en   (scan_en),
      .gated_clk (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel_reg <= blend_result[q];
    end

    assign pixel[q] = pixel_reg;
  end

  // Sample the background at the line's first operation
  logic background_clk;

  kb_clock_gate u_background_gate (
    .clk       (clk),
    .enable    (!line_open && (advance[0] || advance[1])),
    .scan_en   (scan_en),
    .gated_clk (background_clk)
  );

  always_ff @(posedge background_clk) begin
    background <= bg_color;
  end

  // Write the pair
  // The line buffer can be busy only at a line's first write, but any write
  // that meets lb_ready at 0 holds the whole pipeline behind it.
  logic       write_valid;
  logic       write_line_done;
  logic       write_mark;
  logic       write_last;
  logic [8:0] write_addr;

  assign stall = write_valid && !lb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_line_done <= 1'b0;
      write_mark <= 1'b0;
      write_last <= 1'b0;
      write_addr <= '0;
    end else if (!stall) begin
      write_valid <= blend_write;
      write_line_done <= blend_line_done;
      write_mark <= blend_mark;
      write_last <= blend_last;
      write_addr <= blend_addr;
    end
  end

  assign lb_write = write_valid && lb_ready;
  assign lb_addr = write_addr;
  assign lb_data = {pixel[1], pixel[0]};
  assign lb_mask = {64{1'b1}};
  assign lb_line_done = lb_write && write_line_done;
  assign lb_line_mark = write_mark;
  assign lb_line_last = write_last;
  assign band_done = lb_line_done && write_last;

endmodule
