// Next state of one wavefront port's output flags, selected by its out_ready.
module lbist_ready_select (
  input  logic       ready,
  input  logic [3:0] taken,
  input  logic [3:0] kept,
  output logic [3:0] next
);

  assign next = ready ? taken : kept;

endmodule
