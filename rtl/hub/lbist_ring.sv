// Ring head and tail: sends slice register requests and sorts the words that come back.
module lbist_ring (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST
  input  logic        send,
  input  logic        write,
  input  logic [2:0]  slice,
  input  logic [9:0]  address,
  input  logic [23:0] data,
  output logic [39:0] head,

  // TAIL
  input  logic [39:0] tail_in,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        record_valid,
  output logic [5:0]  record_index,
  output logic [19:0] record_data
);

  localparam logic [1:0] WORD_RESPONSE = 2'd2;
  localparam logic [1:0] WORD_RECORD = 2'd3;

  logic [39:0] tail;

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n)
      head <= '0;
    else if (send)
      head <= {1'b1, 1'b0, !write, slice, address, write ? data : 24'd0};
    else
      head <= '0;
  end

  // TAIL
  always_ff @(posedge clk) begin
    if (!rst_n)
      tail <= '0;
    else
      tail <= tail_in;
  end

  assign response_valid = tail[39] && tail[38:37] == WORD_RESPONSE;
  assign response_error = tail[33];
  assign response_data = tail[31:0];

  // The source slice is 7 minus the hops, which for three bits is their complement.
  assign record_valid = tail[39] && tail[38:37] == WORD_RECORD;
  assign record_index = {~tail[36:34], tail[33:31]};
  assign record_data = tail[19:0];

endmodule
