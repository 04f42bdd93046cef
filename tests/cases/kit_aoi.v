// Kit update synthesis case
module kit_aoi (
  input  wire a1,
  input  wire a2,
  input  wire b1,
  input  wire b2,
  input  wire c1,
  output wire y
);

  assign y = ~((a1 & a2) | (b1 & b2) | c1);

endmodule
