// Shift-mode testbench that pushes a pseudo-random stream through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 2 * LONGEST + 64;
  localparam int SEARCH  = LONGEST + 64;
  localparam int CYCLES  = PATTERN + SEARCH;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic stream_in  [CHAINS][CYCLES];
  logic stream_out [CHAINS][CYCLES];

  int unsigned seed = 1;

  scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CLOCK
  // 100 MHz, the shift clock of the test mode
  always #5 clk = ~clk;

  // Zero-delay gate models would make a change at the clock edge race the
  // flops, so inputs change and outputs are sampled at the falling edge.
  initial begin
    int unsigned state [CHAINS];
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = (seed * 32'h9E37_79B9) ^ (chain * 32'h85EB_CA6B) ^ 32'h2545_F491;

    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stream_in[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
    end

    check_chains();
    $finish;
  end

  // Bits of a chain that differ from the input stream seen through a given
  // delay and polarity.
  function automatic int wrong_bits(int chain, int delay, logic invert, bit stop_early);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
      if (stream_out[chain][bit_index + delay] !== (stream_in[chain][bit_index] ^ invert)) begin
        count++;
        if (stop_early)
          return count;
      end
    end
    return count;
  endfunction

  // CHECK
  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    length = chain_length(chain);
      int    inversions = chain_inversions(chain);
      logic  invert = inversions[0];
      string parity = invert ? "odd" : "even";
      string verdict;
      string fault = chain_fault(chain);
      int    wrong;
      int    measured = -1;
      string measured_parity;

      if (fault == "")
        wrong = wrong_bits(chain, length, invert, 1'b0);

      if (fault == "" && wrong == 0) begin
        verdict = "PASS";
      end else begin
        // Look for the delay and polarity that the chain really has.
        for (int delay = 0; delay <= SEARCH && measured < 0; delay++) begin
          for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
            if (wrong_bits(chain, delay, polarity[0], 1'b1) == 0) begin
              measured = delay;
              measured_parity = polarity[0] ? "inverting" : "non-inverting";
            end
          end
        end
        verdict = "FAIL";
        if (fault == "")
          verdict = $sformatf("%s  %0d of %0d bits wrong", verdict, wrong, PATTERN);
        if (measured >= 0)
          verdict = $sformatf("%s  shifts as length %0d %s", verdict, measured,
                              measured_parity);
        else
          verdict = $sformatf("%s  no length up to %0d matches", verdict, SEARCH);
        if (fault != "")
          verdict = {verdict, "  trace: ", fault};
        failures++;
      end

      $display("%-28s length %0d  inversions %0d (%s)  %s", chain_name(chain), length,
               inversions, parity, verdict);
    end

    $display("scan: %0d chains, %0d shift cycles, %0d bits checked on each, seed %0d",
             CHAINS, CYCLES, PATTERN, seed);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL  %0d of %0d chains", failures, CHAINS);
  endtask

endmodule
