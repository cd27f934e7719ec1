// Pin and fan-out registers of the core and AXI resets.
module lbist_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,
  output logic core_rst_n,
  output logic [7:0] slice_rst_n,
  output logic axi_rst_n
);

  logic core_pin_q;
  logic axi_pin_q;

  // CORE RESET
  always_ff @(posedge clk) begin
    core_pin_q <= rst_n;
    core_rst_n <= core_pin_q;
  end

  // SLICE RESETS
  // One register a slice, so that each can sit by its slice's reset pin. The
  // stages are separate instances because synthesis would merge eight equal
  // registers in one module into one at the centre of the die.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    lbist_reset_stage u_stage (
      .clk         (clk),
      .reset_in_n  (core_rst_n),
      .reset_out_n (slice_rst_n[slice])
    );
  end

  // AXI RESET
  // The AXI reset is sampled on axi_clk, which the master drives it from. The divider keeps that
  // clock running through a core reset, so the engine always sees its own reset.
  always_ff @(posedge axi_clk) begin
    axi_pin_q <= s_axi_aresetn;
    axi_rst_n <= axi_pin_q;
  end

endmodule
