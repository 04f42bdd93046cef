// Winding counters and level flags

module kb_level_table #(
  parameter int FILL_LEVELS = 256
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
  logic [FILL_LEVELS-1:0] rule;
  logic [8:0]             counter_read;
  logic [8:0]             counter_next;
  logic                   level_in_range;
  logic [FILL_LEVELS-1:0] counter_write;
  logic                   table_clk;

  // Gate the counter clock on every crossing or clear
  kb_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (update | clear),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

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

  assign level_in_range = update_level < 9'(FILL_LEVELS);

  always_comb begin
    for (int l = 0; l < FILL_LEVELS; l++) begin
      counter_write[l] = clear | (update & level_in_range & (update_level[INDEX_BITS-1:0] == INDEX_BITS'(l)));
    end
  end

  // Write back in the same cycle
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < FILL_LEVELS; l++) begin
        counter[l] <= '0;
      end
    end else begin
      for (int l = 0; l < FILL_LEVELS; l++) begin
        if (counter_write[l]) begin
          counter[l] <= counter_next;
        end
      end
    end
  end

  // Hold the flags of every level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rule <= '0;
      level_opaque <= '0;
      level_image <= '0;
    end else if (flag_write) begin
      for (int l = 0; l < FILL_LEVELS; l++) begin
        if (flag_level == 9'(l)) begin
          rule[l] <= flag_rule;
          level_opaque[l] <= flag_opaque;
          level_image[l] <= flag_image;
        end
      end
    end
  end

  // Apply the fill rule
  always_comb begin
    for (int l = 0; l < FILL_LEVELS; l++) begin
      if (rule[l]) begin
        level_inside[l] = counter[l][0];
      end else begin
        level_inside[l] = |counter[l];
      end
    end
  end

endmodule
