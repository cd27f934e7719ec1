// Population count of 128-bit vectors, sixteen bits of each a cycle.
module lbist_popcount #(
  parameter int VECTORS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic [VECTORS-1:0][127:0]  vector,   // held for the eight cycles after start
  output logic [VECTORS-1:0][7:0]    count,
  output logic                       done
);

  logic                      running_q;
  logic [2:0]                chunk_q;
  logic                      partial_valid_q;
  logic                      last_q;
  logic                      done_q;
  logic [VECTORS-1:0][4:0]   partial_q;
  logic [VECTORS-1:0][7:0]   count_q;
  logic [VECTORS-1:0][4:0]   chunk_count;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      chunk_q <= '0;
      partial_valid_q <= 1'b0;
      last_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
        chunk_q <= '0;
      end else if (running_q) begin
        chunk_q <= chunk_q + 3'd1;
        if (chunk_q == 3'd7)
          running_q <= 1'b0;
      end
      partial_valid_q <= running_q && !start;
      last_q <= running_q && !start && (chunk_q == 3'd7);
      done_q <= last_q;
    end
  end

  // CHUNK COUNTS
  for (genvar v = 0; v < VECTORS; v++) begin : g_vector
    always_comb begin
      chunk_count[v] = '0;
      for (int i = 0; i < 16; i++)
        chunk_count[v] = chunk_count[v] + 5'(vector[v][{chunk_q, 4'(i)}]);
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= chunk_count;
    for (int v = 0; v < VECTORS; v++) begin
      if (start)
        count_q[v] <= '0;
      else if (partial_valid_q)
        count_q[v] <= count_q[v] + 8'(partial_q[v]);
    end
  end

  assign count = count_q;
  assign done = done_q;

endmodule
