`timescale 1ns/1ps

module lbist_hub_xcheck;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic axi_clk_phase;
  logic irq;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [127:0] link0_tx;
  logic [2:0] link0_group;
  logic [127:0] link1_tx;
  logic [2:0] link1_group;
  logic [127:0] link2_tx;
  logic [2:0] link2_group;
  logic [127:0] link3_tx;
  logic [2:0] link3_group;
  logic [127:0] link4_tx;
  logic [2:0] link4_group;
  logic [127:0] link5_tx;
  logic [2:0] link5_group;
  logic [127:0] link6_tx;
  logic [2:0] link6_group;
  logic [127:0] link7_tx;
  logic [2:0] link7_group;
  logic wf_n_in_ready;
  logic [63:0] wf_n_out_data;
  logic wf_n_out_first;
  logic wf_n_out_last;
  logic wf_n_out_valid;
  logic wf_s_in_ready;
  logic [63:0] wf_s_out_data;
  logic wf_s_out_first;
  logic wf_s_out_last;
  logic wf_s_out_valid;
  logic wf_e_in_ready;
  logic [63:0] wf_e_out_data;
  logic wf_e_out_first;
  logic wf_e_out_last;
  logic wf_e_out_valid;
  logic wf_w_in_ready;
  logic [63:0] wf_w_out_data;
  logic wf_w_out_first;
  logic wf_w_out_last;
  logic wf_w_out_valid;
  logic [159:0] mesh_s_out;
  logic [159:0] mesh_n_out;
  logic [47:0] tile_cmd;
  logic tile_cmd_valid;
  logic tile_rsp_ready;
  logic [7:0] scan_out;
  logic [1068:0] controls;
  integer unknown_cycles = 0;

  always #0.5 clk = ~clk;

  // DESIGN
  lbist_hub dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_phase  (axi_clk_phase),
    .irq            (irq),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (16'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (16'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .link0_tx       (link0_tx),
    .link1_tx       (link1_tx),
    .link2_tx       (link2_tx),
    .link3_tx       (link3_tx),
    .link4_tx       (link4_tx),
    .link5_tx       (link5_tx),
    .link6_tx       (link6_tx),
    .link7_tx       (link7_tx),
    .link0_rx       (128'd0),
    .link1_rx       (128'd0),
    .link2_rx       (128'd0),
    .link3_rx       (128'd0),
    .link4_rx       (128'd0),
    .link5_rx       (128'd0),
    .link6_rx       (128'd0),
    .link7_rx       (128'd0),
    .link0_group    (link0_group),
    .link1_group    (link1_group),
    .link2_group    (link2_group),
    .link3_group    (link3_group),
    .link4_group    (link4_group),
    .link5_group    (link5_group),
    .link6_group    (link6_group),
    .link7_group    (link7_group),
    .wf_n_in_data   (64'd0),
    .wf_n_in_first  (1'b0),
    .wf_n_in_last   (1'b0),
    .wf_n_in_valid  (1'b0),
    .wf_n_in_ready  (wf_n_in_ready),
    .wf_n_out_data  (wf_n_out_data),
    .wf_n_out_first (wf_n_out_first),
    .wf_n_out_last  (wf_n_out_last),
    .wf_n_out_valid (wf_n_out_valid),
    .wf_n_out_ready (1'b1),
    .wf_s_in_data   (64'd0),
    .wf_s_in_first  (1'b0),
    .wf_s_in_last   (1'b0),
    .wf_s_in_valid  (1'b0),
    .wf_s_in_ready  (wf_s_in_ready),
    .wf_s_out_data  (wf_s_out_data),
    .wf_s_out_first (wf_s_out_first),
    .wf_s_out_last  (wf_s_out_last),
    .wf_s_out_valid (wf_s_out_valid),
    .wf_s_out_ready (1'b1),
    .wf_e_in_data   (64'd0),
    .wf_e_in_first  (1'b0),
    .wf_e_in_last   (1'b0),
    .wf_e_in_valid  (1'b0),
    .wf_e_in_ready  (wf_e_in_ready),
    .wf_e_out_data  (wf_e_out_data),
    .wf_e_out_first (wf_e_out_first),
    .wf_e_out_last  (wf_e_out_last),
    .wf_e_out_valid (wf_e_out_valid),
    .wf_e_out_ready (1'b1),
    .wf_w_in_data   (64'd0),
    .wf_w_in_first  (1'b0),
    .wf_w_in_last   (1'b0),
    .wf_w_in_valid  (1'b0),
    .wf_w_in_ready  (wf_w_in_ready),
    .wf_w_out_data  (wf_w_out_data),
    .wf_w_out_first (wf_w_out_first),
    .wf_w_out_last  (wf_w_out_last),
    .wf_w_out_valid (wf_w_out_valid),
    .wf_w_out_ready (1'b1),
    .mesh_n_in      (160'd0),
    .mesh_s_out     (mesh_s_out),
    .mesh_s_in      (160'd0),
    .mesh_n_out     (mesh_n_out),
    .tile_cmd       (tile_cmd),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (1'b1),
    .tile_rsp_data  (64'd0),
    .tile_rsp_tag   (3'd0),
    .tile_rsp_valid (1'b0),
    .tile_rsp_ready (tile_rsp_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Valid, ready, response, interrupt, phase and group outputs, and the link
  // wires, which the specification holds at 0 in reset.
  assign controls = {
    axi_clk_phase,
    irq,
    s_axi_awready,
    s_axi_wready,
    s_axi_bvalid,
    s_axi_bresp,
    s_axi_arready,
    s_axi_rvalid,
    s_axi_rresp,
    tile_cmd_valid,
    tile_rsp_ready,
    wf_n_in_ready,
    wf_s_in_ready,
    wf_e_in_ready,
    wf_w_in_ready,
    wf_n_out_valid,
    wf_s_out_valid,
    wf_e_out_valid,
    wf_w_out_valid,
    link0_group,
    link1_group,
    link2_group,
    link3_group,
    link4_group,
    link5_group,
    link6_group,
    link7_group,
    link0_tx,
    link1_tx,
    link2_tx,
    link3_tx,
    link4_tx,
    link5_tx,
    link6_tx,
    link7_tx
  };

  // SEQUENCE
  // +skip_reset leaves both resets high from the start, which must fail.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      s_axi_aresetn = 1'b1;
    end
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (64) begin
      @(negedge clk);
      if ($isunknown(controls))
        unknown_cycles = unknown_cycles + 1;
    end
    if (unknown_cycles == 0)
      $display("XCHECK PASS: no control output unknown in 64 cycles after reset");
    else
      $display("XCHECK FAIL: control outputs unknown in %0d of 64 cycles after reset", unknown_cycles);
    $finish;
  end

endmodule
