`timescale 1ns/1ps

module lbist_hub_tb_links
  import lbist_hub_tb_pkg::*;
  import lbist_hub_model_pkg::*;
#(
  parameter int SKEW_WINDOW = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] link_tx [SLICES],
  input  logic [2:0]   link_group [SLICES],
  output logic [127:0] link_rx [SLICES]
);

  localparam int HISTORY = 16;

  real quarter;
  longint now = HISTORY;   // starts high so that now - delay never goes negative

  // TRANSMIT MONITOR STATE
  tx_state_t state [SLICES];
  bit started [SLICES];
  int group [SLICES];
  int next_group [SLICES];
  int frame_word_index [SLICES];
  logic [2:0] code [SLICES];
  bit locked_sent [SLICES];
  int train_frames [SLICES];
  int cls [SLICES];
  int cycle [SLICES];
  int length [SLICES];
  int zero_run [SLICES];
  int reset_cycles [SLICES];
  longint train_begin [SLICES];
  longint start_frame_begin [SLICES];
  int locked_frames [SLICES];
  int code_frames [SLICES];
  longint code_frame_time [SLICES][4];   // word 13 of the last locked or start frames, newest first
  prbs31_source class_source [SLICES];

  // configuration taken per group
  int prbs_length_written [SLICES];
  int train_timeout_written [SLICES];
  int align_window_written [SLICES];
  int prbs_length_group [SLICES];
  int train_timeout_group [SLICES];
  int align_window_group [SLICES];

  // TRANSMIT HISTORY
  word_t tx_history [SLICES][HISTORY];
  int class_history [SLICES][HISTORY];
  int cycle_history [SLICES][HISTORY];
  int group_history [SLICES][HISTORY];
  int frame_history [SLICES][HISTORY];
  int code_history [SLICES][HISTORY];

  // CHANNELS
  int source [SLICES];
  int delay [SLICES][WIRES];
  word_t delay_mask [SLICES][HISTORY];
  bit delay_used [SLICES][HISTORY];
  word_t always_stuck0 [SLICES];
  word_t always_stuck1 [SLICES];
  word_t always_invert [SLICES];
  word_t class_stuck0 [SLICES];
  word_t class_stuck1 [SLICES];
  word_t class_invert [SLICES];
  logic [7:0] fault_groups [SLICES];
  word_t inject [longint];
  bit train_fails [SLICES];
  longint garble_until [SLICES];
  int blank_frames [SLICES];
  longint blank_until [SLICES];
  int solo_wire [SLICES][GROUPS];
  int vote_plan [SLICES][GROUPS];
  int solo_now [SLICES];
  bit vote_now [SLICES];
  word_t vote_mask [SLICES][3];

  // RECEIVE SIDE
  slice_results results [SLICES];
  bit checking [SLICES];
  int expected_locked_frames [SLICES];   // -1 where the far end decides
  word_t predicted_aligned [SLICES];
  int predicted_delay [SLICES][WIRES];
  logic [19:0] group_record [SLICES][GROUPS];
  bit group_record_valid [SLICES][GROUPS];
  train_receiver lock_model [SLICES];
  longint first_code_frame [SLICES];    // word 0 of the first locked or start frame of the group
  int pinned_locks [SLICES];

  initial begin
    quarter = bench_period() / 4.0;
    for (int s = 0; s < SLICES; s++) begin
      class_source[s] = new(CLASS_SEED);
      results[s] = new();
      lock_model[s] = new(SKEW_WINDOW);
      first_code_frame[s] = -1;
      pinned_locks[s] = 0;
      state[s] = TX_IDLE;
      started[s] = 0;
      prbs_length_written[s] = 1024;
      train_timeout_written[s] = 16384;
      align_window_written[s] = 64;
      solo_now[s] = -1;
      vote_now[s] = 0;
      expected_locked_frames[s] = -1;
      for (int i = 0; i < 4; i++)
        code_frame_time[s][i] = -1;
      for (int g = 0; g < GROUPS; g++) begin
        solo_wire[s][g] = -1;
        vote_plan[s][g] = -1;
      end
      source[s] = s;
      clear_faults(s);
      link_rx[s] = '0;
      for (int h = 0; h < HISTORY; h++) begin
        tx_history[s][h] = '0;
        class_history[s][h] = -1;
        cycle_history[s][h] = 0;
        group_history[s][h] = 0;
        frame_history[s][h] = -1;
        code_history[s][h] = 0;
      end
      garble_until[s] = 0;
      blank_frames[s] = 0;
      blank_until[s] = 0;
      for (int g = 0; g < GROUPS; g++)
        group_record_valid[s][g] = 0;
    end
  end

  // CONFIGURATION
  function automatic void rebuild(int r);
    for (int d = 0; d < HISTORY; d++) begin
      delay_mask[r][d] = '0;
      delay_used[r][d] = 0;
    end
    for (int w = 0; w < WIRES; w++) begin
      delay_mask[r][delay[r][w]][w] = 1'b1;
      delay_used[r][delay[r][w]] = 1;
    end
  endfunction

  function automatic void clear_faults(int r);
    for (int w = 0; w < WIRES; w++)
      delay[r][w] = 0;
    always_stuck0[r] = '0;
    always_stuck1[r] = '0;
    always_invert[r] = '0;
    class_stuck0[r] = '0;
    class_stuck1[r] = '0;
    class_invert[r] = '0;
    fault_groups[r] = '1;
    train_fails[r] = 0;
    rebuild(r);
  endfunction

  function automatic void connect(int r, int from);
    source[r] = from;
  endfunction

  function automatic void set_delay(int r, int w, int d);
    if (d < 0 || d >= HISTORY)
      $fatal(1, "link delay out of range");
    delay[r][w] = d;
    rebuild(r);
  endfunction

  function automatic void set_fault(int r, int w, int kind);
    always_stuck0[r][w] = (kind == FAULT_STUCK0);
    always_stuck1[r][w] = (kind == FAULT_STUCK1);
    always_invert[r][w] = (kind == FAULT_INVERT);
  endfunction

  function automatic void set_class_fault(int r, int w, int kind);
    class_stuck0[r][w] = (kind == FAULT_STUCK0);
    class_stuck1[r][w] = (kind == FAULT_STUCK1);
    class_invert[r][w] = (kind == FAULT_INVERT);
  endfunction

  function automatic void set_fault_groups(int r, logic [7:0] groups);
    fault_groups[r] = groups;
  endfunction

  function automatic longint inject_key(int r, int g, int c, int k);
    return (longint'(r) << 24) | (longint'(g) << 20) | (longint'(c) << 16) | longint'(k);
  endfunction

  // flips by far-end word
  function automatic void add_flip(int r, int g, int c, int k, int w);
    longint key;
    key = inject_key(r, g, c, k);
    if (!inject.exists(key))
      inject[key] = '0;
    inject[key][w] = 1'b1;
  endfunction

  function automatic void note_start(int s);
    started[s] = 1;
    next_group[s] = 0;
  endfunction

  function automatic void note_prbs_length(int s, int value);
    prbs_length_written[s] = value;
  endfunction

  function automatic void note_train_timeout(int s, int value);
    train_timeout_written[s] = value;
  endfunction

  function automatic void note_align_window(int s, int value);
    align_window_written[s] = value;
  endfunction

  // In a solo group every wire but one reads 0, so that wire alone can anchor, align and vote.
  function automatic void set_solo(int r, int g, int w);
    solo_wire[r][g] = w;
  endfunction

  // A vote plan forces the frame code to train on a set of aligned wires in the first three
  // locked or start frames of the group. The first locked frame is left exactly half the votes,
  // the second and the start frame exactly one vote more than half.
  function automatic void set_vote_plan(int r, int g, int parity);
    vote_plan[r][g] = parity;
  endfunction

  // Inverting frame words 16 to 63 keeps the marks but kills every delay, so the receive side
  // must hunt for a new anchor. The stretch is counted in the far end's send time, because a wire
  // with a longer delay would otherwise see clean words that an earlier wire saw inverted, and a
  // window across the end of the stretch would align the late wires alone.
  function automatic void garble_training(int r, longint cycles);
    garble_until[r] = now + cycles;
  endfunction

  // Zero data words in the far end's first frames of its next training leave the marks of those
  // frames and kill every delay. Word 63 is zero as well, so the next frame's mark follows exactly
  // 12 ones on every wire.
  function automatic void blank_training(int r, int frames);
    blank_frames[r] = frames;
  endfunction

  function automatic void expect_train_fail(int r, bit fails);
    train_fails[r] = fails;
  endfunction

  function automatic logic [19:0] record_of(int r, int g);
    if (checking[r] && group[r] == g)
      return results[r].record();
    return group_record[r][g];
  endfunction

  function automatic bit record_known(int r, int g);
    return (checking[r] && group[r] == g) || group_record_valid[r][g];
  endfunction

  function automatic bit in_classes(int s);
    return state[s] == TX_CLASS || state[s] == TX_GAP;
  endfunction

  // expected alignment
  function automatic void begin_receive(int r, int g);
    word_t healthy;
    int lowest;
    if (checking[r]) begin
      group_record[r][results[r].group] = results[r].record();
      group_record_valid[r][results[r].group] = 1;
    end
    results[r].clear_group(g);
    group_record_valid[r][g] = 0;
    healthy = ~(always_stuck0[r] | always_stuck1[r] | always_invert[r]);
    if (source[r] < 0 || train_fails[r])
      healthy = '0;
    solo_now[r] = solo_wire[r][g];
    if (solo_now[r] >= 0)
      healthy &= word_t'(1) << solo_now[r];
    lowest = HISTORY;
    for (int w = 0; w < WIRES; w++)
      if (healthy[w] && delay[r][w] < lowest)
        lowest = delay[r][w];
    predicted_aligned[r] = '0;
    for (int w = 0; w < WIRES; w++) begin
      predicted_delay[r][w] = delay[r][w] - lowest;
      if (healthy[w] && delay[r][w] - lowest < SKEW_WINDOW)
        predicted_aligned[r][w] = 1'b1;
    end
    results[r].aligned = predicted_aligned[r];
    checking[r] = 1;
    plan_votes(r, g);
    expected_locked_frames[r] = -1;
    if (source[r] == r && predicted_aligned[r] != '0)
      expected_locked_frames[r] = vote_now[r] ? 2 : 1;
  endfunction

  // masks of the vote plan, counted over the aligned wires
  function automatic void plan_votes(int r, int g);
    int aligned_count;
    int first_size;
    int second_size;
    int taken;
    vote_now[r] = 0;
    for (int k = 0; k < 3; k++)
      vote_mask[r][k] = '0;
    if (vote_plan[r][g] < 0 || source[r] != r)
      return;
    vote_now[r] = 1;
    aligned_count = $countones(predicted_aligned[r]);
    first_size = (aligned_count + 1) / 2;
    second_size = aligned_count - aligned_count / 2 - 1;
    taken = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int w = 0; w < WIRES; w++)
        if (predicted_aligned[r][w] && (w % 2 == (vote_plan[r][g] + pass) % 2) && taken < first_size) begin
          vote_mask[r][0][w] = 1'b1;
          taken++;
        end
    taken = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int w = 0; w < WIRES; w++)
        if (predicted_aligned[r][w] && (w % 2 != (vote_plan[r][g] + pass) % 2) && taken < second_size) begin
          vote_mask[r][1][w] = 1'b1;
          taken++;
        end
    vote_mask[r][2] = vote_mask[r][1];
  endfunction

  // TRANSMIT MONITOR
  function automatic void tx_fail(int s, string what);
    bench_fail($sformatf("slice %0d link_tx: %s (state %s, group %0d, class %0d, word %0d)",
                         s, what, state[s].name(), group[s], cls[s], cycle[s]));
  endfunction

  function automatic void start_group(int s);
    int g;
    g = link_group[s];
    if (!started[s])
      tx_fail(s, "training frame without a start");
    if (g != next_group[s])
      tx_fail(s, $sformatf("link_group is %0d, expected %0d", g, next_group[s]));
    if (g > 0 && zero_run[s] < CLEAR_CYCLES)
      tx_fail(s, $sformatf("only %0d zero words before training", zero_run[s]));
    group[s] = g;
    prbs_length_group[s] = prbs_length_written[s];
    train_timeout_group[s] = train_timeout_written[s];
    align_window_group[s] = (align_window_written[s] < 16) ? 16 : align_window_written[s];
    state[s] = TX_TRAIN;
    frame_word_index[s] = 1;
    train_frames[s] = 0;
    locked_frames[s] = 0;
    code_frames[s] = 0;
    locked_sent[s] = 0;
    train_begin[s] = now;
    cls[s] = -1;
    for (int r = 0; r < SLICES; r++)
      if (source[r] == s && blank_frames[r] > 0) begin
        blank_until[r] = now + FRAME_WORDS * blank_frames[r];
        blank_frames[r] = 0;
      end
    begin_receive(s, g);
    lock_model[s].begin_training(now, align_window_group[s], train_timeout_group[s]);
    first_code_frame[s] = -1;
  endfunction

  // Lock needs a mark, the align window and a vote, so a few frames past the window and any
  // garbled stretch are enough.
  function automatic int train_frame_limit(int s);
    int limit;
    limit = 4 + (align_window_group[s] + FRAME_WORDS - 1) / FRAME_WORDS;
    if (garble_until[s] > train_begin[s])
      limit += int'((garble_until[s] - train_begin[s]) / FRAME_WORDS) + 1;
    return limit;
  endfunction

  // LOCK TIME
  // The receive model gives the decision cycle of the lock. A frame begun after that cycle may carry
  // the locked code, and one begun LOCK_SLACK or more cycles after it must, because the interface
  // does not give the few cycles from the decision to the transmitter's choice of code. A start
  // frame at or after the training timeout needs no lock.
  localparam int LOCK_SLACK = 8;

  function automatic void check_lock_time(int s);
    longint frame_begin;
    longint decision;
    frame_begin = now - 15;
    decision = lock_model[s].decision;
    if (lock_model[s].uncertain || first_code_frame[s] >= 0)
      return;
    if (code[s] == CODE_TRAIN) begin
      if (decision >= 0 && frame_begin >= decision + LOCK_SLACK)
        tx_fail(s, $sformatf("train frame begun at cycle %0d, %0d cycles after the receive side locked", frame_begin,
                             frame_begin - decision));
      return;
    end
    first_code_frame[s] = frame_begin;
    if (code[s] == CODE_START && frame_begin >= lock_model[s].timeout_at - 4)
      return;
    if (decision < 0 || frame_begin <= decision)
      tx_fail(s, $sformatf("code %b in the frame begun at cycle %0d, before the receive side locked", code[s],
                           frame_begin));
    pinned_locks[s]++;
    check(1, $sformatf("slice %0d group %0d locked at cycle %0d after %0d empty windows, code frame %0d cycles later",
                       s, group[s], decision - train_begin[s], lock_model[s].window_ends.size(),
                       frame_begin - decision));
  endfunction

  // A start frame needs the far end's locked or start code, seen since training began, or the
  // training timeout. A loopback sees its own code, so it sends exactly the locked frames that
  // its votes need.
  function automatic void check_start_frame(int s);
    longint elapsed;
    bit timed_out;
    bit far_code;
    elapsed = start_frame_begin[s] - train_begin[s];
    timed_out = elapsed >= train_timeout_group[s] - 4;
    far_code = 0;
    if (source[s] >= 0)
      for (int i = 0; i < 4; i++)
        if (code_frame_time[source[s]][i] > train_begin[s] && code_frame_time[source[s]][i] < start_frame_begin[s])
          far_code = 1;
    if (elapsed > train_timeout_group[s] + 2 * FRAME_WORDS)
      tx_fail(s, "start frame later than the training timeout allows");
    if (!far_code && !timed_out)
      tx_fail(s, $sformatf("start frame %0d cycles into training without the far end's code or the timeout", elapsed));
    if (expected_locked_frames[s] >= 0) begin
      if (timed_out)
        tx_fail(s, "healthy loopback timed out");
      if (locked_frames[s] != expected_locked_frames[s])
        tx_fail(s, $sformatf("%0d locked frames before the start frame, expected %0d", locked_frames[s],
                             expected_locked_frames[s]));
    end
  endfunction

  function automatic void monitor(int s);
    word_t word;
    int k;
    word = link_tx[s];
    class_history[s][now % HISTORY] = -1;
    frame_history[s][now % HISTORY] = (state[s] == TX_TRAIN) ? frame_word_index[s] : -1;
    code_history[s][now % HISTORY] = 0;
    case (state[s])
      TX_RESET: begin
        reset_cycles[s]++;
        if (reset_cycles[s] >= 8) begin
          if (word != '0 || link_group[s] != 0)
            tx_fail(s, "link_tx or link_group not 0 during rst_n");
        end
      end

      TX_IDLE, TX_ZEROS: begin
        if (state[s] == TX_ZEROS && !started[s] && group[s] == 7 && link_group[s] != 7)
          tx_fail(s, "link_group left 7 after the last group");
        if (word == '1)
          start_group(s);
        else if (word != '0)
          tx_fail(s, "nonzero word outside a frame or class");
        else
          zero_run[s]++;
      end

      TX_TRAIN: begin
        k = frame_word_index[s];
        if (k < 13 || k > 15) begin
          if (word != frame_word(k, CODE_TRAIN))
            tx_fail(s, $sformatf("training frame word %0d wrong", k));
        end else begin
          if (word != '0 && word != '1)
            tx_fail(s, $sformatf("frame code word %0d not uniform", k));
          code[s][15 - k] = word[0];
          if (k == 13 && word[0]) begin
            code_frames[s]++;
            for (int i = 3; i > 0; i--)
              code_frame_time[s][i] = code_frame_time[s][i - 1];
            code_frame_time[s][0] = now;
          end
          if (code[s][2])
            code_history[s][now % HISTORY] = code_frames[s];
        end
        if (now - train_begin[s] > train_timeout_group[s] + 2 * FRAME_WORDS)
          tx_fail(s, "no start frame by the training timeout");
        if (k == 15) begin
          check_lock_time(s);
          if (code[s] == CODE_TRAIN) begin
            if (locked_sent[s])
              tx_fail(s, "train frame after a locked frame");
            train_frames[s]++;
            if (expected_locked_frames[s] >= 0 && train_frames[s] > train_frame_limit(s))
              tx_fail(s, $sformatf("receive side of a healthy loopback not locked after %0d frames", train_frames[s]));
          end else if (code[s] == CODE_LOCKED) begin
            locked_sent[s] = 1;
            locked_frames[s]++;
          end else if (code[s] == CODE_START) begin
            start_frame_begin[s] = now - 15;
            check_start_frame(s);
          end else begin
            tx_fail(s, $sformatf("unknown frame code %b", code[s]));
          end
        end
        k++;
        if (k == FRAME_WORDS) begin
          k = 0;
          if (code[s] == CODE_START) begin
            state[s] = TX_CLASS;
            cls[s] = 0;
            cycle[s] = 0;
            length[s] = class_length(0, prbs_length_group[s]);
          end
        end
        frame_word_index[s] = k;
      end

      TX_CLASS: begin
        word_t expected;
        if (cls[s] < 6)
          expected = aggressor_word(cls[s], cycle[s]);
        else if (cls[s] == 6)
          expected = walking_word(cycle[s]);
        else
          expected = class_source[s].next_word();
        if (word != expected)
          tx_fail(s, $sformatf("class word differs: 0x%032h, expected 0x%032h", word, expected));
        if (link_group[s] != group[s])
          tx_fail(s, "link_group changed during the classes");
        class_history[s][now % HISTORY] = cls[s];
        cycle_history[s][now % HISTORY] = cycle[s];
        group_history[s][now % HISTORY] = group[s];
        cycle[s]++;
        if (cycle[s] == length[s]) begin
          state[s] = TX_GAP;
          cycle[s] = 0;
        end
      end

      TX_GAP: begin
        if (word != '0)
          tx_fail(s, "nonzero word in the gap after a class");
        cycle[s]++;
        if (cycle[s] == GAP_WORDS) begin
          if (cls[s] == 7) begin
            state[s] = TX_ZEROS;
            zero_run[s] = 0;
            next_group[s] = group[s] + 1;
            if (group[s] == 7)
              started[s] = 0;
          end else begin
            cls[s]++;
            cycle[s] = 0;
            length[s] = class_length(cls[s], prbs_length_group[s]);
            state[s] = TX_CLASS;
            if (cls[s] == 7)
              class_source[s].restart();
          end
        end
      end

      default: ;
    endcase
    tx_history[s][now % HISTORY] = word;
  endfunction

  function automatic void enter_reset();
    for (int s = 0; s < SLICES; s++) begin
      if (state[s] != TX_RESET) begin
        state[s] = TX_RESET;
        reset_cycles[s] = 0;
        started[s] = 0;
        checking[s] = 0;
        solo_now[s] = -1;
        vote_now[s] = 0;
        expected_locked_frames[s] = -1;
        lock_model[s].stop();
        prbs_length_written[s] = 1024;
        train_timeout_written[s] = 16384;
        align_window_written[s] = 64;
        results[s].reset();
        for (int g = 0; g < GROUPS; g++)
          group_record_valid[s][g] = 0;
      end
    end
  endfunction

  // CHANNEL
  function automatic void drive_receiver(int r);
    word_t rx;
    word_t mismatch;
    int mismatch_class;
    int lowest;
    int lowest_cycle;
    int from;
    from = source[r];
    rx = '0;
    mismatch = '0;
    mismatch_class = -1;
    lowest = WIRES;
    lowest_cycle = 0;
    for (int d = 0; d < HISTORY; d++) begin
      if (delay_used[r][d]) begin
        word_t word;
        word_t delivered;
        int index;
        index = int'((now - d) % HISTORY);
        word = (from >= 0) ? tx_history[from][index] : '0;
        delivered = word;
        if (from >= 0 && class_history[from][index] >= 0) begin
          int c;
          int g;
          int k;
          longint key;
          word_t wrong;
          c = class_history[from][index];
          k = cycle_history[from][index];
          g = group_history[from][index];
          if (fault_groups[r][g])
            delivered = ((delivered ^ class_invert[r]) & ~class_stuck0[r]) | class_stuck1[r];
          key = inject_key(r, g, c, k);
          if (inject.exists(key))
            delivered = delivered ^ inject[key];
          wrong = (delivered ^ word) & delay_mask[r][d] & predicted_aligned[r];
          if (wrong != '0) begin
            if (mismatch_class >= 0 && mismatch_class != c)
              bench_fail("bench: two classes in one mismatch vector");
            mismatch_class = c;
            mismatch |= wrong;
            for (int w = 0; w < lowest; w++)
              if (wrong[w]) begin
                lowest = w;
                lowest_cycle = k;
                break;
              end
          end
        end
        if (from >= 0 && now - d < garble_until[r] && frame_history[from][index] >= 16)
          delivered = ~delivered;
        if (from >= 0 && now - d < blank_until[r] && frame_history[from][index] >= 16)
          delivered = '0;
        if (from >= 0 && vote_now[r] && code_history[from][index] >= 1 && code_history[from][index] <= 3)
          delivered &= ~vote_mask[r][code_history[from][index] - 1];
        delivered = ((delivered ^ always_invert[r]) & ~always_stuck0[r]) | always_stuck1[r];
        rx |= delivered & delay_mask[r][d];
      end
    end
    if (solo_now[r] >= 0)
      rx &= word_t'(1) << solo_now[r];
    link_rx[r] = rx;
    lock_model[r].step(now, rx);
    if (checking[r])
      results[r].step(mismatch, mismatch_class, lowest_cycle);
  endfunction

  // CYCLE
  always begin
    @(negedge clk);
    for (int r = 0; r < SLICES; r++)
      drive_receiver(r);
    #(quarter);
    now++;
    if (!rst_n)
      enter_reset();
    for (int s = 0; s < SLICES; s++) begin
      if (state[s] == TX_RESET && rst_n)
        state[s] = TX_IDLE;
      monitor(s);
    end
  end

endmodule
