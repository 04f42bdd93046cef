// Reset synchronizer

module kb_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n,
  output logic released
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so that scan controls the reset from the pin
  assign rst_n = test_mode ? rst_n_pin : second_stage;
  assign released = second_stage;

endmodule
