// Image rectangles

module kb_image_rects #(
  parameter int LEVEL_BITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rect_write,
  input  logic [2:0]  rect_index,
  input  logic        rect_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  rect_level,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0] rect_left,
  input  logic [12:0] rect_width,
  input  logic [6:0]  rect_first,
  input  logic [7:0]  rect_count,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  match_level,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  match,

  input  logic [13:0] cover_x,
  input  logic [6:0]  cover_line,
  input  logic        cover_new_line,
  input  logic        cover_load,
  output logic [7:0]  covered,

  output logic [63:0] order
);

  logic [7:0]  active;
  logic [7:0]  left_zero;
  logic [LEVEL_BITS-1:0] level [8];
  logic [LEVEL_BITS-1:0] new_level;
  logic [LEVEL_BITS-1:0] fetch_level;
  logic [12:0] left_limit [8];
  logic [13:0] right      [8];
  logic [6:0]  first_line [8];
  logic [7:0]  end_line   [8];
  logic [7:0]  line_hit;
  logic [7:0]  line_now;
  logic [7:0]  x_hit;
  logic [7:0]  before_new;

  // Keep the low level bits
  // The upper bits are always 0. The intake drops an IMAGE command whose
  // level is not below FILL_LEVELS, and no span carries such a level.
  assign new_level = rect_level[LEVEL_BITS-1:0];
  assign fetch_level = match_level[LEVEL_BITS-1:0];

  // Store rectangle fields
  // left_limit holds left - 1 so that the pair test needs no adder per pair.
  for (genvar r = 0; r < 8; r++) begin : g_rect
    logic rect_clk;

    kb_clock_gate u_gate (
      .clk       (clk),
      .enable    (rect_write && rect_index == r),
      .scan_en   (scan_en),
      .gated_clk (rect_clk)
    );

    logic [LEVEL_BITS-1:0] level_reg;
    logic [12:0] left_limit_reg;
    logic [13:0] right_reg;
    logic [6:0]  first_line_reg;
    logic [7:0]  end_line_reg;

    always_ff @(posedge rect_clk) begin
      level_reg <= new_level;
      left_limit_reg <= rect_left - 13'd1;
      right_reg <= {1'b0, rect_left} + {1'b0, rect_width};
      first_line_reg <= rect_first;
      end_line_reg <= {1'b0, rect_first} + rect_count;
    end

    assign level[r] = level_reg;
    assign left_limit[r] = left_limit_reg;
    assign right[r] = right_reg;
    assign first_line[r] = first_line_reg;
    assign end_line[r] = end_line_reg;
  end

  // Track enabled rectangles
  // A rectangle of width 0 covers nothing, but the pair test would find the
  // pair just left of it, so it is stored as disabled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      left_zero <= '0;
    end else if (rect_write) begin
      active[rect_index] <= rect_enable && rect_width != 13'd0;
      left_zero[rect_index] <= rect_left == 13'd0;
    end
  end

  // Order rectangles by level, then index
  // order[8*r + j] is set when rectangle j pops before rectangle r.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      before_new[j] = level[j] < new_level || (level[j] == new_level && j < int'(rect_index));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
    end else if (rect_write) begin
      for (int j = 0; j < 8; j++) begin
        if (j != int'(rect_index)) begin
          order[8*int'(rect_index) + j] <= before_new[j];
          order[8*j + int'(rect_index)] <= !before_new[j];
        end
      end
    end
  end

  // Match a fill level
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      match[r] = active[r] && level[r] == fetch_level;
    end
  end

  // Test a pair and a line
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      x_hit[r] = (left_zero[r] || cover_x >= {1'b0, left_limit[r]}) && cover_x < right[r];
      line_now[r] = cover_line >= first_line[r] && {1'b0, cover_line} < end_line[r];
    end
  end

  assign covered = active & x_hit & (cover_new_line ? line_now : line_hit);

  // Keep the line test of the current line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_hit <= '0;
    end else if (cover_load && cover_new_line) begin
      line_hit <= line_now;
    end
  end

endmodule
