// Insertion window

module kb_insert_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,

  input  logic        insert_valid,
  input  logic [60:0] insert_entry,
  input  logic        flush,

  input  logic        side_full,
  output logic        side_valid,
  output logic [60:0] side_entry,

  output logic        write_valid,
  output logic [60:0] write_entry,
  output logic        write_late,
  output logic        empty
);

  logic        gated_clk;
  logic [60:0] entry [8];
  logic [7:0]  filled;
  logic        written;
  logic [25:0] written_x;

  logic [25:0] insert_x;
  logic [8:0]  after;
  logic        full;
  logic        behind;
  logic        place;
  logic        divert;
  logic        late;
  logic        pass_through;
  logic        swap;
  logic        drain;

  kb_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign insert_x = insert_entry[60:35];
  assign full = filled[7];
  assign empty = !filled[0];

  // Compare the new edge with every entry
  // after[i] is a thermometer because the entries are sorted. An edge
  // equal to an entry goes behind it.
  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign after[i] = filled[i] && ($signed(insert_x) >= $signed(entry[i][60:35]));
  end
  assign after[8] = 1'b0;

  assign behind = written && ($signed(insert_x) < $signed(written_x));

  // Choose the action
  assign place = insert_valid && !full;
  assign divert = insert_valid && full && behind && !side_full;
  assign late = insert_valid && full && behind && side_full;
  assign pass_through = insert_valid && full && !behind && !after[0];
  assign swap = insert_valid && full && !behind && after[0];
  assign drain = flush && !insert_valid && filled[0];

  assign side_valid = divert;
  assign side_entry = insert_entry;

  // Shift and insert
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 8'h00;
    end else if (place) begin
      filled <= {filled[6:0], 1'b1};
    end else if (drain) begin
      filled <= {1'b0, filled[7:1]};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [60:0] below;
    logic [60:0] above;
    logic        new_here;
    logic        from_below;
    logic        from_above;

    if (i == 0) begin : g_bottom
      assign below = entry[0];
      assign new_here = (place && !after[0]) || (swap && !after[1]);
      assign from_below = 1'b0;
    end else begin : g_upper
      assign below = entry[i-1];
      assign new_here = (place && after[i-1] && !after[i]) || (swap && after[i] && !after[i+1]);
      assign from_below = place && !after[i-1];
    end

    if (i == 7) begin : g_top
      assign above = entry[7];
    end else begin : g_lower
      assign above = entry[i+1];
    end

    assign from_above = (swap && after[i+1]) || drain;

    always_ff @(posedge gated_clk) begin
      if (new_here) begin
        entry[i] <= insert_entry;
      end else if (from_below) begin
        entry[i] <= below;
      end else if (from_above) begin
        entry[i] <= above;
      end
    end
  end

  // Register the write to the next list
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_late <= 1'b0;
    end else begin
      write_valid <= pass_through || swap || drain || late;
      write_late <= late;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_through || late) begin
      write_entry <= insert_entry;
    end else if (swap || drain) begin
      write_entry <= entry[0];
    end
  end

  // Track the rightmost x written in order
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (clear) begin
      written <= 1'b0;
    end else if (pass_through || swap || drain) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass_through) begin
      written_x <= insert_x;
    end else if (swap || drain) begin
      written_x <= entry[0][60:35];
    end
  end

endmodule
