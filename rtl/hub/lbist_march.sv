// March C- sequencer for the tile SRAMs on the tagged tile test bus.
module lbist_march (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        start,
  input  logic [9:0]  memory_select,
  input  logic [31:0] last_address,
  input  logic [9:0]  timeout,

  // TILE TEST BUS
  output logic [47:0] tile_cmd,
  output logic        tile_cmd_valid,
  input  logic        tile_cmd_ready,
  input  logic [63:0] tile_rsp_data,
  input  logic [2:0]  tile_rsp_tag,
  input  logic        tile_rsp_valid,
  output logic        tile_rsp_ready,

  // RESULTS
  output logic [6:0]  status,
  output logic [31:0] fail_address,
  output logic [15:0] fail_count,
  output logic [15:0] dropped,
  output logic        done_event
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam int TAGS = 8;

  // QUIET TIME
  // Responses to reads sent before the reset are taken and dropped for 1,024 cycles.
  logic [9:0] quiet_count;
  logic       quiet_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 10'd1;
      quiet_done <= &quiet_count;
    end
  end

  // STATE
  logic        busy;
  logic        done;
  logic        failed;
  logic        error;
  logic [2:0]  fail_element;
  logic        issuing;
  logic [2:0]  element;
  logic        second_op;      // the write after the read at this address
  logic [31:0] address;

  logic [TAGS-1:0] tag_pending;   // read issued, not yet answered or timed out
  logic [TAGS-1:0] tag_sent;      // its command has been taken by the tile
  logic [TAGS-1:0] tag_late;      // timed out, held until the late response
  // Packed, so that synthesis and the RTL comparison name each bit alike: as unpacked arrays,
  // synthesis named all eight timers' 80 bits tag_timer[0][0..79], and the comparison paired
  // tag_timer[1][*] with the wrong registers (hub sign-off, rtl, second run).
  logic [TAGS-1:0][9:0]  tag_timer;
  logic [TAGS-1:0][31:0] tag_address;
  logic [TAGS-1:0][2:0]  tag_element;

  // NEXT COMMAND
  logic       accept_start;
  logic       descending;
  logic       next_descending;
  logic       single_op;
  logic       op_read;
  logic       op_data;
  logic       at_end;
  logic [TAGS-1:0] tag_free;
  logic       any_free;
  logic [2:0] free_tag;
  logic       can_issue;
  logic       issue;

  assign accept_start = start && quiet_done && !busy;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign single_op = element == 3'd0 || element == 3'd5;
  assign op_read = element == 3'd5 || (element != 3'd0 && !second_op);
  assign op_data = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign at_end = address == (descending ? 32'd0 : last_address);
  assign tag_free = ~(tag_pending | tag_late);
  assign any_free = |tag_free;

  always_comb begin
    free_tag = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      if (tag_free[tag])
        free_tag = 3'(tag);
    end
  end

  assign can_issue = issuing && (!op_read || any_free);
  assign issue = can_issue && (!tile_cmd_valid || tile_cmd_ready);

  // SEQUENCE
  logic all_late;
  logic finished;
  logic response_valid;
  logic fail_event;
  logic timeout_event;

  assign all_late = &tag_late;
  assign finished = !issuing && !tile_cmd_valid && tag_pending == '0 && !fail_event && !timeout_event;
  assign done_event = busy && (all_late || finished);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      issuing <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (accept_start) begin
      busy <= 1'b1;
      done <= 1'b0;
      error <= 1'b0;
      issuing <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (done_event) begin
      busy <= 1'b0;
      done <= 1'b1;
      error <= all_late;
      issuing <= 1'b0;
    end else if (issue) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!at_end)
          address <= descending ? address - 32'd1 : address + 32'd1;
        else if (element == 3'd5)
          issuing <= 1'b0;
        else begin
          element <= element + 3'd1;
          address <= next_descending ? last_address : 32'd0;
        end
      end
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_cmd_valid <= 1'b0;
    else if (issue)
      tile_cmd_valid <= 1'b1;
    else if (tile_cmd_ready)
      tile_cmd_valid <= 1'b0;
  end

  logic [2:0] cmd_element;
  logic       cmd_issued_read;

  always_ff @(posedge clk) begin
    if (issue) begin
      tile_cmd <= {op_read ? OP_READ : OP_WRITE, op_read ? free_tag : 3'd0, op_data, memory_select, address};
      cmd_element <= element;
    end
  end

  // A read's address and element are copied into its tag one cycle after issue, from the command
  // register, to keep tile_cmd_ready off the tag registers' enables.
  always_ff @(posedge clk) begin
    if (!rst_n)
      cmd_issued_read <= 1'b0;
    else
      cmd_issued_read <= issue && op_read;
  end

  // RESPONSE REGISTER
  logic [2:0]  response_tag;
  logic [63:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rsp_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      tile_rsp_ready <= 1'b1;
      response_valid <= tile_rsp_valid && tile_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= tile_rsp_tag;
    response_data <= tile_rsp_data;
  end

  // SCORING
  logic            transfer_read;
  logic [2:0]      transfer_tag;
  logic            response_scored;
  logic            expect_ones;
  logic            word_wrong;
  logic            response_fail;
  logic [TAGS-1:0] expiring;
  logic            timeout_any;
  logic [2:0]      timeout_tag;

  assign transfer_read = tile_cmd_valid && tile_cmd_ready && tile_cmd[47:46] == OP_READ;
  assign transfer_tag = tile_cmd[45:43];
  assign response_scored = response_valid && tag_pending[response_tag] && tag_sent[response_tag];
  assign expect_ones = tag_element[response_tag] == 3'd2 || tag_element[response_tag] == 3'd4;
  assign word_wrong = expect_ones ? !(&response_data) : |response_data;
  assign response_fail = response_scored && word_wrong;

  // A timer that runs out in the cycle its response is scored is not a timeout. Two timers that
  // run out together are taken one a cycle, lowest tag first.
  always_comb begin
    timeout_tag = '0;
    for (int tag = TAGS - 1; tag >= 0; tag--) begin
      expiring[tag] = tag_pending[tag] && tag_sent[tag] && tag_timer[tag] == 10'd0
                      && !(response_scored && response_tag == 3'(tag));
      if (expiring[tag])
        timeout_tag = 3'(tag);
    end
  end

  assign timeout_any = |expiring;

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_pending <= '0;
      tag_sent <= '0;
      tag_late <= '0;
    end else begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (issue && op_read && free_tag == 3'(tag)) begin
          tag_pending[tag] <= 1'b1;
        end else if (response_valid && response_tag == 3'(tag)) begin
          tag_pending[tag] <= tag_pending[tag] && !tag_sent[tag];
          tag_late[tag] <= 1'b0;
        end else if (timeout_any && timeout_tag == 3'(tag)) begin
          tag_pending[tag] <= 1'b0;
          tag_late[tag] <= 1'b1;
        end

        if (issue && op_read && free_tag == 3'(tag))
          tag_sent[tag] <= 1'b0;
        else if (transfer_read && transfer_tag == 3'(tag))
          tag_sent[tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < TAGS; tag++) begin
      if (cmd_issued_read && tile_cmd[45:43] == 3'(tag)) begin
        tag_address[tag] <= tile_cmd[31:0];
        tag_element[tag] <= cmd_element;
      end
      if (transfer_read && transfer_tag == 3'(tag))
        tag_timer[tag] <= timeout;
      else if (tag_timer[tag] != 10'd0)
        tag_timer[tag] <= tag_timer[tag] - 10'd1;
    end
  end

  // FIRST FAILURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= 1'b0;
      fail_element <= '0;
      fail_address <= '0;
    end else if (accept_start) begin
      failed <= 1'b0;
      fail_element <= '0;
      fail_address <= '0;
    end else if (!failed && response_fail) begin
      failed <= 1'b1;
      fail_element <= tag_element[response_tag];
      fail_address <= tag_address[response_tag];
    end else if (!failed && timeout_any) begin
      failed <= 1'b1;
      fail_element <= tag_element[timeout_tag];
      fail_address <= tag_address[timeout_tag];
    end
  end

  // COUNTS
  logic        drop_event;
  logic [16:0] fail_sum;
  logic [16:0] drop_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_event <= 1'b0;
      timeout_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      fail_event <= response_fail;
      timeout_event <= timeout_any;
      drop_event <= response_valid && !response_scored;
    end
  end

  assign fail_sum = {1'b0, fail_count} + {15'd0, fail_event && timeout_event, fail_event != timeout_event};
  assign drop_sum = {1'b0, dropped} + {16'd0, drop_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_count <= '0;
      dropped <= '0;
    end else begin
      if (accept_start)
        fail_count <= '0;
      else
        fail_count <= fail_sum[16] ? 16'hFFFF : fail_sum[15:0];
      dropped <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  assign status = {fail_element, error, failed, done, busy};

endmodule
