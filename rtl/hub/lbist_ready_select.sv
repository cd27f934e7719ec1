// Next state of a wavefront port's flags, selected by a late handshake input.
module lbist_ready_select (
  input  logic       ready,
  input  logic [3:0] taken,
  input  logic [3:0] kept,
  output logic [3:0] next
);

  assign next = ready ? taken : kept;

endmodule
