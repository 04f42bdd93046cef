// Line writer

module kb_line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        lb_write,
  input  logic [8:0]  lb_addr,
  input  logic [63:0] lb_data,
  input  logic [63:0] lb_mask,
  output logic        lb_ready,
  input  logic        lb_line_done,
  input  logic        lb_line_mark,
  input  logic        lb_line_last,

  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic [63:0] pix_tdata,
  output logic        pix_tuser,
  output logic        pix_tlast,

  output logic        count_line,
  output logic        count_band
);

  localparam int SKID_DEPTH = 3;

  logic        write_select;
  logic        read_select;
  logic [1:0]  line_full;
  logic [1:0]  line_full_next;
  logic        write_select_next;
  logic [1:0]  line_mark;
  logic [1:0]  line_last;

  logic [8:0]  read_addr;
  logic        read_issue;
  logic        read_end;
  logic        read_stage1;
  logic        read_stage2;
  logic        stage1_select;
  logic        stage2_select;
  logic        stage1_tlast;
  logic        stage2_tlast;
  logic        stage1_mark;
  logic        stage2_mark;
  logic        stage1_band_end;
  logic        stage2_band_end;

  logic [1:0]  buffer_req;
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_addr [2];
  logic [63:0] buffer_rdata [2];
  logic [63:0] landing_data;

  logic [66:0] skid_word [SKID_DEPTH];
  logic [1:0]  skid_read_pointer;
  logic [1:0]  skid_write_pointer;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [66:0] skid_head;
  logic [66:0] landing_word;
  logic [66:0] output_word;
  logic        output_open;
  logic        output_load;
  logic        word_valid;
  logic        output_move;
  logic        pix_band_end;
  logic [2:0]  claimed;
  logic        datapath_enable;
  logic        datapath_clk;

  // Track which buffer is written and which is read
  // Each buffer is released as soon as its last word has been read from the
  // memory, because a later write never changes the memory's read data.
  assign line_full_next[0] = (line_full[0] | (lb_line_done & ~write_select)) & ~(read_end & ~read_select);
  assign line_full_next[1] = (line_full[1] | (lb_line_done & write_select)) & ~(read_end & read_select);
  assign write_select_next = write_select ^ lb_line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= 1'b0;
      read_select <= 1'b0;
      line_full <= 2'b00;
      line_mark <= 2'b00;
      line_last <= 2'b00;
      lb_ready <= 1'b0;
    end else begin
      write_select <= write_select_next;
      line_full <= line_full_next;
      lb_ready <= ~line_full_next[write_select_next];

      if (lb_line_done) begin
        line_mark[write_select] <= lb_line_mark;
        line_last[write_select] <= lb_line_last;
      end

      if (read_end) begin
        read_select <= ~read_select;
      end
    end
  end

  // Issue reads of the full buffer
  // A read is issued only while the output register and the skid buffer have
  // room for it and for every read in flight, so pix_tready never has to stop
  // a read that is already under way.
  assign claimed = {2'd0, word_valid} + {1'b0, skid_count} + {2'd0, read_stage1} + {2'd0, read_stage2};
  assign read_issue = line_full[read_select] & (claimed < 3'(SKID_DEPTH + 1));
  assign read_end = read_issue & (read_addr == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 9'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      stage1_select <= 1'b0;
      stage2_select <= 1'b0;
      stage1_tlast <= 1'b0;
      stage2_tlast <= 1'b0;
      stage1_mark <= 1'b0;
      stage2_mark <= 1'b0;
      stage1_band_end <= 1'b0;
      stage2_band_end <= 1'b0;
    end else begin
      if (read_issue) begin
        read_addr <= read_addr + 9'd1;
      end

      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
      stage1_select <= read_select;
      stage2_select <= stage1_select;
      stage1_tlast <= read_end;
      stage2_tlast <= stage1_tlast;
      stage1_mark <= line_mark[read_select];
      stage2_mark <= stage1_mark;
      stage1_band_end <= read_end & line_last[read_select];
      stage2_band_end <= stage1_band_end;
    end
  end

  // Line buffers 0 and 1
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = lb_write & (write_select == 1'(b));
    assign buffer_req[b] = buffer_write[b] | (read_issue & (read_select == 1'(b)));
    assign buffer_addr[b] = buffer_write[b] ? lb_addr : read_addr;

    kb_sram_512x64 u_buffer (
      .clk   (clk),
      .scan_en (scan_en),
      .req   (buffer_req[b]),
      .write (buffer_write[b]),
      .addr  (buffer_addr[b]),
      .wdata (lb_data),
      .wmask (lb_mask),
      .rdata (buffer_rdata[b])
    );
  end

  assign landing_data = stage2_select ? buffer_rdata[1] : buffer_rdata[0];
  assign landing_word = {stage2_band_end, stage2_mark, stage2_tlast, landing_data};

  // Move words to the output register, through the skid buffer when it holds any
  // A landing word is always written to the free slot at the write pointer,
  // and pix_tdata loads whenever it may change, so pix_tready only reaches
  // the pointers and one enable.
  // Drop pix_tvalid as soon as the reset pin falls
  // The pin is driven from a clk register, so pix_tvalid changes in step with
  // clk also when a core reset starts.
  assign pix_tvalid = word_valid & rst_n_pin;
  assign output_move = word_valid & pix_tready;
  assign output_open = ~word_valid | pix_tready;
  assign output_load = output_open & ((skid_count != 2'd0) | read_stage2);
  assign skid_pop = output_load & (skid_count != 2'd0);
  assign skid_push = read_stage2 & ~(output_load & (skid_count == 2'd0));
  always_comb begin
    case (skid_read_pointer)
      2'd1: skid_head = skid_word[1];
      2'd2: skid_head = skid_word[2];
      default: skid_head = skid_word[0];
    endcase
  end
  assign output_word = (skid_count != 2'd0) ? skid_head : landing_word;

  // Gate the output datapath while no word is on its way
  assign datapath_enable = read_stage2 | (skid_count != 2'd0);

  kb_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_enable),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (read_stage2) begin
      skid_word[skid_write_pointer] <= landing_word;
    end

    if (output_open) begin
      pix_tdata <= output_word[63:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_read_pointer <= 2'd0;
      skid_write_pointer <= 2'd0;
      skid_count <= 2'd0;
      word_valid <= 1'b0;
      pix_tlast <= 1'b0;
      pix_tuser <= 1'b0;
      pix_band_end <= 1'b0;
      count_line <= 1'b0;
      count_band <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_pointer <= (skid_write_pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write_pointer + 2'd1;
      end

      if (skid_pop) begin
        skid_read_pointer <= (skid_read_pointer == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read_pointer + 2'd1;
      end

      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

      if (output_load) begin
        word_valid <= 1'b1;
        pix_tlast <= output_word[64];
        pix_tuser <= output_word[65];
        pix_band_end <= output_word[66];
      end else if (output_move) begin
        word_valid <= 1'b0;
      end

      count_line <= output_move & pix_tlast;
      count_band <= output_move & pix_band_end;
    end
  end

endmodule
