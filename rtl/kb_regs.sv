// Core registers

module kb_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_request,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_data,
  input  logic        ring_reset_seen,
  input  logic        core_ready_seen,
  output logic        core_acknowledge,
  output logic        core_ready,
  output logic [31:0] answer_data,
  output logic        answer_error,

  input  logic        count_bad_word,
  input  logic        count_out_of_order,
  input  logic        count_list_drop,
  input  logic        count_line,
  input  logic        count_band,

  output logic [31:0] bg_color
);

  logic        echo_low;
  logic        serve;
  logic        write_bg_color;
  logic [31:0] read_value;
  logic [4:0]  count_event;
  logic [15:0] count_low [5];
  logic [15:0] count_high [5];
  logic [4:0]  count_carry;
  logic [31:0] count_value [5];

  assign serve = core_ready & ~core_acknowledge & ring_request & ~ring_reset_seen;
  assign write_bg_color = serve & request_write & (request_addr == 8'h10);

  assign read_value = ({32{request_addr == 8'h10}} & bg_color)
                    | ({32{request_addr == 8'h20}} & count_value[0])
                    | ({32{request_addr == 8'h21}} & count_value[1])
                    | ({32{request_addr == 8'h22}} & count_value[2])
                    | ({32{request_addr == 8'h23}} & count_value[3])
                    | ({32{request_addr == 8'h24}} & count_value[4]);

  // Run the acknowledge side of the handshake
  // After a core reset, core_ready rises only once the ring node has shown
  // that it saw core_ready low (core_ready_seen low) and the request is low
  // one cycle after that. The ring node answers every access that it took
  // before then with an error, so none of them is served after the reset.
  // The extra cycle covers the two synchronizers resolving one cycle apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_low <= 1'b0;
      core_ready <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      if (!core_ready & !core_ready_seen) begin
        echo_low <= 1'b1;
      end

      if (!core_ready & echo_low & !ring_request) begin
        core_ready <= 1'b1;
      end

      if (serve) begin
        core_acknowledge <= 1'b1;
      end else if (!ring_request | ring_reset_seen) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // Hold the answer words for the ring
  always_ff @(posedge clk) begin
    if (serve) begin
      answer_error <= request_write & (request_addr != 8'h10);
      answer_data <= request_write ? request_data : read_value;
    end
  end

  // Update the background color
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_color <= 32'd0;
    end else if (write_bg_color) begin
      bg_color <= request_data;
    end
  end

  // Count the status events
  // Each counter is split into halves, and the carry into the upper half is
  // registered so that no 32-bit carry chain sits in one cycle. A read adds a
  // carry that is still pending, so the value read is always exact.
  assign count_event = {count_band, count_line, count_list_drop, count_out_of_order, count_bad_word};

  for (genvar i = 0; i < 5; i++) begin : g_count
    assign count_value[i] = {count_high[i] + {15'd0, count_carry[i]}, count_low[i]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low[i] <= 16'd0;
        count_high[i] <= 16'd0;
        count_carry[i] <= 1'b0;
      end else begin
        if (count_event[i]) begin
          count_low[i] <= count_low[i] + 16'd1;
        end

        if (count_carry[i]) begin
          count_high[i] <= count_high[i] + 16'd1;
        end

        count_carry[i] <= count_event[i] & (count_low[i] == 16'hffff);
      end
    end
  end

endmodule
