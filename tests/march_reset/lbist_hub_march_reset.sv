`timescale 1ns/1ps

// March reset test at the ports of lbist_hub.
//
// A March test fails at a known address with its interrupt enabled, then
// rst_n is pulsed while s_axi_aresetn stays high. rst_n resets the AXI
// register file and the March sequencer (interface note, section Clocks, modes and resets), so
// every March and interrupt register must then read its reset value from the
// top register map (interface note, section Top registers): MARCH_STATUS,
// MARCH_FAIL_ADDR, MARCH_FAIL_COUNT, MARCH_DROPPED, MARCH_SELECT, MARCH_LAST,
// IRQ_STATUS and IRQ_ENABLE 0, MARCH_TIMEOUT 1023. A second March test after
// the reset window then fails at another address, which the registers show.
//
// The AXI master and the tile model are the bench's own modules; the links,
// the wavefront ports and the mesh corridor are held idle. The result line is
// "MARCH RESET PASS" or "MARCH RESET FAIL <what>".

module lbist_hub_march_reset;
  import lbist_hub_tb_pkg::*;
  import lbist_hub_model_pkg::*;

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

  // Wait of 1,100 cycles after rst_n ends, past the 1,024 in which the
  // sequencer ignores a start (interface note, section Tile test bus and
  // March C-).
  localparam int START_WINDOW = 1100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period;
  longint cycle = 0;
  int failures = 0;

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
  logic [127:0] link_tx [8];
  logic [2:0]   link_group [8];
  logic [63:0] wf_out_data [4];
  logic        wf_out_first [4];
  logic        wf_out_last [4];
  logic        wf_out_valid [4];
  logic        wf_in_ready [4];
  logic [159:0] mesh_n_out;
  logic [159:0] mesh_s_out;
  logic [47:0] tile_cmd;
  logic        tile_cmd_valid;
  logic        tile_cmd_ready;
  logic [63:0] tile_rsp_data;
  logic [2:0]  tile_rsp_tag;
  logic        tile_rsp_valid;
  logic        tile_rsp_ready;
  logic [7:0]  scan_out;

  // DESIGN
  lbist_hub dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_phase  (axi_clk_phase),
    .irq            (irq),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .link0_tx       (link_tx[0]),
    .link1_tx       (link_tx[1]),
    .link2_tx       (link_tx[2]),
    .link3_tx       (link_tx[3]),
    .link4_tx       (link_tx[4]),
    .link5_tx       (link_tx[5]),
    .link6_tx       (link_tx[6]),
    .link7_tx       (link_tx[7]),
    .link0_rx       (128'd0),
    .link1_rx       (128'd0),
    .link2_rx       (128'd0),
    .link3_rx       (128'd0),
    .link4_rx       (128'd0),
    .link5_rx       (128'd0),
    .link6_rx       (128'd0),
    .link7_rx       (128'd0),
    .link0_group    (link_group[0]),
    .link1_group    (link_group[1]),
    .link2_group    (link_group[2]),
    .link3_group    (link_group[3]),
    .link4_group    (link_group[4]),
    .link5_group    (link_group[5]),
    .link6_group    (link_group[6]),
    .link7_group    (link_group[7]),
    .wf_n_in_data   (64'd0),
    .wf_n_in_first  (1'b0),
    .wf_n_in_last   (1'b0),
    .wf_n_in_valid  (1'b0),
    .wf_n_in_ready  (wf_in_ready[0]),
    .wf_n_out_data  (wf_out_data[0]),
    .wf_n_out_first (wf_out_first[0]),
    .wf_n_out_last  (wf_out_last[0]),
    .wf_n_out_valid (wf_out_valid[0]),
    .wf_n_out_ready (1'b1),
    .wf_s_in_data   (64'd0),
    .wf_s_in_first  (1'b0),
    .wf_s_in_last   (1'b0),
    .wf_s_in_valid  (1'b0),
    .wf_s_in_ready  (wf_in_ready[1]),
    .wf_s_out_data  (wf_out_data[1]),
    .wf_s_out_first (wf_out_first[1]),
    .wf_s_out_last  (wf_out_last[1]),
    .wf_s_out_valid (wf_out_valid[1]),
    .wf_s_out_ready (1'b1),
    .wf_e_in_data   (64'd0),
    .wf_e_in_first  (1'b0),
    .wf_e_in_last   (1'b0),
    .wf_e_in_valid  (1'b0),
    .wf_e_in_ready  (wf_in_ready[2]),
    .wf_e_out_data  (wf_out_data[2]),
    .wf_e_out_first (wf_out_first[2]),
    .wf_e_out_last  (wf_out_last[2]),
    .wf_e_out_valid (wf_out_valid[2]),
    .wf_e_out_ready (1'b1),
    .wf_w_in_data   (64'd0),
    .wf_w_in_first  (1'b0),
    .wf_w_in_last   (1'b0),
    .wf_w_in_valid  (1'b0),
    .wf_w_in_ready  (wf_in_ready[3]),
    .wf_w_out_data  (wf_out_data[3]),
    .wf_w_out_first (wf_out_first[3]),
    .wf_w_out_last  (wf_out_last[3]),
    .wf_w_out_valid (wf_out_valid[3]),
    .wf_w_out_ready (1'b1),
    .mesh_n_in      (160'd0),
    .mesh_s_out     (mesh_s_out),
    .mesh_s_in      (160'd0),
    .mesh_n_out     (mesh_n_out),
    .tile_cmd       (tile_cmd),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_rsp_data  (tile_rsp_data),
    .tile_rsp_tag   (tile_rsp_tag),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // STEPS
  task automatic finish_fail(string what);
    $display("MARCH RESET FAIL %s (at %0t)", what, $time);
    $finish;
  endtask

  task automatic top_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] write_response;
    logic [31:0] read_data;
    logic [1:0] read_response;
    int status;
    u_axi.transfer(1, address, data, 0, '0, write_response, read_data, read_response, status);
    if (status != 0 || write_response !== 2'b00)
      finish_fail($sformatf("write of 0x%04h answered %b (status %0d)", address, write_response, status));
  endtask

  task automatic top_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] write_response;
    logic [1:0] read_response;
    int status;
    u_axi.transfer(0, '0, '0, 1, address, write_response, data, read_response, status);
    if (status != 0 || read_response !== 2'b00)
      finish_fail($sformatf("read of 0x%04h answered %b (status %0d)", address, read_response, status));
  endtask

  task automatic expect_top(logic [15:0] address, logic [31:0] expected, string what, logic [31:0] mask = '1);
    logic [31:0] data;
    top_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      $display("MISMATCH %s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, data, expected, mask);
      failures++;
    end else begin
      $display("ok %s: 0x%08h", what, data & mask);
    end
  endtask

  task automatic wait_done(string what);
    logic [31:0] status;
    longint begin_cycle;
    begin_cycle = cycle;
    forever begin
      top_read(MARCH_STATUS, status);
      if (status[1])
        break;
      if (cycle - begin_cycle > 5000)
        finish_fail({what, ": MARCH_STATUS done never set"});
      repeat (20) @(negedge clk);
    end
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A March test over words 0 to last with stuck-at-1 bit 9 at the given
  // address; its first failing read is that address's first read, r0 of
  // element 1.
  task automatic failing_march(logic [9:0] select, longint last, longint address, string what);
    u_tile.clear_stuck();
    u_tile.set_stuck(address, 9, 1);
    top_write(MARCH_SELECT, 32'(select));
    top_write(MARCH_LAST, 32'(last));
    top_write(MARCH_TIMEOUT, 200);
    u_tile.expect_march(select, last, 200);
    top_write(MARCH_CTRL, 1);
    wait_done(what);
    repeat (20) @(negedge clk);
    if (!u_tile.march_complete())
      finish_fail({what, ": not every March command was seen"});
    if (u_tile.first_fail_address != address)
      finish_fail($sformatf("%s: the tile model's first failure is at %0d, not %0d", what,
                            u_tile.first_fail_address, address));
    expect_top(MARCH_STATUS, 32'h16, {what, ": MARCH_STATUS done, failed, element 1"}, 32'h7F);
    expect_top(MARCH_FAIL_ADDR, 32'(address), {what, ": MARCH_FAIL_ADDR"});
    expect_top(MARCH_FAIL_COUNT, 32'(u_tile.fail_count), {what, ": MARCH_FAIL_COUNT"});
  endtask

  // MAIN
  initial begin
    period = bench_period();
    fork
      forever begin
        #(period / 2.0);
        clk = ~clk;
      end
    join_none

    // power on: both resets low, then released
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    u_axi.release_at_power_on();
    while (cycle < START_WINDOW)
      @(negedge clk);

    // first test fails at word 11, with the March interrupt enabled
    top_write(IRQ_ENABLE, 1);
    failing_march(10'h0F0, 15, 11, "first test");
    expect_top(IRQ_STATUS, 1, "first test: IRQ_STATUS March done", 32'h1);
    if (failures != 0)
      finish_fail($sformatf("%0d register reads before rst_n differ", failures));

    // rst_n alone, s_axi_aresetn high
    core_reset(40);
    repeat (20) @(negedge clk);
    expect_top(MARCH_STATUS, 0, "after rst_n: MARCH_STATUS");
    expect_top(MARCH_FAIL_ADDR, 0, "after rst_n: MARCH_FAIL_ADDR");
    expect_top(MARCH_FAIL_COUNT, 0, "after rst_n: MARCH_FAIL_COUNT");
    expect_top(MARCH_DROPPED, 0, "after rst_n: MARCH_DROPPED");
    expect_top(MARCH_SELECT, 0, "after rst_n: MARCH_SELECT");
    expect_top(MARCH_LAST, 0, "after rst_n: MARCH_LAST");
    expect_top(MARCH_TIMEOUT, 1023, "after rst_n: MARCH_TIMEOUT");
    expect_top(IRQ_STATUS, 0, "after rst_n: IRQ_STATUS");
    expect_top(IRQ_ENABLE, 0, "after rst_n: IRQ_ENABLE");
    if (irq !== 1'b0)
      finish_fail("irq is not 0 after rst_n");

    // second test, after the start window, fails at word 3
    begin
      longint reset_end;
      reset_end = cycle;
      while (cycle < reset_end + START_WINDOW)
        @(negedge clk);
    end
    failing_march(10'h00F, 7, 3, "test after rst_n");

    if (failures == 0)
      $display("MARCH RESET PASS");
    else
      $display("MARCH RESET FAIL %0d register reads differ", failures);
    $finish;
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle > 40000)
      finish_fail("watchdog: 40,000 cycles");

endmodule
