`timescale 1ns/1ps

module lbist_hub_tb;
  import lbist_hub_tb_pkg::*;
  import lbist_hub_model_pkg::*;

  // The bench can't read the design's window, so this copy must be kept equal to SKEW_WINDOW
  // of lbist_slice (4 to 12).
  parameter int SKEW_WINDOW = 4;

  // TOP REGISTERS
  localparam logic [15:0] HUB_ID = 16'h0000;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] MARCH_CTRL = 16'h0010;
  localparam logic [15:0] MARCH_SELECT = 16'h0014;
  localparam logic [15:0] MARCH_LAST = 16'h0018;
  localparam logic [15:0] MARCH_TIMEOUT = 16'h001C;
  localparam logic [15:0] MARCH_STATUS = 16'h0020;
  localparam logic [15:0] MARCH_FAIL_ADDR = 16'h0024;
  localparam logic [15:0] MARCH_FAIL_COUNT = 16'h0028;
  localparam logic [15:0] MARCH_DROPPED = 16'h002C;
  localparam logic [15:0] WF_CTRL = 16'h0040;
  localparam logic [15:0] WF_TIMEOUT = 16'h0044;
  localparam logic [15:0] WF_OPEN = 16'h0048;
  localparam logic [15:0] WF_STATUS = 16'h004C;
  localparam logic [15:0] WF_DROPPED = 16'h0050;

  // SLICE REGISTERS
  localparam int CTRL = 'h000;
  localparam int MODE = 'h001;
  localparam int PRBS_LENGTH = 'h002;
  localparam int ALIGN_WINDOW = 'h003;
  localparam int TRAIN_TIMEOUT = 'h004;
  localparam int STATUS = 'h008;
  localparam int DROPPED = 'h009;
  localparam int LOG_COUNT = 'h00A;
  localparam int CLASS_FAIL = 'h00B;
  localparam int WIRE_FAIL = 'h010;
  localparam int WIRE_ALIGNED = 'h014;
  localparam int WIRE_DELAY = 'h020;
  localparam int LOG = 'h100;
  localparam int HIST = 'h200;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // wavefront ports
  localparam int N = 0;
  localparam int S = 1;
  localparam int E = 2;
  localparam int W = 3;

  // CLOCK
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period;
  real quarter;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  longint run_begin = 0;
  string test;

  // DUT PORTS
  logic        axi_clk_phase;
  logic        irq;
  logic        s_axi_aresetn;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [127:0] link_tx [SLICES];
  logic [127:0] link_rx [SLICES];
  logic [2:0]   link_group [SLICES];
  logic [63:0] wf_in_data [4];
  logic        wf_in_first [4];
  logic        wf_in_last [4];
  logic        wf_in_valid [4];
  logic        wf_in_ready [4];
  logic [63:0] wf_out_data [4];
  logic        wf_out_first [4];
  logic        wf_out_last [4];
  logic        wf_out_valid [4];
  logic        wf_out_ready [4];
  logic [159:0] mesh_n_in;
  logic [159:0] mesh_s_in;
  logic [159:0] mesh_n_out;
  logic [159:0] mesh_s_out;
  logic [47:0] tile_cmd;
  logic        tile_cmd_valid;
  logic        tile_cmd_ready;
  logic [63:0] tile_rsp_data;
  logic [2:0]  tile_rsp_tag;
  logic        tile_rsp_valid;
  logic        tile_rsp_ready;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lbist_hub dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_clk_phase    (axi_clk_phase),
    .irq              (irq),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .link0_tx         (link_tx[0]),
    .link0_rx         (link_rx[0]),
    .link0_group      (link_group[0]),
    .link1_tx         (link_tx[1]),
    .link1_rx         (link_rx[1]),
    .link1_group      (link_group[1]),
    .link2_tx         (link_tx[2]),
    .link2_rx         (link_rx[2]),
    .link2_group      (link_group[2]),
    .link3_tx         (link_tx[3]),
    .link3_rx         (link_rx[3]),
    .link3_group      (link_group[3]),
    .link4_tx         (link_tx[4]),
    .link4_rx         (link_rx[4]),
    .link4_group      (link_group[4]),
    .link5_tx         (link_tx[5]),
    .link5_rx         (link_rx[5]),
    .link5_group      (link_group[5]),
    .link6_tx         (link_tx[6]),
    .link6_rx         (link_rx[6]),
    .link6_group      (link_group[6]),
    .link7_tx         (link_tx[7]),
    .link7_rx         (link_rx[7]),
    .link7_group      (link_group[7]),
    .wf_n_in_data     (wf_in_data[N]),
    .wf_n_in_first    (wf_in_first[N]),
    .wf_n_in_last     (wf_in_last[N]),
    .wf_n_in_valid    (wf_in_valid[N]),
    .wf_n_in_ready    (wf_in_ready[N]),
    .wf_n_out_data    (wf_out_data[N]),
    .wf_n_out_first   (wf_out_first[N]),
    .wf_n_out_last    (wf_out_last[N]),
    .wf_n_out_valid   (wf_out_valid[N]),
    .wf_n_out_ready   (wf_out_ready[N]),
    .wf_s_in_data     (wf_in_data[S]),
    .wf_s_in_first    (wf_in_first[S]),
    .wf_s_in_last     (wf_in_last[S]),
    .wf_s_in_valid    (wf_in_valid[S]),
    .wf_s_in_ready    (wf_in_ready[S]),
    .wf_s_out_data    (wf_out_data[S]),
    .wf_s_out_first   (wf_out_first[S]),
    .wf_s_out_last    (wf_out_last[S]),
    .wf_s_out_valid   (wf_out_valid[S]),
    .wf_s_out_ready   (wf_out_ready[S]),
    .wf_e_in_data     (wf_in_data[E]),
    .wf_e_in_first    (wf_in_first[E]),
    .wf_e_in_last     (wf_in_last[E]),
    .wf_e_in_valid    (wf_in_valid[E]),
    .wf_e_in_ready    (wf_in_ready[E]),
    .wf_e_out_data    (wf_out_data[E]),
    .wf_e_out_first   (wf_out_first[E]),
    .wf_e_out_last    (wf_out_last[E]),
    .wf_e_out_valid   (wf_out_valid[E]),
    .wf_e_out_ready   (wf_out_ready[E]),
    .wf_w_in_data     (wf_in_data[W]),
    .wf_w_in_first    (wf_in_first[W]),
    .wf_w_in_last     (wf_in_last[W]),
    .wf_w_in_valid    (wf_in_valid[W]),
    .wf_w_in_ready    (wf_in_ready[W]),
    .wf_w_out_data    (wf_out_data[W]),
    .wf_w_out_first   (wf_out_first[W]),
    .wf_w_out_last    (wf_out_last[W]),
    .wf_w_out_valid   (wf_out_valid[W]),
    .wf_w_out_ready   (wf_out_ready[W]),
    .mesh_n_in        (mesh_n_in),
    .mesh_s_in        (mesh_s_in),
    .mesh_s_out       (mesh_s_out),
    .mesh_n_out       (mesh_n_out),
    .tile_cmd         (tile_cmd),
    .tile_cmd_valid   (tile_cmd_valid),
    .tile_cmd_ready   (tile_cmd_ready),
    .tile_rsp_data    (tile_rsp_data),
    .tile_rsp_tag     (tile_rsp_tag),
    .tile_rsp_valid   (tile_rsp_valid),
    .tile_rsp_ready   (tile_rsp_ready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ENVIRONMENT
  lbist_hub_tb_axi u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_phase (axi_clk_phase),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  lbist_hub_tb_links #(
    .SKEW_WINDOW (SKEW_WINDOW)
  ) u_links (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_tx    (link_tx),
    .link_group (link_group),
    .link_rx    (link_rx)
  );

  lbist_hub_tb_tile u_tile (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_cmd       (tile_cmd),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_rsp_data  (tile_rsp_data),
    .tile_rsp_tag   (tile_rsp_tag),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready)
  );

  lbist_hub_tb_wave u_wave (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   (wf_in_data),
    .in_first  (wf_in_first),
    .in_last   (wf_in_last),
    .in_valid  (wf_in_valid),
    .in_ready  (wf_in_ready),
    .out_data  (wf_out_data),
    .out_first (wf_out_first),
    .out_last  (wf_out_last),
    .out_valid (wf_out_valid),
    .out_ready (wf_out_ready)
  );

  // MESH CORRIDOR
  logic [159:0] mesh_n_last;
  logic [159:0] mesh_s_last;
  int mesh_cycles = 0;

  function automatic logic [159:0] random_mesh();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  always begin
    @(negedge clk);
    mesh_n_last = mesh_n_in;
    mesh_s_last = mesh_s_in;
    mesh_n_in = random_mesh();
    mesh_s_in = random_mesh();
    #(quarter);
    mesh_cycles++;
    if (mesh_cycles > 2) begin
      require(mesh_s_out == mesh_n_last, "mesh_s_out is not mesh_n_in of the cycle before");
      require(mesh_n_out == mesh_s_last, "mesh_n_out is not mesh_s_in of the cycle before");
    end
  end

  // IRQ AND RESET PORTS
  int core_reset_cycles = 0;

  always begin
    @(negedge clk);
    #(quarter);
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles >= 8)
      require(!irq, "irq is 1 during rst_n");
  end

  // IRQ EDGES
  // Sampled after the wavefront agent has counted the cycle, so that each entry is the edge at
  // which irq changed, in the agent's numbering of edges.
  longint irq_rises [$];
  longint irq_falls [$];
  bit irq_high = 0;

  always begin
    @(negedge clk);
    #(quarter * 1.5);
    if (irq === 1'b1 && !irq_high)
      irq_rises.push_back(u_wave.now - 1);
    if (irq !== 1'b1 && irq_high)
      irq_falls.push_back(u_wave.now - 1);
    irq_high = irq === 1'b1;
  end

  function automatic longint first_edge(longint edges[$], longint after);
    foreach (edges[i])
      if (edges[i] > after)
        return edges[i];
    return -1;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > run_begin + watchdog_limit)
      bench_fail($sformatf("watchdog: run %s passed %0d cycles", test, watchdog_limit));
  end

  // AXI REQUESTS
  // Every transfer and its check run in this one process. Verilator inlines a task at each call
  // site, and the bench took far too long to compile when every check carried its own copy.
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_EQUAL = 2;
  localparam int EXPECT_REFUSED = 3;

  typedef struct {
    bit do_write;
    logic [15:0] write_address;
    logic [31:0] write_data;
    bit do_read;
    logic [15:0] read_address;
    bit may_cut;
    int expect_kind;
    logic [31:0] expected;
    logic [31:0] mask;
    string what;
  } axi_request_t;

  typedef struct {
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    int status;
  } axi_result_t;

  axi_request_t axi_queue [$];
  axi_result_t axi_results [longint];
  longint axi_posted = 0;
  longint axi_served = 0;

  function automatic void judge(axi_request_t request, axi_result_t result);
    if (result.status != 0) begin
      if (!request.may_cut)
        bench_fail($sformatf("AXI transfer to 0x%04h/0x%04h dropped by s_axi_aresetn", request.write_address,
                             request.read_address));
      return;
    end
    if (request.do_write && request.expect_kind != EXPECT_NONE && result.write_response != OKAY)
      bench_fail($sformatf("write of 0x%08h to 0x%04h answered %0d", request.write_data, request.write_address,
                           result.write_response));
    if (!request.do_read)
      return;
    case (request.expect_kind)
      EXPECT_OKAY:
        if (result.read_response != OKAY)
          bench_fail($sformatf("read of 0x%04h answered %0d", request.read_address, result.read_response));
      EXPECT_EQUAL: begin
        if (result.read_response != OKAY)
          bench_fail($sformatf("%s: read of 0x%04h answered %0d", request.what, request.read_address,
                               result.read_response));
        if ((result.read_data & request.mask) !== (request.expected & request.mask))
          bench_fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)", request.what,
                               request.read_address, result.read_data, request.expected, request.mask));
        check(1, $sformatf("%s = 0x%0h", request.what, result.read_data & request.mask));
      end
      EXPECT_REFUSED: begin
        if (result.read_response != SLVERR || result.read_data != 0)
          bench_fail($sformatf("%s: answered %0d with 0x%08h, expected SLVERR and 0", request.what,
                               result.read_response, result.read_data));
        check(1, request.what);
      end
      default: ;
    endcase
  endfunction

  always begin
    axi_request_t request;
    axi_result_t result;
    wait (axi_queue.size() > 0);
    request = axi_queue.pop_front();
    u_axi.transfer(request.do_write, request.write_address, request.write_data, request.do_read,
                   request.read_address, result.write_response, result.read_data, result.read_response,
                   result.status);
    judge(request, result);
    axi_served++;
    axi_results[axi_served] = result;
  end

  task automatic axi_post(input axi_request_t request, output axi_result_t result);
    longint ticket;
    axi_posted++;
    ticket = axi_posted;
    axi_queue.push_back(request);
    wait (axi_served >= ticket);
    result = axi_results[ticket];
  endtask

  function automatic axi_request_t make_request(bit do_write, logic [15:0] write_address, logic [31:0] write_data,
                                               bit do_read, logic [15:0] read_address, int expect_kind,
                                               logic [31:0] expected = '0, logic [31:0] mask = '1,
                                               string what = "", bit may_cut = 0);
    /*verilator no_inline_task*/
    return '{do_write: do_write, write_address: write_address, write_data: write_data, do_read: do_read,
             read_address: read_address, may_cut: may_cut, expect_kind: expect_kind, expected: expected,
             mask: mask, what: what};
  endfunction

  // BASIC STEPS
  // Checking reads are queued, and cycles waits for them first. Use ticks while a transfer must
  // stay open, as across a reset.
  task automatic cycles(int count);
    axi_sync();
    repeat (count) @(negedge clk);
  endtask

  task automatic ticks(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    ticks(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic top_write(logic [15:0] address, logic [31:0] data);
    axi_result_t result;
    axi_post(make_request(1, address, data, 0, '0, EXPECT_OKAY), result);
  endtask

  task automatic top_read(logic [15:0] address, output logic [31:0] data);
    axi_result_t result;
    axi_post(make_request(0, '0, '0, 1, address, EXPECT_OKAY), result);
    data = result.read_data;
  endtask

  function automatic void expect_top(logic [15:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    axi_posted++;
    axi_queue.push_back(make_request(0, '0, '0, 1, address, EXPECT_EQUAL, expected, mask, what));
  endfunction

  task automatic slice_write(int s, int register, logic [31:0] data);
    if (register == PRBS_LENGTH)
      u_links.note_prbs_length(s, data[14:0]);
    if (register == TRAIN_TIMEOUT)
      u_links.note_train_timeout(s, data[19:0]);
    if (register == ALIGN_WINDOW)
      u_links.note_align_window(s, data[7:0]);
    if (register == CTRL && data[0])
      u_links.note_start(s);
    top_write(slice_address(s, register), data);
  endtask

  task automatic slice_read(int s, int register, output logic [31:0] data, output logic [1:0] response);
    axi_result_t result;
    axi_post(make_request(0, '0, '0, 1, slice_address(s, register), EXPECT_NONE), result);
    data = result.read_data;
    response = result.read_response;
  endtask

  function automatic void expect_slice(int s, int register, logic [31:0] expected, string what,
                                       logic [31:0] mask = '1);
    axi_posted++;
    axi_queue.push_back(make_request(0, '0, '0, 1, slice_address(s, register), EXPECT_EQUAL, expected, mask,
                                     $sformatf("slice %0d %s", s, what)));
  endfunction

  function automatic void expect_refused(int s, int register, string what);
    axi_posted++;
    axi_queue.push_back(make_request(0, '0, '0, 1, slice_address(s, register), EXPECT_REFUSED, '0, '1,
                                     $sformatf("slice %0d %s refused while testing", s, what)));
  endfunction

  task automatic axi_sync();
    wait (axi_served >= axi_posted);
  endtask

  // status polling
  task automatic wait_status(int s, logic [31:0] mask, logic [31:0] value, longint limit, string what);
    logic [31:0] data;
    logic [1:0] response;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      slice_read(s, STATUS, data, response);
      if (response != OKAY)
        bench_fail($sformatf("slice %0d STATUS answered %0d", s, response));
      if ((data & mask) == value)
        break;
      if (cycle - begin_cycle > limit)
        bench_fail($sformatf("slice %0d never reached %s (STATUS 0x%03h)", s, what, data));
      cycles(100);
    end
  endtask

  task automatic wait_paused(int s, int group, longint limit = 30000);
    // busy stays set while paused
    wait_status(s, 32'h3F, 32'h3 | (group << 3), limit, $sformatf("paused after group %0d", group));
    check(1, $sformatf("slice %0d paused after group %0d", s, group));
  endtask

  // Read only mid-class on a looped-back slice, where class and lock bits are not in doubt.
  task automatic check_status_in_class(int s, bit locked, string what);
    int c;
    while (!(u_links.state[s] == TX_CLASS && u_links.cls[s] < 6 && u_links.cycle[s] >= 20
             && u_links.cycle[s] < 100))
      cycles(1);
    c = u_links.cls[s];
    expect_slice(s, STATUS, 32'h1 | (u_links.group[s] << 3) | (c << 6) | ({3{locked}} << 9),
                 $sformatf("%s STATUS in class %0d", what, c), 32'hFFF);
    axi_sync();
    check(u_links.cls[s] == c, "bench: STATUS read within one class");
  endtask

  task automatic wait_top(logic [15:0] address, logic [31:0] mask, logic [31:0] value, longint limit, string what);
    logic [31:0] data;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      top_read(address, data);
      if ((data & mask) == value)
        break;
      if (cycle - begin_cycle > limit)
        bench_fail($sformatf("%s never seen (0x%04h reads 0x%08h)", what, address, data));
      cycles(50);
    end
  endtask

  // RESULTS AGAINST THE MODEL
  logic [19:0] summary_expected [RECORDS];
  bit summary_written [RECORDS];

  function automatic void clear_summary_expectation();
    for (int i = 0; i < RECORDS; i++) begin
      summary_expected[i] = '0;
      summary_written[i] = 0;
    end
  endfunction

  function automatic void note_record(int s, int g);
    summary_expected[8 * s + g] = u_links.record_of(s, g);
    summary_written[8 * s + g] = 1;
  endfunction

  task automatic check_summary(int s, int g);
    logic [31:0] expected;
    expected = {summary_written[8 * s + g], 11'b0, summary_expected[8 * s + g]};
    expect_top(summary_address(s, g), expected, $sformatf("SUMMARY slice %0d group %0d", s, g));
  endtask

  task automatic check_all_summary();
    for (int s = 0; s < SLICES; s++)
      for (int g = 0; g < GROUPS; g++)
        check_summary(s, g);
  endtask

  // sticky bits and counts
  task automatic check_group_results(int s, string what);
    slice_results model;
    model = u_links.results[s];
    expect_slice(s, DROPPED, model.dropped, {what, " DROPPED"});
    expect_slice(s, LOG_COUNT, model.log_count, {what, " LOG_COUNT"});
    expect_slice(s, CLASS_FAIL, model.class_fail, {what, " CLASS_FAIL"});
    for (int k = 0; k < 4; k++)
      expect_slice(s, WIRE_FAIL + k, model.wire_fail[32 * k +: 32], $sformatf("%s WIRE_FAIL[%0d]", what, k));
    for (int k = 0; k < 4; k++)
      expect_slice(s, WIRE_ALIGNED + k, model.aligned[32 * k +: 32], $sformatf("%s WIRE_ALIGNED[%0d]", what, k));
    // far-end flags stay set until the next group
    expect_slice(s, STATUS, (model.aligned != '0) ? 32'hC00 : 32'h0, {what, " STATUS far flags"}, 32'hC00);
  endtask

  task automatic check_delays(int s, string what);
    logic [31:0] expected;
    for (int k = 0; k < 16; k++) begin
      expected = '0;
      for (int i = 0; i < 8; i++) begin
        int w;
        w = 8 * k + i;
        if (u_links.predicted_aligned[s][w])
          expected[4 * i +: 4] = u_links.predicted_delay[s][w];
      end
      expect_slice(s, WIRE_DELAY + k, expected, $sformatf("%s WIRE_DELAY[%0d]", what, k));
    end
  endtask

  task automatic check_hist(int s, int w, string what);
    slice_results model;
    model = u_links.results[s];
    for (int pair = 0; pair < 4; pair++)
      expect_slice(s, HIST + 4 * w + pair, model.hist_register(w, pair),
                   $sformatf("%s HIST wire %0d classes %0d,%0d", what, w, 2 * pair, 2 * pair + 1));
  endtask

  task automatic check_log(int s, string what);
    slice_results model;
    model = u_links.results[s];
    for (int n = 0; n < model.log_count; n++)
      expect_slice(s, LOG + n, model.log_entry[n], $sformatf("%s LOG[%0d]", what, n), 32'h0FFF_FFFF);
    if (model.log_count < LOG_DEPTH)
      expect_slice(s, LOG + model.log_count, 0, $sformatf("%s LOG[%0d] past the count", what, model.log_count));
  endtask

  // WAVEFRONT PACKETS
  // framing, holds taken out
  function automatic packet_list port_packets(int p, logic [7:0] wave, logic [7:0] hub, ref int holds,
                                              input bit allow_open = 0);
    packet_list list;
    logic [63:0] packet[$];
    bit in_packet;
    bit ended;
    list = new();
    in_packet = 0;
    ended = 0;
    holds = 0;
    for (int i = 0; i < u_wave.received_count(p); i++) begin
      wave_flit_t flit;
      flit = u_wave.received[p][i];
      if (ended)
        bench_fail($sformatf("wf port %0d flit 0x%016h after the end packet", p, flit.data));
      if (!in_packet) begin
        if (!flit.first)
          bench_fail($sformatf("wf port %0d flit %0d outside a packet has no first", p, i));
        packet.delete();
        in_packet = 1;
      end else if (flit.first) begin
        bench_fail($sformatf("wf port %0d flit %0d has first inside a packet", p, i));
      end
      packet.push_back(flit.data);
      if (flit.last) begin
        in_packet = 0;
        ended = packet.size() == 1 && packet[0][63:60] == KIND_END;
        if (packet.size() == 1 && packet[0][63:60] == KIND_HOLD) begin
          if (packet[0] != wf_header(KIND_HOLD, wave, hub, '0))
            bench_fail($sformatf("wf port %0d hold packet 0x%016h, expected 0x%016h", p, packet[0],
                                 wf_header(KIND_HOLD, wave, hub, '0)));
          holds++;
        end else begin
          list.add(packet);
        end
      end
    end
    if (in_packet && !allow_open)
      bench_fail($sformatf("wf port %0d ends inside a packet", p));
    return list;
  endfunction

  // Packets from different sources may interleave in any order, but only as whole packets and
  // each source in its own order, so the seen list is matched against one stream per source.
  task automatic match_streams(int p, packet_list seen, packet_list streams[], logic [63:0] end_flit,
                               bit expect_end, string what);
    int head[];
    int total;
    int last;
    head = new[streams.size()];
    total = 0;
    foreach (streams[k]) begin
      head[k] = 0;
      total += streams[k].count();
    end
    last = seen.count();
    if (expect_end) begin
      if (last == 0 || seen.length[last - 1] != 1 || seen.flit(last - 1, 0) != end_flit)
        bench_fail($sformatf("%s: last packet on port %0d is not the end packet 0x%016h", what, p, end_flit));
      last--;
    end
    if (last != total)
      bench_fail($sformatf("%s: port %0d carried %0d packets, expected %0d", what, p, last, total));
    for (int i = 0; i < last; i++) begin
      bit found;
      found = 0;
      foreach (streams[k]) begin
        if (!found && head[k] < streams[k].count() && seen.same(i, streams[k], head[k])) begin
          head[k]++;
          found = 1;
        end
      end
      if (!found) begin
        for (int j = 0; j < seen.length[i]; j++)
          $display("  packet %0d flit %0d: 0x%016h", i, j, seen.flit(i, j));
        foreach (streams[k])
          if (head[k] < streams[k].count())
            for (int j = 0; j < streams[k].length[head[k]]; j++)
              $display("  stream %0d next flit %0d: 0x%016h", k, j, streams[k].flit(head[k], j));
        bench_fail($sformatf("%s: packet %0d on port %0d matches no expected stream", what, i, p));
      end
    end
    check(1, $sformatf("%s: %0d packets on port %0d as expected", what, seen.count(), p));
  endtask

  // The own summary goes first on the parent port after the opening, behind a start at most.
  task automatic check_own_first(packet_list seen, packet_list own, string what);
    int first;
    first = (seen.count() > 0 && seen.kind(0) == KIND_START) ? 1 : 0;
    check(seen.count() > first && seen.same(first, own, 0), {what, ": own summary first on the parent port"});
  endtask

  function automatic packet_list one_packet_list(int kind, logic [7:0] wave, logic [7:0] hub, logic [43:0] info);
    packet_list list;
    list = new();
    list.add_one(kind, wave, hub, info);
    return list;
  endfunction

  // records for the own packet
  logic [19:0] records_now [RECORDS];

  function automatic void take_records();
    for (int i = 0; i < RECORDS; i++)
      records_now[i] = summary_written[i] ? summary_expected[i] : '0;
  endfunction

  // idle gap between packets
  function automatic longint largest_gap(int p);
    longint gap;
    longint last_taken;
    gap = 0;
    last_taken = -1;
    for (int i = 0; i < u_wave.received_count(p); i++) begin
      wave_flit_t flit;
      flit = u_wave.received[p][i];
      if (flit.first && last_taken >= 0 && flit.shown - last_taken > gap)
        gap = flit.shown - last_taken;
      if (flit.last)
        last_taken = flit.taken;
      if (flit.first && flit.data[63:60] == KIND_END)
        break;
    end
    return gap;
  endfunction

  // flit times by data
  function automatic longint shown_at(int p, logic [63:0] data);
    for (int i = 0; i < u_wave.received_count(p); i++)
      if (u_wave.received[p][i].data == data)
        return u_wave.received[p][i].shown;
    return -1;
  endfunction

  function automatic longint sent_at(int p, logic [63:0] data);
    for (int i = 0; i < u_wave.sent_count(p); i++)
      if (u_wave.sent_data[p][i] == data)
        return u_wave.sent_edge[p][i];
    return -1;
  endfunction

  task automatic wait_sent(int p, longint limit = 5000);
    longint begin_cycle;
    axi_sync();
    begin_cycle = cycle;
    while (!u_wave.send_idle(p)) begin
      if (cycle - begin_cycle > limit)
        bench_fail($sformatf("wf port %0d input not taken in %0d cycles", p, limit));
      cycles(1);
    end
  endtask

  task automatic wait_received(int p, int count, longint limit, string what);
    longint begin_cycle;
    axi_sync();
    begin_cycle = cycle;
    while (u_wave.received_count(p) < count) begin
      if (cycle - begin_cycle > limit)
        bench_fail($sformatf("%s: port %0d sent %0d flits, waited for %0d", what, p, u_wave.received_count(p),
                             count));
      cycles(1);
    end
  endtask

  task automatic wait_end(int p, longint limit, string what);
    longint begin_cycle;
    bit seen;
    axi_sync();
    begin_cycle = cycle;
    seen = 0;
    while (!seen) begin
      for (int i = 0; i < u_wave.received_count(p); i++)
        if (u_wave.received[p][i].first && u_wave.received[p][i].data[63:60] == KIND_END)
          seen = 1;
      if (!seen) begin
        if (cycle - begin_cycle > limit)
          bench_fail($sformatf("%s: no end packet on port %0d in %0d cycles", what, p, limit));
        cycles(4);
      end
    end
  endtask

  function automatic packet_list neighbour_summary(logic [7:0] wave, logic [7:0] hub);
    neighbour_packets list;
    list = new();
    list.add_neighbour_summary(wave, hub);
    return list;
  endfunction

  // POWER-ON
  task automatic power_on();
    rst_n = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    u_axi.release_at_power_on();
    cycles(12);
    u_axi.phase_check = 1;
    clear_summary_expectation();
  endtask

  // Runs named together share one simulation, and each later run starts from a core reset
  // with the neighbours idle and ready.
  task automatic restart();
    axi_sync();
    for (int p = 0; p < 4; p++) begin
      u_wave.stop(p);
      u_wave.hold_ready(p, 0);
      u_wave.set_ready(p, 100);
      u_wave.set_ready_pattern(p, '0, 0);
    end
    u_axi.stall_percent = 0;
    u_axi.data_delay = 0;
    u_axi.read_delay = 0;
    core_reset(20);
    cycles(12);
    for (int p = 0; p < 4; p++)
      u_wave.clear_received(p);
    clear_summary_expectation();
  endtask

  // LINK SET-UPS
  function automatic void random_flips(int r, int g, int count, int prbs_length);
    for (int i = 0; i < count; i++) begin
      int c;
      c = $urandom_range(7);
      u_links.add_flip(r, g, c, $urandom_range(class_length(c, prbs_length) - 1), $urandom_range(WIRES - 1));
    end
  endfunction

  task automatic set_all_slices(int register, logic [31:0] data);
    for (int s = 0; s < SLICES; s++)
      slice_write(s, register, data);
  endtask

  // RUN: WORKLOAD
  // Wires 0 and 1 of slice 0 fail in every class word, so both halves of its picker retire an
  // event in every class cycle. The other slices, March and a wave run alongside for activity.
  task automatic run_workload();
    int length;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] response;
    int events;
    packet_list own;
    packet_list streams[];
    packet_list seen;
    int holds;
    logic [43:0] info;
    logic [31:0] march_status;
    logic [31:0] march_count;
    logic [31:0] march_address;
    int stuck_wires[6] = '{3, 17, 40, 41, 99, 126};

    length = 512;
    u_links.connect(1, 2);
    u_links.connect(2, 1);
    u_links.set_class_fault(0, 0, FAULT_INVERT);
    u_links.set_class_fault(0, 1, FAULT_INVERT);
    for (int w = 0; w < WIRES; w++) begin
      u_links.set_delay(1, w, w % SKEW_WINDOW);
      u_links.set_delay(2, w, w >= 64 ? 2 : 0);
      u_links.set_delay(4, w, $urandom_range(SKEW_WINDOW - 1));
    end
    u_links.set_delay(4, 0, 0);
    for (int g = 0; g < 2; g++) begin
      random_flips(1, g, 40, 256);
      random_flips(2, g, 40, 256);
      random_flips(4, g, 60, 256);
      random_flips(6, g, 20, 256);
    end
    foreach (stuck_wires[i])
      u_links.set_class_fault(3, stuck_wires[i], FAULT_STUCK0);
    for (int w = 8; w < 32; w++)
      u_links.set_class_fault(5, w, FAULT_INVERT);
    u_links.set_fault_groups(5, 8'h01);
    u_links.set_fault(6, 77, FAULT_INVERT);

    set_all_slices(MODE, 1);
    set_all_slices(PRBS_LENGTH, 256);
    slice_write(0, PRBS_LENGTH, length);
    for (int s = 0; s < SLICES; s++)
      slice_write(s, CTRL, 1);
    check(1, "all slices started in pause mode");

    // March after the reset window
    u_tile.set_stuck(77, 13, 1);
    u_tile.command_stall = 20;
    top_write(MARCH_SELECT, 10'h155);
    top_write(MARCH_LAST, 127);
    while (cycle < 1100)
      cycles(10);
    u_tile.expect_march(10'h155, 127, 1023);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 20000, "March done");
    expect_top(MARCH_STATUS, 32'h16, "MARCH_STATUS after a stuck cell", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, u_tile.fail_count, "MARCH_FAIL_COUNT");
    expect_top(MARCH_FAIL_ADDR, 77, "MARCH_FAIL_ADDR");
    top_read(MARCH_STATUS, march_status);
    top_read(MARCH_FAIL_COUNT, march_count);
    top_read(MARCH_FAIL_ADDR, march_address);

    // root wave, two children
    top_write(HUB_ID, 8'h07);
    top_write(WF_TIMEOUT, 2000);
    top_write(WF_CTRL, (1 << 16) | (W << 8) | (4'b0110 << 4) | 4'b1110);
    top_write(WF_OPEN, 8'h21);
    wait_received(S, 1, 200, "start to s");
    wait_received(E, 1, 200, "start to e");
    u_wave.send_packet(S, neighbour_summary(8'h21, 8'h71), 0);
    u_wave.send_packet(S, one_packet_list(KIND_END, 8'h21, 8'h71, '0), 0);
    u_wave.send_packet(E, neighbour_summary(8'h21, 8'h72), 0);
    u_wave.send_packet(E, one_packet_list(KIND_END, 8'h21, 8'h72, '0), 0);
    wait_end(W, 3000, "workload wave");
    for (int s = 0; s < SLICES; s++)
      require(u_links.state[s] != TX_GAP || u_links.cls[s] < 7, "bench: a record may have reached the summary");
    take_records();
    info = wf_summary_info(march_status, march_count, march_address);
    own = new();
    own.add_summary(8'h21, 8'h07, info, records_now);
    streams = new[4];
    streams[0] = own;
    streams[1] = neighbour_summary(8'h21, 8'h71);
    streams[2] = neighbour_summary(8'h21, 8'h72);
    streams[3] = one_packet_list(KIND_START, 8'h21, 8'h07, '0);
    seen = port_packets(W, 8'h21, 8'h07, holds);
    match_streams(W, seen, streams, wf_header(KIND_END, 8'h21, 8'h07, '0), 1, "workload wave");
    check_own_first(seen, streams[0], "workload wave");

    // group 0
    for (int s = 0; s < SLICES; s++) begin
      wait_paused(s, 0);
      note_record(s, 0);
    end
    check_hist(0, 0, "workload slice 0");
    check_hist(0, 1, "workload slice 0");
    slice_read(0, HIST + 4 * 0 + 3, low, response);
    slice_read(0, HIST + 4 * 1 + 3, high, response);
    events = low[31:16] + high[31:16];
    check(events == 2 * length, $sformatf("slice 0 retired %0d events in a class of %0d words", events, length));
    $display("FIGURE slice_events_per_kcycle %0d", events * 1000 / length);
    for (int s = 0; s < SLICES; s++) begin
      expect_slice(s, DROPPED, u_links.results[s].dropped, "workload group 0 DROPPED");
      expect_slice(s, LOG_COUNT, u_links.results[s].log_count, "workload group 0 LOG_COUNT");
      expect_slice(s, CLASS_FAIL, u_links.results[s].class_fail, "workload group 0 CLASS_FAIL");
      check_summary(s, 0);
    end

    // group 1
    for (int s = 0; s < SLICES; s++)
      slice_write(s, CTRL, 2);
    for (int s = 0; s < SLICES; s++) begin
      wait_paused(s, 1);
      note_record(s, 1);
    end
    for (int s = 0; s < SLICES; s++)
      check_summary(s, 1);
    check_group_results(0, "workload slice 0 group 1");
    check_group_results(4, "workload slice 4 group 1");
  endtask

  // RUN: WAVEFRONT
  // R1
  task automatic run_wavefront();
    logic [7:0] wave;
    logic [7:0] hub;
    packet_list from_s;
    packet_list from_e;
    packet_list own;
    packet_list seen;
    packet_list streams[];
    longint base;
    longint open_edge;
    longint hop;
    longint silent_shown;
    int holds;
    int timeout;

    wave = 8'd3;
    hub = 8'h5A;
    timeout = 400;
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, timeout);
    top_write(WF_CTRL, (N << 8) | (4'b1110 << 4) | 4'b1110);
    expect_top(WF_STATUS, 0, "WF_STATUS before the wave");
    top_write(WF_OPEN, 8'h09);
    cycles(20);
    expect_top(WF_STATUS, 0, "WF_OPEN ignored away from the root");
    axi_sync();
    check(u_wave.received_count(N) + u_wave.received_count(S) + u_wave.received_count(E) + u_wave.received_count(W) == 0,
          "no flit after WF_OPEN away from the root");

    // start from two sides
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    cycles(2);
    u_wave.send_packet(S, one_packet_list(KIND_START, wave, 8'h11, '0), 0);
    wait_sent(N);
    wait_sent(S);
    open_edge = u_wave.sent_edge[N][0];
    base = u_wave.now;

    // slow live child e
    for (int k = 1; k <= 5; k++)
      u_wave.send_packet(E, one_packet_list(KIND_HOLD, wave, 8'h12, '0), 0, base + 130 * k);
    from_e = neighbour_summary(wave, 8'h12);
    u_wave.send_packet(E, from_e, 0, base + 760);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h12, '0), 0);

    // silent child w, late packet
    u_wave.send_packet(W, neighbour_summary(wave, 8'h13), 0, base + 900);
    u_wave.send_packet(W, one_packet_list(KIND_END, wave, 8'h13, '0), 0);

    cycles(40);
    expect_top(WF_DROPPED, 0, "WF_DROPPED after a second start of the open wave");
    expect_top(WF_STATUS, 32'h100 | wave, "WF_STATUS open on wave 3", 32'h3FF);
    for (int p = S; p <= W; p++) begin
      wait_received(p, 1, 100, "flooded start");
      if (u_wave.received[p][0].data != wf_header(KIND_START, wave, hub, '0) || !u_wave.received[p][0].first
          || !u_wave.received[p][0].last)
        bench_fail($sformatf("flooded start on port %0d is 0x%016h", p, u_wave.received[p][0].data));
    end
    hop = u_wave.received[S][0].shown - open_edge;
    check(hop <= 4, $sformatf("start from n flooded to s in %0d cycles", hop));

    // hop on an idle parent port
    wait_received(N, 23, 200, "own summary");
    cycles(20);
    from_s = neighbour_summary(wave, 8'h11);
    u_wave.send_packet(S, from_s, 0);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, 8'h11, '0), 0);
    wait_sent(S);
    cycles(10);
    // Counted from the edge at which the header is taken into the input register to the first
    // edge before which it is valid at wf_n_out. Each register from pin to pin adds one cycle,
    // and the input and output registers are two of the four stages that the specification
    // counts, so nothing is subtracted.
    hop = shown_at(N, from_s.flit(0, 0)) - sent_at(S, from_s.flit(0, 0));
    $display("FIGURE wavefront_hop_cycles %0d", hop);
    check(hop <= 4 && hop > 0, $sformatf("forwarded header hop of %0d cycles", hop));

    wait_end(N, 4000, "wave 3");
    wait_sent(E);
    wait_sent(W, 600);
    cycles(50);

    take_records();
    own = new();
    own.add_summary(wave, hub, '0, records_now);
    streams = new[4];
    streams[0] = own;
    streams[1] = from_s;
    streams[2] = from_e;
    streams[3] = one_packet_list(KIND_SILENT, wave, hub, 44'(W));
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 3 parent port");
    check_own_first(seen, streams[0], "wave 3 parent port");
    check(holds >= 2, $sformatf("%0d hold packets on the idle parent port", holds));
    check(largest_gap(N) <= timeout / 4 + 16, $sformatf("largest idle gap on the parent port %0d cycles",
                                                        largest_gap(N)));
    silent_shown = shown_at(N, wf_header(KIND_SILENT, wave, hub, 44'(W)));
    check(silent_shown >= open_edge + timeout - 4 && silent_shown <= open_edge + timeout + 60,
          $sformatf("silent packet for w %0d cycles after the opening", silent_shown - open_edge));
    for (int p = S; p <= W; p++)
      check(u_wave.received_count(p) == 1, $sformatf("port %0d carried only the start", p));
    expect_top(WF_STATUS, (4'b0110 << 14) | (4'b1000 << 10) | (1 << 9) | wave, "WF_STATUS done",
               32'h3FEFF);
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS wave done and w silent");

    // the late packet and end of silent w are counted, the holds of e are not
    expect_top(WF_DROPPED, 24, "WF_DROPPED late packet of a silent input");
    axi_sync();

    // stale packet
    u_wave.send_packet(S, neighbour_summary(8'd2, 8'h11), 0);
    wait_sent(S);
    cycles(30);
    expect_top(WF_DROPPED, 24 + 23, "WF_DROPPED after a packet of wave 2");
    check(port_packets(N, wave, hub, holds).count() == seen.count(), "stale packet not forwarded");
  endtask

  // RUN: CORE RESET
  // R3
  task automatic run_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] cut_data;
    logic [1:0] cut_response;
    bit cut_done;
    longint taken_before;
    longint dropped_after;
    longint reset_end;
    axi_result_t edge_result;
    bit edge_done;
    packet_list streams[];
    packet_list seen;
    int holds;

    for (int s = 0; s < SLICES; s++)
      u_links.set_delay(s, 5, 3);
    set_all_slices(PRBS_LENGTH, 64);
    for (int s = 0; s < SLICES; s++)
      slice_write(s, CTRL, 1);
    top_write(HUB_ID, 8'h33);
    top_write(WF_TIMEOUT, 300);
    top_write(WF_CTRL, (1 << 16) | (N << 8) | (4'b0010 << 4) | 4'b0110);
    top_write(IRQ_ENABLE, 7);
    top_write(MARCH_LAST, 255);
    u_tile.delay_min = 10;
    u_tile.delay_max = 30;
    while (cycle < 1100)
      cycles(10);
    u_tile.expect_march(0, 255, 1023);
    top_write(MARCH_CTRL, 1);

    // group 0 records in
    for (int s = 0; s < SLICES; s++)
      while (!(u_links.group[s] == 1 && u_links.state[s] != TX_ZEROS))
        cycles(20);
    note_record(0, 0);
    check_summary(0, 0);
    top_write(WF_OPEN, 8'h44);
    wait_received(S, 1, 200, "start to s");
    u_wave.send_packet(S, neighbour_summary(8'h44, 8'h61), 0);
    cycles(60);
    check(!u_tile.march_complete() && u_tile.outstanding() > 0, "March reads outstanding before the reset");
    check(u_links.state[0] == TX_TRAIN || u_links.in_classes(0), "slice 0 testing before the reset");
    check(irq, "irq set by the records before the reset");

    // reset under traffic
    cut_done = 0;
    fork
      begin
        axi_result_t result;
        axi_post(make_request(0, '0, '0, 1, slice_address(6, STATUS), EXPECT_NONE), result);
        cut_data = result.read_data;
        cut_response = result.read_response;
        cut_done = 1;
      end
    join_none
    while (u_axi.reads_open == 0)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    ticks(4);
    u_wave.send_packet(N, one_packet_list(KIND_START, 8'h45, 8'h10, '0), 0);
    ticks(36);
    check(u_tile.responses_in_reset > 0, "tile responses offered during rst_n were not taken");
    check(u_wave.sent_count(N) == 0, "start offered during rst_n was not taken");
    u_wave.clear_received(N);
    rst_n = 1'b1;
    reset_end = u_axi.edge_count;
    taken_before = u_tile.responses_taken;

    // first access after reset
    slice_read(3, PRBS_LENGTH, data, response);
    check(response == OKAY && data == 1024,
          $sformatf("slice read offered right after the reset answered %0d with %0d", response, data));
    check(cut_done, "ring read cut by the reset was answered");
    check(cut_response == SLVERR && cut_data == 0,
          $sformatf("ring read cut by the reset answered %0d with 0x%0h", cut_response, cut_data));

    // start inside the March window
    top_write(MARCH_CTRL, 1);
    cycles(100);
    expect_top(MARCH_STATUS, 0, "MARCH_STATUS after a start inside the window");

    // reset values
    expect_top(HUB_ID, 0, "HUB_ID after rst_n");
    expect_top(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS after rst_n", 32'hD);
    expect_top(MARCH_LAST, 0, "MARCH_LAST after rst_n");
    expect_top(WF_CTRL, 0, "WF_CTRL after rst_n");
    expect_top(WF_TIMEOUT, 4096, "WF_TIMEOUT after rst_n");
    clear_summary_expectation();
    check_summary(0, 0);
    check_summary(7, 0);
    for (int s = 0; s < SLICES; s++)
      expect_slice(s, STATUS, 0, "STATUS after rst_n");

    // WF_CTRL is back to 0, so the start from n opens a wave with parent n and no inputs
    wait_end(N, 500, "wave opened after the reset");
    streams = new[1];
    take_records();
    streams[0] = new();
    streams[0].add_summary(8'h45, 8'h00, '0, records_now);
    seen = port_packets(N, 8'h45, 8'h00, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, 8'h45, 8'h00, '0), 1, "wave after rst_n");
    check_own_first(seen, streams[0], "wave after rst_n");
    expect_top(WF_STATUS, (1 << 9) | 8'h45, "WF_STATUS after the wave", 32'h3FEFF);

    // late tile responses
    while (u_axi.edge_count < reset_end + 1100)
      cycles(10);
    dropped_after = u_tile.responses_taken - taken_before;
    check(dropped_after > 0, $sformatf("%0d responses came back after the reset", dropped_after));
    expect_top(MARCH_DROPPED, dropped_after, "MARCH_DROPPED after the reset");
    u_tile.delay_min = 2;
    u_tile.delay_max = 6;
    u_tile.expect_march(0, 7, 1023);
    top_write(MARCH_LAST, 7);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 2000, "March done after the reset");
    expect_top(MARCH_STATUS, 32'h2, "MARCH_STATUS clean run after the reset", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, 0, "MARCH_FAIL_COUNT clean run");

    // A transfer offered as rst_n falls may be cut with SLVERR or taken after the reset, but
    // never acknowledged and then lost.
    edge_done = 0;
    fork
      begin
        axi_post(make_request(1, HUB_ID, 32'h77, 0, '0, EXPECT_NONE), edge_result);
        edge_done = 1;
      end
    join_none
    wait (s_axi_awvalid);
    rst_n = 1'b0;
    ticks(20);
    rst_n = 1'b1;
    wait (edge_done);
    top_read(HUB_ID, data);
    check((edge_result.write_response == OKAY && data == 32'h77) || (edge_result.write_response == SLVERR && data == 0),
          $sformatf("write at the reset edge answered %0d, HUB_ID 0x%0h", edge_result.write_response, data));
    top_write(MARCH_TIMEOUT, 321);
    edge_done = 0;
    fork
      begin
        axi_post(make_request(0, '0, '0, 1, MARCH_TIMEOUT, EXPECT_NONE), edge_result);
        edge_done = 1;
      end
    join_none
    wait (s_axi_arvalid);
    rst_n = 1'b0;
    ticks(20);
    rst_n = 1'b1;
    wait (edge_done);
    check((edge_result.read_response == OKAY && (edge_result.read_data == 321 || edge_result.read_data == 1023))
          || (edge_result.read_response == SLVERR && edge_result.read_data == 0),
          $sformatf("read at the reset edge answered %0d with %0d", edge_result.read_response, edge_result.read_data));

    // reset between the address and the data of a write
    u_axi.data_delay = 12;
    edge_done = 0;
    fork
      begin
        axi_post(make_request(1, HUB_ID, 32'h66, 0, '0, EXPECT_NONE), edge_result);
        edge_done = 1;
      end
    join_none
    wait (u_axi.address_taken);
    @(negedge clk);
    rst_n = 1'b0;
    ticks(20);
    rst_n = 1'b1;
    wait (edge_done);
    u_axi.data_delay = 0;
    top_read(HUB_ID, data);
    check(edge_result.write_response == SLVERR && data == 0,
          $sformatf("write cut between address and data answered %0d, HUB_ID 0x%0h", edge_result.write_response, data));

    // slice 0 again
    slice_write(0, MODE, 1);
    slice_write(0, PRBS_LENGTH, 16);
    u_links.add_flip(0, 0, 3, 7, 9);
    slice_write(0, CTRL, 1);
    wait_paused(0, 0);
    note_record(0, 0);
    check_summary(0, 0);
    check_group_results(0, "slice 0 after rst_n");
  endtask

  // RUN: AXI RESET
  // R3
  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int cut_status;
    bit cut_done;

    for (int s = 0; s < SLICES; s++) begin
      slice_write(s, TRAIN_TIMEOUT, 20000 + 16 * s);
      slice_write(s, PRBS_LENGTH, 48);
      slice_write(s, MODE, 1);
      random_flips(s, 0, 10, 48);
      slice_write(s, CTRL, 1);
    end
    top_write(HUB_ID, 8'h99);
    cycles(400);
    check(u_links.state[7] == TX_TRAIN || u_links.in_classes(7), "slice 7 testing before the AXI reset");

    // slice 7 read cut
    cut_done = 0;
    fork
      begin
        axi_result_t result;
        axi_post(make_request(0, '0, '0, 1, slice_address(7, TRAIN_TIMEOUT), EXPECT_NONE, '0, '1, "", 1), result);
        cut_status = result.status;
        cut_done = 1;
      end
    join_none
    while (u_axi.reads_open == 0)
      @(negedge clk);
    u_axi.set_reset(0);
    ticks(12);
    u_axi.set_reset(1);

    // first access after reset
    slice_read(0, TRAIN_TIMEOUT, data, response);
    check(cut_done && cut_status == 1, "read cut by s_axi_aresetn got no response");
    check(response == OKAY && data == 20000,
          $sformatf("read offered right after s_axi_aresetn answered %0d with %0d", response, data));
    expect_top(HUB_ID, 8'h99, "HUB_ID kept through s_axi_aresetn");
    expect_slice(7, TRAIN_TIMEOUT, 20000 + 16 * 7, "TRAIN_TIMEOUT kept through s_axi_aresetn");

    // core kept testing
    for (int s = 0; s < SLICES; s++) begin
      wait_paused(s, 0);
      note_record(s, 0);
      check_summary(s, 0);
    end
    check_group_results(3, "slice 3 after s_axi_aresetn");

    // reset with no transfer open
    axi_sync();
    u_axi.set_reset(0);
    cycles(10);
    u_axi.set_reset(1);
    top_write(HUB_ID, 8'h5C);
    check(1, "write offered right after the second s_axi_aresetn");
    expect_top(HUB_ID, 8'h5C, "HUB_ID written after the second s_axi_aresetn");
  endtask

  // RUN: TRAINING
  // R2 and S1
  task automatic run_training();
    u_links.connect(2, 3);
    u_links.connect(3, 2);
    u_links.connect(4, -1);
    for (int w = 0; w < WIRES; w++) begin
      u_links.set_delay(2, w, (w * 5) % SKEW_WINDOW);
      u_links.set_delay(3, w, w >= 64 ? 3 : 0);
    end
    u_links.set_fault(2, 9, FAULT_STUCK0);
    u_links.set_fault(2, 40, FAULT_INVERT);
    u_links.set_fault(3, 70, FAULT_STUCK1);
    u_links.add_flip(2, 0, 0, 17, 1);
    u_links.add_flip(2, 0, 4, 200, 2 * SKEW_WINDOW - 1);
    u_links.add_flip(3, 0, 6, 100, 100);
    u_links.expect_train_fail(4, 1);

    // Slice 0 fails two wires of each half at once, every pair of bit positions within a byte of
    // the pending register and every pair of bytes, so that each term of the pickers' priority
    // logic decides between exactly two pending bits. Index 63 fails in the next word, which
    // brings the pointer back to 0 before the next pair.
    for (int n = 0; n < 252; n++) begin
      int lower;
      int upper;
      int pair;
      int word_index;
      pair = n % 28;
      lower = 0;
      while (pair >= 7 - lower) begin
        pair -= 7 - lower;
        lower++;
      end
      upper = lower + 1 + pair;
      if (n < 224) begin
        lower += 8 * (n / 28);
        upper += 8 * (n / 28);
      end else begin
        lower *= 8;
        upper *= 8;
      end
      word_index = 3 * n;
      for (int h = 0; h < 2; h++) begin
        u_links.add_flip(0, 0, word_index / 256, word_index % 256, 2 * lower + h);
        u_links.add_flip(0, 0, word_index / 256, word_index % 256, 2 * upper + h);
        u_links.add_flip(0, 0, (word_index + 1) / 256, (word_index + 1) % 256, 126 + h);
      end
    end
    slice_write(0, MODE, 1);
    slice_write(0, PRBS_LENGTH, 16);
    slice_write(0, CTRL, 1);

    for (int s = 2; s <= 5; s++) begin
      slice_write(s, MODE, 1);
      slice_write(s, PRBS_LENGTH, 16);
    end
    slice_write(4, TRAIN_TIMEOUT, 1200);
    slice_write(5, ALIGN_WINDOW, 5);
    slice_write(3, CTRL, 1);
    slice_write(4, CTRL, 1);
    u_links.garble_training(5, 800);
    u_links.add_flip(5, 0, 1, 44, 12);
    slice_write(5, CTRL, 1);

    // Slice 6 loses its first window to a blank frame. A window of 60 words ends at word 8 of frame
    // 1, inside the run of ones before that frame's mark, which is exactly 12 ones long on every
    // wire. The lock must come from that mark, at word 12 + 60 of frame 1, so that frame 3 is the
    // first locked frame.
    for (int w = 0; w < WIRES; w++)
      u_links.set_delay(6, w, (w * 3) % SKEW_WINDOW);
    u_links.blank_training(6, 1);
    slice_write(6, MODE, 1);
    slice_write(6, PRBS_LENGTH, 16);
    slice_write(6, ALIGN_WINDOW, 60);
    slice_write(6, CTRL, 1);
    cycles(900);

    // Slice 2 hunts on a garbled link while slice 3 has long locked, so one end starts its classes
    // only after it has seen the other's start code, some tens of cycles later. A burst on the far
    // end's last PRBS word then keeps the picker of the earlier end busy past its own last gap,
    // and its drain must wait for it.
    for (int w = 0; w < WIRES; w += 2) begin
      u_links.add_flip(2, 0, 7, 15, w);
      u_links.add_flip(3, 0, 7, 15, w);
    end
    u_links.garble_training(2, 700);
    slice_write(2, CTRL, 1);
    check_status_in_class(4, 0, "dead link");
    check_status_in_class(5, 1, "looped back after a hunt");

    for (int s = 2; s <= 5; s++) begin
      wait_paused(s, 0);
      note_record(s, 0);
    end
    check(u_links.train_frames[5] >= 8, $sformatf("slice 5 hunted through %0d train frames", u_links.train_frames[5]));
    for (int s = 2; s <= 5; s++) begin
      check_summary(s, 0);
      check_group_results(s, $sformatf("training slice %0d", s));
    end
    check_delays(2, "training slice 2");
    check_delays(3, "training slice 3");
    check_log(2, "training slice 2");
    check_log(3, "training slice 3");
    check_hist(2, 126, "training slice 2 burst");
    check_hist(3, 0, "training slice 3 burst");
    check(u_links.results[4].aligned == '0, "slice 4 with a dead link aligned no wire");

    wait_paused(6, 0);
    note_record(6, 0);
    check(u_links.lock_model[6].window_ends.size() == 1
          && u_links.lock_model[6].window_ends[0] - u_links.train_begin[6] == FRAME_WORDS + 8,
          "slice 6 model: the blank frame's window ends at word 8 of frame 1");
    check(u_links.lock_model[6].decision - u_links.train_begin[6] == FRAME_WORDS + 12 + 60,
          "slice 6 model: lock decided at word 12 + 60 of frame 1");
    check(u_links.lock_model[6].aligned == u_links.predicted_aligned[6], "slice 6 model: every wire aligned");
    check(u_links.pinned_locks[6] == 1 && u_links.first_code_frame[6] - u_links.train_begin[6] == 3 * FRAME_WORDS,
          "slice 6 sends its first locked frame as frame 3");
    check_summary(6, 0);
    check_group_results(6, "training slice 6");
    check_delays(6, "training slice 6");

    // group 1
    for (int s = 2; s <= 3; s++)
      slice_write(s, CTRL, 2);
    for (int s = 2; s <= 3; s++) begin
      wait_paused(s, 1);
      note_record(s, 1);
      check_summary(s, 1);
    end
    check_delays(3, "training slice 3 group 1");

    // pairs on slice 0
    wait_paused(0, 0);
    note_record(0, 0);
    for (int w = 0; w < WIRES; w++) begin
      expect_slice(0, HIST + 4 * w, u_links.results[0].hist_register(w, 0),
                   $sformatf("pairs HIST wire %0d classes 0,1", w));
      if (u_links.results[0].hist_register(w, 1) != 0)
        expect_slice(0, HIST + 4 * w + 1, u_links.results[0].hist_register(w, 1),
                     $sformatf("pairs HIST wire %0d classes 2,3", w));
    end
    check_group_results(0, "pairs");
    check_summary(0, 0);
  endtask

  // RUN: MARCH
  // R5 and S2
  task automatic run_march();
    longint taken_before;
    longint reset_begin;

    while (cycle < 1100)
      cycles(10);

    // Address 2 fails first in both time and March order, so the first failure does not depend
    // on how a timeout is ordered against a data failure.
    top_write(MARCH_SELECT, 10'h2A5);
    top_write(MARCH_LAST, 15);
    top_write(MARCH_TIMEOUT, 40);
    top_write(IRQ_ENABLE, 1);
    u_tile.set_stuck(2, 5, 1);
    u_tile.set_stuck(6, 17, 1);
    u_tile.set_late(1, 5, 90);
    u_tile.command_stall = 10;
    u_tile.expect_march(10'h2A5, 15, 40);
    top_write(MARCH_CTRL, 1);
    cycles(20);
    expect_top(MARCH_STATUS, 1, "MARCH_STATUS busy", 32'h3);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 5000, "March done");
    cycles(100);
    check(u_tile.march_complete(), "every March command seen");
    check(u_tile.fail_count == 7 && u_tile.dropped == 1, "bench: the late read timed out and was dropped");
    check(u_tile.first_fail_address == u_tile.first_order_address, "bench: first failure the same by time and by order");
    expect_top(MARCH_STATUS, 32'h16, "MARCH_STATUS done, failed, element 1", 32'h7F);
    expect_top(MARCH_FAIL_ADDR, 2, "MARCH_FAIL_ADDR");
    expect_top(MARCH_FAIL_COUNT, 7, "MARCH_FAIL_COUNT with a timeout and two stuck cells");
    expect_top(MARCH_DROPPED, 1, "MARCH_DROPPED late response");
    expect_top(IRQ_STATUS, 1, "IRQ_STATUS March done", 32'h9);
    check(irq, "irq for March done");
    top_write(IRQ_STATUS, 1);
    cycles(4);
    check(!irq, "irq cleared");

    // no free tag
    u_tile.set_late(-1, -1, 0);
    u_tile.answer = 0;
    top_write(MARCH_TIMEOUT, 30);
    u_tile.expect_march(10'h2A5, 15, 30);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 3000, "March done with no free tag");
    check(u_tile.outstanding() == 8, "eight reads outstanding");
    expect_top(MARCH_STATUS, 32'h1E, "MARCH_STATUS error: no free tag", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, 8, "MARCH_FAIL_COUNT eight timeouts");
    expect_top(MARCH_FAIL_ADDR, 0, "MARCH_FAIL_ADDR eight timeouts");

    // Tags stay held across a new start. The writes of element 0 need no tag and are let pass,
    // but no read may be issued.
    u_tile.expect_march(10'h2A5, 15, 30);
    u_tile.reads_forbidden = 1;
    top_write(MARCH_CTRL, 1);
    cycles(60);
    u_tile.reads_forbidden = 0;
    expect_top(MARCH_STATUS, 32'h0A, "MARCH_STATUS start with every tag held", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, 0, "MARCH_FAIL_COUNT cleared by the start");

    // a start does not clear MARCH_DROPPED
    u_tile.answer = 1;
    cycles(100);
    expect_top(MARCH_DROPPED, 1 + 8, "MARCH_DROPPED the eight late responses");

    // responses during reset
    u_tile.delay_min = 30;
    u_tile.delay_max = 60;
    top_write(MARCH_TIMEOUT, 200);
    top_write(MARCH_LAST, 31);
    u_tile.expect_march(10'h2A5, 31, 200);
    top_write(MARCH_CTRL, 1);
    cycles(150);
    check(u_tile.outstanding() > 2, "reads outstanding before the reset");

    // Answers are held back for the longest response delay, so that some
    // are due when the reset begins, whatever the seed.
    u_tile.answer = 0;
    cycles(60);
    reset_begin = cycle;
    @(negedge clk);
    rst_n = 1'b0;
    ticks(1);
    u_tile.answer = 1;
    ticks(39);
    rst_n = 1'b1;
    taken_before = u_tile.responses_taken;
    check(u_tile.responses_in_reset > 0, "responses were offered during rst_n");
    cycles(300);
    top_write(MARCH_CTRL, 1);
    cycles(100);
    expect_top(MARCH_STATUS, 0, "start inside the window after rst_n ignored");
    check(u_tile.responses_taken > taken_before, "responses from before the reset taken after it");
    expect_top(MARCH_DROPPED, u_tile.responses_taken - taken_before, "MARCH_DROPPED responses from before the reset");
    while (cycle < reset_begin + 1200)
      cycles(10);
    // stuck-at-0 cell
    u_tile.delay_min = 2;
    u_tile.delay_max = 12;
    u_tile.clear_stuck();
    u_tile.set_stuck(13, 40, 0);
    top_write(MARCH_LAST, 20);
    top_write(MARCH_SELECT, 10'h0F0);
    u_tile.expect_march(10'h0F0, 20, 1023);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 3000, "March done after the reset");
    check(u_tile.march_complete() && u_tile.fail_count == 2, "every March command seen after the reset");
    expect_top(MARCH_STATUS, 32'h26, "MARCH_STATUS first failure in element 2", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, 2, "MARCH_FAIL_COUNT stuck-at-0 cell");
    expect_top(MARCH_FAIL_ADDR, 13, "MARCH_FAIL_ADDR stuck-at-0 cell");

    // The last read of element 5 fails and answers 300 cycles late, so done must wait for it.
    axi_sync();
    u_tile.clear_stuck();
    u_tile.set_stuck(7, 3, 1);
    u_tile.set_late(5, 7, 300);
    top_write(MARCH_LAST, 7);
    u_tile.expect_march(10'h0F0, 7, 1023);
    top_write(MARCH_CTRL, 1);
    begin
      logic [31:0] status;
      longint begin_cycle;
      begin_cycle = cycle;
      forever begin
        top_read(MARCH_STATUS, status);
        if (status[1])
          break;
        if (cycle - begin_cycle > 3000)
          bench_fail("March with a late last read never done");
        cycles(20);
      end
      check(u_tile.march_complete() && u_tile.outstanding() == 0,
            $sformatf("March done with %0d reads outstanding", u_tile.outstanding()));
    end
    expect_top(MARCH_STATUS, 32'h16, "MARCH_STATUS late failing last read", 32'h7F);
    expect_top(MARCH_FAIL_COUNT, u_tile.fail_count, "MARCH_FAIL_COUNT late failing last read");
    axi_sync();
    check(u_tile.fail_count == 3, $sformatf("bench: %0d failing reads with a stuck-at-1 cell", u_tile.fail_count));
  endtask

  // RUN: WAVE CUT
  // R4, S3 and S4
  task automatic run_wave_cut();
    logic [7:0] hub;
    logic [7:0] wave;
    int timeout;
    int child_timeout;
    packet_list cut_s;
    packet_list cut_e;
    packet_list whole_e;
    packet_list streams[];
    packet_list seen;
    packet_list own;
    logic [63:0] received[$];
    logic [63:0] padded[$];
    longint last_s_edge;
    longint silent_shown;
    longint sent_before;
    longint remainder;
    logic [31:0] dropped_before;
    int holds;

    hub = 8'h21;
    timeout = 300;
    child_timeout = timeout - 32;
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, timeout);
    top_write(WF_CTRL, (N << 8) | (4'b0110 << 4));

    // cut packets
    wave = 8'd7;
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    cut_s = neighbour_summary(wave, 8'h31);
    for (int i = 0; i < 6; i++)
      u_wave.send_flit(S, cut_s.flit(0, i), i == 0, 0);
    cut_e = neighbour_summary(wave, 8'h32);
    whole_e = neighbour_summary(wave, 8'h33);
    for (int i = 0; i < 4; i++)
      u_wave.send_flit(E, cut_e.flit(0, i), i == 0, 0);
    u_wave.send_packet(E, whole_e, 0);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h32, '0), 0);
    wait_sent(S);
    u_wave.stop(S);
    last_s_edge = u_wave.last_sent_edge[S];
    wait_end(N, 3000, "wave 7");
    cycles(20);

    take_records();
    own = new();
    own.add_summary(wave, hub, '0, records_now);
    streams = new[3];
    streams[0] = own;
    streams[1] = new();
    received.delete();
    for (int i = 0; i < 6; i++)
      received.push_back(cut_s.flit(0, i));
    wf_padded(received, padded);
    streams[1].add(padded);
    streams[1].add_one(KIND_SILENT, wave, hub, 44'(S));
    streams[2] = new();
    received.delete();
    for (int i = 0; i < 4; i++)
      received.push_back(cut_e.flit(0, i));
    wf_padded(received, padded);
    streams[2].add(padded);
    received.delete();
    for (int i = 0; i < 23; i++)
      received.push_back(whole_e.flit(0, i));
    streams[2].add(received);
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 7 with cut packets, flit by flit");
    check_own_first(seen, streams[0], "wave 7 with cut packets, flit by flit");
    silent_shown = shown_at(N, wf_header(KIND_SILENT, wave, hub, 44'(S)));
    check(silent_shown >= last_s_edge + timeout - 4 && silent_shown <= last_s_edge + timeout + 60,
          $sformatf("silent packet for s %0d cycles after its last flit", silent_shown - last_s_edge));
    expect_top(WF_STATUS, (4'b0100 << 14) | (4'b0010 << 10) | (1 << 9) | wave, "WF_STATUS wave 7", 32'h3FEFF);

    // cascade, e pads its dead child
    axi_sync();
    wave = 8'd8;
    u_wave.clear_received(N);
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    u_wave.send_packet(S, neighbour_summary(wave, 8'h34), 0);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, 8'h34, '0), 0);
    streams = new[3];
    streams[1] = neighbour_summary(wave, 8'h34);
    streams[2] = neighbour_summary(wave, 8'h41);
    u_wave.send_packet(E, streams[2], 0);
    cut_e = neighbour_summary(wave, 8'h51);
    received.delete();
    for (int i = 0; i < 5; i++) begin
      u_wave.send_flit(E, cut_e.flit(0, i), i == 0, 0);
      received.push_back(cut_e.flit(0, i));
    end
    wait_sent(E);
    wf_padded(received, padded);
    for (int i = 5; i < padded.size(); i++)
      u_wave.send_flit(E, padded[i], 0, i == padded.size() - 1, i == 5 ? u_wave.now + child_timeout + 8 : 0);
    streams[2].add(padded);
    streams[2].add_one(KIND_SILENT, wave, 8'h41, 44'(2));
    u_wave.send_packet(E, one_packet_list(KIND_SILENT, wave, 8'h41, 44'(2)), 0);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h41, '0), 0);
    wait_end(N, 3000, "wave 8");
    cycles(20);
    take_records();
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 8 cascade loses only the dead branch");
    check_own_first(seen, streams[0], "wave 8 cascade loses only the dead branch");
    expect_top(WF_STATUS, (4'b0110 << 14) | (1 << 9) | wave, "WF_STATUS wave 8, no silent input", 32'h3FEFF);

    // hub reset mid-packet
    axi_sync();
    wave = 8'd9;
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    cut_e = neighbour_summary(wave, 8'h35);
    for (int i = 0; i < 7; i++)
      u_wave.send_flit(E, cut_e.flit(0, i), i == 0, 0);
    wait_sent(E);
    for (int i = 7; i < 23; i++)
      u_wave.send_flit(E, cut_e.flit(0, i), 0, i == 22, i == 7 ? u_wave.now + 10 : 0);
    cycles(5);
    @(negedge clk);
    rst_n = 1'b0;
    sent_before = u_wave.sent_count(E);
    cycles(30);
    u_wave.clear_received(N);
    rst_n = 1'b1;
    wait_sent(E);
    cycles(20);
    remainder = u_wave.sent_count(E) - sent_before;
    check(remainder > 0, $sformatf("%0d flits of the cut packet sent after the reset", remainder));
    expect_top(WF_DROPPED, remainder, "WF_DROPPED the rest of a packet cut by the reset");
    expect_top(WF_STATUS, 0, "WF_STATUS after the reset");
    check(u_wave.received_count(N) == 0, "nothing forwarded after the reset");

    // parent port stalled
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, timeout);
    top_write(WF_CTRL, (N << 8) | (4'b0110 << 4));
    wave = 8'd10;
    u_wave.hold_ready(N, 1);
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    streams = new[3];
    streams[1] = neighbour_summary(wave, 8'h36);
    streams[2] = neighbour_summary(wave, 8'h37);
    u_wave.send_packet(S, streams[1], 0);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, 8'h36, '0), 0);
    u_wave.send_packet(E, streams[2], 0);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h37, '0), 0);
    cycles(2 * timeout + 100);
    u_wave.hold_ready(N, 0);
    u_wave.set_ready(N, 50);
    wait_end(N, 3000, "wave 10");
    cycles(20);
    take_records();
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 10 after a stalled parent port");
    check_own_first(seen, streams[0], "wave 10 after a stalled parent port");
    expect_top(WF_STATUS, (4'b0110 << 14) | (1 << 9) | wave, "WF_STATUS wave 10, no silent input", 32'h3FEFF);

    // long and short packets
    top_read(WF_DROPPED, dropped_before);
    u_wave.clear_received(N);
    u_wave.set_ready(N, 100);
    wave = 8'd11;
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    cut_s = neighbour_summary(wave, 8'h38);
    for (int i = 0; i < 30; i++)
      u_wave.send_flit(S, i < 23 ? cut_s.flit(0, i) : 64'h0AAA_0000_0000_0000 + i, i == 0, i == 29);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, 8'h38, '0), 0);
    cut_e = neighbour_summary(wave, 8'h39);
    for (int i = 0; i < 10; i++)
      u_wave.send_flit(E, cut_e.flit(0, i), i == 0, i == 9);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h39, '0), 0);
    wait_end(N, 3000, "wave 11");
    cycles(20);
    take_records();
    streams = new[3];
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    streams[1] = new();
    received.delete();
    for (int i = 0; i < 23; i++)
      received.push_back(cut_s.flit(0, i));
    streams[1].add(received);
    streams[2] = new();
    received.delete();
    for (int i = 0; i < 10; i++)
      received.push_back(cut_e.flit(0, i));
    streams[2].add(received);
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 11 closes a long packet after 23 flits");
    expect_top(WF_DROPPED, dropped_before + 7, "WF_DROPPED flits beyond 23");

    stalled_parent(hub);
  endtask

  // PARENT PORT UNDER STALLS
  // A packet that arrives one flit a cycle leaves one flit a cycle while ready stays 1. Under a
  // ready that stalls, and drops right after a transfer, no flit is lost, repeated or reordered,
  // and a flood port held at the opening still sends exactly one start. Each of the four inputs
  // forwards packets back to back in one of the two waves, to parent n and then to parent e.
  task automatic stalled_parent(logic [7:0] hub);
    logic [7:0] wave;
    packet_list streams[];
    packet_list seen;
    neighbour_packets from_s;
    neighbour_packets from_e;
    longint first_taken;
    int header;
    int holds;
    bit running;

    // back to back on an idle parent port
    axi_sync();
    u_wave.clear_received(N);
    u_wave.clear_received(W);
    u_wave.set_ready(N, 100);
    top_write(WF_CTRL, (N << 8) | (4'b0110 << 4));
    wave = 8'd12;
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    wait_received(N, SUMMARY_BODY_FLITS + 1, 200, "own summary of wave 12");
    cycles(10);
    from_s = new();
    from_s.add_neighbour_summary(wave, 8'h3A);
    from_s.add_neighbour_summary(wave, 8'h3B);
    u_wave.send_packet(S, from_s, 0);
    wait_sent(S);
    cycles(20);
    header = -1;
    for (int i = 0; i < u_wave.received_count(N); i++)
      if (header < 0 && u_wave.received[N][i].first && u_wave.received[N][i].data == from_s.flit(0, 0))
        header = i;
    check(header >= 0 && header + SUMMARY_BODY_FLITS < u_wave.received_count(N), "forwarded packet of wave 12 arrived");
    first_taken = u_wave.received[N][header].taken;
    running = 1;
    for (int i = 0; i <= SUMMARY_BODY_FLITS; i++)
      if (u_wave.received[N][header + i].data != from_s.flit(0, i)
          || u_wave.received[N][header + i].taken != first_taken + i)
        running = 0;
    check(running, "a packet sent back to back leaves the parent port one flit a cycle");

    // two children back to back against a ready pattern
    from_e = new();
    from_e.add_neighbour_summary(wave, 8'h3C);
    from_e.add_neighbour_summary(wave, 8'h3D);
    u_wave.clear_ready_counts(N);
    u_wave.set_ready_pattern(N, 32'b1101_0001_1100_1011, 16);
    u_wave.send_packet(S, from_s, 1);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, 8'h3A, '0), 0);
    u_wave.send_packet(E, from_e, 0);
    u_wave.send_packet(E, from_e, 1);
    u_wave.send_packet(E, one_packet_list(KIND_END, wave, 8'h3C, '0), 0);
    wait_end(N, 3000, "wave 12");
    cycles(20);
    u_wave.set_ready_pattern(N, '0, 0);
    take_records();
    streams = new[3];
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    streams[1] = from_s;
    streams[2] = from_e;
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 12 under a ready pattern");
    check(u_wave.drops_after_take[N] > 10 && u_wave.takes_running[N] > 10 && u_wave.stalled_cycles[N] > 30,
          $sformatf("ready pattern: %0d drops right after a transfer, %0d transfers running, %0d stalled cycles",
                    u_wave.drops_after_take[N], u_wave.takes_running[N], u_wave.stalled_cycles[N]));

    // random ready on parent e, three children, a flood port held at the opening
    axi_sync();
    u_wave.clear_received(E);
    top_write(WF_CTRL, (E << 8) | (4'b1011 << 4) | 4'b1000);
    wave = 8'd13;
    u_wave.hold_ready(W, 1);
    u_wave.set_ready(E, 40);
    u_wave.clear_ready_counts(E);
    u_wave.send_packet(N, one_packet_list(KIND_START, wave, 8'h10, '0), 0);
    wait_sent(N);
    streams = new[4];
    for (int p = 0; p < 4; p++) begin
      neighbour_packets list;
      list = new();
      if (p != E) begin
        list.add_neighbour_summary(wave, 8'h40 + 8'(2 * p));
        list.add_neighbour_summary(wave, 8'h41 + 8'(2 * p));
        for (int k = 0; k < 2; k++)
          u_wave.send_packet(p, list, k);
        u_wave.send_packet(p, one_packet_list(KIND_END, wave, 8'h40 + 8'(2 * p), '0), 0);
      end
      streams[p] = list;
    end
    cycles(60);
    check(u_wave.received_count(W) == 0, "flood port held at the opening");
    u_wave.hold_ready(W, 0);
    wait_end(E, 3000, "wave 13");
    cycles(20);
    take_records();
    streams[E].add_summary(wave, hub, '0, records_now);
    seen = port_packets(E, wave, hub, holds);
    match_streams(E, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, "wave 13 under a random ready");
    check_own_first(seen, streams[E], "wave 13 under a random ready");
    check(u_wave.received_count(W) == 1 && u_wave.received[W][0].data == wf_header(KIND_START, wave, hub, '0)
          && u_wave.received[W][0].first && u_wave.received[W][0].last, "one start on the held flood port");
    check(u_wave.drops_after_take[E] > 10 && u_wave.takes_running[E] > 10,
          $sformatf("random ready: %0d drops right after a transfer, %0d transfers running",
                    u_wave.drops_after_take[E], u_wave.takes_running[E]));
    u_wave.set_ready(E, 100);
  endtask

  // RUN: PICKER
  // R6. Every slice but the whole-failing one runs the picker pattern, and slice 0 adds two bursts
  // in which every wire of a byte, then seven of its eight, fail in two words running.
  task automatic run_picker();
    int s;
    int all;
    int sample[8] = '{0, 1, 62, 63, 64, 65, 126, 127};
    int spread[5] = '{0, 20, 1, 101, 127};
    int burst_wires[6] = '{2, 22, 113, 115, 64, 126};
    s = 6;
    all = 3;
    for (int r = 0; r < SLICES; r++) begin
      if (r == all)
        continue;
      for (int k = 0; k < 11; k++)
        u_links.set_class_fault(r, 2 * k, FAULT_STUCK1);
      u_links.set_class_fault(r, 101, FAULT_STUCK0);
      u_links.set_class_fault(r, 127, FAULT_STUCK0);
    end
    for (int w = 0; w < WIRES; w++) begin
      u_links.add_flip(0, 0, 6, 40, w);
      u_links.add_flip(0, 0, 6, 41, w);
      if (w % 8 < 7) begin
        u_links.add_flip(0, 0, 6, 80, w);
        u_links.add_flip(0, 0, 6, 81, w);
      end
    end
    for (int r = 0; r < SLICES; r++) begin
      if (r == all)
        continue;
      slice_write(r, MODE, 1);
      slice_write(r, PRBS_LENGTH, 64);
      slice_write(r, CTRL, 1);
    end

    // whole group failing
    for (int w = 0; w < WIRES; w++)
      u_links.set_class_fault(all, w, FAULT_INVERT);
    slice_write(all, MODE, 1);
    slice_write(all, PRBS_LENGTH, 64);
    slice_write(all, CTRL, 1);

    check_status_in_class(s, 1, "picker");
    for (int r = 0; r < SLICES; r++) begin
      wait_paused(r, 0);
      note_record(r, 0);
    end
    check(u_links.results[s].dropped > 0, "bench: the picker merged events");
    check(u_links.results[0].dropped > 2 * 126 && u_links.results[0].dropped < COUNT_MAX,
          $sformatf("bench: slice 0 merged %0d events, short of saturation", u_links.results[0].dropped));
    check(u_links.results[all].dropped == COUNT_MAX, "bench: DROPPED saturates with every wire failing");
    foreach (sample[i])
      check_hist(all, sample[i], "whole group failing");
    check_group_results(all, "whole group failing");
    check_summary(all, 0);
    for (int k = 0; k < 11; k++)
      check_hist(s, 2 * k, "picker");
    check_hist(s, 22, "picker");
    check_hist(s, 101, "picker");
    check_hist(s, 127, "picker");
    check_hist(s, 1, "picker");
    check_group_results(s, "picker");
    check_summary(s, 0);
    for (int n = 0; n < 8; n++)
      expect_slice(s, LOG + n, u_links.results[s].log_entry[n], $sformatf("picker LOG[%0d]", n), 32'h0FFF_FFFF);
    expect_slice(s, LOG + 63, u_links.results[s].log_entry[63], "picker LOG[63]", 32'h0FFF_FFFF);

    // the other slices
    for (int r = 0; r < SLICES; r++) begin
      if (r == all || r == s)
        continue;
      foreach (spread[i])
        check_hist(r, spread[i], $sformatf("picker slice %0d", r));
      check_group_results(r, $sformatf("picker slice %0d", r));
      check_summary(r, 0);
    end
    foreach (burst_wires[i])
      check_hist(0, burst_wires[i], "picker bursts");
    for (int n = 0; n < 8; n++)
      expect_slice(0, LOG + n, u_links.results[0].log_entry[n], $sformatf("picker bursts LOG[%0d]", n), 32'h0FFF_FFFF);
    expect_slice(0, LOG + 63, u_links.results[0].log_entry[63], "picker bursts LOG[63]", 32'h0FFF_FFFF);
  endtask

  // RUN: PAUSE
  // R7. Alongside, slices 0 and 1 run PRBS classes long enough to set the upper bits of the class
  // cycle, and the other slices time out after more than 8,192 cycles of training: slices 3 and 6
  // on a dead link, and slices 2, 4 and 7 locked to the train frames of slice 3 or 6, which time
  // out later.
  task automatic run_pause();
    int s;
    int wires[$];
    int long_length[2] = '{12289, 16400};
    int dead[5] = '{2, 3, 4, 6, 7};
    int dead_source[5] = '{3, -1, 6, -1, 6};
    int dead_timeout[5] = '{8300, 8700, 8400, 8800, 8500};
    s = 5;
    for (int r = 0; r < 2; r++) begin
      for (int b = 8; b < 15; b++)
        if ((1 << b) < long_length[r])
          u_links.add_flip(r, 0, 7, 1 << b, 9 * b + r);
      u_links.add_flip(r, 0, 7, long_length[r] - 1, 127 - r);
      u_links.add_flip(r, 0, 7, long_length[r] - 2, 64);
      u_links.add_flip(r, 0, 3, 200, 5);
      slice_write(r, MODE, 1);
      slice_write(r, PRBS_LENGTH, long_length[r]);
      slice_write(r, CTRL, 1);
    end
    foreach (dead[i]) begin
      u_links.connect(dead[i], dead_source[i]);
      u_links.expect_train_fail(dead[i], 1);
      for (int w = 0; w < WIRES; w++)
        u_links.set_delay(dead[i], w, (w + i) % SKEW_WINDOW);
      slice_write(dead[i], MODE, 1);
      slice_write(dead[i], PRBS_LENGTH, 16);
      slice_write(dead[i], TRAIN_TIMEOUT, dead_timeout[i]);
    end
    foreach (dead[i])
      slice_write(dead[i], CTRL, 1);

    for (int g = 0; g < 2; g++)
      for (int i = 0; i < 24; i++) begin
        int c;
        int w;
        c = $urandom_range(7);
        w = (g == 0) ? $urandom_range(63) : 64 + $urandom_range(63);
        u_links.add_flip(s, g, c, $urandom_range(class_length(c, 32) - 1), w);
        wires.push_back(w);
      end
    slice_write(s, MODE, 1);
    slice_write(s, PRBS_LENGTH, 32);
    slice_write(s, CTRL, 1);
    cycles(600);
    expect_refused(s, LOG, "LOG read");
    expect_refused(s, HIST + 17, "HIST read");
    wait_paused(s, 0);
    note_record(s, 0);
    for (int i = 0; i < 24; i++)
      check_hist(s, wires[i], "pause group 0");
    check_log(s, "pause group 0");
    check_group_results(s, "pause group 0");
    check_summary(s, 0);

    slice_write(s, CTRL, 2);
    cycles(400);
    expect_slice(s, STATUS, 32'h1 | (1 << 3), "STATUS testing group 1", 32'h3F);
    expect_refused(s, HIST + 4 * wires[0], "HIST read in group 1");

    // release and length mid-group
    slice_write(s, CTRL, 2);
    slice_write(s, PRBS_LENGTH, 40);
    expect_slice(s, PRBS_LENGTH, 40, "PRBS_LENGTH written while testing");
    wait_paused(s, 1);
    note_record(s, 1);
    for (int i = 0; i < 48; i += 3)
      check_hist(s, wires[i], "pause group 1");
    check_log(s, "pause group 1");
    check_group_results(s, "pause group 1");
    check_summary(s, 0);
    check_summary(s, 1);

    slice_write(s, CTRL, 2);
    cycles(300);
    expect_slice(s, STATUS, 32'h1 | (2 << 3), "STATUS testing group 2 after the release", 32'h3F);

    // timed out
    foreach (dead[i]) begin
      wait_paused(dead[i], 0);
      note_record(dead[i], 0);
      check_group_results(dead[i], $sformatf("timed out slice %0d", dead[i]));
      if (dead_source[i] >= 0)
        check_delays(dead[i], $sformatf("timed out slice %0d", dead[i]));
      check_summary(dead[i], 0);
    end

    // long classes
    for (int r = 0; r < 2; r++) begin
      wait_paused(r, 0);
      note_record(r, 0);
      check(u_links.results[r].log_count == 9 + r, $sformatf("bench: slice %0d logged %0d entries", r,
                                                           u_links.results[r].log_count));
      check_log(r, $sformatf("long class slice %0d", r));
      check_group_results(r, $sformatf("long class slice %0d", r));
      check_hist(r, 127 - r, $sformatf("long class slice %0d", r));
      check_hist(r, 64, $sformatf("long class slice %0d", r));
      check_summary(r, 0);
    end
  endtask

  // RUN: LOG
  // R8 and S6
  task automatic run_log();
    int s;
    int prbs;
    s = 5;
    prbs = 64;
    u_links.set_delay(s, 20, SKEW_WINDOW / 2 + 1);
    u_links.set_delay(s, 21, 2);
    u_links.set_delay(s, 90, SKEW_WINDOW - 1);
    u_links.add_flip(s, 0, 0, 3, 50);
    u_links.add_flip(s, 0, 0, 3, 20);
    u_links.add_flip(s, 0, 1, 100, 70);
    u_links.add_flip(s, 0, 1, 100, 40);
    u_links.add_flip(s, 0, 2, 10, 21);
    u_links.add_flip(s, 0, 2, 12, 30);
    u_links.add_flip(s, 0, 3, 255, 127);
    u_links.add_flip(s, 0, 5, 0, 0);
    u_links.add_flip(s, 0, 6, 127, 90);
    u_links.add_flip(s, 0, 6, 120, 91);
    u_links.add_flip(s, 0, 7, 0, 64);
    u_links.add_flip(s, 0, 7, prbs - 1, 65);
    slice_write(s, MODE, 1);
    slice_write(s, PRBS_LENGTH, prbs);
    slice_write(s, CTRL, 1);

    // Slice 0 logs the first and the last wire of every byte as the lowest failing wire, with
    // each byte at its own delay.
    for (int w = 0; w < WIRES; w++)
      u_links.set_delay(0, w, (w / 8) % SKEW_WINDOW);
    for (int i = 0; i < 32; i++) begin
      int c;
      c = i % CLASSES;
      u_links.add_flip(0, 0, c, (37 * i + 3) % class_length(c, prbs), 8 * (i / 2) + 7 * (i % 2));
    end
    slice_write(0, MODE, 1);
    slice_write(0, PRBS_LENGTH, prbs);
    slice_write(0, CTRL, 1);

    wait_paused(s, 0);
    note_record(s, 0);
    check(u_links.results[s].log_count == 10, $sformatf("bench: %0d log entries expected", u_links.results[s].log_count));
    check_log(s, "log");
    check_group_results(s, "log");
    check_hist(s, 20, "log");
    check_hist(s, 21, "log");
    check_hist(s, 90, "log");
    check_summary(s, 0);

    wait_paused(0, 0);
    note_record(0, 0);
    check(u_links.results[0].log_count == 32, $sformatf("bench: slice 0 logged %0d entries", u_links.results[0].log_count));
    check_log(0, "log slice 0");
    check_group_results(0, "log slice 0");
    check_delays(0, "log slice 0");
    check_summary(0, 0);
  endtask

  // RUN: SUMMARY
  // S5. Slices 7 and 6 start late, so that their last records arrive while the own packet waits
  // on a held parent port, record 63 with body flit 15 waiting and record 55 with its own body
  // flit 18 waiting.
  task automatic run_summary();
    int solo_wires[SLICES][4] = '{'{73, 103, 106, 121}, '{0, 42, 85, 127}, '{2, 48, 64, 111}, '{80, 19, 31, 96},
                                  '{103, 7, 56, 120}, '{16, 47, 77, 126}, '{9, 34, 66, 101}, '{54, 23, 88, 125}};
    logic [7:0] wave;
    logic [7:0] hub;
    logic [31:0] march_status;
    logic [31:0] march_count;
    logic [31:0] march_address;
    logic [43:0] info;
    longint arrival_55;
    bit new_63;
    logic [19:0] records_old [RECORDS];
    logic [19:0] records_new [RECORDS];
    longint first_start;

    // a record per group
    for (int s = 0; s < SLICES; s++)
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < (s + g) % 4; i++)
          u_links.add_flip(s, g, (s + i) % 8, 3 + g + i, (16 * s + 5 * g + 9 * i) % WIRES);

    // Groups 0 to 3 anchor, align and vote on one wire, groups 5 and 6 vote at exactly half and
    // half plus one, and the later groups fail enough wires to set every count bit somewhere.
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g < 4; g++) begin
        u_links.set_solo(s, g, solo_wires[s][g]);
        u_links.add_flip(s, g, (s + g) % 6, 7 + g + 3 * s, solo_wires[s][g]);
      end
      u_links.set_vote_plan(s, 5, 0);
      u_links.set_vote_plan(s, 6, 1);
      for (int g = 4; g < GROUPS; g++)
        for (int i = 0; i < (37 * (8 * s + g)) % 100; i++)
          u_links.add_flip(s, g, (s + g + 1) % 6, 11 + 2 * g, (53 * i + 8 * s + g) % WIRES);
    end
    set_all_slices(ALIGN_WINDOW, 56);
    u_links.set_fault(2, 100, FAULT_STUCK1);
    for (int w = 8; w < 16; w++)
      u_links.set_class_fault(5, w, FAULT_INVERT);
    u_links.set_fault_groups(5, 8'b0100_1000);
    for (int w = 40; w < 44; w++)
      u_links.set_class_fault(6, w, FAULT_STUCK0);
    u_links.set_fault_groups(6, 8'b0000_0010);
    u_links.set_class_fault(4, 0, FAULT_INVERT);
    u_links.set_fault_groups(4, 8'b0010_0000);
    u_links.add_flip(7, 7, 1, 33, 77);
    u_links.add_flip(6, 7, 2, 44, 66);

    set_all_slices(PRBS_LENGTH, 8);
    slice_write(3, PRBS_LENGTH, 0);
    for (int s = 0; s < 6; s++)
      slice_write(s, CTRL, 1);
    first_start = cycle;
    while (cycle < first_start + 1000)
      cycles(10);
    slice_write(7, CTRL, 1);

    // March for the header
    u_tile.set_stuck(9, 60, 1);
    top_write(MARCH_LAST, 11);
    top_write(MARCH_SELECT, 10'h3C3);
    u_tile.expect_march(10'h3C3, 11, 1023);
    top_write(MARCH_CTRL, 1);
    wait_top(MARCH_STATUS, 32'h3, 32'h2, 2000, "March done");
    top_read(MARCH_STATUS, march_status);
    top_read(MARCH_FAIL_COUNT, march_count);
    top_read(MARCH_FAIL_ADDR, march_address);
    check(march_count == 3 && march_address == 9, "March result for the summary header");
    while (cycle < first_start + 2600)
      cycles(10);
    slice_write(6, CTRL, 1);

    // slices 0 to 5 done
    for (int s = 0; s < 6; s++)
      wait_status(s, 32'h7, 32'h4, 40000, "done");
    check(1, "slices 0 to 5 done after eight groups");
    for (int s = 0; s < 6; s++)
      expect_slice(s, STATUS, 32'h4 | (7 << 3), "STATUS done after group 7", 32'h3F);
    while (!(u_links.group[6] == 7 && u_links.state[6] != TX_ZEROS))
      cycles(10);
    check(u_links.group[7] == 7 && u_links.in_classes(7), "bench: slice 7 in the classes of group 7");
    for (int s = 0; s < SLICES; s++)
      for (int g = 0; g < GROUPS; g++)
        if (s < 6 || g < 7)
          note_record(s, g);
    take_records();
    records_old = records_now;

    // root wave, no children
    wave = 8'h60;
    hub = 8'hC4;
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, 1000);
    top_write(WF_CTRL, (1 << 16) | (W << 8) | 4'b0011);
    top_write(IRQ_STATUS, 7);
    top_write(IRQ_ENABLE, 4);
    u_wave.hold_ready(W, 1);
    top_write(WF_OPEN, wave);
    cycles(20);
    check(u_wave.received_count(W) == 0, "parent port held");

    // record 63 arrives
    u_wave.hold_ready(W, 0);
    wait_received(W, 16, 200, "summary packet up to body flit 14");
    u_wave.hold_ready(W, 1);
    while (!irq)
      cycles(1);
    check(u_wave.received_count(W) == 16, "record of slice 7 group 7 arrived with body flit 15 waiting");
    cycles(30);

    // record 55 arrives
    top_write(IRQ_STATUS, 4);
    u_wave.hold_ready(W, 0);
    wait_received(W, 19, 200, "summary packet up to body flit 17");
    u_wave.hold_ready(W, 1);
    while (!irq)
      cycles(1);
    arrival_55 = u_wave.now;
    check(u_wave.received_count(W) == 19, "record of slice 6 group 7 arrived with body flit 18 waiting");
    cycles(30);
    u_wave.hold_ready(W, 0);
    u_wave.set_ready(W, 60);
    wait_end(W, 2000, "root wave");

    note_record(6, 7);
    note_record(7, 7);
    take_records();
    records_new = records_now;
    check(records_old[55] != records_new[55] && records_old[63] != records_new[63],
          "bench: records 55 and 63 changed during the packet");
    new_63 = 0;
    for (int i = 0; i < u_wave.received_count(W); i++) begin
      wave_flit_t flit;
      int j;
      flit = u_wave.received[W][i];
      j = i - 1;
      if (j < 0 || j >= SUMMARY_BODY_FLITS)
        continue;
      for (int k = 0; k < 3 && 3 * j + k < RECORDS; k++) begin
        int index;
        logic [19:0] value;
        index = 3 * j + k;
        value = flit.data[20 * k +: 20];
        if (index == 55 && flit.shown > arrival_55)
          bench_fail("bench: body flit 18 was not waiting when record 55 arrived");
        if (index == 63 && value == records_new[63])
          new_63 = 1;
        else if (value != records_old[index])
          bench_fail($sformatf("summary body flit %0d record %0d is 0x%05h, expected 0x%05h (new 0x%05h)",
                               j, index, value, records_old[index], records_new[index]));
      end
    end
    check(1, $sformatf("summary flits hold whole records: record 55 old in the waiting flit, record 63 %s",
                       new_63 ? "new" : "old"));
    info = wf_summary_info(march_status, march_count, march_address);
    check(u_wave.received[W][0].data == wf_header(KIND_SUMMARY, wave, hub, info),
          $sformatf("summary header 0x%016h", u_wave.received[W][0].data));
    check(u_wave.received[W][SUMMARY_BODY_FLITS].data[63] == 0 && u_wave.received[W][SUMMARY_BODY_FLITS].last,
          "own packet ends with body flit 21, no truncation flag");
    check(u_wave.received_count(W) == SUMMARY_BODY_FLITS + 2 && u_wave.received[W][SUMMARY_BODY_FLITS + 1].data
          == wf_header(KIND_END, wave, hub, '0), "end packet follows the summary");
    for (int p = N; p <= S; p++)
      check(u_wave.received_count(p) == 1 && u_wave.received[p][0].data == wf_header(KIND_START, wave, hub, '0)
            && u_wave.received[p][0].first && u_wave.received[p][0].last, $sformatf("one start packet on port %0d", p));
    for (int s = 6; s < SLICES; s++)
      wait_status(s, 32'h7, 32'h4, 2000, "done");
    check_all_summary();
    expect_top(IRQ_STATUS, 32'h6, "IRQ_STATUS record and wave done", 32'hF);
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    logic [15:0] writable[7] = '{HUB_ID, IRQ_ENABLE, MARCH_SELECT, MARCH_LAST, MARCH_TIMEOUT, WF_CTRL, WF_TIMEOUT};
    axi_result_t together;
    logic [31:0] data;
    logic [1:0] response;

    // top reset values
    expect_top(HUB_ID, 0, "HUB_ID reset");
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS reset");
    expect_top(IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    expect_top(MARCH_SELECT, 0, "MARCH_SELECT reset");
    expect_top(MARCH_LAST, 0, "MARCH_LAST reset");
    expect_top(MARCH_TIMEOUT, 1023, "MARCH_TIMEOUT reset");
    expect_top(MARCH_STATUS, 0, "MARCH_STATUS reset");
    expect_top(MARCH_FAIL_ADDR, 0, "MARCH_FAIL_ADDR reset");
    expect_top(MARCH_FAIL_COUNT, 0, "MARCH_FAIL_COUNT reset");
    expect_top(MARCH_DROPPED, 0, "MARCH_DROPPED reset");
    expect_top(WF_CTRL, 0, "WF_CTRL reset");
    expect_top(WF_TIMEOUT, 4096, "WF_TIMEOUT reset");
    expect_top(WF_STATUS, 0, "WF_STATUS reset");
    expect_top(WF_DROPPED, 0, "WF_DROPPED reset");
    expect_top(summary_address(0, 0), 0, "SUMMARY first reset");
    expect_top(summary_address(7, 7), 0, "SUMMARY last reset");

    // field widths
    top_write(HUB_ID, 32'hFFFF_FFFF);
    expect_top(HUB_ID, 32'hFF, "HUB_ID width");
    top_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_top(IRQ_ENABLE, 32'hF, "IRQ_ENABLE width");
    top_write(MARCH_SELECT, 32'hFFFF_FFFF);
    expect_top(MARCH_SELECT, 32'h3FF, "MARCH_SELECT width");
    top_write(MARCH_LAST, 32'hDEAD_BEEF);
    expect_top(MARCH_LAST, 32'hDEAD_BEEF, "MARCH_LAST width");
    top_write(MARCH_TIMEOUT, 32'hFFFF_FFFF);
    expect_top(MARCH_TIMEOUT, 32'h3FF, "MARCH_TIMEOUT width");
    top_write(WF_CTRL, 32'hFFFF_FFFF);
    expect_top(WF_CTRL, 32'h1_03FF, "WF_CTRL width");
    top_write(WF_TIMEOUT, 32'hFFFF_FFFF);
    expect_top(WF_TIMEOUT, 32'hFFFF, "WF_TIMEOUT width");
    foreach (writable[i])
      top_write(writable[i], 0);

    // read-only and unmapped
    top_write(MARCH_STATUS, 32'hFFFF_FFFF);
    expect_top(MARCH_STATUS, 0, "MARCH_STATUS ignores writes");
    top_write(WF_STATUS, 32'hFFFF_FFFF);
    expect_top(WF_STATUS, 0, "WF_STATUS ignores writes");
    top_write(summary_address(3, 3), 32'hFFFF_FFFF);
    expect_top(summary_address(3, 3), 0, "SUMMARY ignores writes");
    top_write(16'h0060, 32'h1234_5678);
    expect_top(16'h0060, 0, "unmapped 0x0060");
    expect_top(16'h0200, 0, "unmapped 0x0200");
    expect_top(16'h7FFC, 0, "unmapped 0x7FFC");
    expect_top(16'h0054, 0, "unmapped 0x0054");

    // writes one address bit away from a register hit nothing
    foreach (writable[i])
      for (int b = 2; b < 15; b++) begin
        logic [15:0] alias_address;
        bit mapped;
        alias_address = writable[i] ^ (16'h1 << b);
        mapped = 0;
        foreach (writable[j])
          mapped |= alias_address == writable[j];
        mapped |= alias_address == IRQ_STATUS || alias_address == MARCH_CTRL || alias_address == WF_OPEN;
        if (!mapped)
          top_write(alias_address, 32'hFFFF_FFFF);
      end
    foreach (writable[i])
      expect_top(writable[i], 0, $sformatf("0x%04h after writes to its neighbours", writable[i]));
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS after writes to unmapped addresses");
    expect_top(WF_STATUS, 0, "WF_STATUS after writes to unmapped addresses");
    top_write(HUB_ID, 32'hFF);
    top_write(IRQ_ENABLE, 32'hF);
    top_write(MARCH_SELECT, 32'h3FF);
    top_write(MARCH_LAST, 32'hDEAD_BEEF);
    top_write(MARCH_TIMEOUT, 32'h3FF);
    top_write(WF_TIMEOUT, 32'hFFFF);

    // slice reset values and widths, responses stalled
    u_axi.stall_percent = 60;
    for (int s = 0; s < SLICES; s += 7) begin
      expect_slice(s, MODE, 0, "MODE reset");
      expect_slice(s, PRBS_LENGTH, 1024, "PRBS_LENGTH reset");
      expect_slice(s, ALIGN_WINDOW, 64, "ALIGN_WINDOW reset");
      expect_slice(s, TRAIN_TIMEOUT, 16384, "TRAIN_TIMEOUT reset");
      expect_slice(s, STATUS, 0, "STATUS reset");
      expect_slice(s, DROPPED, 0, "DROPPED reset");
      expect_slice(s, LOG_COUNT, 0, "LOG_COUNT reset");
      expect_slice(s, CLASS_FAIL, 0, "CLASS_FAIL reset");
      expect_slice(s, WIRE_FAIL + 3, 0, "WIRE_FAIL reset");
      expect_slice(s, WIRE_ALIGNED + 1, 0, "WIRE_ALIGNED reset");
      expect_slice(s, WIRE_DELAY + 15, 0, "WIRE_DELAY reset");
      expect_slice(s, CTRL, 0, "CTRL reads 0");
    end
    top_write(slice_address(4, PRBS_LENGTH), 32'hFF_FFFF);
    expect_slice(4, PRBS_LENGTH, 32'h7FFF, "PRBS_LENGTH width");
    top_write(slice_address(4, ALIGN_WINDOW), 32'hFF_FFFF);
    expect_slice(4, ALIGN_WINDOW, 32'hFF, "ALIGN_WINDOW width");
    top_write(slice_address(4, TRAIN_TIMEOUT), 32'hFF_FFFF);
    expect_slice(4, TRAIN_TIMEOUT, 32'hF_FFFF, "TRAIN_TIMEOUT width");
    top_write(slice_address(4, MODE), 32'hFF_FFFF);
    expect_slice(4, MODE, 1, "MODE width");
    top_write(slice_address(4, STATUS), 32'hFF_FFFF);
    expect_slice(4, STATUS, 0, "STATUS ignores writes");
    top_write(slice_address(4, 'h030), 32'h12_3456);
    expect_slice(4, 'h030, 0, "slice unmapped 0x030");
    expect_slice(4, 'h140, 0, "slice unmapped 0x140");
    expect_slice(4, 'h005, 0, "slice unmapped 0x005");
    expect_slice(4, 'h018, 0, "slice unmapped 0x018");
    expect_slice(4, 'h01F, 0, "slice unmapped 0x01F");
    axi_sync();
    u_axi.stall_percent = 0;

    // address bits 1:0
    expect_top(HUB_ID | 16'h3, 32'hFF, "HUB_ID read at byte address 3");
    top_write(HUB_ID | 16'h2, 32'h3C);
    expect_top(HUB_ID, 32'h3C, "HUB_ID written at byte address 2");
    expect_slice(0, PRBS_LENGTH, 1024, "PRBS_LENGTH at an aligned address");
    expect_top(slice_address(4, PRBS_LENGTH) | 16'h1, 32'h7FFF, "slice register read at byte offset 1");

    // write and read together
    axi_post(make_request(1, HUB_ID, 32'hA5, 1, HUB_ID, EXPECT_NONE), together);
    check(together.write_response == OKAY && together.read_response == OKAY && together.read_data == 32'hA5,
          $sformatf("write and read together: read 0x%0h", together.read_data));
    check(u_axi.aw_edge <= u_axi.ar_edge, "write address taken no later than the read address");

    // refused reads
    slice_write(2, MODE, 1);
    slice_write(2, PRBS_LENGTH, 16);
    top_write(IRQ_STATUS, 7);
    top_write(IRQ_ENABLE, 4);
    slice_write(2, CTRL, 1);
    cycles(200);
    expect_slice(2, STATUS, 1, "STATUS busy", 32'h7);
    expect_refused(2, LOG + 3, "LOG read");
    expect_refused(2, HIST + 100, "HIST read");
    expect_slice(2, PRBS_LENGTH, 16, "PRBS_LENGTH read while testing");
    slice_write(2, CTRL, 1);
    check(!irq, "no interrupt before the record");
    wait_paused(2, 0);
    note_record(2, 0);
    check(irq, "irq for a record");
    expect_top(IRQ_STATUS, 4, "IRQ_STATUS record received");
    slice_read(2, HIST + 100, data, response);
    check(response == OKAY && data == 0, "HIST read while paused");
    check_summary(2, 0);
    top_write(IRQ_STATUS, 4);
    cycles(4);
    check(!irq, "irq cleared by writing 1");
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS cleared");

    // wave done interrupt
    top_write(IRQ_ENABLE, 2);
    top_write(WF_CTRL, (1 << 16) | (E << 8));
    top_write(WF_OPEN, 8'h11);
    wait_end(E, 500, "root wave with no children");
    u_wave.send_packet(S, one_packet_list(KIND_START, 8'h12, 8'h40, '0), 0);
    wait_sent(S);
    cycles(20);
    expect_top(WF_DROPPED, 0, "WF_DROPPED a start at the root is not counted");
    expect_top(WF_STATUS, 32'h11, "WF_STATUS the root ignores a start", 32'hFF);
    cycles(10);
    check(irq, "irq for wave done");
    expect_top(IRQ_STATUS, 2, "IRQ_STATUS wave done", 32'hB);
    top_write(IRQ_ENABLE, 0);
    cycles(4);
    check(!irq, "irq off when disabled");
    expect_top(IRQ_STATUS, 2, "IRQ_STATUS kept while disabled", 32'hB);

    // MODE of every slice after resets that end on either clk parity
    for (int low = 21; low <= 22; low++) begin
      axi_sync();
      core_reset(low);
      cycles(12);
      for (int s = 0; s < SLICES; s++)
        expect_slice(s, MODE, 0, $sformatf("MODE of slice %0d after a core reset of %0d cycles", s, low));
    end
  endtask

  // RUN: SILENT INPUT INTERRUPT
  // Every wave here opens on a start taken at a planned edge from a port that is not expected, so
  // the silent mark, and with it irq, falls a fixed number of edges after that start. The bench
  // can't see the status edge itself. It measures where reads of IRQ_STATUS and WF_STATUS first
  // see a bit against the irq rise, and holds the silent bit to the offset of the wave done bit.
  logic [7:0] silent_wave = 8'h30;
  longint silent_delay;     // irq rise less start edge and WF_TIMEOUT, silent input
  longint done_delay;       // the same, wave done
  longint clear_delay;      // from a write handshake to the edge at which IRQ_STATUS clears
  int axi_parity;
  longint read_lead;        // from posting a read to its handshake
  longint write_lead;

  function automatic string port_name(int p);
    case (p)
      N: return "n";
      S: return "s";
      E: return "e";
      default: return "w";
    endcase
  endfunction

  // A top register access posted at the falling edge after edge post_edge. Its handshake edge
  // is given in the numbering of the wavefront agent, one below the AXI agent's count.
  task automatic access_at(bit write, logic [15:0] address, logic [31:0] data, longint post_edge,
                           output longint handshake, output logic [31:0] read_data);
    axi_result_t result;
    axi_sync();
    do
      @(negedge clk);
    while (u_wave.now < post_edge);
    require(u_wave.now == post_edge, $sformatf("bench: access planned for edge %0d posted at %0d", post_edge,
                                               u_wave.now));
    axi_post(make_request(write, address, data, !write, address, EXPECT_OKAY), result);
    handshake = (write ? u_axi.aw_edge : u_axi.ar_edge) - 1;
    read_data = result.read_data;
  endtask

  // first start edge from earliest that puts edge start + offset on an AXI handshake
  function automatic longint start_for(longint earliest, longint offset);
    return ((earliest + offset) % 2 == axi_parity) ? earliest : earliest + 1;
  endfunction

  task automatic silent_setup(logic [3:0] inputs, int parent, int timeout, logic [3:0] enable);
    top_write(HUB_ID, 8'h6C);
    top_write(WF_TIMEOUT, timeout);
    top_write(WF_CTRL, (parent << 8) | (inputs << 4));
    top_write(IRQ_STATUS, 32'hF);
    top_write(IRQ_ENABLE, enable);
    cycles(4);
    require(!irq, "irq low before the wave");
    for (int p = 0; p < 4; p++)
      u_wave.clear_received(p);
  endtask

  task automatic silent_open(int from, longint start);
    silent_wave++;
    u_wave.send_packet(from, one_packet_list(KIND_START, silent_wave, 8'h20, '0), 0, start - 1);
    wait_sent(from);
    require(u_wave.last_sent_edge[from] == start, $sformatf("bench: start taken at edge %0d, planned %0d",
                                                            u_wave.last_sent_edge[from], start));
  endtask

  // One wave with input p silent and one read whose handshake falls offset edges after the
  // expected irq rise.
  task automatic silent_read(int p, int timeout, logic [3:0] enable, longint delay, int offset,
                             logic [15:0] address, output logic [31:0] data);
    longint start;
    longint handshake;
    longint rise;
    silent_setup(4'(1 << p), (p + 1) % 4, timeout, enable);
    start = start_for(u_wave.now + 8, timeout + delay + offset);
    silent_open((p + 2) % 4, start);
    access_at(0, address, 0, start + timeout + delay + offset - read_lead, handshake, data);
    require(handshake == start + timeout + delay + offset,
            $sformatf("bench: read handshake at edge %0d, planned %0d", handshake, start + timeout + delay + offset));
    wait_end((p + 1) % 4, 400, "wave of the read sweep");
    cycles(4);
    rise = first_edge(irq_rises, start);
    require(rise == start + timeout + delay, $sformatf("irq rose %0d edges after the start, expected %0d",
                                                       rise - start, timeout + delay));
  endtask

  task automatic run_silent_irq();
    int timeout;
    int short_timeout;
    longint start;
    longint rise;
    longint fall;
    longint again;
    longint handshake;
    longint reset_begin;
    longint reset_end;
    longint hold_edge;
    longint silent_lag [4];
    logic [31:0] data;
    int threshold;
    int parent;
    int from;
    int cut_status;
    bit cut_done;
    packet_list streams[];
    packet_list seen;
    int holds;

    timeout = 40;
    short_timeout = 12;

    // handshake leads
    access_at(0, IRQ_STATUS, 0, u_wave.now + 4, handshake, data);
    axi_parity = handshake % 2;
    start = start_for(u_wave.now + 6, 1);
    access_at(0, IRQ_STATUS, 0, start, handshake, data);
    read_lead = handshake - start;
    start = start_for(u_wave.now + 6, 1);
    access_at(1, IRQ_ENABLE, 0, start, handshake, data);
    write_lead = handshake - start;
    check(handshake % 2 == axi_parity, $sformatf("bench: reads lead by %0d edges, writes by %0d", read_lead,
                                                write_lead));

    // each input alone
    for (int p = N; p <= W; p++) begin
      parent = (p + 1) % 4;
      from = (p + 2) % 4;
      silent_setup(4'(1 << p), parent, timeout, 4'h8);
      start = start_for(u_wave.now + 8, p);
      silent_open(from, start);
      cycles(8);
      expect_top(IRQ_STATUS, 0, $sformatf("IRQ_STATUS while %s times out", port_name(p)));
      expect_top(WF_STATUS, 32'h100 | silent_wave, $sformatf("WF_STATUS while %s times out", port_name(p)),
                 32'h3FFFF);
      wait_end(parent, 400, $sformatf("wave with %s silent", port_name(p)));
      cycles(4);
      rise = first_edge(irq_rises, start);
      if (rise < 0)
        bench_fail($sformatf("no irq for %s silent", port_name(p)));
      if (p == N)
        silent_delay = rise - start - timeout;
      check(rise - start - timeout == silent_delay,
            $sformatf("irq for %s silent at start + WF_TIMEOUT + %0d, start %0d edges from an AXI edge",
                      port_name(p), rise - start - timeout, p % 2));
      expect_top(WF_STATUS, (1 << (10 + p)) | (1 << 9) | silent_wave,
                 $sformatf("WF_STATUS %s silent, wave done", port_name(p)), 32'h3FEFF);
      expect_top(IRQ_STATUS, 32'hA, $sformatf("IRQ_STATUS %s silent, wave done", port_name(p)));
      for (int q = 0; q < 4; q++)
        if (q != parent)
          require(u_wave.received_count(q) == 0, $sformatf("port %0d carried a flit with no flood output", q));
      take_records();
      streams = new[2];
      streams[0] = new();
      streams[0].add_summary(silent_wave, 8'h6C, '0, records_now);
      streams[1] = one_packet_list(KIND_SILENT, silent_wave, 8'h6C, 44'(p));
      seen = port_packets(parent, silent_wave, 8'h6C, holds);
      match_streams(parent, seen, streams, wf_header(KIND_END, silent_wave, 8'h6C, '0), 1,
                    $sformatf("wave with %s silent", port_name(p)));
      silent_lag[p] = shown_at(parent, wf_header(KIND_SILENT, silent_wave, 8'h6C, 44'(p))) - rise;
      if (p == N) begin
        top_write(IRQ_STATUS, 32'hFFFF_FFF0);
        expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS after ones written to bits 31:4");
      end

      // clear
      axi_sync();
      access_at(1, IRQ_STATUS, 8, u_wave.now + 4, handshake, data);
      cycles(6);
      fall = first_edge(irq_falls, rise);
      if (fall < 0)
        bench_fail($sformatf("irq for %s silent not cleared by writing 1", port_name(p)));
      if (p == N)
        clear_delay = fall - 1 - handshake;
      check(fall > handshake && fall - 1 - handshake == clear_delay,
            $sformatf("irq for %s silent held until the clear, and fell %0d edges after its handshake",
                      port_name(p), fall - handshake));
      expect_top(IRQ_STATUS, 2, $sformatf("IRQ_STATUS bit 3 cleared after %s", port_name(p)));
    end
    check(silent_delay >= 2 && silent_delay <= 12,
          $sformatf("irq %0d edges after the start and WF_TIMEOUT", silent_delay));

    // Twelve cycles put the mark inside the own summary, so the silent packet waits behind it
    // and only the mark can set the bit at the same offset.
    silent_setup(4'b0100, W, short_timeout, 4'h8);
    start = start_for(u_wave.now + 8, 0);
    silent_open(N, start);
    wait_end(W, 400, "wave with e silent and a short timeout");
    cycles(4);
    rise = first_edge(irq_rises, start);
    check(rise - start - short_timeout == silent_delay,
          $sformatf("irq for e silent at start + WF_TIMEOUT + %0d with WF_TIMEOUT %0d", rise - start - short_timeout,
                    short_timeout));
    check(shown_at(W, wf_header(KIND_SILENT, silent_wave, 8'h6C, 44'(E))) - rise > silent_lag[E] + 4,
          "bench: the silent packet waited behind the own summary");
    expect_top(WF_STATUS, (1 << 12) | (1 << 9) | silent_wave, "WF_STATUS e silent, short timeout", 32'h3FEFF);
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent, short timeout");

    // bit 3 not enabled
    silent_setup(4'b0010, E, timeout, 4'h7);
    start = start_for(u_wave.now + 8, 1);
    silent_open(W, start);
    wait_end(E, 400, "wave with s silent, bits 2 to 0 enabled");
    cycles(4);
    rise = first_edge(irq_rises, start);
    done_delay = rise - start - timeout;
    check(rise > start + timeout + silent_delay,
          $sformatf("irq with bit 3 disabled rose at start + WF_TIMEOUT + %0d, for the wave done", done_delay));
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS s silent with bit 3 disabled");
    silent_setup(4'b1000, N, timeout, 4'h5);
    start = start_for(u_wave.now + 8, 0);
    silent_open(S, start);
    wait_end(N, 400, "wave with w silent, bits 2 and 0 enabled");
    cycles(10);
    check(first_edge(irq_rises, start) < 0, "no irq for w silent and the wave done while not enabled");
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS w silent, not enabled");
    top_write(IRQ_ENABLE, 8);
    cycles(6);
    check(irq, "irq for a pending silent bit once enabled");
    top_write(IRQ_ENABLE, 0);
    cycles(6);
    check(!irq, "irq off once disabled");

    // Reads of the wave done bit find where a read first sees a status bit, counted from the
    // irq rise. The silent bits must appear at the same read offset.
    threshold = 99;
    for (int offset = -8; offset <= 2; offset++) begin
      silent_read(S, timeout, 4'h2, done_delay, offset, IRQ_STATUS, data);
      if (data[1] && threshold == 99)
        threshold = offset;
      require(data[1] == (threshold != 99), "IRQ_STATUS bit 1 lost again in the read sweep");
      if (threshold != 99 && offset == threshold + 1)
        break;
    end
    check(threshold > -8 && threshold < 2,
          $sformatf("IRQ_STATUS[1] first read at a handshake %0d edges from the irq rise", threshold));
    for (int offset = threshold - 1; offset <= threshold; offset++) begin
      silent_read(N, timeout, 4'h8, silent_delay, offset, IRQ_STATUS, data);
      check(data[3] == (offset == threshold), $sformatf("IRQ_STATUS[3] read %0d at a handshake %0d edges from the irq rise",
                                                      data[3], offset));
      silent_read(N, timeout, 4'h8, silent_delay, offset, WF_STATUS, data);
      check(data[10] == (offset == threshold), $sformatf("WF_STATUS[10] read %0d at a handshake %0d edges from the irq rise",
                                                       data[10], offset));
    end

    // clear against the mark, offsets in edges from the mark to the clear
    for (int offset = -2; offset <= 2; offset++) begin
      longint mark_to_handshake;
      int p;
      p = offset + 2;
      if (p > W)
        p = N;
      parent = (p + 1) % 4;
      silent_setup(4'(1 << p), parent, timeout, 4'h8);
      mark_to_handshake = timeout + silent_delay - 1 + offset - clear_delay;
      start = start_for(u_wave.now + 8, mark_to_handshake);
      silent_open((p + 2) % 4, start);
      access_at(1, IRQ_STATUS, 8, start + mark_to_handshake - write_lead, handshake, data);
      require(handshake == start + mark_to_handshake, $sformatf("bench: clear handshake at edge %0d, planned %0d",
                                                                handshake, start + mark_to_handshake));
      wait_end(parent, 400, "wave of the clear sweep");
      cycles(4);
      rise = first_edge(irq_rises, start);
      fall = first_edge(irq_falls, start);
      check(rise == start + timeout + silent_delay, $sformatf("irq for %s silent with a clear %0d edges from the mark",
                                                             port_name(p), offset));
      if (offset <= 0) begin
        check(fall < 0, $sformatf("IRQ_STATUS[3] kept with a clear %0d edges from the mark", offset));
        expect_top(IRQ_STATUS, 32'hA, $sformatf("IRQ_STATUS set with a clear %0d edges from the mark", offset));
      end else begin
        check(fall == rise + offset, $sformatf("irq fell %0d edges after it rose, clear %0d edges after the mark",
                                               fall - rise, offset));
        expect_top(IRQ_STATUS, 32'h2, $sformatf("IRQ_STATUS clear with a clear %0d edges after the mark", offset));
      end
    end

    // two inputs in one cycle
    silent_setup(4'b0101, S, timeout, 4'h8);
    start = start_for(u_wave.now + 8, 0);
    silent_open(W, start);
    wait_end(S, 400, "wave with n and e silent together");
    cycles(4);
    rise = first_edge(irq_rises, start);
    check(rise == start + timeout + silent_delay, "irq for n and e silent in one cycle");
    expect_top(WF_STATUS, (4'b0101 << 10) | (1 << 9) | silent_wave, "WF_STATUS n and e silent", 32'h3FEFF);
    top_write(IRQ_STATUS, 8);
    cycles(20);
    fall = first_edge(irq_falls, rise);
    check(fall > rise && first_edge(irq_rises, fall) < 0, "irq cleared once for two inputs marked together");
    expect_top(IRQ_STATUS, 2, "IRQ_STATUS after the clear of two inputs marked together");

    // two inputs one after another, cleared between them
    silent_setup(4'b0101, S, timeout, 4'h8);
    start = start_for(u_wave.now + 8, 1);
    silent_open(W, start);
    u_wave.send_packet(E, one_packet_list(KIND_HOLD, silent_wave, 8'h21, '0), 0, start + 20);
    wait_sent(E);
    hold_edge = u_wave.last_sent_edge[E];
    while (first_edge(irq_rises, start) < 0) begin
      if (u_wave.now > start + timeout + 40)
        bench_fail("no irq for n silent");
      cycles(1);
    end
    top_write(IRQ_STATUS, 8);
    wait_end(S, 400, "wave with n and e silent one after another");
    cycles(4);
    rise = first_edge(irq_rises, start);
    fall = first_edge(irq_falls, rise);
    again = first_edge(irq_rises, fall);
    check(rise == start + timeout + silent_delay && fall > rise && fall < hold_edge + timeout,
          "irq for n silent cleared before e times out");
    check(again > hold_edge + timeout, $sformatf("irq again for e silent, %0d edges after its hold", again - hold_edge));
    expect_top(WF_STATUS, (4'b0101 << 10) | (1 << 9) | silent_wave, "WF_STATUS n then e silent", 32'h3FEFF);
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent after n was cleared");

    // rst_n while e times out again, bit 3 still set
    silent_setup(4'b0100, W, timeout, 4'h8);
    start = start_for(u_wave.now + 8, 0);
    silent_open(N, start);
    wait_end(W, 400, "wave with e silent before rst_n");
    cycles(4);
    check(irq, "irq for e silent before rst_n");
    u_wave.clear_received(W);
    start = start_for(u_wave.now + 8, 1);
    silent_open(N, start);
    while (u_wave.now < start + 20)
      @(negedge clk);
    check(u_wave.received_count(W) > 0, "own summary leaving when rst_n falls");
    rst_n = 1'b0;
    ticks(30);
    do
      @(negedge clk);
    while (u_axi.last_edge_axi);
    rst_n = 1'b1;
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS first access after rst_n");
    expect_top(IRQ_ENABLE, 0, "IRQ_ENABLE after rst_n");
    cycles(timeout + 40);
    check(first_edge(irq_rises, start) < 0, "no irq after rst_n cleared a running timer");
    expect_top(WF_STATUS, 0, "WF_STATUS after rst_n during a timeout");
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS no silent mark after rst_n");
    silent_setup(4'b0100, W, timeout, 4'h8);
    start = start_for(u_wave.now + 8, 1);
    silent_open(N, start);
    wait_end(W, 400, "wave with e silent after rst_n");
    cycles(4);
    check(first_edge(irq_rises, start) == start + timeout + silent_delay, "irq for e silent after rst_n");
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS e silent after rst_n");

    // s_axi_aresetn while n times out, with a slice read open
    silent_setup(4'b0001, S, timeout, 4'h8);
    start = start_for(u_wave.now + 8, 0);
    silent_open(E, start);
    cut_done = 0;
    fork
      begin
        axi_result_t result;
        axi_post(make_request(0, '0, '0, 1, slice_address(0, PRBS_LENGTH), EXPECT_NONE, '0, '1, "", 1), result);
        cut_status = result.status;
        cut_done = 1;
      end
    join_none
    while (u_axi.reads_open == 0)
      @(negedge clk);
    u_axi.set_reset(0);
    reset_begin = u_wave.now;
    check(reset_begin < start + timeout, "s_axi_aresetn falls before n times out");
    wait_end(S, 400, "wave with n silent during s_axi_aresetn");
    ticks(10);
    u_axi.set_reset(1);
    reset_end = u_wave.now;
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS first access after s_axi_aresetn");
    expect_top(IRQ_ENABLE, 8, "IRQ_ENABLE kept through s_axi_aresetn");
    expect_top(WF_STATUS, (1 << 10) | (1 << 9) | silent_wave, "WF_STATUS n silent during s_axi_aresetn", 32'h3FEFF);
    axi_sync();
    check(cut_done && cut_status == 1, "slice read cut by s_axi_aresetn got no response");
    rise = first_edge(irq_rises, start);
    check(rise == start + timeout + silent_delay && rise > reset_begin && rise < reset_end,
          "irq for n silent on time during s_axi_aresetn");
    check(irq, "irq still set after s_axi_aresetn");
    top_write(IRQ_STATUS, 8);
    cycles(6);
    check(!irq, "irq cleared after s_axi_aresetn");
  endtask

  // RUN: AXI ORDER
  // A write held through rst_n is taken ahead of a read that joins it after the reset, and a
  // write and a read offered together right after a reset are taken write first.
  task automatic run_axi_order();
    axi_result_t held;
    axi_result_t together;
    longint release_edge;
    bit held_done;

    // The write is offered two AXI cycles after rst_n falls and rst_n rises six AXI cycles later,
    // so the read joins in the AXI cycle in which rst_n rises, then in the one after it.
    for (int delay = 6; delay <= 7; delay++) begin
      axi_sync();
      u_axi.wait_slot();
      rst_n = 1'b0;
      ticks(2);
      u_axi.read_delay = delay;
      held_done = 0;
      fork
        begin
          axi_post(make_request(1, HUB_ID, 32'h5C, 1, HUB_ID, EXPECT_NONE), held);
          held_done = 1;
        end
      join_none
      ticks(14);
      rst_n = 1'b1;
      release_edge = u_axi.edge_count;
      wait (held_done);
      u_axi.read_delay = 0;
      check(held.write_response == OKAY && u_axi.aw_edge > release_edge,
            $sformatf("write held through rst_n taken after the reset, read offered %0d AXI cycles after the write", delay));
      check(held.read_response == OKAY && held.read_data == 32'h5C,
            $sformatf("read joining a write of 0x5c held through rst_n answered %0d with 0x%0h", held.read_response,
                      held.read_data));
      check(u_axi.aw_edge < u_axi.ar_edge, "write address held through rst_n taken before the read address");
    end

    // both resets, then a write and a read together
    axi_sync();
    u_axi.set_reset(0);
    rst_n = 1'b0;
    ticks(20);
    rst_n = 1'b1;
    u_axi.release_at_power_on();
    axi_post(make_request(1, HUB_ID, 32'hA7, 1, HUB_ID, EXPECT_NONE), together);
    check(together.write_response == OKAY && together.read_response == OKAY && together.read_data == 32'hA7,
          $sformatf("write of 0xa7 and read together right after both resets, read 0x%0h", together.read_data));
    check(u_axi.aw_edge <= u_axi.ar_edge, "write address taken first right after both resets");

    // s_axi_aresetn alone, then a write and a read together
    u_axi.set_reset(0);
    ticks(12);
    u_axi.set_reset(1);
    axi_post(make_request(1, HUB_ID, 32'h3E, 1, HUB_ID, EXPECT_NONE), together);
    check(together.write_response == OKAY && together.read_response == OKAY && together.read_data == 32'h3E,
          $sformatf("write of 0x3e and read together right after s_axi_aresetn, read 0x%0h", together.read_data));
    check(u_axi.aw_edge <= u_axi.ar_edge, "write address taken first right after s_axi_aresetn");
  endtask

  // RUN: PARENT MOVE
  // A root hub with one child forwards a short packet and holds its end packet on a stalled
  // parent port. The wave is done only once the end packet has left, and a port that stops being
  // the parent, while the end packet waits, still sends it unchanged.
  task automatic stalled_end(int p, logic [7:0] wave, bit move_waiting);
    int child;
    int other;
    logic [7:0] hub;
    logic [7:0] child_hub;
    logic [63:0] end_flit;
    logic [63:0] short_packet[$];
    logic [31:0] control;
    packet_list from_child;
    packet_list streams[];
    packet_list seen;
    longint hold_begin;
    longint taken;
    longint rise;
    int holds;
    string what;

    child = (p + 1) % 4;
    other = (p + 2) % 4;
    hub = 8'h80 + 8'(p);
    child_hub = 8'h90 + 8'(child);
    end_flit = wf_header(KIND_END, wave, hub, '0);
    control = (1 << 16) | (1 << (4 + child));
    what = $sformatf("wave %0d, parent %s", wave, port_name(p));
    axi_sync();
    for (int q = 0; q < 4; q++)
      u_wave.clear_received(q);
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, 3000);
    top_write(WF_CTRL, control | (p << 8));
    top_write(IRQ_STATUS, 32'hF);
    top_write(IRQ_ENABLE, 2);
    top_write(WF_OPEN, wave);

    // short packet from the child
    short_packet.delete();
    short_packet.push_back(wf_header(KIND_SUMMARY, wave, child_hub, 44'h0_0000_0042));
    short_packet.push_back(64'h0123_4567_89AB_CDEF);
    from_child = new();
    from_child.add(short_packet);
    u_wave.send_packet(child, from_child, 0);
    wait_received(p, SUMMARY_BODY_FLITS + 3, 300, {what, ": own summary and the short packet"});

    // end packet held
    u_wave.hold_ready(p, 1);
    hold_begin = u_wave.now;
    cycles(20);
    u_wave.send_packet(child, one_packet_list(KIND_END, wave, child_hub, '0), 0);
    while (!(wf_out_valid[p] && wf_out_data[p] == end_flit)) begin
      if (u_wave.now > hold_begin + 100)
        bench_fail($sformatf("%s: end packet not shown on the stalled parent port", what));
      cycles(1);
    end
    expect_top(WF_STATUS, (1 << (14 + child)) | wave, {what, ": WF_STATUS not done while the end packet waits"},
               32'h3FEFF);
    expect_top(IRQ_STATUS, 0, {what, ": IRQ_STATUS no wave done while the end packet waits"});
    axi_sync();
    check(!irq, {what, ": no irq while the end packet waits"});
    if (move_waiting) begin
      top_write(WF_CTRL, control | (other << 8));
      cycles(20);
      check(wf_out_valid[p] && wf_out_first[p] && wf_out_last[p] && wf_out_data[p] == end_flit,
            $sformatf("%s: end packet still shown after the parent moved to %s", what, port_name(other)));
    end
    while (u_wave.now < hold_begin + 400)
      cycles(1);
    u_wave.hold_ready(p, 0);
    wait_end(p, 100, what);
    cycles(20);

    // done after the transfer
    taken = -1;
    for (int i = 0; i < u_wave.received_count(p); i++)
      if (u_wave.received[p][i].data == end_flit)
        taken = u_wave.received[p][i].taken;
    rise = first_edge(irq_rises, hold_begin);
    check(rise == taken + 2, $sformatf("%s: irq for the wave done %0d edges after the end packet's transfer", what,
                                       rise - taken));
    expect_top(WF_STATUS, (1 << (14 + child)) | (1 << 9) | wave, {what, ": WF_STATUS done once the end packet left"},
               32'h3FEFF);
    expect_top(IRQ_STATUS, 2, {what, ": IRQ_STATUS wave done"});

    // parent moved after the wave is done
    if (!move_waiting) begin
      top_write(WF_CTRL, control | (other << 8));
      cycles(40);
    end
    take_records();
    streams = new[2];
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    streams[1] = from_child;
    seen = port_packets(p, wave, hub, holds);
    match_streams(p, seen, streams, end_flit, 1, what);
    check_own_first(seen, streams[0], what);
    for (int q = 0; q < 4; q++)
      if (q != p)
        check(u_wave.received_count(q) == 0, $sformatf("%s: nothing on %s", what, port_name(q)));
    expect_top(WF_STATUS, (1 << (14 + child)) | (1 << 9) | wave, {what, ": WF_STATUS done after the parent moved"},
               32'h3FEFF);
  endtask

  task automatic run_parent_move();
    for (int p = N; p <= W; p++)
      stalled_end(p, 8'(1 + p), 0);
    for (int p = N; p <= W; p++)
      stalled_end(p, 8'(5 + p), 1);
  endtask

  // RUN: AFTER END
  // An input made expected after the end packet counts from the next opening, and a packet of
  // the finished wave is dropped.
  task automatic run_after_end();
    logic [7:0] hub;
    int timeout;
    longint cleared;
    longint handshake;
    longint rise;
    int count;
    logic [31:0] data;
    logic [31:0] dropped_before;
    packet_list streams[];
    packet_list seen;
    int holds;

    hub = 8'h2B;
    timeout = 100;
    top_write(HUB_ID, hub);
    top_write(WF_TIMEOUT, timeout);
    top_write(WF_CTRL, (1 << 16) | (E << 8) | (4'b0001 << 4));
    top_write(IRQ_ENABLE, 32'hF);
    top_write(WF_OPEN, 1);

    // wave 1 with n alone
    streams = new[2];
    streams[1] = neighbour_summary(1, 8'h51);
    u_wave.send_packet(N, streams[1], 0);
    u_wave.send_packet(N, one_packet_list(KIND_END, 1, 8'h51, '0), 0);
    wait_end(E, 1000, "wave 1 with n expected");
    cycles(10);
    take_records();
    streams[0] = new();
    streams[0].add_summary(1, hub, '0, records_now);
    seen = port_packets(E, 1, hub, holds);
    match_streams(E, seen, streams, wf_header(KIND_END, 1, hub, '0), 1, "wave 1 with n expected");
    check_own_first(seen, streams[0], "wave 1 with n expected");
    expect_top(WF_STATUS, (1 << 14) | (1 << 9) | 1, "WF_STATUS wave 1 done", 32'h3FEFF);
    axi_sync();
    check(irq, "irq for wave 1 done");

    // s expected from the next wave
    top_write(IRQ_STATUS, 32'hF);
    top_write(WF_CTRL, (1 << 16) | (E << 8) | (4'b0011 << 4));
    cleared = u_wave.now;
    count = u_wave.received_count(E);
    cycles(4 * timeout);
    check(u_wave.received_count(E) == count,
          $sformatf("nothing on e after the end of wave 1 once s is expected (flit 0x%016h sent)",
                    u_wave.received_count(E) > count ? u_wave.received[E][count].data : 64'h0));
    check(first_edge(irq_rises, cleared) < 0, "no irq after the end of wave 1 once s is expected");
    expect_top(IRQ_STATUS, 0, "IRQ_STATUS no silent mark after the end of wave 1");
    expect_top(WF_STATUS, (1 << 14) | (1 << 9) | 1, "WF_STATUS wave 1 done, n ended, s not silent", 32'h3FEFF);

    // late packet of wave 1 from s
    top_read(WF_DROPPED, dropped_before);
    u_wave.send_packet(S, neighbour_summary(1, 8'h52), 0);
    wait_sent(S);
    cycles(20);
    expect_top(WF_DROPPED, dropped_before + SUMMARY_BODY_FLITS + 1, "WF_DROPPED a packet of wave 1 from s after the end");
    axi_sync();
    check(u_wave.received_count(E) == count, "packet of wave 1 from s not forwarded after the end");
    check(first_edge(irq_rises, cleared) < 0, "no irq for a packet of wave 1 from s after the end");

    // wave 2 with s silent
    u_wave.clear_received(E);
    access_at(1, WF_OPEN, 2, u_wave.now + 4, handshake, data);
    streams = new[3];
    streams[1] = neighbour_summary(2, 8'h51);
    u_wave.send_packet(N, streams[1], 0);
    u_wave.send_packet(N, one_packet_list(KIND_END, 2, 8'h51, '0), 0);
    wait_end(E, 1000, "wave 2 with s silent");
    cycles(10);
    // The wave opens at the second edge after the WF_OPEN handshake and irq follows the mark by
    // one cycle, so the rise is due WF_TIMEOUT + 4 edges after the handshake. Two more edges are
    // allowed for the command and the arrival-or-timeout decision.
    rise = first_edge(irq_rises, cleared);
    check(rise >= handshake + timeout + 4 && rise <= handshake + timeout + 6,
          $sformatf("irq for s silent at the WF_OPEN handshake of wave 2 + WF_TIMEOUT + %0d", rise - handshake - timeout));
    expect_top(WF_STATUS, (1 << 14) | (1 << 11) | (1 << 9) | 2, "WF_STATUS wave 2, s silent", 32'h3FEFF);
    expect_top(IRQ_STATUS, 32'hA, "IRQ_STATUS wave 2, s silent");
    take_records();
    streams[0] = new();
    streams[0].add_summary(2, hub, '0, records_now);
    streams[2] = one_packet_list(KIND_SILENT, 2, hub, 44'(S));
    seen = port_packets(E, 2, hub, holds);
    match_streams(E, seen, streams, wf_header(KIND_END, 2, hub, '0), 1, "wave 2 with s silent");
    check_own_first(seen, streams[0], "wave 2 with s silent");
  endtask

  // RUN: CHILD OPENS
  // A hub away from the root opens a wave on a child's packet of a newer wave that comes ahead
  // of the start. The start then comes start_lag edges after the child's header.
  task automatic child_first(logic [7:0] wave, int kind, int start_lag, string occasion = "");
    logic [7:0] hub;
    logic [7:0] child;
    neighbour_packets forwarded;
    packet_list streams[];
    packet_list seen;
    logic [63:0] header;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    bit found;
    longint plan;
    longint hop;
    int holds;
    string kind_name;
    string what;

    hub = 8'h04;
    child = 8'h61;
    case (kind)
      KIND_SUMMARY: kind_name = "summary";
      KIND_END: kind_name = "end";
      default: kind_name = "silent packet";
    endcase
    what = $sformatf("child's %s of wave %0d%s, start %0d edges later", kind_name, wave, occasion, start_lag);
    axi_sync();
    u_wave.clear_received(N);
    u_wave.clear_received(S);
    top_read(WF_DROPPED, dropped_before);

    // child's packets, then the start on e
    forwarded = new();
    if (kind == KIND_SILENT)
      forwarded.add_one(KIND_SILENT, wave, child, 44'(W));
    if (kind != KIND_END)
      forwarded.add_neighbour_summary(wave, child);
    plan = u_wave.now + 4;
    if (kind == KIND_END) begin
      header = wf_header(KIND_END, wave, child, '0);
      u_wave.send_packet(S, one_packet_list(KIND_END, wave, child, '0), 0, plan);
    end else begin
      header = forwarded.flit(0, 0);
      for (int k = 0; k < forwarded.count(); k++)
        u_wave.send_packet(S, forwarded, k, k == 0 ? plan : 0);
    end
    u_wave.send_packet(E, one_packet_list(KIND_START, wave, 8'h70, '0), 0, plan + start_lag);
    wait_sent(S);
    require(sent_at(S, header) == plan + 1, $sformatf("bench: child's header taken at edge %0d, planned %0d",
                                                      sent_at(S, header), plan + 1));
    if (kind != KIND_END)
      u_wave.send_packet(S, one_packet_list(KIND_END, wave, child, '0), 0, u_wave.last_sent_edge[S] + 1);
    wait_sent(S);
    wait_sent(E);
    require(sent_at(E, wf_header(KIND_START, wave, 8'h70, '0)) == plan + 1 + start_lag,
            "bench: start on e taken as planned");
    wait_end(N, 1000, what);
    cycles(20);

    // child's packets on the parent port
    seen = port_packets(N, wave, hub, holds);
    top_read(WF_DROPPED, dropped_after);
    for (int k = 0; k < forwarded.count(); k++) begin
      found = 0;
      for (int i = 0; i < seen.count(); i++)
        if (seen.same(i, forwarded, k))
          found = 1;
      if (!found && forwarded.kind(k) == KIND_SILENT)
        bench_fail($sformatf("%s: child's silent packet dropped, not forwarded on n (WF_DROPPED up by %0d)", what,
                             dropped_after - dropped_before));
      else if (!found)
        bench_fail($sformatf("%s: child's summary dropped, not forwarded on n (WF_DROPPED up by %0d)", what,
                             dropped_after - dropped_before));
    end
    if (forwarded.count() > 0)
      check(1, {what, ": child's packets forwarded whole on n"});

    expect_top(WF_DROPPED, dropped_before, {what, ": WF_DROPPED unchanged, the packets belong to the new wave"});
    axi_sync();
    take_records();
    streams = new[2];
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    streams[1] = forwarded;
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, what);
    check_own_first(seen, streams[0], what);
    check(u_wave.received_count(S) == 1 && u_wave.received[S][0].data == wf_header(KIND_START, wave, hub, '0)
          && u_wave.received[S][0].first && u_wave.received[S][0].last, {what, ": one start on s"});
    hop = u_wave.received[S][0].shown - (plan + 1);
    check(hop <= 4, $sformatf("%s: start flooded to s %0d cycles after the child's header", what, hop));
    expect_top(WF_STATUS, (1 << 15) | (1 << 9) | wave, {what, ": WF_STATUS s ended, wave done"}, 32'h3FEFF);
  endtask

  task automatic run_child_opens();
    logic [31:0] dropped_before;

    top_write(HUB_ID, 8'h04);
    top_write(WF_TIMEOUT, 300);
    top_write(WF_CTRL, (N << 8) | (4'b0010 << 4) | 4'b0010);
    child_first(6, KIND_SUMMARY, 12);
    child_first(7, KIND_END, 20);
    child_first(8, KIND_SILENT, 4);
    child_first(9, KIND_SUMMARY, 0);

    // older waves, one 200 ahead, and an input not expected
    axi_sync();
    u_wave.clear_received(N);
    u_wave.clear_received(S);
    top_read(WF_DROPPED, dropped_before);
    u_wave.send_packet(S, neighbour_summary(8, 8'h61), 0);
    u_wave.send_packet(S, one_packet_list(KIND_SILENT, 9 + 200, 8'h61, 44'(W)), 0);
    u_wave.send_packet(W, one_packet_list(KIND_SUMMARY, 10, 8'h62, '0), 0);
    wait_sent(S);
    wait_sent(W);
    cycles(30);
    expect_top(WF_DROPPED, dropped_before + SUMMARY_BODY_FLITS + 3, "WF_DROPPED older waves from s, a newer one from w");
    expect_top(WF_STATUS, (1 << 15) | (1 << 9) | 9, "WF_STATUS wave 9 kept", 32'h3FEFF);
    axi_sync();
    check(u_wave.received_count(N) == 0 && u_wave.received_count(S) == 0, "nothing sent for older waves");
  endtask

  // RUN: RESET ALONE
  // After rst_n alone the hub is on wave 0 with no wave open, while the wafer has gone on. A
  // child's packet of any wave must then open it, even one that reads as 128 or more behind 0.
  task automatic ordinary_wave(logic [7:0] wave, string what);
    logic [7:0] hub;
    logic [7:0] child;
    logic [63:0] start;
    packet_list streams[];
    packet_list seen;
    longint hop;
    int holds;

    hub = 8'h04;
    child = 8'h61;
    axi_sync();
    u_wave.clear_received(N);
    u_wave.clear_received(S);

    // start on e
    start = wf_header(KIND_START, wave, 8'h70, '0);
    u_wave.send_packet(E, one_packet_list(KIND_START, wave, 8'h70, '0), 0);
    wait_sent(E);
    cycles(10);
    check(u_wave.received_count(S) == 1 && u_wave.received[S][0].data == wf_header(KIND_START, wave, hub, '0)
          && u_wave.received[S][0].first && u_wave.received[S][0].last, {what, ": one start flooded on s"});
    hop = u_wave.received[S][0].shown - sent_at(E, start);
    check(hop <= 4, $sformatf("%s: start from e flooded to s in %0d cycles", what, hop));
    expect_top(WF_STATUS, (1 << 8) | wave, {what, ": WF_STATUS wave open"}, 32'h3FFFF);

    // child's summary and end on s
    streams = new[2];
    streams[1] = neighbour_summary(wave, child);
    u_wave.send_packet(S, streams[1], 0);
    u_wave.send_packet(S, one_packet_list(KIND_END, wave, child, '0), 0);
    wait_end(N, 1000, what);
    cycles(20);

    take_records();
    streams[0] = new();
    streams[0].add_summary(wave, hub, '0, records_now);
    seen = port_packets(N, wave, hub, holds);
    match_streams(N, seen, streams, wf_header(KIND_END, wave, hub, '0), 1, what);
    check_own_first(seen, streams[0], what);
    check(u_wave.received_count(S) == 1, {what, ": s carried only the start"});
    expect_top(WF_STATUS, (1 << 15) | (1 << 9) | (1 << 8) | wave, {what, ": WF_STATUS s ended, wave done"},
               32'h3FFFF);
  endtask

  task automatic wave_setup();
    top_write(HUB_ID, 8'h04);
    top_write(WF_TIMEOUT, 300);
    top_write(WF_CTRL, (N << 8) | (4'b0010 << 4) | 4'b0010);
  endtask

  // rst_n alone, then the set-up again
  task automatic core_reset_alone(int low_cycles);
    string what;

    what = $sformatf("after rst_n alone for %0d cycles", low_cycles);
    axi_sync();
    u_wave.clear_received(N);
    u_wave.clear_received(S);
    core_reset(low_cycles);
    clear_summary_expectation();
    expect_top(WF_STATUS, 0, {"WF_STATUS ", what});
    expect_top(WF_DROPPED, 0, {"WF_DROPPED ", what});
    wave_setup();
    cycles(10);
    check(u_wave.received_count(N) == 0 && u_wave.received_count(S) == 0, {"nothing sent on n or s ", what});
  endtask

  task automatic run_reset_alone();
    logic [7:0] waves[3] = '{8'd64, 8'd192, 8'd255};
    int low_cycles[3] = '{8, 14, 20};
    int start_lags[3] = '{12, 4, 20};

    wave_setup();
    foreach (waves[i]) begin
      ordinary_wave(waves[i] - 8'd1, $sformatf("wave %0d before rst_n", waves[i] - 8'd1));
      core_reset_alone(low_cycles[i]);
      child_first(waves[i], KIND_SUMMARY, start_lags[i], " after rst_n alone");
      expect_top(WF_STATUS, (1 << 15) | (1 << 9) | (1 << 8) | waves[i],
                 $sformatf("WF_STATUS wave %0d opened after rst_n alone", waves[i]), 32'h3FFFF);
    end

    // start of wave 0
    core_reset_alone(10);
    ordinary_wave(8'd0, "wave 0 opened by a start on e after rst_n alone");
  endtask

  // RUNS
  // One process a run, to keep each coroutine small for the C++ compiler.
  int run_code = -1;
  bit run_finished = 0;

  initial begin wait (run_code == 0); run_workload(); run_finished = 1; end
  initial begin wait (run_code == 1); run_wavefront(); run_finished = 1; end
  initial begin wait (run_code == 2); run_core_reset(); run_finished = 1; end
  initial begin wait (run_code == 3); run_axi_reset(); run_finished = 1; end
  initial begin wait (run_code == 4); run_training(); run_finished = 1; end
  initial begin wait (run_code == 5); run_march(); run_finished = 1; end
  initial begin wait (run_code == 6); run_wave_cut(); run_finished = 1; end
  initial begin wait (run_code == 7); run_picker(); run_finished = 1; end
  initial begin wait (run_code == 8); run_pause(); run_finished = 1; end
  initial begin wait (run_code == 9); run_log(); run_finished = 1; end
  initial begin wait (run_code == 10); run_summary(); run_finished = 1; end
  initial begin wait (run_code == 11); run_regs(); run_finished = 1; end
  initial begin wait (run_code == 12); run_silent_irq(); run_finished = 1; end
  initial begin wait (run_code == 13); run_axi_order(); run_finished = 1; end
  initial begin wait (run_code == 14); run_parent_move(); run_finished = 1; end
  initial begin wait (run_code == 15); run_after_end(); run_finished = 1; end
  initial begin wait (run_code == 16); run_child_opens(); run_finished = 1; end
  initial begin wait (run_code == 17); run_reset_alone(); run_finished = 1; end

  // MAIN
  initial begin
    string runs[$];
    int first;
    period = bench_period();
    quarter = period / 4.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    mesh_n_in = '0;
    mesh_s_in = '0;
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
    join_none
    $display("run %s, clk period %0.3f ns, bench skew window %0d", test, period, SKEW_WINDOW);
    power_on();

    // runs in order, as in +test=regs,silent_irq
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        runs.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    foreach (runs[i]) begin
      if (i > 0)
        restart();
      run_finished = 0;
      run_begin = cycle;
      case (runs[i])
        "workload": begin watchdog_limit = 60000; run_code = 0; end
        "wavefront": begin watchdog_limit = 20000; run_code = 1; end
        "core_reset": begin watchdog_limit = 40000; run_code = 2; end
        "axi_reset": begin watchdog_limit = 30000; run_code = 3; end
        "training": begin watchdog_limit = 40000; run_code = 4; end
        "march": begin watchdog_limit = 30000; run_code = 5; end
        "wave_cut": begin watchdog_limit = 30000; run_code = 6; end
        "picker": begin watchdog_limit = 30000; run_code = 7; end
        "pause": begin watchdog_limit = 40000; run_code = 8; end
        "log": begin watchdog_limit = 30000; run_code = 9; end
        "summary": begin watchdog_limit = 60000; run_code = 10; end
        "regs": begin watchdog_limit = 30000; run_code = 11; end
        "silent_irq": begin watchdog_limit = 30000; run_code = 12; end
        "axi_order": begin watchdog_limit = 2000; run_code = 13; end
        "parent_move": begin watchdog_limit = 12000; run_code = 14; end
        "after_end": begin watchdog_limit = 4000; run_code = 15; end
        "child_opens": begin watchdog_limit = 4000; run_code = 16; end
        "reset_alone": begin watchdog_limit = 4000; run_code = 17; end
        default: bench_fail({"unknown run ", runs[i]});
      endcase
      wait (run_finished);
    end
    axi_sync();
    cycles(20);
    $display("%0d checks passed in %0d cycles", checks_passed, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
