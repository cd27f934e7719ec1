// One wavefront input: two-entry input register, idle timer, packet parser and decision register.
module lbist_wf_input (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,

  // WAVE
  input  logic        open_event,     // a wave opens in this cycle
  input  logic        wave_open,
  input  logic [7:0]  wave,
  input  logic        end_queued,     // the wave's end packet has entered the merge
  input  logic        expected,
  input  logic        root,
  input  logic [15:0] timeout,

  // DECISION REGISTER
  output logic        decision_valid,
  output logic        decision_cut,   // close the packet in progress with pad flits
  output logic        decision_first,
  output logic        decision_last,
  output logic [63:0] decision_data,
  input  logic        decision_take,

  // EVENTS
  output logic        open_seen,      // a start or a newer packet asks to open its wave
  output logic [7:0]  seen_wave,
  output logic        flit_dropped,
  output logic        ended,
  output logic        silent,
  output logic        silent_pending,
  input  logic        silent_sent,
  output logic        silent_mark     // the input is marked silent in this cycle
);

  localparam logic [3:0] KIND_START = 4'd1;
  localparam logic [3:0] KIND_SUMMARY = 4'd2;
  localparam logic [3:0] KIND_HOLD = 4'd3;
  localparam logic [3:0] KIND_SILENT = 4'd4;
  localparam logic [3:0] KIND_END = 4'd5;
  localparam logic [4:0] SUMMARY_FLITS = 5'd23;

  // INPUT REGISTER
  // Two entries take in_data straight from the port, each loading while it is empty, and a
  // registered select picks the older one for the decision. in_valid and the decision's pop then
  // reach only the valid and select flops, not the 66 data enables.
  logic [1:0]       entry_valid;
  logic [1:0]       entry_first;
  logic [1:0]       entry_last;
  logic [1:0][63:0] entry_data;
  logic             write_select;   // entry that takes the next flit
  logic             read_select;    // entry that holds the oldest flit
  logic             main_valid;
  logic             main_first;
  logic             main_last;
  logic [63:0]      main_data;
  logic             pop;
  logic [1:0]       entry_popped;
  logic [3:0]       flags_pushed;   // entry_valid, in_ready, write_select after a flit arrives
  logic [3:0]       flags_kept;
  logic [3:0]       flags_next;

  // in_valid arrives 550 ps into the cycle, so it only selects between two next values worked
  // out without it, in a cell of its own beside the port's registers.
  always_comb begin
    entry_popped = entry_valid;
    if (pop)
      entry_popped[read_select] = 1'b0;
    flags_kept = {entry_popped, entry_popped != 2'b11, write_select};
    flags_pushed = flags_kept;
    if (in_ready) begin
      flags_pushed[2 + 32'(write_select)] = 1'b1;
      flags_pushed[1] = entry_popped == 2'b00;
      flags_pushed[0] = !write_select;
    end
  end

  lbist_ready_select u_select (
    .ready (in_valid),
    .taken (flags_pushed),
    .kept  (flags_kept),
    .next  (flags_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= flags_next[3:2];
      in_ready <= flags_next[1];
      write_select <= flags_next[0];
      if (pop)
        read_select <= !read_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_valid[i]) begin
        entry_first[i] <= in_first;
        entry_last[i] <= in_last;
        entry_data[i] <= in_data;
      end
    end
  end

  assign main_valid = |entry_valid;
  assign main_first = entry_first[read_select];
  assign main_last = entry_last[read_select];
  assign main_data = entry_data[read_select];

  // IDLE TIMER
  // The timer restarts while a flit waits in the input register, so it runs only while the
  // neighbour sends nothing.
  logic [15:0] timer;

  always_ff @(posedge clk) begin
    if (open_event || main_valid)
      timer <= timeout;
    else if (timer != 16'd0)
      timer <= timer - 16'd1;
  end

  // DECISION
  logic       parse_forward;  // inside a packet that is forwarded
  logic [4:0] forward_count;
  logic [3:0] kind;
  logic       decide;
  logic       active;
  logic       current;
  logic [7:0] wave_ahead;
  logic       newer;
  logic       start_seen;
  logic       packet_seen;
  logic       cut;
  logic       forward_header;
  logic       quiet_header;
  logic       forward_candidate;
  logic       forward;
  logic       consume;
  logic       closes;
  logic       timeout_now;
  logic       cut_event;

  assign kind = main_data[63:60];
  assign decide = !decision_valid || decision_take;
  assign active = expected && !ended && !silent;
  assign current = wave_open && main_data[59:52] == wave;
  assign cut = main_first && parse_forward;
  assign forward_header = active && current && !end_queued && (kind == KIND_SUMMARY || kind == KIND_SILENT);
  assign quiet_header = kind == KIND_START || (active && current && (kind == KIND_HOLD || kind == KIND_END));

  // Only forwarded flits and cut events need the decision register. Every other flit is taken at
  // once, so a wave opens without waiting on the merge. A header of a newer wave stays in the
  // input register for the cycle in which its wave opens and is judged in the next, which keeps
  // the opening out of the other inputs' decisions.
  assign forward_candidate = main_first ? forward_header : parse_forward;
  assign consume = main_valid && !cut && !(main_first && packet_seen) && (decide || !forward_candidate);
  assign forward = consume && decide && forward_candidate;
  assign pop = consume;

  always_comb begin
    if (main_first)
      closes = main_last || kind == KIND_SILENT;
    else
      closes = main_last || forward_count == SUMMARY_FLITS - 5'd1;
  end

  // An arrival always wins over a timeout, because the timer is held while a flit is present. No
  // input times out once the end packet is queued, so nothing of the wave follows it.
  assign timeout_now = !main_valid && wave_open && active && timer == 16'd0 && (decide || !parse_forward)
                       && !end_queued;
  assign cut_event = (main_valid && decide && cut) || (timeout_now && parse_forward);

  // OPENING
  // A child can open a wave on a start from another neighbour before this hub has it, so the
  // first packet of a newer wave from an expected input opens that wave as a start would. Until
  // a wave has opened since reset the wave number is no wave of the wafer, so any wave opens.
  assign wave_ahead = main_data[59:52] - wave;
  assign newer = !wave_open || (wave_ahead != 8'd0 && !wave_ahead[7]);
  assign start_seen = kind == KIND_START && (!wave_open || main_data[59:52] != wave);
  assign packet_seen = expected && !root && newer
                       && (kind == KIND_SUMMARY || kind == KIND_HOLD || kind == KIND_SILENT || kind == KIND_END);
  assign open_seen = main_valid && !cut && main_first && !root && (start_seen || packet_seen);
  assign seen_wave = main_data[59:52];

  // Outside a packet and inside a dropped one, every flit without first set is dropped and
  // counted, so only a forwarded packet needs a parser state.
  always_ff @(posedge clk) begin
    if (!rst_n)
      parse_forward <= 1'b0;
    else if (timeout_now || (main_valid && decide && cut))
      parse_forward <= 1'b0;
    else if (consume)
      parse_forward <= forward && !closes;
  end

  always_ff @(posedge clk) begin
    if (forward && main_first)
      forward_count <= 5'd1;
    else if (forward)
      forward_count <= forward_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_cut <= 1'b0;
      flit_dropped <= 1'b0;
    end else begin
      if (decide) begin
        decision_valid <= forward || cut_event;
        decision_cut <= cut_event;
      end
      flit_dropped <= consume && !forward && !(main_first && quiet_header);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decision_first <= main_first;
      decision_last <= closes;
      decision_data <= main_data;
    end
  end

  // INPUT STATE
  assign silent_mark = rst_n && !open_event && timeout_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= 1'b0;
      silent <= 1'b0;
      silent_pending <= 1'b0;
    end else if (open_event) begin
      ended <= 1'b0;
      silent <= 1'b0;
      silent_pending <= 1'b0;
    end else begin
      if (consume && main_first && active && current && kind == KIND_END)
        ended <= 1'b1;
      if (timeout_now)
        silent <= 1'b1;
      if (timeout_now)
        silent_pending <= 1'b1;
      else if (silent_sent)
        silent_pending <= 1'b0;
    end
  end

endmodule
