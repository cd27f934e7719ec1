// Defect summary: one 20-bit record for each slice and link group.
module lbist_summary (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE FROM THE RING TAIL
  input  logic        record_valid,
  input  logic [5:0]  record_index,
  input  logic [19:0] record_data,

  // REGISTER READ
  input  logic [5:0]  read_index,
  output logic [20:0] read_data,

  // WAVEFRONT READ
  input  logic [4:0]  flit_position,
  output logic [59:0] flit_records
);

  logic [19:0] records [64];
  logic [63:0] written;

  // STORE
  // The records themselves have no reset: every read is gated by its written bit instead.
  always_ff @(posedge clk) begin
    if (!rst_n)
      written <= '0;
    else if (record_valid)
      written[record_index] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (record_valid)
      records[record_index] <= record_data;
  end

  // REGISTER READ
  always_ff @(posedge clk) begin
    read_data <= {written[read_index], written[read_index] ? records[read_index] : 20'd0};
  end

  // WAVEFRONT READ
  // Body flit j sits at packet position j + 1 and holds records 3j, 3j+1 and 3j+2.
  logic [63:0] flit_select;

  always_comb begin
    flit_records = '0;
    for (int record = 0; record < 64; record++) begin
      flit_select[record] = written[record] && flit_position == 5'(record / 3 + 1);
      flit_records[20 * (record % 3) +: 20] |= records[record] & {20{flit_select[record]}};
    end
  end

endmodule
