// Saturating count of merged events, with the 128-bit population count spread over three stages.
module lbist_drop_counter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         merged_valid,
  input  logic [127:0] merged,
  output logic [15:0]  dropped,
  output logic         busy
);

  logic [15:0][3:0] byte_count_q;
  logic [3:0][5:0]  quarter_count_q;
  logic [7:0]       total_q;
  logic [15:0]      dropped_q;
  logic             byte_valid_q;
  logic             quarter_valid_q;
  logic             total_valid_q;
  logic [15:0][3:0] byte_count;
  logic [3:0][5:0]  quarter_count;
  logic [7:0]       total;
  logic [16:0]      sum;

  // STAGE COUNTS
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_count[b] = '0;
      for (int i = 0; i < 8; i++)
        byte_count[b] = byte_count[b] + 4'(merged[8*b+i]);
    end
    for (int q = 0; q < 4; q++) begin
      quarter_count[q] = '0;
      for (int b = 0; b < 4; b++)
        quarter_count[q] = quarter_count[q] + 6'(byte_count_q[4*q+b]);
    end
    total = '0;
    for (int q = 0; q < 4; q++)
      total = total + 8'(quarter_count_q[q]);
  end

  always_ff @(posedge clk) begin
    byte_count_q <= byte_count;
    quarter_count_q <= quarter_count;
    total_q <= total;
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      byte_valid_q <= 1'b0;
      quarter_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      byte_valid_q <= merged_valid;
      quarter_valid_q <= byte_valid_q;
      total_valid_q <= quarter_valid_q;
    end
  end

  // ACCUMULATE
  assign sum = {1'b0, dropped_q} + {9'b0, total_q};

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      dropped_q <= '0;
    else if (total_valid_q)
      dropped_q <= sum[16] ? 16'hFFFF : sum[15:0];
  end

  assign dropped = dropped_q;
  assign busy = merged_valid || byte_valid_q || quarter_valid_q || total_valid_q;

endmodule
