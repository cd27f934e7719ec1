// Error picker: pending wires retired two a cycle, sticky fail bits and merged-event count.
module lbist_error_picker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              group_clear,
  input  logic [127:0]      mismatch,
  input  logic [2:0]        mismatch_class,
  output logic [1:0]        retire_valid,   // bank 0 takes even wires, bank 1 odd wires
  output logic [1:0][5:0]   retire_index,
  output logic [2:0]        retire_class,
  output logic [127:0]      wire_fail,
  output logic [7:0]        class_fail,
  output logic [15:0]       dropped,
  output logic              busy
);

  logic [1:0][63:0] arrivals;
  logic [1:0][63:0] merged;
  logic [1:0]       pending_any;
  logic [127:0]     merged_wires;
  logic             mismatch_any;
  logic             arrivals_seen_q;
  logic [127:0]     wire_fail_q;
  logic [7:0]       class_fail_q;
  logic [2:0]       retire_class_q;
  logic             drop_busy;

  // HALVES
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      arrivals[0][i] = mismatch[2*i];
      arrivals[1][i] = mismatch[2*i+1];
      merged_wires[2*i] = merged[0][i];
      merged_wires[2*i+1] = merged[1][i];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    lbist_rr_half u_half (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (group_clear),
      .arrivals     (arrivals[h]),
      .retire_valid (retire_valid[h]),
      .retire_index (retire_index[h]),
      .merged       (merged[h]),
      .pending_any  (pending_any[h])
    );
  end

  // MERGED EVENTS
  assign mismatch_any = |mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n || group_clear)
      arrivals_seen_q <= 1'b0;
    else
      arrivals_seen_q <= mismatch_any;
  end

  lbist_drop_counter u_drop_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (group_clear),
    .merged_valid (arrivals_seen_q),
    .merged       (merged_wires),
    .dropped      (dropped),
    .busy         (drop_busy)
  );

  // STICKY BITS
  // Classes are 96 idle words apart, so every pending wire belongs to the class of the last mismatch.
  always_ff @(posedge clk) begin
    if (!rst_n || group_clear) begin
      wire_fail_q <= '0;
      class_fail_q <= '0;
      retire_class_q <= '0;
    end else if (mismatch_any) begin
      wire_fail_q <= wire_fail_q | mismatch;
      class_fail_q[mismatch_class] <= 1'b1;
      retire_class_q <= mismatch_class;
    end
  end

  assign retire_class = retire_class_q;
  assign wire_fail = wire_fail_q;
  assign class_fail = class_fail_q;
  assign busy = mismatch_any || (|pending_any) || (|retire_valid) || drop_busy;

endmodule
