// Receive side of the slice: anchor, alignment and lock of each wire, and the compare against the expected words.
module lbist_checker #(
  parameter int SKEW_WINDOW = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [127:0]      link_rx,
  input  logic              group_clear,
  input  logic              group_start,
  input  logic              train_start,
  input  logic              timed_out,
  input  logic [7:0]        align_window,    // at least 16
  input  logic [14:0]       prbs_last,       // PRBS class length less 1
  output logic [127:0]      mismatch,
  output logic [2:0]        mismatch_class,
  output logic [14:0]       mismatch_cycle,
  output logic [127:0]      aligned,
  output logic [127:0][3:0] delay,
  output logic              locked,
  output logic              far_locked,
  output logic              far_start,
  output logic              done
);

  localparam int DELAY_BITS = $clog2(SKEW_WINDOW);
  localparam logic [3:0] QUIET_CYCLES = 4'(SKEW_WINDOW - 1);
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_CLASS = 2'd1;
  localparam logic [1:0] KIND_CODE_FIRST = 2'd2;
  localparam logic [1:0] KIND_CODE_REST = 2'd3;
  localparam logic [2:0] CODE_LOCKED = 3'b011;
  localparam logic [14:0] VOTE_WORD = 15'd28;
  localparam logic [4:0] RUN_MIN = 5'd12;
  localparam logic [4:0] RUN_MAX = 5'd19;
  localparam logic [1:0] PHASE_FRAME = 2'd1;
  localparam logic [1:0] PHASE_CLASS = 2'd2;
  localparam logic [1:0] PHASE_GAP = 2'd3;

  typedef enum logic [2:0] {
    OFF,
    HUNT,
    WINDOW,
    DECIDE,
    LOCKED,
    CLASSES,
    DONE
  } state_t;

  state_t                                 state_q;
  logic                                   hunting;
  logic                                   give_up;

  logic [127:0]                           rx_q;
  logic                                   run_enable;
  logic                                   run_clk;
  logic [127:0][4:0]                      run_q;
  logic [127:0][4:0]                      run_next;
  logic [127:0]                           marks;
  logic                                   any_mark;
  logic [3:0]                             quiet_q;       // cycles since the last mark, saturating
  logic                                   anchor;
  logic [7:0]                             window_q;

  logic [127:0]                           expected_word;
  logic [1:0]                             expected_phase;
  logic                                   expected_in_frame;
  logic                                   expected_in_class;
  logic                                   expected_in_gap;
  logic [14:0]                            expected_position;
  logic [2:0]                             expected_class;
  logic                                   expected_compare;
  logic [1:0]                             expected_kind;
  logic                                   gap_quiet;
  logic                                   classes_over;

  logic                                   history_reload;
  logic                                   keep_timeline;
  logic                                   history_enable;
  logic                                   history_clk;
  logic [SKEW_WINDOW-1:0][127:0]          history_q;
  logic [SKEW_WINDOW-1:0]                 compare_q;     // frame word outside the code, for the alive bits
  logic [SKEW_WINDOW-1:0][1:0]            kind_q;
  logic [2:0]                             slot_class_q;
  logic [14:0]                            slot_cycle_q;

  logic                                   alive_enable;
  logic                                   alive_clk;
  logic [127:0][SKEW_WINDOW-1:0]          difference;
  logic [127:0][SKEW_WINDOW-1:0]          alive_q;
  logic [127:0][SKEW_WINDOW-1:0]          alive_next;
  logic [127:0]                           survivor;
  logic [127:0][DELAY_BITS-1:0]           lowest;
  logic                                   any_survivor;
  logic [127:0]                           aligned_q;
  logic [127:0][DELAY_BITS-1:0]           delay_q;
  logic                                   locked_q;

  logic [127:0]                           selected_difference;
  logic [127:0][1:0]                      selected_kind;
  logic [127:0]                           mismatch_next;
  logic [127:0]                           mismatch_q;
  logic [2:0]                             mismatch_class_q;
  logic [14:0]                            mismatch_cycle_q;

  logic                                   slot_code_first;
  logic                                   vote_active_q;
  logic                                   vote_begin;
  logic                                   capture_enable;
  logic                                   capture_clk;
  logic [127:0]                           locked_code_q;
  logic [127:0]                           start_code_q;
  logic [127:0]                           locked_code_next;
  logic [127:0]                           start_code_next;
  logic [7:0]                             aligned_count;
  logic [7:0]                             locked_votes;
  logic [7:0]                             start_votes;
  logic                                   votes_done;
  logic                                   far_locked_q;
  logic                                   far_start_q;

  assign hunting = (state_q == HUNT);

  // LINK REGISTER AND RUN COUNTERS
  always_ff @(posedge clk) begin
    rx_q <= link_rx;
  end

  assign run_enable = group_clear || (state_q == HUNT) || (state_q == WINDOW) || (state_q == DECIDE);

  lbist_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_enable),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // A mark needs 12 to 19 ones, the runs that a true wire sees before frame word 12. An inverted wire sees a
  // longer run while the far end is idle at 0, and would otherwise fake the anchor when the far end starts.
  always_comb begin
    for (int w = 0; w < 128; w++) begin
      marks[w] = !rx_q[w] && (run_q[w] >= RUN_MIN) && (run_q[w] <= RUN_MAX);
      if (group_start || !rx_q[w])
        run_next[w] = '0;
      else if (run_q[w] > RUN_MAX)
        run_next[w] = run_q[w];
      else
        run_next[w] = run_q[w] + 5'd1;
    end
  end

  always_ff @(posedge run_clk) begin
    run_q <= run_next;
  end

  // ANCHOR
  // Only the first mark of a frame anchors. A hunt that begins while a frame's marks are arriving would
  // otherwise anchor on a late wire and leave the earlier wires without a delay.
  assign any_mark = |marks;
  assign anchor = hunting && any_mark && (quiet_q == QUIET_CYCLES);

  always_ff @(posedge run_clk) begin
    if (group_start)
      quiet_q <= QUIET_CYCLES;
    else if (any_mark)
      quiet_q <= '0;
    else if (quiet_q != QUIET_CYCLES)
      quiet_q <= quiet_q + 4'd1;
  end

  // EXPECTED WORDS
  lbist_pattern_gen #(
    .BEGIN_WORD (14)
  ) u_expected (
    .clk          (clk),
    .rst_n        (rst_n),
    .begin_frames (hunting),
    .stop         ((state_q == OFF) || (state_q == DONE)),
    .advance      (1'b1),
    .classes_next (far_start_q),
    .frame_code   (CODE_LOCKED),
    .prbs_last    (prbs_last),
    .word         (expected_word),
    .phase        (expected_phase),
    .position     (expected_position),
    .class_index  (expected_class)
  );

  assign expected_in_frame = (expected_phase == PHASE_FRAME);
  assign expected_in_class = (expected_phase == PHASE_CLASS);
  assign expected_in_gap = (expected_phase == PHASE_GAP);

  always_comb begin
    expected_compare = expected_in_frame && ((expected_position[5:0] < 6'd13) || (expected_position[5:0] > 6'd15));
    if (expected_in_class)
      expected_kind = KIND_CLASS;
    else if (expected_in_frame && (expected_position[5:0] == 6'd13))
      expected_kind = KIND_CODE_FIRST;
    else if (expected_in_frame && ((expected_position[5:0] == 6'd14) || (expected_position[5:0] == 6'd15)))
      expected_kind = KIND_CODE_REST;
    else
      expected_kind = KIND_NONE;
  end

  // HISTORY
  // While hunting, slot d holds frame word 12 - d, so that an anchor cycle is checked like any window word.
  // The slots are loaded so on entry to the hunt as well, and slot 0 keeps the timeline only on a lock.
  assign gap_quiet = expected_in_gap && (expected_position >= 15'(SKEW_WINDOW));
  assign classes_over = gap_quiet && (expected_class == 3'd7);
  assign history_reload = train_start || hunting || (state_q == DECIDE);
  assign keep_timeline = (state_q == DECIDE) && any_survivor;
  assign history_enable = history_reload || (state_q == WINDOW) || (state_q == LOCKED) || ((state_q == CLASSES) && !gap_quiet);

  lbist_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (history_reload) begin
      if (keep_timeline) begin
        history_q[0] <= expected_word;
        compare_q[0] <= expected_compare;
        kind_q[0] <= expected_kind;
      end else begin
        history_q[0] <= '0;
        compare_q[0] <= !anchor;
        kind_q[0] <= anchor ? KIND_CODE_FIRST : KIND_NONE;
      end
      history_q[1] <= {128{!anchor}};
      compare_q[1] <= 1'b1;
      kind_q[1] <= KIND_NONE;
      for (int d = 2; d < SKEW_WINDOW; d++) begin
        history_q[d] <= '1;
        compare_q[d] <= 1'b1;
        kind_q[d] <= KIND_NONE;
      end
    end else begin
      history_q[0] <= expected_word;
      compare_q[0] <= expected_compare;
      kind_q[0] <= expected_kind;
      for (int d = 1; d < SKEW_WINDOW; d++) begin
        history_q[d] <= history_q[d-1];
        compare_q[d] <= compare_q[d-1];
        kind_q[d] <= kind_q[d-1];
      end
      slot_class_q <= expected_class;
      slot_cycle_q <= expected_in_class ? expected_position : slot_cycle_q + 15'd1;
    end
  end

  // ALIVE BITS
  assign alive_enable = hunting || (state_q == WINDOW);

  lbist_clock_gate u_alive_gate (
    .clk         (clk),
    .enable      (alive_enable),
    .test_enable (scan_en),
    .gated_clk   (alive_clk)
  );

  for (genvar w = 0; w < 128; w++) begin : g_alive
    for (genvar d = 0; d < SKEW_WINDOW; d++) begin : g_delay
      assign difference[w][d] = rx_q[w] ^ history_q[d][w];
      assign alive_next[w][d] = (hunting || alive_q[w][d]) && !(compare_q[d] && difference[w][d]);
    end
  end

  always_ff @(posedge alive_clk) begin
    alive_q <= alive_next;
  end

  // LOCK
  for (genvar w = 0; w < 128; w++) begin : g_lock
    assign survivor[w] = |alive_q[w];

    always_comb begin
      lowest[w] = '0;
      for (int d = SKEW_WINDOW - 1; d >= 0; d--) begin
        if (alive_q[w][d])
          lowest[w] = DELAY_BITS'(d);
      end
    end
  end

  assign any_survivor = |survivor;
  assign give_up = timed_out && !far_start_q && ((state_q == HUNT) || (state_q == WINDOW) || (state_q == DECIDE) || (state_q == LOCKED));

  always_ff @(posedge clk) begin
    if (!rst_n || group_clear || give_up) begin
      aligned_q <= '0;
      delay_q <= '0;
    end else if (state_q == DECIDE) begin
      aligned_q <= survivor;
      delay_q <= lowest;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= OFF;
      window_q <= '0;
      locked_q <= 1'b0;
    end else if (train_start) begin
      state_q <= HUNT;
      locked_q <= 1'b0;
    end else if (group_clear) begin
      state_q <= OFF;
      locked_q <= 1'b0;
    end else if (give_up) begin
      state_q <= DONE;
    end else begin
      case (state_q)
        HUNT: begin
          if (anchor) begin
            state_q <= WINDOW;
            window_q <= 8'd1;
          end
        end
        WINDOW: begin
          window_q <= window_q + 8'd1;
          if (window_q == align_window - 8'd1)
            state_q <= DECIDE;
        end
        DECIDE: begin
          if (any_survivor) begin
            state_q <= LOCKED;
            locked_q <= 1'b1;
          end else begin
            state_q <= HUNT;
          end
        end
        LOCKED: begin
          if (expected_in_class)
            state_q <= CLASSES;
        end
        CLASSES: begin
          if (classes_over)
            state_q <= DONE;
        end
        default: ;
      endcase
    end
  end

  // COMPARE
  for (genvar w = 0; w < 128; w++) begin : g_compare
    assign selected_difference[w] = difference[w][delay_q[w]];
    assign selected_kind[w] = kind_q[delay_q[w]];
    assign mismatch_next[w] = (state_q == CLASSES) && aligned_q[w] && (selected_kind[w] == KIND_CLASS) && selected_difference[w];
  end

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch_next;
    mismatch_class_q <= slot_class_q;
    mismatch_cycle_q <= slot_cycle_q;
  end

  // FRAME CODE CAPTURE
  // The expected code is the locked code, so a start code differs from it in words 14 and 15.
  assign slot_code_first = (kind_q[0] == KIND_CODE_FIRST);
  assign vote_begin = vote_active_q && (state_q == LOCKED) && expected_in_frame && (expected_position == VOTE_WORD);
  assign capture_enable = (state_q == LOCKED) && (vote_active_q || slot_code_first);

  always_ff @(posedge clk) begin
    if (!rst_n || group_clear || vote_begin)
      vote_active_q <= 1'b0;
    else if ((state_q == LOCKED) && slot_code_first && !far_start_q)
      vote_active_q <= 1'b1;
  end

  lbist_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_comb begin
    for (int w = 0; w < 128; w++) begin
      if (selected_kind[w] == KIND_CODE_FIRST) begin
        locked_code_next[w] = !selected_difference[w];
        start_code_next[w] = !selected_difference[w];
      end else if (selected_kind[w] == KIND_CODE_REST) begin
        locked_code_next[w] = locked_code_q[w] && !selected_difference[w];
        start_code_next[w] = start_code_q[w] && selected_difference[w];
      end else begin
        locked_code_next[w] = locked_code_q[w];
        start_code_next[w] = start_code_q[w];
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    locked_code_q <= locked_code_next;
    start_code_q <= start_code_next;
  end

  // VOTES
  lbist_popcount #(
    .VECTORS (3)
  ) u_votes (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (vote_begin),
    .vector ({aligned_q & start_code_q, aligned_q & (locked_code_q | start_code_q), aligned_q}),
    .count  ({start_votes, locked_votes, aligned_count}),
    .done   (votes_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || group_clear) begin
      far_locked_q <= 1'b0;
      far_start_q <= 1'b0;
    end else if (votes_done && (state_q == LOCKED)) begin
      if ({locked_votes, 1'b0} > {1'b0, aligned_count})
        far_locked_q <= 1'b1;
      if ({start_votes, 1'b0} > {1'b0, aligned_count})
        far_start_q <= 1'b1;
    end
  end

  // OUTPUTS
  always_comb begin
    for (int w = 0; w < 128; w++)
      delay[w] = 4'(delay_q[w]);
  end

  assign mismatch = mismatch_q;
  assign mismatch_class = mismatch_class_q;
  assign mismatch_cycle = mismatch_cycle_q;
  assign aligned = aligned_q;
  assign locked = locked_q;
  assign far_locked = far_locked_q;
  assign far_start = far_start_q;
  assign done = (state_q == DONE);

endmodule
