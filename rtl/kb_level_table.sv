// Winding counters and level flags

module kb_level_table #(
  parameter int FILL_LEVELS = 128
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   update,
  input  logic [8:0]             update_level,
  input  logic                   update_dir,
  input  logic                   clear,

  input  logic                   flag_write,
  input  logic [8:0]             flag_level,
  input  logic                   flag_rule,
  input  logic                   flag_opaque,
  input  logic                   flag_image,

  output logic [FILL_LEVELS-1:0] level_inside,
  output logic [FILL_LEVELS-1:0] level_opaque,
  output logic [FILL_LEVELS-1:0] level_image
);

  localparam int INDEX_BITS = $clog2(FILL_LEVELS);
  localparam int TABLE_SIZE = 1 << INDEX_BITS;

  logic [8:0]             counter [FILL_LEVELS];
  logic [8:0]             counter_padded [TABLE_SIZE];
  logic [8:0]             counter_read;
  logic [8:0]             counter_next;
  logic                   next_odd;
  logic                   next_nonzero;
  logic                   level_in_range;
  logic [FILL_LEVELS-1:0] counter_write;
  logic [FILL_LEVELS-1:0] flag_select;

  // Read the crossing's counter
  always_comb begin
    for (int l = 0; l < TABLE_SIZE; l++) begin
      if (l < FILL_LEVELS) begin
        counter_padded[l] = counter[l];
      end else begin
        counter_padded[l] = '0;
      end
    end
  end

  assign counter_read = counter_padded[update_level[INDEX_BITS-1:0]];

  // Add or subtract one, or clear
  always_comb begin
    if (clear) begin
      counter_next = '0;
    end else if (update_dir) begin
      counter_next = counter_read + 9'd1;
    end else begin
      counter_next = counter_read - 9'd1;
    end
  end

  assign next_odd = counter_next[0];
  assign next_nonzero = |counter_next;

  assign level_in_range = update_level < 9'(FILL_LEVELS);

  always_comb begin
    for (int l = 0; l < FILL_LEVELS; l++) begin
      counter_write[l] = clear | (update & level_in_range & (update_level[INDEX_BITS-1:0] == INDEX_BITS'(l)));
    end
  end

  always_comb begin
    for (int l = 0; l < FILL_LEVELS; l++) begin
      flag_select[l] = flag_write & (flag_level == 9'(l));
    end
  end

  // Clock each level's counter and flags through gates of their own, which
  // replace a hold multiplexer on every bit
  for (genvar l = 0; l < FILL_LEVELS; l++) begin : g_level
    logic       counter_clk;
    logic       flag_clk;
    logic [8:0] count;
    logic       inside_flag;
    logic       rule_flag;
    logic       opaque_flag;
    logic       image_flag;

    kb_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (counter_write[l]),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    // Write back in the same cycle, with the inside bit of the new value.
    // The rule is only written while every counter is zero, because a fill
    // entry waits until earlier bands have left, so the bit stays valid.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        inside_flag <= 1'b0;
      end else begin
        count <= counter_next;
        if (rule_flag) begin
          inside_flag <= next_odd;
        end else begin
          inside_flag <= next_nonzero;
        end
      end
    end

    assign counter[l] = count;
    assign level_inside[l] = inside_flag;

    kb_clock_gate u_flag_gate (
      .clk       (clk),
      .enable    (flag_select[l]),
      .scan_en   (scan_en),
      .gated_clk (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        rule_flag <= 1'b0;
        opaque_flag <= 1'b0;
        image_flag <= 1'b0;
      end else begin
        rule_flag <= flag_rule;
        opaque_flag <= flag_opaque;
        image_flag <= flag_image;
      end
    end

    assign level_opaque[l] = opaque_flag;
    assign level_image[l] = image_flag;
  end

endmodule
