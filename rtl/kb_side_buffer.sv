// Side buffer of late edges

module kb_side_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        parity,

  input  logic        insert_valid,
  input  logic [60:0] insert_entry,
  input  logic        pop,

  output logic        head_valid,
  output logic [60:0] head_entry,
  output logic        full
);

  logic [60:0] entry [8];
  logic        line_tag [8];
  logic [7:0]  filled;
  logic [25:0] insert_x;
  logic [8:0]  after;
  logic        place;
  logic        swap;
  logic        drain;

  // Entries for the line being merged carry its parity and sit at the bottom.
  // Edges sent by the window are for the next line, so they always sort
  // behind those, and one buffer serves both lines.
  assign insert_x = insert_entry[60:35];
  assign head_entry = entry[0];
  assign head_valid = filled[0] && (line_tag[0] == parity);
  assign full = filled[7];

  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign after[i] = filled[i] && ((line_tag[i] == parity) || ($signed(insert_x) >= $signed(entry[i][60:35])));
  end
  assign after[8] = 1'b0;

  assign place = insert_valid && !pop;
  assign swap = insert_valid && pop;
  assign drain = pop && !insert_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 8'h00;
    end else if (place) begin
      filled <= {filled[6:0], 1'b1};
    end else if (drain) begin
      filled <= {1'b0, filled[7:1]};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [61:0] below;
    logic [61:0] above;
    logic        new_here;
    logic        from_below;
    logic        from_above;

    if (i == 0) begin : g_bottom
      assign below = {line_tag[0], entry[0]};
      assign new_here = (place && !after[0]) || (swap && !after[1]);
      assign from_below = 1'b0;
    end else begin : g_upper
      assign below = {line_tag[i-1], entry[i-1]};
      assign new_here = (place && after[i-1] && !after[i]) || (swap && after[i] && !after[i+1]);
      assign from_below = place && !after[i-1];
    end

    if (i == 7) begin : g_top
      assign above = {line_tag[7], entry[7]};
    end else begin : g_lower
      assign above = {line_tag[i+1], entry[i+1]};
    end

    assign from_above = (swap && after[i+1]) || drain;

    always_ff @(posedge clk) begin
      if (new_here) begin
        line_tag[i] <= !parity;
        entry[i] <= insert_entry;
      end else if (from_below) begin
        line_tag[i] <= below[61];
        entry[i] <= below[60:0];
      end else if (from_above) begin
        line_tag[i] <= above[61];
        entry[i] <= above[60:0];
      end
    end
  end

endmodule
