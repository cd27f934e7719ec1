`timescale 1ns/1ps

module lbist_hub_tb_wave
  import lbist_hub_tb_pkg::*;
  import lbist_hub_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] in_data [4],
  output logic        in_first [4],
  output logic        in_last [4],
  output logic        in_valid [4],
  input  logic        in_ready [4],
  input  logic [63:0] out_data [4],
  input  logic        out_first [4],
  input  logic        out_last [4],
  input  logic        out_valid [4],
  output logic        out_ready [4]
);

  typedef struct {
    logic [63:0] data;
    bit first;
    bit last;
    longint not_before;
  } send_t;


  real quarter;
  longint now = 0;     // index of the edge that follows the current sample point

  // SENDERS
  send_t send_queue [4][$];
  bit sending [4];
  send_t current [4];
  longint sent_edge [4][$];
  logic [63:0] sent_data [4][$];
  longint last_sent_edge [4];

  // RECEIVERS
  wave_flit_t received [4][$];
  int ready_percent [4];
  bit ready_hold [4];
  bit was_waiting [4];
  logic [65:0] waiting_flit [4];
  longint shown_edge [4];
  bit showing [4];

  // READY PATTERNS
  bit [31:0] ready_pattern [4];    // read from bit 0, repeating
  int pattern_length [4];          // 0 while no pattern is set
  int pattern_step [4];
  bit took [4];
  int stalled_cycles [4];          // valid with ready low
  int drops_after_take [4];        // ready low for the flit shown right after a transfer
  int takes_running [4];           // transfers in two cycles running

  int reset_cycles = 0;

  initial begin
    quarter = bench_period() / 4.0;
    for (int p = 0; p < 4; p++) begin
      in_data[p] = '0;
      in_first[p] = 1'b0;
      in_last[p] = 1'b0;
      in_valid[p] = 1'b0;
      out_ready[p] = 1'b0;
      sending[p] = 0;
      ready_percent[p] = 100;
      ready_hold[p] = 0;
      was_waiting[p] = 0;
      showing[p] = 0;
      last_sent_edge[p] = 0;
      pattern_length[p] = 0;
      took[p] = 0;
    end
  end

  // SENDING
  function automatic void send_flit(int p, logic [63:0] data, bit first, bit last, longint not_before = 0);
    send_queue[p].push_back('{data: data, first: first, last: last, not_before: not_before});
  endfunction

  function automatic void send_packet(int p, packet_list list, int packet, longint not_before = 0);
    int length;
    length = list.length[packet];
    for (int i = 0; i < length; i++)
      send_flit(p, list.flit(packet, i), i == 0, i == length - 1, i == 0 ? not_before : 0);
  endfunction

  // neighbour reset, even mid-packet
  function automatic void stop(int p);
    send_queue[p].delete();
    sending[p] = 0;
  endfunction

  function automatic bit send_idle(int p);
    return send_queue[p].size() == 0 && !sending[p];
  endfunction

  function automatic int sent_count(int p);
    return sent_edge[p].size();
  endfunction

  // RECEIVING
  function automatic int received_count(int p);
    return received[p].size();
  endfunction

  function automatic void clear_received(int p);
    received[p].delete();
  endfunction

  function automatic void set_ready(int p, int percent);
    ready_percent[p] = percent;
  endfunction

  function automatic void hold_ready(int p, bit hold);
    ready_hold[p] = hold;
  endfunction

  function automatic void set_ready_pattern(int p, bit [31:0] pattern, int length);
    ready_pattern[p] = pattern;
    pattern_length[p] = length;
    pattern_step[p] = 0;
  endfunction

  function automatic void clear_ready_counts(int p);
    stalled_cycles[p] = 0;
    drops_after_take[p] = 0;
    takes_running[p] = 0;
  endfunction

  // CYCLE
  bit reset_acted = 0;

  always begin
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      if (!sending[p] && send_queue[p].size() > 0 && send_queue[p][0].not_before <= now) begin
        current[p] = send_queue[p].pop_front();
        sending[p] = 1;
      end
      in_valid[p] = sending[p];
      in_data[p] = sending[p] ? current[p].data : '0;
      in_first[p] = sending[p] && current[p].first;
      in_last[p] = sending[p] && current[p].last;
      if (pattern_length[p] > 0) begin
        out_ready[p] = !ready_hold[p] && ready_pattern[p][pattern_step[p] % pattern_length[p]];
        pattern_step[p]++;
      end else begin
        out_ready[p] = !ready_hold[p] && (ready_percent[p] >= 100 || $urandom_range(99) < ready_percent[p]);
      end
    end

    #(quarter);
    now++;
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;

    // Outputs are judged only once the first reset has acted, since the
    // output registers hold their power-up values until then.
    if (reset_cycles >= 8)
      reset_acted = 1;
    for (int p = 0; p < 4; p++) begin
      if (reset_cycles >= 8) begin
        require(!in_ready[p], $sformatf("wf port %0d in_ready is 1 during rst_n", p));
        require(!out_valid[p], $sformatf("wf port %0d out_valid is 1 during rst_n", p));
      end

      // sender
      if (in_valid[p] && in_ready[p]) begin
        sent_edge[p].push_back(now);
        sent_data[p].push_back(in_data[p]);
        last_sent_edge[p] = now;
        sending[p] = 0;
      end

      // receiver
      if (was_waiting[p] && rst_n && reset_cycles == 0)
        require(out_valid[p] && {out_first[p], out_last[p], out_data[p]} == waiting_flit[p],
                $sformatf("wf port %0d output flit changed before ready", p));
      if (out_valid[p] && !showing[p]) begin
        showing[p] = 1;
        shown_edge[p] = now;
      end
      if (!out_valid[p])
        showing[p] = 0;
      if (out_valid[p] && !out_ready[p]) begin
        stalled_cycles[p]++;
        if (took[p])
          drops_after_take[p]++;
      end
      if (out_valid[p] && out_ready[p] && took[p])
        takes_running[p]++;
      took[p] = out_valid[p] && out_ready[p];
      if (reset_acted && out_valid[p] && out_ready[p]) begin
        received[p].push_back('{data: out_data[p], first: out_first[p], last: out_last[p],
                                shown: shown_edge[p], taken: now});
        showing[p] = 0;
      end
      was_waiting[p] = out_valid[p] && !out_ready[p];
      waiting_flit[p] = {out_first[p], out_last[p], out_data[p]};
    end
  end

endmodule
