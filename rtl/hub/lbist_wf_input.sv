// One wavefront input: skid buffer, idle timer, packet parser and decision register.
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
  output logic        start_seen,
  output logic [7:0]  start_wave,
  output logic        flit_dropped,
  output logic        ended,
  output logic        silent,
  output logic        silent_pending,
  input  logic        silent_sent
);

  localparam logic [3:0] KIND_START = 4'd1;
  localparam logic [3:0] KIND_SUMMARY = 4'd2;
  localparam logic [3:0] KIND_HOLD = 4'd3;
  localparam logic [3:0] KIND_SILENT = 4'd4;
  localparam logic [3:0] KIND_END = 4'd5;
  localparam logic [4:0] SUMMARY_FLITS = 5'd23;

  // INPUT REGISTER
  logic        main_valid;
  logic        main_first;
  logic        main_last;
  logic [63:0] main_data;
  logic        skid_valid;
  logic        skid_first;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        push;
  logic        pop;
  logic        main_load;

  assign push = in_valid && in_ready;
  assign main_load = pop || !main_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      in_ready <= !(main_valid && !pop && (skid_valid || push));
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_first <= skid_valid ? skid_first : in_first;
      main_last <= skid_valid ? skid_last : in_last;
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_first <= in_first;
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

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
  assign forward_header = active && current && (kind == KIND_SUMMARY || kind == KIND_SILENT);
  assign quiet_header = kind == KIND_START || (active && current && (kind == KIND_HOLD || kind == KIND_END));

  // Only forwarded flits and cut events need the decision register. Every other flit is taken at
  // once, so a wave opens without waiting on the merge.
  assign forward_candidate = main_first ? forward_header : parse_forward;
  assign consume = main_valid && !cut && (decide || !forward_candidate);
  assign forward = main_valid && !cut && decide && forward_candidate;
  assign pop = consume;

  always_comb begin
    if (main_first)
      closes = main_last || kind == KIND_SILENT;
    else
      closes = main_last || forward_count == SUMMARY_FLITS - 5'd1;
  end

  // An arrival always wins over a timeout, because the timer is held while a flit is present.
  assign timeout_now = !main_valid && wave_open && active && timer == 16'd0 && (decide || !parse_forward);
  assign cut_event = (main_valid && decide && cut) || (timeout_now && parse_forward);

  assign start_seen = main_valid && !cut && main_first && kind == KIND_START && !root && main_data[59:52] != wave;
  assign start_wave = main_data[59:52];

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
