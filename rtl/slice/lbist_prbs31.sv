// PRBS31 engine (x^31 + x^28 + 1) that yields 128 consecutive sequence bits a cycle.
module lbist_prbs31 (
  input  logic         clk,
  input  logic         load,
  input  logic [30:0]  seed,
  input  logic         advance,
  output logic [127:0] word
);

  localparam int WORD_BITS = 128;
  localparam int STATE_BITS = 31;

  localparam int ROWS = WORD_BITS + STATE_BITS;

  // Row n holds sequence bit n as an XOR of the state bits, which are bits 0 to 30 of the word.
  function automatic logic [ROWS*STATE_BITS-1:0] sequence_matrix();
    logic [ROWS*STATE_BITS-1:0] rows;
    rows = '0;
    for (int n = 0; n < STATE_BITS; n++)
      rows[STATE_BITS*n+n] = 1'b1;
    for (int n = STATE_BITS; n < ROWS; n++)
      rows[STATE_BITS*n +: STATE_BITS] = rows[STATE_BITS*(n-31) +: STATE_BITS] ^ rows[STATE_BITS*(n-28) +: STATE_BITS];
    return rows;
  endfunction

  localparam logic [ROWS*STATE_BITS-1:0] MATRIX = sequence_matrix();

  logic [30:0] state_q;
  logic [30:0] state_next;

  // XOR NETWORK
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++)
      word[i] = ^(state_q & MATRIX[STATE_BITS*i +: STATE_BITS]);
    for (int j = 0; j < STATE_BITS; j++)
      state_next[j] = ^(state_q & MATRIX[STATE_BITS*(WORD_BITS+j) +: STATE_BITS]);
  end

  // STATE
  always_ff @(posedge clk) begin
    if (load)
      state_q <= seed;
    else if (advance)
      state_q <= state_next;
  end

endmodule
