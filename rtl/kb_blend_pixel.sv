// Pixel blend

module kb_blend_pixel (
  input  logic [31:0] base,
  input  logic [31:0] source,
  input  logic [8:0]  weight,
  output logic [31:0] result
);

  // Blend each channel
  // A weight of 256 (opaque) passes the source, so the product needs only
  // the low eight weight bits.
  // The base enters the product's sum as one more term, so the sum needs a
  // single carry chain.
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic signed [8:0]  difference;
    logic signed [17:0] sum;

    assign difference = $signed({1'b0, source[8*c +: 8]}) - $signed({1'b0, base[8*c +: 8]});
    assign sum = difference * $signed({1'b0, weight[7:0]}) + $signed({2'b00, base[8*c +: 8], 8'd0});
    assign result[8*c +: 8] = weight[8] ? source[8*c +: 8] : sum[15:8];
  end

endmodule
