// Group sequencer and transmit side: clear, training, classes, drain, record and pause for groups 0 to 7.
module lbist_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_request,
  input  logic         release_request,
  input  logic         mode_pause,
  input  logic [14:0]  prbs_length,
  input  logic [7:0]   align_window,
  input  logic [19:0]  train_timeout,
  input  logic         rx_locked,
  input  logic         far_locked,
  input  logic         rx_done,
  input  logic         units_busy,
  input  logic [127:0] wire_fail,
  input  logic [127:0] aligned,
  input  logic [7:0]   class_fail,
  input  logic [15:0]  dropped,
  input  logic         log_full,
  input  logic         saturated,
  input  logic         record_sent,
  output logic [127:0] link_tx,
  output logic [2:0]   link_group,
  output logic         group_clear,
  output logic         group_start,
  output logic         train_start,
  output logic         timed_out,
  output logic [14:0]  group_prbs_last,
  output logic [7:0]   group_align_window,
  output logic [6:0]   clear_address,
  output logic         record_valid,
  output logic [19:0]  record,
  output logic         busy,
  output logic         paused,
  output logic         done,
  output logic [2:0]   class_index
);

  localparam logic [2:0] CODE_TRAIN = 3'b000;
  localparam logic [2:0] CODE_LOCKED = 3'b011;
  localparam logic [2:0] CODE_START = 3'b101;
  localparam logic [1:0] PHASE_FRAME = 2'd1;
  localparam logic [1:0] PHASE_GAP = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    TEST,
    DRAIN,
    COUNT,
    SEND,
    PAUSE
  } state_t;

  state_t       state_q;
  logic [2:0]   group_q;
  logic [6:0]   clear_count_q;
  logic         done_q;
  logic         pause_q;
  logic [14:0]  prbs_last_q;
  logic [7:0]   align_window_q;
  logic [19:0]  train_timeout_q;
  logic [19:0]  timeout_count_q;
  logic         timed_out_q;
  logic [2:0]   frame_code_q;
  logic [127:0] link_tx_q;
  logic         group_begin;
  logic         group_end;
  logic         counting;

  logic [127:0] tx_word;
  logic [1:0]   tx_phase;
  logic [14:0]  tx_position;
  logic         tx_finished;
  logic [7:0]   fail_count;
  logic         fail_count_done;

  // STATE
  assign group_end = ((state_q == SEND) && record_sent && !pause_q) || ((state_q == PAUSE) && release_request);
  assign group_begin = ((state_q == IDLE) && start_request) || (group_end && (group_q != 3'd7));
  assign train_start = (state_q == CLEAR) && (clear_count_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      group_q <= '0;
      clear_count_q <= '0;
      done_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_request) begin
            state_q <= CLEAR;
            group_q <= '0;
            done_q <= 1'b0;
          end
        end
        CLEAR: begin
          clear_count_q <= clear_count_q + 7'd1;
          if (train_start)
            state_q <= TEST;
        end
        TEST: begin
          if (tx_finished)
            state_q <= DRAIN;
        end
        DRAIN: begin
          if (rx_done && !units_busy)
            state_q <= COUNT;
        end
        COUNT: begin
          if (fail_count_done)
            state_q <= SEND;
        end
        SEND: begin
          if (record_sent && pause_q)
            state_q <= PAUSE;
        end
        default: ;
      endcase
      if (group_end) begin
        if (group_q == 3'd7) begin
          state_q <= IDLE;
          done_q <= 1'b1;
        end else begin
          state_q <= CLEAR;
          group_q <= group_q + 3'd1;
        end
      end
    end
  end

  // GROUP CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_q <= 1'b0;
      prbs_last_q <= '0;
      align_window_q <= 8'd16;
      train_timeout_q <= '0;
    end else if (group_begin) begin
      pause_q <= mode_pause;
      prbs_last_q <= (prbs_length == 15'd0) ? 15'd0 : prbs_length - 15'd1;
      align_window_q <= (align_window < 8'd16) ? 8'd16 : align_window;
      train_timeout_q <= train_timeout;
    end
  end

  // TRAINING TIMEOUT
  assign counting = ((state_q == TEST) || (state_q == DRAIN)) && !timed_out_q;

  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      timeout_count_q <= '0;
      timed_out_q <= 1'b0;
    end else if (counting) begin
      timeout_count_q <= timeout_count_q + 20'd1;
      if (timeout_count_q == train_timeout_q)
        timed_out_q <= 1'b1;
    end
  end

  // TRANSMIT FRAMES AND CLASSES
  // The code of a frame is chosen as its word 0 is sent.
  always_ff @(posedge clk) begin
    if (!rst_n || train_start) begin
      frame_code_q <= CODE_TRAIN;
    end else if ((state_q == TEST) && (tx_phase == PHASE_FRAME) && (tx_position[5:0] == 6'd0)) begin
      if (timed_out_q || (rx_locked && far_locked))
        frame_code_q <= CODE_START;
      else if (rx_locked)
        frame_code_q <= CODE_LOCKED;
      else
        frame_code_q <= CODE_TRAIN;
    end
  end

  lbist_pattern_gen #(
    .BEGIN_WORD (0)
  ) u_transmit (
    .clk          (clk),
    .rst_n        (rst_n),
    .begin_frames (train_start),
    .stop         (state_q != TEST),
    .advance      (1'b1),
    .classes_next (frame_code_q == CODE_START),
    .frame_code   (frame_code_q),
    .prbs_last    (prbs_last_q),
    .word         (tx_word),
    .phase        (tx_phase),
    .position     (tx_position),
    .class_index  (class_index)
  );

  assign tx_finished = (tx_phase == PHASE_GAP) && (class_index == 3'd7) && (tx_position == 15'd95);

  always_ff @(posedge clk) begin
    if (!rst_n)
      link_tx_q <= '0;
    else
      link_tx_q <= tx_word;
  end

  // RECORD
  lbist_popcount u_fail_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  ((state_q == DRAIN) && rx_done && !units_busy),
    .vector (wire_fail),
    .count  (fail_count),
    .done   (fail_count_done)
  );

  assign record = {saturated, log_full, (dropped != 16'd0), !(&aligned), class_fail, fail_count};
  assign record_valid = (state_q == COUNT) && fail_count_done;

  // OUTPUTS
  assign link_tx = link_tx_q;
  assign link_group = group_q;
  assign group_clear = (state_q == CLEAR);
  assign group_start = (state_q == CLEAR) && (clear_count_q == 7'd0);
  assign timed_out = timed_out_q;
  assign group_prbs_last = prbs_last_q;
  assign group_align_window = align_window_q;
  assign clear_address = clear_count_q;
  assign busy = (state_q != IDLE);
  assign paused = (state_q == PAUSE);
  assign done = done_q;

endmodule
