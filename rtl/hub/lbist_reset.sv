// Pin and fan-out registers of the core and AXI resets.
module lbist_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_rst_n,
  output logic slice_rst_n,
  output logic axi_rst_n
);

  logic core_pin_q;
  logic axi_pin_q;

  // CORE RESET
  always_ff @(posedge clk) begin
    core_pin_q <= rst_n;
    core_rst_n <= core_pin_q;
    slice_rst_n <= core_rst_n;
  end

  // AXI RESET
  // The AXI reset is sampled on axi_clk, which the master drives it from. The divider keeps that
  // clock running through a core reset, so the engine always sees its own reset.
  always_ff @(posedge axi_clk) begin
    axi_pin_q <= s_axi_aresetn;
    axi_rst_n <= axi_pin_q;
  end

endmodule
