// Register stage of the fabric mesh link through the corridor.
module lbist_corridor (
  input  logic         clk,
  input  logic [159:0] mesh_n_in,
  input  logic [159:0] mesh_s_in,
  output logic [159:0] mesh_s_out,
  output logic [159:0] mesh_n_out
);

  // Latency and valid bits belong to the fabric, so these registers have no reset and no enable.
  always_ff @(posedge clk) begin
    mesh_s_out <= mesh_n_in;
    mesh_n_out <= mesh_s_in;
  end

endmodule
