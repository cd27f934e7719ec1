// Divides clk by two through a clock gate to give axi_clk.
module lbist_clkdiv (
  input  logic clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic axi_clk_phase
);

  // The phase is loaded only while both resets are low and toggles otherwise, so axi_clk keeps
  // running through either reset alone.
  always_ff @(posedge clk) begin
    if (!core_rst_n && !axi_rst_n)
      axi_clk_phase <= 1'b0;
    else
      axi_clk_phase <= !axi_clk_phase;
  end

  lbist_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_clk_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
