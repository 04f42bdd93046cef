// Register ring node

module kb_ring_node #(
  parameter int RING_NODE = 1,
  parameter int FILL_LEVELS = 128
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_pin,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic        ring_in_error,
  input  logic [3:0]  ring_in_node,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_node,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        ring_request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_data,
  input  logic        core_acknowledge,
  input  logic        core_reset_seen,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_RING_STATUS = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h4B42_0000 + 32'(FILL_LEVELS);

  logic        for_this_node;
  logic        local_address;
  logic        core_address;
  logic        access_taken;
  logic        ack_wait_low;
  logic        answer_ready;
  logic        answer_failed;
  logic        frame_valid;
  logic        access_pending;
  logic        take_request;
  logic        send_answer;
  logic [31:0] local_value;
  logic [31:0] ring_status;

  // Decode the arriving frame
  assign for_this_node = ring_in_valid & ~ring_in_ack & (ring_in_node == 4'(RING_NODE));
  assign local_address = (ring_in_addr == ADDR_ID) | (ring_in_addr == ADDR_RING_STATUS);
  assign core_address = (ring_in_addr == 8'h10) | ((ring_in_addr >= 8'h20) & (ring_in_addr <= 8'h24));

  assign access_pending = access_taken | answer_ready;
  assign ring_status = {30'd0, access_pending, core_reset_seen};
  assign local_value = (ring_in_addr == ADDR_ID) ? ID_VALUE : ring_status;

  assign take_request = for_this_node & core_address & ~core_reset_seen & ~access_pending;
  assign send_answer = ~ring_in_valid & answer_ready;

  // Hold the request words for the core
  always_ff @(posedge ring_clk) begin
    if (take_request) begin
      request_write <= ring_in_write;
      request_addr <= ring_in_addr;
      request_data <= ring_in_data;
    end
  end

  // Run the request side of the handshake
  // ack_wait_low and the acknowledge synchronizer both leave reset at 1, so
  // after a ring reset no request is raised until the core has been seen
  // with its acknowledge low.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_taken <= 1'b0;
      ring_request <= 1'b0;
      ack_wait_low <= 1'b1;
      answer_ready <= 1'b0;
      answer_failed <= 1'b0;
    end else begin
      if (take_request) begin
        access_taken <= 1'b1;
      end

      if (access_taken & core_reset_seen) begin
        access_taken <= 1'b0;
        ring_request <= 1'b0;
        ack_wait_low <= ack_wait_low | ring_request;
        answer_ready <= 1'b1;
        answer_failed <= 1'b1;
      end else if (ring_request & core_acknowledge) begin
        access_taken <= 1'b0;
        ring_request <= 1'b0;
        ack_wait_low <= 1'b1;
        answer_ready <= 1'b1;
        answer_failed <= 1'b0;
      end else if (access_taken & ~ring_request & ~ack_wait_low) begin
        ring_request <= 1'b1;
      end else if (ack_wait_low & ~core_acknowledge) begin
        ack_wait_low <= 1'b0;
      end

      if (send_answer) begin
        answer_ready <= 1'b0;
      end
    end
  end

  // Drop the frame's valid as soon as the ring reset pin falls
  // The pin is driven from a ring_clk register, so ring_out_valid changes in
  // step with ring_clk also when a ring reset starts.
  assign ring_out_valid = frame_valid & ring_rst_n_pin;

  // Register the leaving frame
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
      ring_out_error <= 1'b0;
      ring_out_node <= 4'd0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else begin
      frame_valid <= ring_in_valid;
      ring_out_write <= ring_in_write;
      ring_out_ack <= ring_in_ack;
      ring_out_error <= ring_in_error;
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;

      if (send_answer) begin
        frame_valid <= 1'b1;
        ring_out_write <= request_write;
        ring_out_ack <= 1'b1;
        ring_out_error <= answer_failed | answer_error;
        ring_out_node <= 4'(RING_NODE);
        ring_out_addr <= request_addr;
        ring_out_data <= answer_failed ? request_data : answer_data;
      end else if (for_this_node & local_address & ~ring_in_write) begin
        ring_out_ack <= 1'b1;
        ring_out_error <= 1'b0;
        ring_out_data <= local_value;
      end else if (for_this_node & ~(core_address & ~core_reset_seen)) begin
        ring_out_ack <= 1'b1;
        ring_out_error <= 1'b1;
      end else if (take_request) begin
        frame_valid <= 1'b0;
      end
    end
  end

endmodule
