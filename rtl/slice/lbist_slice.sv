// Hardened link test slice: drives and checks one 128-wire link window and reports over the result ring.
module lbist_slice #(
  parameter int SKEW_WINDOW = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] link_tx,
  input  logic [127:0] link_rx,
  output logic [2:0]   link_group,
  input  logic [39:0]  ring_in,
  output logic [39:0]  ring_out,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,    // used once the flow inserts scan
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // REGISTER INTERFACE
  logic              request_valid;
  logic              request_write;
  logic [9:0]        request_address;
  logic [19:0]       request_data;
  logic              response_valid;
  logic              response_error;
  logic [31:0]       response_data;
  logic              start_request;
  logic              release_request;
  logic              mode_pause;
  logic [14:0]       prbs_length;
  logic [7:0]        align_window;
  logic [19:0]       train_timeout;

  // SEQUENCER
  logic              group_clear;
  logic              group_start;
  logic              train_start;
  logic              timed_out;
  logic [14:0]       group_prbs_last;
  logic [7:0]        group_align_window;
  logic [6:0]        clear_address;
  logic              record_valid;
  logic [19:0]       record;
  logic              record_sent;
  logic              busy;
  logic              paused;
  logic              done;
  logic [2:0]        class_index;
  logic              units_busy;

  // CHECKER
  logic [127:0]      mismatch;
  logic [2:0]        mismatch_class;
  logic [14:0]       mismatch_cycle;
  logic [127:0]      aligned;
  logic [127:0][3:0] delay;
  logic              rx_locked;
  logic              far_locked;
  logic              far_start;
  logic              rx_done;

  // PICKER, HISTOGRAM AND LOG
  logic [1:0]        retire_valid;
  logic [1:0][5:0]   retire_index;
  logic [2:0]        retire_class;
  logic [127:0]      wire_fail;
  logic [7:0]        class_fail;
  logic [15:0]       dropped;
  logic              picker_busy;
  logic [1:0]        hist_read;
  logic [6:0]        hist_read_address;
  logic [1:0][63:0]  hist_read_data;
  logic [1:0]        hist_saturated;
  logic [1:0]        hist_busy;
  logic              log_read;
  logic [5:0]        log_read_address;
  logic [27:0]       log_read_data;
  logic [6:0]        log_count;
  logic              log_busy;

  lbist_ring_stop u_ring_stop (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .record_valid    (record_valid),
    .record_group    (link_group),
    .record          (record),
    .record_sent     (record_sent)
  );

  lbist_slice_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data),
    .start_request     (start_request),
    .release_request   (release_request),
    .mode_pause        (mode_pause),
    .prbs_length       (prbs_length),
    .align_window      (align_window),
    .train_timeout     (train_timeout),
    .busy              (busy),
    .paused            (paused),
    .done              (done),
    .group             (link_group),
    .class_index       (class_index),
    .rx_locked         (rx_locked),
    .far_locked        (far_locked),
    .far_start         (far_start),
    .dropped           (dropped),
    .log_count         (log_count),
    .class_fail        (class_fail),
    .wire_fail         (wire_fail),
    .aligned           (aligned),
    .delay             (delay),
    .hist_read         (hist_read),
    .hist_read_address (hist_read_address),
    .hist_read_data    (hist_read_data),
    .log_read          (log_read),
    .log_read_address  (log_read_address),
    .log_read_data     (log_read_data)
  );

  assign units_busy = picker_busy || (|hist_busy) || log_busy;

  lbist_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_request      (start_request),
    .release_request    (release_request),
    .mode_pause         (mode_pause),
    .prbs_length        (prbs_length),
    .align_window       (align_window),
    .train_timeout      (train_timeout),
    .rx_locked          (rx_locked),
    .far_locked         (far_locked),
    .rx_done            (rx_done),
    .units_busy         (units_busy),
    .wire_fail          (wire_fail),
    .aligned            (aligned),
    .class_fail         (class_fail),
    .dropped            (dropped),
    .log_full           (log_count[6]),
    .saturated          (|hist_saturated),
    .record_sent        (record_sent),
    .link_tx            (link_tx),
    .link_group         (link_group),
    .group_clear        (group_clear),
    .group_start        (group_start),
    .train_start        (train_start),
    .timed_out          (timed_out),
    .group_prbs_last    (group_prbs_last),
    .group_align_window (group_align_window),
    .clear_address      (clear_address),
    .record_valid       (record_valid),
    .record             (record),
    .busy               (busy),
    .paused             (paused),
    .done               (done),
    .class_index        (class_index)
  );

  lbist_checker #(
    .SKEW_WINDOW (SKEW_WINDOW)
  ) u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_rx        (link_rx),
    .group_clear    (group_clear),
    .group_start    (group_start),
    .train_start    (train_start),
    .timed_out      (timed_out),
    .align_window   (group_align_window),
    .prbs_last      (group_prbs_last),
    .mismatch       (mismatch),
    .mismatch_class (mismatch_class),
    .mismatch_cycle (mismatch_cycle),
    .aligned        (aligned),
    .delay          (delay),
    .locked         (rx_locked),
    .far_locked     (far_locked),
    .far_start      (far_start),
    .done           (rx_done)
  );

  lbist_error_picker u_picker (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_clear    (group_clear),
    .mismatch       (mismatch),
    .mismatch_class (mismatch_class),
    .retire_valid   (retire_valid),
    .retire_index   (retire_index),
    .retire_class   (retire_class),
    .wire_fail      (wire_fail),
    .class_fail     (class_fail),
    .dropped        (dropped),
    .busy           (picker_busy)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    lbist_hist_updater u_updater (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .event_valid   (retire_valid[b]),
      .event_index   (retire_index[b]),
      .event_class   (retire_class),
      .clear         (group_clear),
      .clear_address (clear_address),
      .read_request  (hist_read[b]),
      .read_address  (hist_read_address),
      .read_data     (hist_read_data[b]),
      .saturated     (hist_saturated[b]),
      .busy          (hist_busy[b])
    );
  end

  lbist_first_fail_log u_log (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (group_clear),
    .mismatch       (mismatch),
    .mismatch_class (mismatch_class),
    .mismatch_cycle (mismatch_cycle),
    .delay          (delay),
    .group          (link_group),
    .read_request   (log_read),
    .read_address   (log_read_address),
    .read_data      (log_read_data),
    .count          (log_count),
    .busy           (log_busy)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

endmodule
