// Highest set bits of a vector

module kb_top_bits #(
  parameter int WIDTH = 16,
  parameter int COUNT = 4,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]                 vector,
  output logic [2:0]                       count,
  output logic [COUNT-1:0][INDEX_BITS-1:0] index
);

  logic [WIDTH-1:0]      remaining;
  logic [INDEX_BITS-1:0] position;
  logic                  found;

  // Take the highest set bit, clearing each one taken
  always_comb begin
    remaining = vector;
    count = '0;
    index = '0;
    for (int slot = 0; slot < COUNT; slot++) begin
      found = 1'b0;
      position = '0;
      for (int b = 0; b < WIDTH; b++) begin
        if (remaining[b]) begin
          found = 1'b1;
          position = INDEX_BITS'(b);
        end
      end
      if (found) begin
        index[slot] = position;
        count = count + 3'd1;
        remaining[position] = 1'b0;
      end
    end
  end

endmodule
