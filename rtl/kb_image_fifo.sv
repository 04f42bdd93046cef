// Image FIFO

module kb_image_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        img_tvalid,
  output logic        img_tready,
  input  logic [63:0] img_tdata,

  output logic        image_valid,
  input  logic        image_ready,
  output logic [63:0] image_data
);

  localparam int OUTPUT_DEPTH = 4;

  logic [63:0] intake_word [2];
  logic        intake_read_pointer;
  logic        intake_write_pointer;
  logic [1:0]  intake_count;
  logic [1:0]  intake_count_next;
  logic        intake_open;
  logic        intake_push;
  logic        intake_pop;
  logic [63:0] intake_head;

  logic [7:0]  memory_write_pointer;
  logic [7:0]  memory_read_pointer;
  logic [8:0]  memory_count;
  logic        memory_read;
  logic        memory_write;
  logic        read_stage1;
  logic        read_stage2;
  logic [63:0] memory_rdata;
  logic [2:0]  output_claimed;

  logic [63:0] output_word [OUTPUT_DEPTH];
  logic [1:0]  output_read_pointer;
  logic [1:0]  output_write_pointer;
  logic [2:0]  output_count;
  logic        output_push;
  logic        output_pop;
  logic        pass_through;

  // Open the intake in the first cycle after reset
  // intake_open leaves reset at 1 and rst_n keeps the port closed in reset.
  // The reset pin, driven from a clk register, closes it as soon as a core
  // reset starts.
  assign img_tready = intake_open & rst_n & rst_n_pin;
  assign intake_push = img_tvalid & intake_open & rst_n;
  assign intake_head = intake_word[intake_read_pointer];
  assign output_pop = image_valid & image_ready;
  assign image_valid = output_count != 3'd0;
  assign image_data = output_word[output_read_pointer];

  // Route the intake word and schedule the memory
  // A read is issued only while the output stage has room for it and for
  // every read still in flight, so the memory's two-cycle latency never
  // overfills the stage. Reads go first and the intake waits meanwhile.
  // The intake word is written to the memory only while the output stage is
  // claimed in full. Once the memory is empty, the word otherwise waits for
  // the last reads to land and then passes through. Writing it to the memory
  // instead would make every later word take a read too.
  assign output_claimed = output_count + {2'd0, read_stage1} + {2'd0, read_stage2};
  assign memory_read = (memory_count != 9'd0) & (output_claimed < 3'(OUTPUT_DEPTH));
  assign memory_write = (intake_count != 2'd0) & (output_claimed >= 3'(OUTPUT_DEPTH)) & (memory_count != 9'd256);
  assign pass_through = (intake_count != 2'd0) & (memory_count == 9'd0) & ~read_stage1 & ~read_stage2 & (output_count < 3'(OUTPUT_DEPTH));
  assign intake_pop = pass_through | memory_write;
  assign output_push = pass_through | read_stage2;

  assign intake_count_next = intake_count + {1'b0, intake_push} - {1'b0, intake_pop};

  // Hold arriving words in the intake stage
  // The free slot at the write pointer takes img_tdata in every ready cycle,
  // so img_tvalid only reaches the pointers.
  always_ff @(posedge clk) begin
    if (intake_open) begin
      intake_word[intake_write_pointer] <= img_tdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_read_pointer <= 1'b0;
      intake_write_pointer <= 1'b0;
      intake_count <= 2'd0;
      intake_open <= 1'b1;
    end else begin
      if (intake_push) begin
        intake_write_pointer <= ~intake_write_pointer;
      end

      if (intake_pop) begin
        intake_read_pointer <= ~intake_read_pointer;
      end

      intake_count <= intake_count_next;
      intake_open <= intake_count_next != 2'd2;
    end
  end

  // Keep the memory pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_pointer <= 8'd0;
      memory_read_pointer <= 8'd0;
      memory_count <= 9'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      if (memory_write) begin
        memory_write_pointer <= memory_write_pointer + 8'd1;
      end

      if (memory_read) begin
        memory_read_pointer <= memory_read_pointer + 8'd1;
      end

      memory_count <= memory_count + {8'd0, memory_write} - {8'd0, memory_read};
      read_stage1 <= memory_read;
      read_stage2 <= read_stage1;
    end
  end

  kb_sram_256x64 u_memory (
    .clk   (clk),
    .scan_en (scan_en),
    .req   (memory_read | memory_write),
    .write (memory_write),
    .addr  (memory_read ? memory_read_pointer : memory_write_pointer),
    .wdata (intake_head),
    .rdata (memory_rdata)
  );

  // Fill the fall-through stage
  always_ff @(posedge clk) begin
    if (output_push) begin
      output_word[output_write_pointer] <= read_stage2 ? memory_rdata : intake_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read_pointer <= 2'd0;
      output_write_pointer <= 2'd0;
      output_count <= 3'd0;
    end else begin
      if (output_push) begin
        output_write_pointer <= output_write_pointer + 2'd1;
      end

      if (output_pop) begin
        output_read_pointer <= output_read_pointer + 2'd1;
      end

      output_count <= output_count + {2'd0, output_push} - {2'd0, output_pop};
    end
  end

endmodule
