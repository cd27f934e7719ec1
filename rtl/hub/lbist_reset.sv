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
  // A stage for each half of the die, fed from the pin register, then one
  // register a slice, so that each can sit by its slice's rst_n pin. Every
  // slice still leaves reset two cycles after the pin register, in the same
  // cycle as before. The stages are separate instances because synthesis
  // would merge equal registers in one module into one at the centre.
  logic [1:0] half_rst_n;

  for (genvar half = 0; half < 2; half++) begin : g_half
    lbist_reset_stage u_stage (
      .clk         (clk),
      .reset_in_n  (core_pin_q),
      .reset_out_n (half_rst_n[half])
    );
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    lbist_reset_stage u_stage (
      .clk         (clk),
      .reset_in_n  (half_rst_n[(slice == 0 || slice == 1 || slice == 6 || slice == 7) ? 0 : 1]),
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
