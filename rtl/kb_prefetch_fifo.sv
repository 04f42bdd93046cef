// Four-entry read-ahead queue

module kb_prefetch_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  logic [WIDTH-1:0] entry [4];
  logic [3:0]       filled;
  logic [3:0]       filled_above;

  assign head = entry[0];
  assign filled_above = {1'b0, filled[3:1]};

  assign count = 3'(filled[0]) + 3'(filled[1]) + 3'(filled[2]) + 3'(filled[3]);

  // Keep the head in entry 0 and shift down on a pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 4'b0000;
    end else if (push && !pop) begin
      filled <= {filled[2:0], 1'b1};
    end else if (pop && !push) begin
      filled <= {1'b0, filled[3:1]};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [WIDTH-1:0] above;
    logic             first_free;
    logic             last_filled;

    if (i == 3) begin : g_top
      assign above = entry[3];
      assign first_free = filled[2] && !filled[3];
    end else if (i == 0) begin : g_bottom
      assign above = entry[1];
      assign first_free = !filled[0];
    end else begin : g_middle
      assign above = entry[i+1];
      assign first_free = filled[i-1] && !filled[i];
    end

    assign last_filled = filled[i] && !filled_above[i];

    always_ff @(posedge clk) begin
      if (pop && push && last_filled) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= above;
      end else if (push && first_free) begin
        entry[i] <= push_data;
      end
    end
  end

endmodule
