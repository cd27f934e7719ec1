`timescale 1ns/1ps

package lbist_hub_model_pkg;

  // SIZES
  localparam int WIRES = 128;
  localparam int SLICES = 8;
  localparam int GROUPS = 8;
  localparam int CLASSES = 8;
  localparam int FRAME_WORDS = 64;
  localparam int GAP_WORDS = 96;
  localparam int CLEAR_CYCLES = 128;
  localparam int LOG_DEPTH = 64;
  localparam int RECORDS = 64;
  localparam int SUMMARY_BODY_FLITS = 22;
  localparam int COUNT_MAX = 65535;

  typedef logic [WIRES-1:0] word_t;

  // FRAME CODES
  localparam logic [2:0] CODE_TRAIN = 3'b000;
  localparam logic [2:0] CODE_LOCKED = 3'b110;
  localparam logic [2:0] CODE_START = 3'b101;

  localparam logic [30:0] TRAIN_SEED = 31'h1234_5678;
  localparam logic [30:0] CLASS_SEED = '1;

  // WAVEFRONT KINDS
  localparam int KIND_START = 1;
  localparam int KIND_SUMMARY = 2;
  localparam int KIND_HOLD = 3;
  localparam int KIND_SILENT = 4;
  localparam int KIND_END = 5;

  // MARCH OPERATIONS
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;

  // PRBS31 SOURCE
  class prbs31_source;
    logic [30:0] seed;
    logic [30:0] window;
    int unsigned count;

    function new(logic [30:0] seed_value);
      seed = seed_value;
      restart();
    endfunction

    function void restart();
      window = '0;
      count = 0;
    endfunction

    function word_t next_word();
      word_t word;
      logic value;
      for (int i = 0; i < WIRES; i++) begin
        if (count < 31)
          value = seed[count];
        else
          value = window[0] ^ window[3];
        window = {value, window[30:1]};
        count++;
        word[i] = value;
      end
      return word;
    endfunction
  endclass

  // TRAINING FRAME
  word_t train_table[48];
  bit train_table_ready = 0;

  function automatic void build_train_table();
    prbs31_source source;
    source = new(TRAIN_SEED);
    for (int j = 0; j < 48; j++) begin
      train_table[j] = source.next_word();
      if (j % 8 == 0)
        train_table[j] = '0;
      if (j % 8 == 4)
        train_table[j] = '1;
    end
    train_table_ready = 1;
  endfunction

  function automatic word_t frame_word(int k, logic [2:0] code);
    if (!train_table_ready)
      build_train_table();
    if (k < 12)
      return '1;
    if (k == 12)
      return '0;
    if (k < 16)
      return code[15 - k] ? '1 : '0;   // word 13 carries bit 2
    return train_table[k - 16];
  endfunction

  // RECEIVE SIDE TRAINING OF ONE SLICE
  // Stepped once a cycle with the word at link_rx, and told when training begins. Times are the
  // caller's cycle numbers. The run counters are kept in every cycle, which gives the same marks as
  // counting from the clear once the clear is 20 cycles old. Each counter stops at 20 and is held
  // as five bit planes across the wires, to keep the model cheap in every cycle.
  class train_receiver;
    int skew_window;
    int align_window;
    longint train_begin;
    longint timeout_at;
    word_t run[5];
    longint last_mark;
    bit active;
    bit in_window;
    longint anchor;
    word_t alive[16];
    longint decision;      // decision cycle of the lock, -1 before
    longint window_ends[$];  // decision cycles of the windows without a survivor
    bit gave_up;
    bit uncertain;         // hunt start or timeout too close to call
    word_t aligned;
    int delay[WIRES];

    function new(int skew_window_value);
      skew_window = skew_window_value;
      last_mark = -1000;
      for (int b = 0; b < 5; b++)
        run[b] = '0;
      stop();
    endfunction

    function void stop();
      active = 0;
      in_window = 0;
      decision = -1;
      window_ends.delete();
      gave_up = 0;
      uncertain = 1;
      aligned = '0;
    endfunction

    // The hunt may begin a few cycles either side of the first training word, so a mark close to
    // that cycle leaves the anchor open.
    function void begin_training(longint now, int align_window_value, longint timeout);
      stop();
      active = 1;
      uncertain = (now - last_mark <= skew_window + 4);
      train_begin = now;
      align_window = align_window_value;
      timeout_at = now + timeout;
    endfunction

    function void step(longint now, word_t rx);
      word_t marks;
      word_t full;
      word_t carry;
      bit quiet;

      // runs of ones, 12 to 19 before a zero
      full = run[4] & run[2];
      marks = ~rx & (run[4] | (run[3] & run[2])) & ~full;
      carry = rx & ~full;
      for (int b = 0; b < 5; b++) begin
        word_t sum;
        sum = run[b] ^ carry;
        carry = run[b] & carry;
        run[b] = sum & rx;
      end
      quiet = (now - last_mark >= skew_window);
      if (marks != '0)
        last_mark = now;
      if (!active)
        return;

      // hunt
      if (now > timeout_at + 4) begin
        active = 0;
        gave_up = 1;
        return;
      end
      if (!in_window && marks != '0 && quiet) begin
        if (now <= train_begin + 4)
          uncertain = 1;
        in_window = 1;
        anchor = now;
        for (int d = 0; d < skew_window; d++)
          alive[d] = '1;
      end
      if (!in_window)
        return;

      // window, the anchor word included
      if (now < anchor + align_window) begin
        for (int d = 0; d < skew_window; d++) begin
          int position;
          position = int'((12 + now - anchor - d) % FRAME_WORDS);
          if (position < 13 || position > 15)
            alive[d] &= ~(rx ^ frame_word(position, CODE_TRAIN));
        end
        return;
      end

      // decision
      in_window = 0;
      if (now >= timeout_at - 4)
        uncertain = 1;
      aligned = '0;
      for (int d = 0; d < skew_window; d++)
        aligned |= alive[d];
      if (aligned == '0) begin
        window_ends.push_back(now);
        return;
      end
      for (int w = 0; w < WIRES; w++) begin
        delay[w] = 0;
        for (int d = skew_window - 1; d >= 0; d--)
          if (alive[d][w])
            delay[w] = d;
      end
      decision = now;
      active = 0;
    endfunction
  endclass

  // PATTERN CLASSES
  function automatic int class_length(int cls, int prbs_length);
    /*verilator no_inline_task*/
    if (cls < 6)
      return 256;
    if (cls == 6)
      return 128;
    if (prbs_length % 32768 == 0)
      return 1;
    return prbs_length % 32768;
  endfunction

  function automatic word_t aggressor_word(int cls, int k);
    /*verilator no_inline_task*/
    int victim;
    bit second;
    bit victim_value;
    bit other_value;
    word_t word;
    victim = k / 2;
    second = k % 2;
    case (cls)
      0: begin victim_value = 0; other_value = second; end
      1: begin victim_value = 1; other_value = !second; end
      2: begin victim_value = second; other_value = !second; end
      3: begin victim_value = !second; other_value = second; end
      4: begin victim_value = second; other_value = second; end
      default: begin victim_value = !second; other_value = !second; end
    endcase
    word = other_value ? '1 : '0;
    word[victim] = victim_value;
    return word;
  endfunction

  function automatic word_t walking_word(int k);
    /*verilator no_inline_task*/
    word_t word;
    word = '0;
    word[k] = 1'b1;
    return word;
  endfunction

  // SUMMARY RECORD
  function automatic logic [19:0] make_record(int fail_wires, logic [7:0] class_mask, bit not_aligned,
                                              bit dropped, bit log_full, bit saturated);
    /*verilator no_inline_task*/
    logic [19:0] record;
    record[7:0] = fail_wires[7:0];
    record[15:8] = class_mask;
    record[16] = not_aligned;
    record[17] = dropped;
    record[18] = log_full;
    record[19] = saturated;
    return record;
  endfunction

  function automatic logic [27:0] make_log_entry(int cycle, int group, int cls, int wire_index);
    /*verilator no_inline_task*/
    return {cycle[14:0], group[2:0], cls[2:0], wire_index[6:0]};
  endfunction

  // RECEIVE SIDE RESULTS OF ONE SLICE
  // Stepped once a cycle with the mismatch vector as the checker sees it.
  class slice_results;
    int group;
    int unsigned hist[WIRES][CLASSES];
    word_t wire_fail;
    word_t aligned;
    logic [7:0] class_fail;
    int unsigned dropped;
    int unsigned log_count;
    logic [27:0] log_entry[LOG_DEPTH];
    bit saturated;
    word_t pending;
    int pending_class[WIRES];
    int pointer[2];

    function new();
      reset();
    endfunction

    function void reset();
      pending = '0;
      clear_group(0);
    endfunction

    function void clear_group(int new_group);
      group = new_group;
      pointer[0] = 0;
      pointer[1] = 0;
      for (int w = 0; w < WIRES; w++)
        for (int c = 0; c < CLASSES; c++)
          hist[w][c] = 0;
      wire_fail = '0;
      aligned = '1;
      class_fail = '0;
      dropped = 0;
      log_count = 0;
      saturated = 0;
    endfunction

    // round-robin pick in one half
    function void retire_half(int half);
      int wire_index;
      int cls;
      for (int k = 0; k < 64; k++) begin
        int index;
        index = (pointer[half] + k) % 64;
        wire_index = 2 * index + half;
        if (pending[wire_index]) begin
          cls = pending_class[wire_index];
          if (hist[wire_index][cls] < COUNT_MAX)
            hist[wire_index][cls]++;
          if (hist[wire_index][cls] == COUNT_MAX)
            saturated = 1;
          pending[wire_index] = 1'b0;
          pointer[half] = (index + 1) % 64;
          return;
        end
      end
    endfunction

    function void step(word_t mismatch, int cls, int lowest_cycle);
      int lowest;
      if (pending != '0) begin
        retire_half(0);
        retire_half(1);
      end
      if (mismatch == '0)
        return;
      lowest = -1;
      for (int w = 0; w < WIRES; w++) begin
        if (mismatch[w]) begin
          if (lowest < 0)
            lowest = w;
          if (pending[w]) begin
            if (dropped < COUNT_MAX)
              dropped++;
          end else begin
            pending[w] = 1'b1;
            pending_class[w] = cls;
          end
        end
      end
      wire_fail |= mismatch;
      class_fail[cls] = 1'b1;
      if (log_count < LOG_DEPTH) begin
        log_entry[log_count] = make_log_entry(lowest_cycle, group, cls, lowest);
        log_count++;
      end
    endfunction

    function logic [19:0] record();
      return make_record($countones(wire_fail), class_fail, aligned != '1, dropped != 0,
                         log_count == LOG_DEPTH, saturated);
    endfunction

    function logic [31:0] hist_register(int wire_index, int pair);
      logic [15:0] low;
      logic [15:0] high;
      low = hist[wire_index][2 * pair];
      high = hist[wire_index][2 * pair + 1];
      return {high, low};
    endfunction
  endclass

  // WAVEFRONT FLITS
  function automatic logic [63:0] wf_header(int kind, logic [7:0] wave, logic [7:0] hub, logic [43:0] info);
    /*verilator no_inline_task*/
    logic [63:0] flit;
    flit[63:60] = kind[3:0];
    flit[59:52] = wave;
    flit[51:44] = hub;
    flit[43:0] = info;
    return flit;
  endfunction

  function automatic logic [43:0] wf_summary_info(logic [31:0] march_status, logic [31:0] fail_count,
                                                  logic [31:0] fail_address);
    /*verilator no_inline_task*/
    return {march_status[3:0], fail_count[15:0], fail_address[23:0]};
  endfunction

  function automatic logic [63:0] wf_body_flit(logic [19:0] records[RECORDS], int j);
    logic [63:0] flit;
    flit = '0;
    flit[19:0] = records[3 * j];
    if (3 * j + 1 < RECORDS)
      flit[39:20] = records[3 * j + 1];
    if (3 * j + 2 < RECORDS)
      flit[59:40] = records[3 * j + 2];
    return flit;
  endfunction

  // padding of a cut packet
  function automatic void wf_padded(const ref logic [63:0] received[$], output logic [63:0] packet[$]);
    packet = received;
    while (packet.size() < SUMMARY_BODY_FLITS + 1)
      packet.push_back('0);
    packet[packet.size() - 1][63] = 1'b1;
  endfunction

  class packet_list;
    logic [63:0] flits[$];
    int start[$];
    int length[$];

    function void add(const ref logic [63:0] packet[$]);
      start.push_back(flits.size());
      length.push_back(packet.size());
      foreach (packet[i])
        flits.push_back(packet[i]);
    endfunction

    function void add_one(int kind, logic [7:0] wave, logic [7:0] hub, logic [43:0] info);
      start.push_back(flits.size());
      length.push_back(1);
      flits.push_back(wf_header(kind, wave, hub, info));
    endfunction

    function void add_summary(logic [7:0] wave, logic [7:0] hub, logic [43:0] info, logic [19:0] records[RECORDS]);
      start.push_back(flits.size());
      length.push_back(SUMMARY_BODY_FLITS + 1);
      flits.push_back(wf_header(KIND_SUMMARY, wave, hub, info));
      for (int j = 0; j < SUMMARY_BODY_FLITS; j++)
        flits.push_back(wf_body_flit(records, j));
    endfunction

    function int count();
      return start.size();
    endfunction

    function logic [63:0] flit(int packet, int index);
      return flits[start[packet] + index];
    endfunction

    function int kind(int packet);
      return flits[start[packet]][63:60];
    endfunction

    function bit same(int packet, packet_list other, int other_packet);
      if (length[packet] != other.length[other_packet])
        return 0;
      for (int i = 0; i < length[packet]; i++)
        if (flit(packet, i) !== other.flit(other_packet, i))
          return 0;
      return 1;
    endfunction
  endclass

  // MARCH C-
  typedef struct {
    int op;
    bit data;
    longint address;
    int element;
  } march_command_t;

  function automatic longint march_length(longint last);
    return 10 * (last + 1);
  endfunction

  function automatic march_command_t march_command(longint index, longint last);
    /*verilator no_inline_task*/
    march_command_t command;
    longint words;
    longint offset;
    words = last + 1;
    if (index < words) begin
      command.op = OP_WRITE;
      command.data = 0;
      command.address = index;
      command.element = 0;
      return command;
    end
    offset = index - words;
    if (offset < 8 * words) begin
      int element;
      longint position;
      bit second;
      element = 1 + int'(offset / (2 * words));
      position = (offset % (2 * words)) / 2;
      second = offset % 2;
      command.element = element;
      command.address = (element <= 2) ? position : last - position;
      command.op = second ? OP_WRITE : OP_READ;
      if (second)
        command.data = (element == 1 || element == 3);
      else
        command.data = (element == 2 || element == 4);
      return command;
    end
    offset = offset - 8 * words;
    command.op = OP_READ;
    command.data = 0;
    command.address = offset;
    command.element = 5;
    return command;
  endfunction

  // ADDRESSES
  function automatic logic [15:0] slice_address(int slice, int register);
    /*verilator no_inline_task*/
    return 16'h8000 + 16'(slice * 16'h1000) + 16'(register * 4);
  endfunction

  function automatic logic [15:0] summary_address(int slice, int group);
    /*verilator no_inline_task*/
    return 16'h0100 + 16'(4 * (8 * slice + group));
  endfunction

endpackage
