// AXI4-Lite protocol engine on axi_clk, handing one transfer at a time to the core registers.
module lbist_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CORE HANDSHAKE
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_word,     // byte address bits 15 to 2
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    OFFER_READ,
    WAIT_CORE,
    RESPOND
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
  logic          aw_held;
  logic          w_held;
  logic          cut;            // the core was reset while this write was being taken
  logic          error;
  logic          aw_ready;
  logic          w_ready;
  logic          ar_ready;
  logic          b_valid;
  logic          r_valid;
  logic          request_raised;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_have;
  logic w_have;
  logic write_complete;
  logic core_answers;
  logic response_done;
  logic write_next;
  logic error_next;

  // CHANNEL HANDSHAKES
  assign aw_take = s_axi_awready && s_axi_awvalid;
  assign w_take = s_axi_wready && s_axi_wvalid;
  assign ar_take = s_axi_arready && s_axi_arvalid;
  assign aw_have = aw_held || aw_take;
  assign w_have = w_held || w_take;
  assign write_complete = state == IDLE && aw_have && w_have;
  assign core_answers = request_raised && acknowledge;
  assign response_done = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // NEXT STATE
  // Reads are offered only after a cycle in which no half of a write was held or offered. The
  // ready flags are still 0 in the first cycle after a reset, so a write offered then is taken
  // nowhere yet and must still hold the read off.
  always_comb begin
    state_next = state;
    case (state)
      IDLE:
        if (aw_have && w_have && (cut || !core_rst_n))
          state_next = RESPOND;
        else if (aw_have && w_have)
          state_next = WAIT_CORE;
        else if (!aw_held && !w_held && !s_axi_awvalid && !s_axi_wvalid && s_axi_arvalid && core_rst_n)
          state_next = OFFER_READ;
      OFFER_READ:
        if (ar_take && core_rst_n)
          state_next = WAIT_CORE;
        else if (ar_take)
          state_next = RESPOND;
        else if (!core_rst_n)
          state_next = IDLE;
      WAIT_CORE:
        if (!core_rst_n || core_answers)
          state_next = RESPOND;
      RESPOND:
        if (response_done)
          state_next = IDLE;
    endcase
  end

  always_comb begin
    write_next = request_write;
    if (write_complete)
      write_next = 1'b1;
    else if (ar_take)
      write_next = 1'b0;
  end

  // A transfer cut by the core reset is answered with SLVERR and read data 0.
  always_comb begin
    error_next = error;
    if (state != RESPOND)
      error_next = state != WAIT_CORE || !core_rst_n || response_error;
  end

  // CONTROL REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      cut <= 1'b0;
      request_raised <= 1'b0;
      request_write <= 1'b0;
      error <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      state <= state_next;
      aw_held <= state_next == IDLE && aw_have;
      w_held <= state_next == IDLE && w_have;
      cut <= state_next == IDLE && (aw_have || w_have) && (cut || !core_rst_n);
      request_raised <= state_next == WAIT_CORE && (request_raised || !acknowledge);
      request_write <= write_next;
      error <= error_next;
      aw_ready <= core_rst_n && state_next == IDLE && !aw_have;
      w_ready <= core_rst_n && state_next == IDLE && !w_have;
      ar_ready <= core_rst_n && state_next == OFFER_READ;
      b_valid <= state_next == RESPOND && write_next;
      r_valid <= state_next == RESPOND && !write_next;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge axi_clk) begin
    if (aw_take)
      request_word <= s_axi_awaddr[15:2];
    else if (ar_take)
      request_word <= s_axi_araddr[15:2];
    if (w_take)
      request_data <= s_axi_wdata;
    if (state == WAIT_CORE && state_next == RESPOND)
      s_axi_rdata <= (core_rst_n && !response_error) ? response_data : 32'd0;
    else if (state != RESPOND && state_next == RESPOND)
      s_axi_rdata <= 32'd0;
  end

  // RESET MASK
  // axi_clk stops while both resets are low, so these registers can keep their power-up values
  // until the core reset ends. The handshake outputs and the request to the core are masked with
  // the AXI reset copy to hold them at 0 in the meantime.
  assign s_axi_awready = aw_ready && axi_rst_n;
  assign s_axi_wready = w_ready && axi_rst_n;
  assign s_axi_arready = ar_ready && axi_rst_n;
  assign s_axi_bvalid = b_valid && axi_rst_n;
  assign s_axi_rvalid = r_valid && axi_rst_n;
  assign request = request_raised && axi_rst_n;

  assign s_axi_bresp = {error, 1'b0};
  assign s_axi_rresp = {error, 1'b0};

endmodule
