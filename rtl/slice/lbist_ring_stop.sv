// Result ring stop: passes words on, takes requests addressed here, and inserts responses and records.
module lbist_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] ring_in,
  output logic [39:0] ring_out,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [19:0] request_data,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        record_valid,
  input  logic [2:0]  record_group,
  input  logic [19:0] record,
  output logic        record_sent
);

  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_RECORD = 2'd3;

  logic [39:0] ring_q;
  logic        request_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [19:0] request_data_q;
  logic        response_pending_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        record_pending_q;
  logic [2:0]  record_group_q;
  logic [19:0] record_q;

  logic        word_valid;
  logic        word_request;
  logic        take;
  logic        slot_free;
  logic        send_response;
  logic        send_record;
  logic [2:0]  passed_hops;

  // SLOT DECISION
  assign word_valid = ring_in[39];
  assign word_request = word_valid && !ring_in[38];
  assign take = word_request && (ring_in[36:34] == 3'd0);
  assign slot_free = !word_valid || take;
  assign send_response = slot_free && response_pending_q;
  assign send_record = slot_free && !response_pending_q && record_pending_q;
  assign passed_hops = word_request ? ring_in[36:34] - 3'd1 : ring_in[36:34] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_q <= '0;
    else if (send_response)
      ring_q <= {1'b1, TYPE_RESPONSE, 3'd0, response_error_q, 1'b0, response_data_q};
    else if (send_record)
      ring_q <= {1'b1, TYPE_RECORD, 3'd0, record_group_q, 11'd0, record_q};
    else if (slot_free)
      ring_q <= '0;
    else
      ring_q <= {ring_in[39:37], passed_hops, ring_in[33:0]};
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_write_q <= !ring_in[37];
      request_address_q <= ring_in[33:24];
      request_data_q <= ring_in[19:0];
    end
  end

  // RESPONSE AND RECORD WAITING FOR A SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending_q <= 1'b0;
      record_pending_q <= 1'b0;
    end else begin
      if (response_valid)
        response_pending_q <= 1'b1;
      else if (send_response)
        response_pending_q <= 1'b0;
      if (record_valid)
        record_pending_q <= 1'b1;
      else if (send_record)
        record_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      response_error_q <= response_error;
      response_data_q <= response_data;
    end
    if (record_valid) begin
      record_group_q <= record_group;
      record_q <= record;
    end
  end

  assign ring_out = ring_q;
  assign request_valid = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_data = request_data_q;
  assign record_sent = send_record;

endmodule
