// Core-side register stage of the AXI engine's request to the core registers.
module lbist_request_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_in,
  input  logic        write_in,
  input  logic [13:0] word_in,
  input  logic [31:0] data_in,
  output logic        request,
  output logic        write,
  output logic [13:0] word,
  output logic [31:0] data
);

  // The request is a four-phase handshake with the acknowledge, so one more
  // cycle on the request side only lengthens each phase. Word, data and write
  // are stable while the request is high.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= request_in;
  end

  always_ff @(posedge clk) begin
    write <= write_in;
    word <= word_in;
    data <= data_in;
  end

endmodule
