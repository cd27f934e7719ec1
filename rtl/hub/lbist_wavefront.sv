// Wavefront merge: floods the wave start, sends the own summary and forwards the children's packets.
module lbist_wavefront (
  input  logic             clk,
  input  logic             rst_n,

  // CONFIGURATION
  input  logic [7:0]       hub_id,
  input  logic [3:0]       flood,
  input  logic [3:0]       expected,
  input  logic [1:0]       parent,
  input  logic             root,
  input  logic [15:0]      timeout,
  input  logic             open_write,
  input  logic [7:0]       open_wave,

  // HEADER AND SUMMARY
  input  logic [3:0]       march_status,
  input  logic [15:0]      march_fail_count,
  input  logic [23:0]      march_fail_address,
  output logic [4:0]       flit_position,
  input  logic [59:0]      flit_records,

  // PORTS (N, S, E, W)
  input  logic [3:0][63:0] in_data,
  input  logic [3:0]       in_first,
  input  logic [3:0]       in_last,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,
  output logic [3:0][63:0] out_data,
  output logic [3:0]       out_first,
  output logic [3:0]       out_last,
  output logic [3:0]       out_valid,
  input  logic [3:0]       out_ready,

  // STATUS
  output logic [17:0]      status,
  output logic [15:0]      dropped,
  output logic             done_event,
  output logic             silent_event    // an expected input is marked silent
);

  localparam logic [3:0] KIND_START = 4'd1;
  localparam logic [3:0] KIND_SUMMARY = 4'd2;
  localparam logic [3:0] KIND_HOLD = 4'd3;
  localparam logic [3:0] KIND_SILENT = 4'd4;
  localparam logic [3:0] KIND_END = 4'd5;
  localparam logic [4:0] LAST_POSITION = 5'd22;

  // WAVE STATE
  logic       wave_open;
  logic       end_queued;       // the end packet has entered the merge register
  logic       wave_done;        // the end packet has left the hub
  logic [7:0] wave;
  logic       open_event;
  logic [7:0] new_wave;
  logic [3:0] start_pending;
  logic       own_sent;

  // INPUTS
  logic [3:0]       decision_valid;
  logic [3:0]       decision_cut;
  logic [3:0]       decision_first;
  logic [3:0]       decision_last;
  logic [3:0][63:0] decision_data;
  logic [3:0]       decision_take;
  logic [3:0]       open_seen;
  logic [3:0][7:0]  seen_wave;
  logic [3:0]       flit_dropped;
  logic [3:0]       ended;
  logic [3:0]       silent;
  logic [3:0]       silent_pending;
  logic [3:0]       silent_sent;
  logic [3:0]       silent_mark;

  for (genvar port = 0; port < 4; port++) begin : g_input
    lbist_wf_input u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_data        (in_data[port]),
      .in_first       (in_first[port]),
      .in_last        (in_last[port]),
      .in_valid       (in_valid[port]),
      .in_ready       (in_ready[port]),
      .open_event     (open_event),
      .wave_open      (wave_open),
      .wave           (wave),
      .end_queued     (end_queued),
      .expected       (expected[port]),
      .root           (root),
      .timeout        (timeout),
      .decision_valid (decision_valid[port]),
      .decision_cut   (decision_cut[port]),
      .decision_first (decision_first[port]),
      .decision_last  (decision_last[port]),
      .decision_data  (decision_data[port]),
      .decision_take  (decision_take[port]),
      .open_seen      (open_seen[port]),
      .seen_wave      (seen_wave[port]),
      .flit_dropped   (flit_dropped[port]),
      .ended          (ended[port]),
      .silent         (silent[port]),
      .silent_pending (silent_pending[port]),
      .silent_sent    (silent_sent[port]),
      .silent_mark    (silent_mark[port])
    );
  end

  // OPENING
  // At the root only a WF_OPEN write opens a wave. Elsewhere the lowest input that brings a start
  // of a new wave number, or a packet of a newer wave, opens it.
  always_comb begin
    new_wave = seen_wave[0];
    for (int port = 3; port >= 0; port--) begin
      if (open_seen[port])
        new_wave = seen_wave[port];
    end
    if (root)
      new_wave = open_wave;
  end

  assign open_event = (root && open_write) || |open_seen;

  // MERGE STATE
  typedef enum logic [1:0] {
    BETWEEN,
    OWN,
    FORWARD
  } merge_mode_t;

  merge_mode_t mode;
  logic [1:0]  source;           // input whose packet is being forwarded
  logic [4:0]  position;         // flits of the current packet already sent
  logic [1:0]  round_robin;      // input served first at the next boundary
  logic [13:0] hold_timer;

  logic        merge_valid;
  logic        merge_first;
  logic        merge_last;
  logic [63:0] merge_data;
  logic        stream_full;

  // CANDIDATES AT A PACKET BOUNDARY
  logic [3:0] silent_ready;
  logic [3:0] head_ready;
  logic       any_silent;
  logic [1:0] silent_port;
  logic       any_head;
  logic [1:0] head_port;
  logic       end_ready;
  logic       hold_ready;
  logic       parent_start;

  assign silent_ready = silent_pending & ~decision_valid;
  assign head_ready = decision_valid & ~decision_cut & decision_first;
  assign any_silent = |silent_ready;
  assign any_head = |head_ready;
  assign parent_start = start_pending[parent];
  assign end_ready = wave_open && !end_queued && own_sent && ((ended | silent) & expected) == expected
                     && silent_pending == 4'd0 && decision_valid == 4'd0;
  assign hold_ready = wave_open && !end_queued && hold_timer == 14'd0;

  always_comb begin
    silent_port = '0;
    for (int port = 3; port >= 0; port--) begin
      if (silent_ready[port])
        silent_port = 2'(port);
    end
  end

  always_comb begin
    head_port = round_robin;
    for (int offset = 3; offset >= 0; offset--) begin
      if (head_ready[round_robin + 2'(offset)])
        head_port = round_robin + 2'(offset);
    end
  end

  // MERGE DECISION
  typedef enum logic [2:0] {
    SEND_NONE,
    SEND_CONTROL,
    SEND_OWN_BODY,
    SEND_FORWARD,
    SEND_PAD
  } send_t;

  logic       can_load;
  send_t      send;
  logic [3:0] control_kind;
  logic [1:0] forward_port;
  logic       send_last;

  assign can_load = !merge_valid || !stream_full;
  assign forward_port = mode == FORWARD ? source : head_port;

  always_comb begin
    send = SEND_NONE;
    control_kind = KIND_HOLD;
    send_last = 1'b1;
    case (mode)
      BETWEEN:
        if (parent_start) begin
          send = SEND_CONTROL;
          control_kind = KIND_START;
        end else if (any_silent) begin
          send = SEND_CONTROL;
          control_kind = KIND_SILENT;
        end else if (wave_open && !own_sent) begin
          send = SEND_CONTROL;
          control_kind = KIND_SUMMARY;
          send_last = 1'b0;
        end else if (any_head) begin
          send = SEND_FORWARD;
          send_last = decision_last[head_port];
        end else if (end_ready) begin
          send = SEND_CONTROL;
          control_kind = KIND_END;
        end else if (hold_ready) begin
          send = SEND_CONTROL;
          control_kind = KIND_HOLD;
        end
      OWN: begin
        send = SEND_OWN_BODY;
        send_last = position == LAST_POSITION;
      end
      FORWARD:
        if (decision_valid[source] && !decision_cut[source]) begin
          send = SEND_FORWARD;
          send_last = decision_last[source];
        end else if (decision_valid[source]) begin
          send = SEND_PAD;
          send_last = position == LAST_POSITION;
        end
      default: send = SEND_NONE;
    endcase
    if (!can_load)
      send = SEND_NONE;
  end

  always_comb begin
    decision_take = '0;
    if (send == SEND_FORWARD || (send == SEND_PAD && send_last))
      decision_take[forward_port] = 1'b1;
  end

  always_comb begin
    silent_sent = '0;
    if (send == SEND_CONTROL && control_kind == KIND_SILENT)
      silent_sent[silent_port] = 1'b1;
  end

  assign flit_position = position;

  // MERGE DATA
  logic [43:0] control_payload;
  logic [63:0] control_flit;
  logic [63:0] merge_next;

  always_comb begin
    control_payload = '0;
    if (control_kind == KIND_SUMMARY)
      control_payload = {march_status, march_fail_count, march_fail_address};
    else if (control_kind == KIND_SILENT)
      control_payload = {42'd0, silent_port};
  end

  assign control_flit = {control_kind, wave, hub_id, control_payload};

  always_comb begin
    case (send)
      SEND_CONTROL:  merge_next = control_flit;
      SEND_OWN_BODY: merge_next = {4'd0, flit_records};
      SEND_FORWARD:  merge_next = decision_data[forward_port];
      default:       merge_next = {send_last, 63'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (can_load) begin
      merge_first <= send == SEND_CONTROL || (send == SEND_FORWARD && mode == BETWEEN);
      merge_last <= send_last;
      merge_data <= merge_next;
    end
  end

  // MERGE SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= BETWEEN;
      source <= '0;
      position <= '0;
      round_robin <= '0;
      merge_valid <= 1'b0;
    end else begin
      if (can_load)
        merge_valid <= send != SEND_NONE;

      if (send != SEND_NONE)
        position <= position + 5'd1;

      case (mode)
        BETWEEN:
          if (send == SEND_CONTROL && control_kind == KIND_SUMMARY) begin
            mode <= OWN;
            position <= 5'd1;
          end else if (send == SEND_FORWARD) begin
            round_robin <= head_port + 2'd1;
            source <= head_port;
            position <= 5'd1;
            if (!send_last)
              mode <= FORWARD;
          end
        default:
          if (send != SEND_NONE && send_last)
            mode <= BETWEEN;
      endcase
    end
  end

  // WAVE SEQUENCE
  // The wave is done when its end packet leaves the hub, not when it enters the merge, because
  // software may move the parent port as soon as it reads done.
  logic [3:0] end_shown;
  logic [3:0] end_left;           // the end packet left this port at the previous edge

  assign done_event = end_queued && !wave_done && |end_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wave_open <= 1'b0;
      end_queued <= 1'b0;
      wave_done <= 1'b0;
      wave <= '0;
      own_sent <= 1'b0;
    end else if (open_event) begin
      wave_open <= 1'b1;
      end_queued <= 1'b0;
      wave_done <= 1'b0;
      wave <= new_wave;
      own_sent <= 1'b0;
    end else begin
      if (send == SEND_CONTROL && control_kind == KIND_SUMMARY)
        own_sent <= 1'b1;
      if (send == SEND_CONTROL && control_kind == KIND_END)
        end_queued <= 1'b1;
      if (done_event)
        wave_done <= 1'b1;
    end
  end

  // HOLD TIMER
  // The timer counts only between packets and restarts with every flit sent to the parent.
  always_ff @(posedge clk) begin
    if (open_event || send != SEND_NONE)
      hold_timer <= timeout[15:2];
    else if (hold_timer != 14'd0 && mode == BETWEEN)
      hold_timer <= hold_timer - 14'd1;
  end

  // OUTPUT STAGE
  // Every port shows its flit from its own slot register or its own spare register, so that its
  // output multiplexer reads only registers placed at its pins. The parent port takes the merged
  // stream into the two in turn, and a registered select picks the one shown, so out_ready only
  // reaches valid and select flops and never a data enable. The other ports load only start
  // packets, into their slot registers, and a port that stops being the parent first sends what
  // its stage still holds.
  logic [3:0]       slot_valid;
  logic [3:0]       slot_first;
  logic [3:0]       slot_last;
  logic [3:0][63:0] slot_data;
  logic [3:0]       spare_valid;
  logic [3:0]       spare_first;
  logic [3:0]       spare_last;
  logic [3:0][63:0] spare_data;
  logic [3:0]       show_spare;     // the port shows its spare register

  logic             stream_load;
  logic             write_spare;    // the next stream flit goes to the parent's spare register
  logic [63:0]      start_flit;

  assign stream_full = slot_valid[parent] && spare_valid[parent];
  assign stream_load = merge_valid && !stream_full;

  // An empty stage takes the next flit into the register shown, a stage of one flit into the other.
  // The pointer follows from the stage itself, so a new parent port starts in step.
  assign write_spare = show_spare[parent] ^ (slot_valid[parent] || spare_valid[parent]);
  assign start_flit = {KIND_START, wave, hub_id, 44'd0};

  // valid flags
  // Each flag's next value is worked out from registers alone for a flit that
  // leaves and for one that stays. out_ready arrives 550 ps into the cycle, so
  // it only selects between the two, in a cell of its own beside the port's
  // registers.
  logic [3:0]      slot_taken;
  logic [3:0]      slot_kept;
  logic [3:0]      spare_taken;
  logic [3:0]      spare_kept;
  logic [3:0][3:0] flags_taken;    // out_valid, show_spare, slot_valid, spare_valid
  logic [3:0][3:0] flags_kept;
  logic [3:0][3:0] flags_next;
  logic [3:0]      valid_next;
  logic [3:0]      show_next;
  logic [3:0]      slot_next;
  logic [3:0]      spare_next;

  always_comb begin
    slot_taken = slot_valid & ~(out_valid & ~show_spare);
    spare_taken = spare_valid & ~(out_valid & show_spare);
    slot_kept = slot_valid;
    spare_kept = spare_valid;
    for (int port = 0; port < 4; port++) begin
      if (parent != 2'(port) && !slot_valid[port] && start_pending[port]) begin
        slot_taken[port] = 1'b1;
        slot_kept[port] = 1'b1;
      end
    end
    if (stream_load && write_spare) begin
      spare_taken[parent] = 1'b1;
      spare_kept[parent] = 1'b1;
    end else if (stream_load) begin
      slot_taken[parent] = 1'b1;
      slot_kept[parent] = 1'b1;
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (parent == 2'(port)) begin
        flags_taken[port] = {slot_taken[port] || spare_taken[port], show_spare[port] ^ out_valid[port],
                             slot_taken[port], spare_taken[port]};
        flags_kept[port] = {slot_kept[port] || spare_kept[port], show_spare[port], slot_kept[port], spare_kept[port]};
      end else begin
        flags_taken[port] = {slot_taken[port] || spare_taken[port], !show_spare[port] && spare_valid[port],
                             slot_taken[port], spare_taken[port]};
        flags_kept[port] = {slot_kept[port] || spare_kept[port], show_spare[port] && out_valid[port],
                            slot_kept[port], spare_kept[port]};
      end
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_ready
    lbist_ready_select u_select (
      .ready (out_ready[port]),
      .taken (flags_taken[port]),
      .kept  (flags_kept[port]),
      .next  (flags_next[port])
    );
    assign valid_next[port] = flags_next[port][3];
    assign show_next[port] = flags_next[port][2];
    assign slot_next[port] = flags_next[port][1];
    assign spare_next[port] = flags_next[port][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      spare_valid <= '0;
      show_spare <= '0;
      out_valid <= '0;
      end_left <= '0;
    end else begin
      out_valid <= valid_next;
      show_spare <= show_next;
      slot_valid <= slot_next;
      spare_valid <= spare_next;
      end_left <= end_shown & out_ready;
    end
  end

  // flit registers
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!slot_valid[port] && parent == 2'(port)) begin
        slot_first[port] <= merge_first;
        slot_last[port] <= merge_last;
        slot_data[port] <= merge_data;
      end else if (!slot_valid[port]) begin
        slot_first[port] <= 1'b1;
        slot_last[port] <= 1'b1;
        slot_data[port] <= start_flit;
      end
      if (!spare_valid[port]) begin
        spare_first[port] <= merge_first;
        spare_last[port] <= merge_last;
        spare_data[port] <= merge_data;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      out_first[port] = show_spare[port] ? spare_first[port] : slot_first[port];
      out_last[port] = show_spare[port] ? spare_last[port] : slot_last[port];
      out_data[port] = show_spare[port] ? spare_data[port] : slot_data[port];
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_end
    assign end_shown[port] = out_valid[port] && out_first[port] && out_data[port][63:60] == KIND_END;
  end

  // start packets
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_pending <= '0;
    else if (open_event)
      start_pending <= flood;
    else begin
      for (int port = 0; port < 4; port++) begin
        if (parent == 2'(port) && send == SEND_CONTROL && control_kind == KIND_START)
          start_pending[port] <= 1'b0;
        else if (parent != 2'(port) && !slot_valid[port])
          start_pending[port] <= 1'b0;
      end
    end
  end

  // DROPPED FLITS
  logic [2:0]  drop_count;
  logic [16:0] drop_sum;

  assign drop_count = 3'(flit_dropped[0]) + 3'(flit_dropped[1]) + 3'(flit_dropped[2]) + 3'(flit_dropped[3]);
  assign drop_sum = {1'b0, dropped} + {14'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped <= '0;
    else
      dropped <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
  end

  assign status = {ended, silent, wave_done, wave_open, wave};
  assign silent_event = |silent_mark;

endmodule
