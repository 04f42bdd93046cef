// Visible level pipeline

module kb_level_priority #(
  parameter int FILL_LEVELS = 128,
  parameter int PAYLOAD_BITS = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    snapshot_valid,
  input  logic [FILL_LEVELS-1:0]  level_inside,
  input  logic [FILL_LEVELS-1:0]  level_opaque,
  input  logic [PAYLOAD_BITS-1:0] snapshot_payload,

  output logic                    result_valid,
  output logic [PAYLOAD_BITS-1:0] result_payload,
  output logic [2:0]              result_layers,
  output logic [3:0][8:0]         result_level
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (FILL_LEVELS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int PADDED = GROUPS * GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic [PADDED-1:0] inside_padded;
  logic [PADDED-1:0] opaque_padded;
  logic [PADDED-1:0] visible;
  logic [GROUPS-1:0] group_live;
  logic [GROUPS-1:0] group_stop;
  logic [GROUPS-1:0] group_any;
  logic              covered;
  logic              blocked;

  logic                    stage1_valid;
  logic [PAYLOAD_BITS-1:0] stage1_payload;
  logic [PADDED-1:0]       stage1_visible;
  logic [GROUPS-1:0]       stage1_live;

  logic [2:0]                       pick_count;
  logic [3:0][GROUP_BITS-1:0]       pick_group;
  logic [3:0][GROUP_SIZE-1:0]       pick_vector;
  logic                             stage2_valid;
  logic [PAYLOAD_BITS-1:0]          stage2_payload;
  logic [3:0][GROUP_BITS-1:0]       stage2_group;
  logic [3:0][GROUP_SIZE-1:0]       stage2_vector;

  logic [3:0][2:0]                  find_count;
  logic [3:0][3:0][3:0]             find_index;
  logic                             stage3_valid;
  logic [PAYLOAD_BITS-1:0]          stage3_payload;
  logic [3:0][GROUP_BITS-1:0]       stage3_group;
  logic [3:0][2:0]                  stage3_count;
  logic [3:0][3:0][3:0]             stage3_index;

  logic [3:0][8:0]                  merged_level;
  logic [2:0]                       merged_layers;
  logic [4:0]                       filled;

  assign inside_padded = PADDED'(level_inside);
  assign opaque_padded = PADDED'(level_opaque);

  // Cut each group after its highest opaque inside level
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      covered = 1'b0;
      for (int b = GROUP_SIZE - 1; b >= 0; b--) begin
        visible[g * GROUP_SIZE + b] = inside_padded[g * GROUP_SIZE + b] & ~covered;
        covered = covered | (inside_padded[g * GROUP_SIZE + b] & opaque_padded[g * GROUP_SIZE + b]);
      end
      group_stop[g] = covered;
      group_any[g] = |inside_padded[g * GROUP_SIZE +: GROUP_SIZE];
    end
  end

  // Drop the groups below the first opaque one
  always_comb begin
    blocked = 1'b0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      group_live[g] = group_any[g] & ~blocked;
      blocked = blocked | group_stop[g];
    end
  end

  // Register the cut groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_payload <= '0;
      stage1_visible <= '0;
      stage1_live <= '0;
    end else begin
      stage1_valid <= snapshot_valid;
      stage1_payload <= snapshot_payload;
      stage1_visible <= visible;
      stage1_live <= group_live;
    end
  end

  // Pick the four highest live groups
  kb_top_bits #(
    .WIDTH      (GROUPS),
    .COUNT      (4),
    .INDEX_BITS (GROUP_BITS)
  ) u_group_pick (
    .vector (stage1_live),
    .count  (pick_count),
    .index  (pick_group)
  );

  // Select their levels
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < pick_count) begin
        pick_vector[k] = stage1_visible[pick_group[k] * GROUP_SIZE +: GROUP_SIZE];
      end else begin
        pick_vector[k] = '0;
      end
    end
  end

  // Register the picked groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_payload <= '0;
      stage2_group <= '0;
      stage2_vector <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_payload <= stage1_payload;
      stage2_group <= pick_group;
      stage2_vector <= pick_vector;
    end
  end

  // Find the top levels in each picked group. Every group before it gives
  // at least one level, so group k can add at most 4 - k.
  for (genvar k = 0; k < 4; k++) begin : g_find
    kb_top_bits #(
      .WIDTH      (GROUP_SIZE),
      .COUNT      (4 - k),
      .INDEX_BITS (4)
    ) u_level_find (
      .vector (stage2_vector[k]),
      .count  (find_count[k]),
      .index  (find_index[k][3-k:0])
    );

    if (k > 0) begin : g_unused
      assign find_index[k][3:4-k] = '0;
    end
  end

  // Register the group lists
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_payload <= '0;
      stage3_group <= '0;
      stage3_count <= '0;
      stage3_index <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_payload <= stage2_payload;
      stage3_group <= stage2_group;
      stage3_count <= find_count;
      stage3_index <= find_index;
    end
  end

  // Merge the group lists, highest group first
  always_comb begin
    merged_level = '0;
    filled = '0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < stage3_count[k] && filled + 5'(j) < 5'd4) begin
          merged_level[2'(filled + 5'(j))] = 9'({stage3_group[k], stage3_index[k][j]});
        end
      end
      filled = filled + 5'(stage3_count[k]);
    end
    if (filled > 5'd4) begin
      merged_layers = 3'd4;
    end else begin
      merged_layers = filled[2:0];
    end
  end

  // Register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_payload <= '0;
      result_layers <= '0;
      result_level <= '0;
    end else begin
      result_valid <= stage3_valid;
      result_payload <= stage3_payload;
      result_layers <= merged_layers;
      result_level <= merged_level;
    end
  end

endmodule
