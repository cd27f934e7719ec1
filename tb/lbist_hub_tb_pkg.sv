`timescale 1ns/1ps

package lbist_hub_tb_pkg;

  import lbist_hub_model_pkg::*;

  int checks_passed = 0;

  // link wire faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_INVERT = 3;

  // transmit monitor states
  typedef enum int {
    TX_IDLE,
    TX_RESET,
    TX_ZEROS,
    TX_TRAIN,
    TX_CLASS,
    TX_GAP
  } tx_state_t;

  typedef struct {
    logic [63:0] data;
    bit first;
    bit last;
    longint shown;      // first edge before which the flit was valid
    longint taken;      // edge at which it transferred
  } wave_flit_t;

  function automatic real bench_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    return period;
  endfunction

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s (at %0t)", reason, $time);
    $finish;
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition)
      bench_fail(what);
    checks_passed++;
    $display("CHECK ok %s", what);
  endfunction

  // per-cycle checks, not printed
  function automatic void require(bit condition, string what);
    if (!condition)
      bench_fail(what);
  endfunction

  // neighbour packets
  class neighbour_packets extends packet_list;
    function void add_neighbour_summary(logic [7:0] wave, logic [7:0] hub);
      logic [19:0] records[RECORDS];
      for (int i = 0; i < RECORDS; i++)
        records[i] = {hub, 12'(i * 37 + 5)};
      add_summary(wave, hub, {4'h2, 16'(hub), 24'(hub * 3)}, records);
    endfunction
  endclass

endpackage
