// Round-robin retirement of one half (64 wires) of the pending register.
module lbist_rr_half (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [63:0] arrivals,
  output logic        retire_valid,
  output logic [5:0]  retire_index,
  output logic [63:0] merged,
  output logic        pending_any
);

  // Bit i is set when any of bits 0 to i-1 is set. Each bit is its own OR tree, to keep the loop shallow.
  function automatic logic [7:0] any_below(logic [7:0] bits);
    logic [7:0] result;
    for (int i = 0; i < 8; i++)
      result[i] = |(bits & ((8'd1 << i) - 8'd1));
    return result;
  endfunction

  logic [63:0] pending_q;
  logic [63:0] pointer_mask_q;   // 1 at and above the pointer
  logic        retire_valid_q;
  logic [63:0] merged_q;
  logic [63:0] masked;
  logic [7:0]  byte_masked;
  logic [7:0]  byte_pending;
  logic [7:0]  bytes_masked_below;
  logic [7:0]  bytes_pending_below;
  logic [63:0] masked_below;
  logic [63:0] pending_below;
  logic        any_masked;
  logic        any_pending;
  logic [63:0] pick;
  logic [64:0] mask_extended;

  // PICK
  // The lowest set bit is found per byte and per group of bytes in parallel.
  assign masked = pending_q & pointer_mask_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_masked[b] = |masked[8*b +: 8];
      byte_pending[b] = |pending_q[8*b +: 8];
    end
  end

  assign bytes_masked_below = any_below(byte_masked);
  assign bytes_pending_below = any_below(byte_pending);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      masked_below[8*b +: 8] = any_below(masked[8*b +: 8]) | {8{bytes_masked_below[b]}};
      pending_below[8*b +: 8] = any_below(pending_q[8*b +: 8]) | {8{bytes_pending_below[b]}};
    end
  end

  assign any_masked = |byte_masked;
  assign any_pending = |byte_pending;
  assign pick = any_masked ? (masked & ~masked_below) : (pending_q & ~pending_below);

  // The new pointer mask is set above the retired bit. All zeros stands for pointer 0, like all ones.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_q <= '0;
      pointer_mask_q <= '1;
      retire_valid_q <= 1'b0;
    end else begin
      pending_q <= (pending_q & ~pick) | arrivals;
      retire_valid_q <= any_pending;
      if (any_pending)
        pointer_mask_q <= any_masked ? masked_below : pending_below;
    end
  end

  always_ff @(posedge clk) begin
    merged_q <= arrivals & pending_q & ~pick;
  end

  // RETIRED INDEX
  assign mask_extended = {1'b1, pointer_mask_q};

  always_comb begin
    retire_index = '0;
    for (int j = 0; j < 64; j++) begin
      if (!mask_extended[j] && mask_extended[j+1])
        retire_index = retire_index | 6'(j);
    end
  end

  assign retire_valid = retire_valid_q;
  assign merged = merged_q;
  assign pending_any = any_pending;

endmodule
