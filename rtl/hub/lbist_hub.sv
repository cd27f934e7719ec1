// Top level of the LBIST hub: eight slices on the result ring around the spine logic.
module lbist_hub (
  input  logic         clk,
  input  logic         rst_n,
  output logic         axi_clk_phase,
  output logic         irq,
  input  logic         s_axi_aresetn,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [127:0] link0_tx,
  output logic [127:0] link1_tx,
  output logic [127:0] link2_tx,
  output logic [127:0] link3_tx,
  output logic [127:0] link4_tx,
  output logic [127:0] link5_tx,
  output logic [127:0] link6_tx,
  output logic [127:0] link7_tx,
  input  logic [127:0] link0_rx,
  input  logic [127:0] link1_rx,
  input  logic [127:0] link2_rx,
  input  logic [127:0] link3_rx,
  input  logic [127:0] link4_rx,
  input  logic [127:0] link5_rx,
  input  logic [127:0] link6_rx,
  input  logic [127:0] link7_rx,
  output logic [2:0]   link0_group,
  output logic [2:0]   link1_group,
  output logic [2:0]   link2_group,
  output logic [2:0]   link3_group,
  output logic [2:0]   link4_group,
  output logic [2:0]   link5_group,
  output logic [2:0]   link6_group,
  output logic [2:0]   link7_group,
  input  logic [63:0]  wf_n_in_data,
  input  logic         wf_n_in_first,
  input  logic         wf_n_in_last,
  input  logic         wf_n_in_valid,
  output logic         wf_n_in_ready,
  output logic [63:0]  wf_n_out_data,
  output logic         wf_n_out_first,
  output logic         wf_n_out_last,
  output logic         wf_n_out_valid,
  input  logic         wf_n_out_ready,
  input  logic [63:0]  wf_s_in_data,
  input  logic         wf_s_in_first,
  input  logic         wf_s_in_last,
  input  logic         wf_s_in_valid,
  output logic         wf_s_in_ready,
  output logic [63:0]  wf_s_out_data,
  output logic         wf_s_out_first,
  output logic         wf_s_out_last,
  output logic         wf_s_out_valid,
  input  logic         wf_s_out_ready,
  input  logic [63:0]  wf_e_in_data,
  input  logic         wf_e_in_first,
  input  logic         wf_e_in_last,
  input  logic         wf_e_in_valid,
  output logic         wf_e_in_ready,
  output logic [63:0]  wf_e_out_data,
  output logic         wf_e_out_first,
  output logic         wf_e_out_last,
  output logic         wf_e_out_valid,
  input  logic         wf_e_out_ready,
  input  logic [63:0]  wf_w_in_data,
  input  logic         wf_w_in_first,
  input  logic         wf_w_in_last,
  input  logic         wf_w_in_valid,
  output logic         wf_w_in_ready,
  output logic [63:0]  wf_w_out_data,
  output logic         wf_w_out_first,
  output logic         wf_w_out_last,
  output logic         wf_w_out_valid,
  input  logic         wf_w_out_ready,
  input  logic [159:0] mesh_n_in,
  output logic [159:0] mesh_s_out,
  input  logic [159:0] mesh_s_in,
  output logic [159:0] mesh_n_out,
  output logic [47:0]  tile_cmd,
  output logic         tile_cmd_valid,
  input  logic         tile_cmd_ready,
  input  logic [63:0]  tile_rsp_data,
  input  logic [2:0]   tile_rsp_tag,
  input  logic         tile_rsp_valid,
  output logic         tile_rsp_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS AND CLOCKS
  logic axi_clk;
  logic core_rst_n;
  logic [7:0] slice_rst_n;
  logic axi_rst_n;

  lbist_reset u_reset (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .core_rst_n    (core_rst_n),
    .slice_rst_n   (slice_rst_n),
    .axi_rst_n     (axi_rst_n)
  );

  lbist_clkdiv u_clkdiv (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .axi_clk       (axi_clk),
    .axi_clk_phase (axi_clk_phase)
  );

  // AXI ENGINE
  logic        axi_request;
  logic        axi_request_write;
  logic [13:0] axi_request_word;
  logic [31:0] axi_request_data;
  logic        request;
  logic        request_write;
  logic [13:0] request_word;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;

  lbist_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (axi_request),
    .request_write   (axi_request_write),
    .request_word    (axi_request_word),
    .request_data    (axi_request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // REQUEST STAGE
  // The request crosses about 200 um from the AXI engine at the west edge to
  // the registers and the summary store, so it is registered on the core side.
  lbist_request_stage u_request (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .request_in (axi_request),
    .write_in   (axi_request_write),
    .word_in    (axi_request_word),
    .data_in    (axi_request_data),
    .request    (request),
    .write      (request_write),
    .word       (request_word),
    .data       (request_data)
  );

  // REGISTERS
  logic        ring_send;
  logic        ring_response_valid;
  logic        ring_response_error;
  logic [31:0] ring_response_data;
  logic        record_valid;
  logic [5:0]  record_index;
  logic [19:0] record_data;
  logic [20:0] summary_read_data;
  logic        march_start;
  logic [9:0]  march_select;
  logic [31:0] march_last;
  logic [9:0]  march_timeout;
  logic [6:0]  march_status;
  logic [31:0] march_fail_address;
  logic [15:0] march_fail_count;
  logic [15:0] march_dropped;
  logic        march_done;
  logic [7:0]  hub_id;
  logic [3:0]  wf_flood;
  logic [3:0]  wf_expected;
  logic [1:0]  wf_parent;
  logic        wf_root;
  logic [15:0] wf_timeout;
  logic        wf_open;
  logic [7:0]  wf_open_wave;
  logic [17:0] wf_status;
  logic [15:0] wf_dropped;
  logic        wf_done;
  logic        wf_silent;

  lbist_regs u_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_write       (request_write),
    .request_word        (request_word),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_data       (response_data),
    .ring_send           (ring_send),
    .ring_response_valid (ring_response_valid),
    .ring_response_error (ring_response_error),
    .ring_response_data  (ring_response_data),
    .record_valid        (record_valid),
    .summary_read_data   (summary_read_data),
    .march_start         (march_start),
    .march_select        (march_select),
    .march_last          (march_last),
    .march_timeout       (march_timeout),
    .march_status        (march_status),
    .march_fail_address  (march_fail_address),
    .march_fail_count    (march_fail_count),
    .march_dropped       (march_dropped),
    .march_done          (march_done),
    .hub_id              (hub_id),
    .wf_flood            (wf_flood),
    .wf_expected         (wf_expected),
    .wf_parent           (wf_parent),
    .wf_root             (wf_root),
    .wf_timeout          (wf_timeout),
    .wf_open             (wf_open),
    .wf_open_wave        (wf_open_wave),
    .wf_status           (wf_status),
    .wf_dropped          (wf_dropped),
    .wf_done             (wf_done),
    .wf_silent           (wf_silent),
    .irq                 (irq)
  );

  // RING
  logic [8:0][39:0] ring;       // ring[0] leaves the head, ring[8] enters the tail

  lbist_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .send           (ring_send),
    .write          (request_write),
    .slice          (request_word[12:10]),
    .address        (request_word[9:0]),
    .data           (request_data[23:0]),
    .head           (ring[0]),
    .tail_in        (ring[8]),
    .response_valid (ring_response_valid),
    .response_error (ring_response_error),
    .response_data  (ring_response_data),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data)
  );

  // SUMMARY
  logic [4:0]  flit_position;
  logic [59:0] flit_records;

  lbist_summary u_summary (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .record_valid  (record_valid),
    .record_index  (record_index),
    .record_data   (record_data),
    .read_index    (request_word[5:0]),
    .read_data     (summary_read_data),
    .flit_position (flit_position),
    .flit_records  (flit_records)
  );

  // MARCH
  lbist_march u_march (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (march_start),
    .memory_select  (march_select),
    .last_address   (march_last),
    .timeout        (march_timeout),
    .tile_cmd       (tile_cmd),
    .tile_cmd_valid (tile_cmd_valid),
    .tile_cmd_ready (tile_cmd_ready),
    .tile_rsp_data  (tile_rsp_data),
    .tile_rsp_tag   (tile_rsp_tag),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .status         (march_status),
    .fail_address   (march_fail_address),
    .fail_count     (march_fail_count),
    .dropped        (march_dropped),
    .done_event     (march_done)
  );

  // WAVEFRONT
  logic [3:0][63:0] wf_in_data;
  logic [3:0]       wf_in_first;
  logic [3:0]       wf_in_last;
  logic [3:0]       wf_in_valid;
  logic [3:0]       wf_in_ready;
  logic [3:0][63:0] wf_out_data;
  logic [3:0]       wf_out_first;
  logic [3:0]       wf_out_last;
  logic [3:0]       wf_out_valid;
  logic [3:0]       wf_out_ready;

  assign wf_in_data = {wf_w_in_data, wf_e_in_data, wf_s_in_data, wf_n_in_data};
  assign wf_in_first = {wf_w_in_first, wf_e_in_first, wf_s_in_first, wf_n_in_first};
  assign wf_in_last = {wf_w_in_last, wf_e_in_last, wf_s_in_last, wf_n_in_last};
  assign wf_in_valid = {wf_w_in_valid, wf_e_in_valid, wf_s_in_valid, wf_n_in_valid};
  assign wf_out_ready = {wf_w_out_ready, wf_e_out_ready, wf_s_out_ready, wf_n_out_ready};
  assign {wf_w_in_ready, wf_e_in_ready, wf_s_in_ready, wf_n_in_ready} = wf_in_ready;
  assign {wf_w_out_data, wf_e_out_data, wf_s_out_data, wf_n_out_data} = wf_out_data;
  assign {wf_w_out_first, wf_e_out_first, wf_s_out_first, wf_n_out_first} = wf_out_first;
  assign {wf_w_out_last, wf_e_out_last, wf_s_out_last, wf_n_out_last} = wf_out_last;
  assign {wf_w_out_valid, wf_e_out_valid, wf_s_out_valid, wf_n_out_valid} = wf_out_valid;

  lbist_wavefront u_wavefront (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .hub_id             (hub_id),
    .flood              (wf_flood),
    .expected           (wf_expected),
    .parent             (wf_parent),
    .root               (wf_root),
    .timeout            (wf_timeout),
    .open_write         (wf_open),
    .open_wave          (wf_open_wave),
    .march_status       (march_status[3:0]),
    .march_fail_count   (march_fail_count),
    .march_fail_address (march_fail_address[23:0]),
    .flit_position      (flit_position),
    .flit_records       (flit_records),
    .in_data            (wf_in_data),
    .in_first           (wf_in_first),
    .in_last            (wf_in_last),
    .in_valid           (wf_in_valid),
    .in_ready           (wf_in_ready),
    .out_data           (wf_out_data),
    .out_first          (wf_out_first),
    .out_last           (wf_out_last),
    .out_valid          (wf_out_valid),
    .out_ready          (wf_out_ready),
    .status             (wf_status),
    .dropped            (wf_dropped),
    .done_event         (wf_done),
    .silent_event       (wf_silent)
  );

  // CORRIDOR
  lbist_corridor u_corridor (
    .clk        (clk),
    .mesh_n_in  (mesh_n_in),
    .mesh_s_in  (mesh_s_in),
    .mesh_s_out (mesh_s_out),
    .mesh_n_out (mesh_n_out)
  );

  // SLICES
  // Scan chains are stitched by the flow, so the slices' scan outputs are left unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][3:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  lbist_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .link_tx    (link0_tx),
    .link_rx    (link0_rx),
    .link_group (link0_group),
    .ring_in    (ring[0]),
    .ring_out   (ring[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[0])
  );

  lbist_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .link_tx    (link1_tx),
    .link_rx    (link1_rx),
    .link_group (link1_group),
    .ring_in    (ring[1]),
    .ring_out   (ring[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[1])
  );

  lbist_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .link_tx    (link2_tx),
    .link_rx    (link2_rx),
    .link_group (link2_group),
    .ring_in    (ring[2]),
    .ring_out   (ring[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[2])
  );

  lbist_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .link_tx    (link3_tx),
    .link_rx    (link3_rx),
    .link_group (link3_group),
    .ring_in    (ring[3]),
    .ring_out   (ring[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[3])
  );

  lbist_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .link_tx    (link4_tx),
    .link_rx    (link4_rx),
    .link_group (link4_group),
    .ring_in    (ring[4]),
    .ring_out   (ring[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[4])
  );

  lbist_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .link_tx    (link5_tx),
    .link_rx    (link5_rx),
    .link_group (link5_group),
    .ring_in    (ring[5]),
    .ring_out   (ring[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[5])
  );

  lbist_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .link_tx    (link6_tx),
    .link_rx    (link6_rx),
    .link_group (link6_group),
    .ring_in    (ring[6]),
    .ring_out   (ring[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[6])
  );

  lbist_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .link_tx    (link7_tx),
    .link_rx    (link7_rx),
    .link_group (link7_group),
    .ring_in    (ring[7]),
    .ring_out   (ring[8]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (4'd0),
    .scan_out   (slice_scan_out[7])
  );

  assign scan_out = '0;

endmodule
