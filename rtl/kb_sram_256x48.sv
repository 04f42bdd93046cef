// 256x48 SRAM wrapper

module kb_sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic        write_enable;
  logic        read_enable;
  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [7:0]  macro_addr;
  logic [47:0] macro_din;
  logic [47:0] macro_dout;
  logic        read_pending;
  logic        capture_clk;

  assign write_enable = req & write;
  assign read_enable = req & ~write;

  // Launch every macro input from a latch that is open while clk is low.
  // The inputs then change half a cycle after the rising edge, which meets
  // the macro's input hold without delay cells.
  sg13g2_dllrq_1 u_latch_men (
    .D       (req),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (macro_men)
  );

  sg13g2_dllrq_1 u_latch_wen (
    .D       (write_enable),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (macro_wen)
  );

  sg13g2_dllrq_1 u_latch_ren (
    .D       (read_enable),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (macro_ren)
  );

  for (genvar i = 0; i < 8; i++) begin : g_addr
    sg13g2_dllrq_1 u_latch (
      .D       (addr[i]),
      .GATE_N  (clk),
      .RESET_B (1'b1),
      .Q       (macro_addr[i])
    );
  end

  for (genvar i = 0; i < 48; i++) begin : g_data
    sg13g2_dllrq_1 u_latch (
      .D       (wdata[i]),
      .GATE_N  (clk),
      .RESET_B (1'b1),
      .Q       (macro_din[i])
    );
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // Capture the read word at the macro
  // read_pending has no reset because the wrapper has no reset port. It
  // follows req one cycle later, so it is defined from the first cycle in
  // which the user's req is.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  // The capture registers take their clock only after a read, so the word
  // comes straight from the macro's pins with no hold multiplexer in front.
  kb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
