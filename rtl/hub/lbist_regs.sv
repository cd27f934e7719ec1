// Hub registers in the core domain, with the core side of the AXI handshake and the interrupt.
module lbist_regs (
  input  logic        clk,
  input  logic        rst_n,

  // AXI HANDSHAKE
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_word,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_data,

  // RING
  output logic        ring_send,
  input  logic        ring_response_valid,
  input  logic        ring_response_error,
  input  logic [31:0] ring_response_data,
  input  logic        record_valid,

  // SUMMARY
  input  logic [20:0] summary_read_data,

  // MARCH
  output logic        march_start,
  output logic [9:0]  march_select,
  output logic [31:0] march_last,
  output logic [9:0]  march_timeout,
  input  logic [6:0]  march_status,
  input  logic [31:0] march_fail_address,
  input  logic [15:0] march_fail_count,
  input  logic [15:0] march_dropped,
  input  logic        march_done,

  // WAVEFRONT
  output logic [7:0]  hub_id,
  output logic [3:0]  wf_flood,
  output logic [3:0]  wf_expected,
  output logic [1:0]  wf_parent,
  output logic        wf_root,
  output logic [15:0] wf_timeout,
  output logic        wf_open,
  output logic [7:0]  wf_open_wave,
  input  logic [17:0] wf_status,
  input  logic [15:0] wf_dropped,
  input  logic        wf_done,
  input  logic        wf_silent,

  output logic        irq
);

  localparam logic [5:0] HUB_ID = 6'h00;
  localparam logic [5:0] IRQ_STATUS = 6'h01;
  localparam logic [5:0] IRQ_ENABLE = 6'h02;
  localparam logic [5:0] MARCH_CTRL = 6'h04;
  localparam logic [5:0] MARCH_SELECT = 6'h05;
  localparam logic [5:0] MARCH_LAST = 6'h06;
  localparam logic [5:0] MARCH_TIMEOUT = 6'h07;
  localparam logic [5:0] MARCH_STATUS = 6'h08;
  localparam logic [5:0] MARCH_FAIL_ADDR = 6'h09;
  localparam logic [5:0] MARCH_FAIL_COUNT = 6'h0A;
  localparam logic [5:0] MARCH_DROPPED = 6'h0B;
  localparam logic [5:0] WF_CTRL = 6'h10;
  localparam logic [5:0] WF_TIMEOUT = 6'h11;
  localparam logic [5:0] WF_OPEN = 6'h12;
  localparam logic [5:0] WF_STATUS = 6'h13;
  localparam logic [5:0] WF_DROPPED = 6'h14;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT_RING,
    ANSWER
  } access_state_t;

  access_state_t state;
  logic          abandoned;      // the AXI reset dropped this read before its ring response
  logic [3:0]    irq_status;
  logic [3:0]    irq_enable;
  logic [3:0]    irq_clear;
  logic [31:0]   read_data;

  logic       start;
  logic       slice_window;
  logic       first_page;
  logic       summary_page;
  logic       local_write;
  logic [5:0] word;

  // DECODE
  assign start = request && state == IDLE;
  assign slice_window = request_word[13];
  assign first_page = request_word[13:6] == 8'h00;
  assign summary_page = request_word[13:6] == 8'h01;
  assign word = request_word[5:0];
  assign local_write = start && request_write && first_page;
  assign ring_send = start && slice_window;

  // ACCESS SEQUENCE
  // A ring read left behind by an AXI reset still waits for its response, which is then dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            if (request_write) begin
              state <= ANSWER;
              acknowledge <= 1'b1;
            end else if (slice_window) begin
              state <= WAIT_RING;
            end else begin
              state <= READ;
            end
          end
        READ: begin
          state <= ANSWER;
          acknowledge <= 1'b1;
        end
        WAIT_RING:
          if (ring_response_valid && (abandoned || !request)) begin
            state <= IDLE;
            abandoned <= 1'b0;
          end else if (ring_response_valid) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else if (!request) begin
            abandoned <= 1'b1;
          end
        ANSWER:
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (start)
      response_error <= 1'b0;
    else if (state == WAIT_RING && ring_response_valid)
      response_error <= ring_response_error;
    if (state == READ)
      response_data <= read_data;
    else if (state == WAIT_RING && ring_response_valid)
      response_data <= ring_response_data;
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    if (summary_page) begin
      read_data = {summary_read_data[20], 11'd0, summary_read_data[19:0]};
    end else if (first_page) begin
      case (word)
        HUB_ID:           read_data = {24'd0, hub_id};
        IRQ_STATUS:       read_data = {28'd0, irq_status};
        IRQ_ENABLE:       read_data = {28'd0, irq_enable};
        MARCH_SELECT:     read_data = {22'd0, march_select};
        MARCH_LAST:       read_data = march_last;
        MARCH_TIMEOUT:    read_data = {22'd0, march_timeout};
        MARCH_STATUS:     read_data = {25'd0, march_status};
        MARCH_FAIL_ADDR:  read_data = march_fail_address;
        MARCH_FAIL_COUNT: read_data = {16'd0, march_fail_count};
        MARCH_DROPPED:    read_data = {16'd0, march_dropped};
        WF_CTRL:          read_data = {15'd0, wf_root, 6'd0, wf_parent, wf_expected, wf_flood};
        WF_TIMEOUT:       read_data = {16'd0, wf_timeout};
        WF_STATUS:        read_data = {14'd0, wf_status};
        WF_DROPPED:       read_data = {16'd0, wf_dropped};
        default:          read_data = '0;
      endcase
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_id <= '0;
      irq_enable <= '0;
      march_select <= '0;
      march_last <= '0;
      march_timeout <= 10'd1023;
      wf_flood <= '0;
      wf_expected <= '0;
      wf_parent <= '0;
      wf_root <= 1'b0;
      wf_timeout <= 16'd4096;
      march_start <= 1'b0;
      wf_open <= 1'b0;
    end else begin
      march_start <= local_write && word == MARCH_CTRL && request_data[0];
      wf_open <= local_write && word == WF_OPEN;
      if (local_write) begin
        case (word)
          HUB_ID:
            hub_id <= request_data[7:0];
          IRQ_ENABLE:
            irq_enable <= request_data[3:0];
          MARCH_SELECT:
            march_select <= request_data[9:0];
          MARCH_LAST:
            march_last <= request_data;
          MARCH_TIMEOUT:
            march_timeout <= request_data[9:0];
          WF_CTRL: begin
            wf_flood <= request_data[3:0];
            wf_expected <= request_data[7:4];
            wf_parent <= request_data[9:8];
            wf_root <= request_data[16];
          end
          WF_TIMEOUT:
            wf_timeout <= request_data[15:0];
          default:
            hub_id <= hub_id;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_write && word == WF_OPEN)
      wf_open_wave <= request_data[7:0];
  end

  // INTERRUPT
  // An event in the same cycle as its clearing write wins, so no event is lost.
  assign irq_clear = (local_write && word == IRQ_STATUS) ? request_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {wf_silent, record_valid, wf_done, march_done};
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
