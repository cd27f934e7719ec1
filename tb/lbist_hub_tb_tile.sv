`timescale 1ns/1ps

module lbist_hub_tb_tile
  import lbist_hub_tb_pkg::*;
  import lbist_hub_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] tile_cmd,
  input  logic        tile_cmd_valid,
  output logic        tile_cmd_ready,
  output logic [63:0] tile_rsp_data,
  output logic [2:0]  tile_rsp_tag,
  output logic        tile_rsp_valid,
  input  logic        tile_rsp_ready
);

  localparam int TAGS = 8;
  localparam int TIMEOUT_MARGIN = 4;   // cycles either side of the timeout left unjudged
  localparam int FREE_SLACK = 8;       // cycles a freed tag may still look busy to the hub

  typedef struct {
    int tag;
    logic [63:0] data;
    longint due;
    bit stale;
  } response_t;

  real quarter;
  longint now = 0;

  // MEMORY
  logic [63:0] memory [longint];
  logic [63:0] stuck0 [longint];
  logic [63:0] stuck1 [longint];

  // EXPECTED COMMANDS
  bit expect_active = 0;
  longint expect_index = 0;
  longint expect_last = 0;
  logic [9:0] expect_select = '0;
  int timeout = 1023;

  // TAGS AS THE HUB SHOULD SEE THEM
  bit tag_busy [TAGS];
  bit tag_timed_out [TAGS];
  longint tag_command_cycle [TAGS];
  longint tag_freed [TAGS];
  longint tag_address [TAGS];
  bit tag_expected [TAGS];

  // RESPONSES
  response_t queue [$];
  response_t late [$];
  bit presenting = 0;
  response_t shown;
  bit answer = 1;
  int delay_min = 2;
  int delay_max = 6;
  int late_element = -1;
  longint late_address = -1;
  int late_delay = 0;
  int command_stall = 0;
  bit reads_forbidden = 0;

  // EXPECTED RESULTS
  int fail_count = 0;
  int dropped = 0;
  longint first_fail_time = -1;
  longint first_fail_address = 0;
  longint first_order_index = -1;
  longint first_order_address = 0;
  longint responses_taken = 0;
  longint responses_in_reset = 0;
  longint tag_index [TAGS];

  int reset_cycles = 0;
  bit command_waiting = 0;
  logic [47:0] waiting_command;

  initial begin
    quarter = bench_period() / 4.0;
    tile_cmd_ready = 1'b0;
    tile_rsp_valid = 1'b0;
    tile_rsp_data = '0;
    tile_rsp_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 0;
      tag_freed[t] = -1000;
    end
  end

  // CONFIGURATION
  function automatic void expect_march(logic [9:0] select, longint last, int read_timeout);
    expect_active = 1;
    expect_index = 0;
    expect_last = last;
    expect_select = select;
    timeout = read_timeout;
    fail_count = 0;
    dropped = 0;
    first_fail_time = -1;
    first_order_index = -1;
  endfunction

  function automatic void set_stuck(longint address, int bit_index, bit value);
    if (!stuck0.exists(address)) begin
      stuck0[address] = '0;
      stuck1[address] = '0;
    end
    if (value)
      stuck1[address][bit_index] = 1'b1;
    else
      stuck0[address][bit_index] = 1'b1;
  endfunction

  function automatic void clear_stuck();
    stuck0.delete();
    stuck1.delete();
  endfunction

  function automatic void set_late(int element, longint address, int cycles);
    late_element = element;
    late_address = address;
    late_delay = cycles;
  endfunction

  function automatic bit march_complete();
    return expect_index == march_length(expect_last);
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      count += tag_busy[t];
    return count;
  endfunction

  // SCORING
  function automatic void note_failure(longint when, int tag);
    fail_count++;
    if (first_fail_time < 0 || when < first_fail_time) begin
      first_fail_time = when;
      first_fail_address = tag_address[tag];
    end
    if (first_order_index < 0 || tag_index[tag] < first_order_index) begin
      first_order_index = tag_index[tag];
      first_order_address = tag_address[tag];
    end
  endfunction

  function automatic void take_response(response_t response);
    int t;
    longint age;
    logic [63:0] expected;
    t = response.tag;
    responses_taken++;
    if (!tag_busy[t] || response.stale) begin
      dropped++;
      return;
    end
    age = now + 1 - tag_command_cycle[t];
    if (tag_timed_out[t]) begin
      dropped++;
    end else if (age <= timeout - TIMEOUT_MARGIN) begin
      expected = tag_expected[t] ? '1 : '0;
      if (response.data != expected)
        note_failure(now + 1, t);
    end else begin
      bench_fail($sformatf("bench: tile response %0d cycles after its read, too close to the timeout", age));
    end
    tag_busy[t] = 0;
    tag_freed[t] = now + 1;
  endfunction

  function automatic void check_timeouts();
    for (int t = 0; t < TAGS; t++) begin
      if (tag_busy[t] && !tag_timed_out[t] && now + 1 - tag_command_cycle[t] > timeout + TIMEOUT_MARGIN) begin
        tag_timed_out[t] = 1;
        note_failure(tag_command_cycle[t] + timeout, t);
      end
    end
  endfunction

  // COMMANDS
  function automatic void take_command(logic [47:0] command);
    march_command_t expected;
    int op;
    int tag;
    bit data;
    longint address;
    logic [63:0] word;
    op = command[47:46];
    tag = command[45:43];
    data = command[42];
    address = command[31:0];
    if (!expect_active || expect_index >= march_length(expect_last))
      bench_fail($sformatf("tile_cmd 0x%012h not expected", command));
    expected = march_command(expect_index, expect_last);
    if (op != expected.op || data != expected.data || address != expected.address
        || command[41:32] != expect_select)
      bench_fail($sformatf("tile_cmd %0d is 0x%012h: op %0d data %0d select 0x%0h address %0d, expected op %0d data %0d select 0x%0h address %0d (element %0d)",
                           expect_index, command, op, data, command[41:32], address, expected.op,
                           expected.data, expect_select, expected.address, expected.element));
    if (op == OP_WRITE) begin
      if (tag != 0)
        bench_fail("tile_cmd write with a nonzero tag");
      memory[address] = data ? '1 : '0;
    end else begin
      if (reads_forbidden)
        bench_fail("tile_cmd read issued while every tag is held");
      if (tag_busy[tag])
        bench_fail($sformatf("tile_cmd read uses tag %0d, which is still outstanding", tag));
      for (int lower = 0; lower < tag; lower++)
        if (!tag_busy[lower] && now + 1 - tag_freed[lower] > FREE_SLACK)
          bench_fail($sformatf("tile_cmd read uses tag %0d while tag %0d is free", tag, lower));
      tag_busy[tag] = 1;
      tag_timed_out[tag] = 0;
      tag_command_cycle[tag] = now + 1;
      tag_address[tag] = address;
      tag_expected[tag] = data;
      tag_index[tag] = expect_index;
      word = memory.exists(address) ? memory[address] : '0;
      if (stuck0.exists(address))
        word = (word & ~stuck0[address]) | stuck1[address];
      if (expected.element == late_element && address == late_address)
        late.push_back('{tag: tag, data: word, due: now + 1 + late_delay, stale: 0});
      else
        queue.push_back('{tag: tag, data: word, due: now + 1 + $urandom_range(delay_max, delay_min), stale: 0});
    end
    expect_index++;
  endfunction

  // CYCLE
  always begin
    @(negedge clk);
    if (!presenting && answer) begin
      if (late.size() > 0 && late[0].due <= now) begin
        shown = late.pop_front();
        presenting = 1;
      end else if (queue.size() > 0 && queue[0].due <= now) begin
        shown = queue.pop_front();
        presenting = 1;
      end
    end
    tile_rsp_valid = presenting;
    tile_rsp_data = presenting ? shown.data : '0;
    tile_rsp_tag = presenting ? 3'(shown.tag) : '0;
    tile_cmd_ready = (command_stall == 0) || ($urandom_range(99) >= command_stall);

    #(quarter);
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (reset_cycles >= 8) begin
      require(!tile_cmd_valid, "tile_cmd_valid is 1 during rst_n");
      require(!tile_rsp_ready, "tile_rsp_ready is 1 during rst_n");
      if (presenting)
        responses_in_reset++;
    end
    if (reset_cycles == 1) begin
      // tile still answers old reads
      for (int t = 0; t < TAGS; t++)
        tag_busy[t] = 0;
      foreach (queue[i])
        queue[i].stale = 1;
      foreach (late[i])
        late[i].stale = 1;
      if (presenting)
        shown.stale = 1;
      expect_active = 0;
    end
    // command held until taken
    if (command_waiting && rst_n && reset_cycles == 0)
      require(tile_cmd_valid && tile_cmd == waiting_command, "tile_cmd changed or dropped before tile_cmd_ready");
    command_waiting = tile_cmd_valid && !tile_cmd_ready && rst_n;
    waiting_command = tile_cmd;
    if (tile_cmd_valid && tile_cmd_ready && rst_n)
      take_command(tile_cmd);
    if (presenting && tile_rsp_ready) begin
      take_response(shown);
      presenting = 0;
    end
    check_timeouts();
    now++;
  end

endmodule
