`timescale 1ns/1ps

module lbist_hub_tb_axi
  import lbist_hub_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk_phase,
  output logic        s_axi_aresetn,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [15:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  localparam int TRANSFER_LIMIT = 4000;   // cycles

  real quarter;
  bit next_edge_axi = 0;
  bit last_edge_axi = 0;
  bit busy = 0;
  int writes_open = 0;
  int reads_open = 0;
  int stall_percent = 0;
  int data_delay = 0;          // axi_clk cycles from the address handshake to wvalid
  int read_delay = 0;          // axi_clk cycles from the offer of a combined transfer to arvalid
  bit address_taken = 0;
  int reset_low_cycles = 0;
  int core_reset_low_cycles = 0;
  int quiet_cycles = 100;
  bit phase_check = 0;
  bit last_phase = 0;
  int both_low_age = 0;
  bit write_offered = 0;
  bit read_ready_seen = 0;

  // handshake order of the last combined transfer
  longint unsigned edge_count = 0;
  longint unsigned aw_edge;
  longint unsigned ar_edge;

  // response held across a stall
  bit held_b = 0;
  logic [1:0] held_bresp;
  bit held_r = 0;
  logic [33:0] held_rdata;

  initial begin
    quarter = bench_period() / 4.0;
    s_axi_aresetn = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    last_edge_axi <= next_edge_axi;
  end

  // MONITOR
  // It samples before the transfer task does, so that it sees a transfer still open in the
  // cycle in which the task closes it.
  always begin
    @(negedge clk);
    #(quarter / 2.0);
    next_edge_axi = axi_clk_phase;

    if (!s_axi_aresetn)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;
    if (!rst_n)
      core_reset_low_cycles++;
    else
      core_reset_low_cycles = 0;
    if (!s_axi_aresetn || !rst_n)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    // R3: axi_clk every second edge
    if (phase_check && both_low_age > 6)
      require(axi_clk_phase !== last_phase, "axi_clk_phase did not toggle");
    last_phase = axi_clk_phase;

    if (reset_low_cycles >= 8)
      require(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
              "an s_axi ready or valid output is 1 during s_axi_aresetn");
    if (core_reset_low_cycles >= 8)
      require(!s_axi_awready && !s_axi_wready && !s_axi_arready,
              "an s_axi ready output is 1 during rst_n");

    // read held behind an offered write
    if (axi_clk_phase) begin
      if (s_axi_arready === 1'b1 && !read_ready_seen)
        require(!write_offered, "s_axi_arready raised after an AXI cycle in which a write was offered");
      write_offered = s_axi_awvalid || s_axi_wvalid;
      read_ready_seen = s_axi_arready === 1'b1;
    end

    if (axi_clk_phase && s_axi_aresetn && reset_low_cycles == 0) begin
      if (s_axi_bvalid)
        require(writes_open > 0, "bvalid with no write outstanding");
      if (s_axi_rvalid)
        require(reads_open > 0, "rvalid with no read outstanding");
      if (held_b && quiet_cycles > 4)
        require(s_axi_bvalid && s_axi_bresp == held_bresp, "bvalid or bresp changed before bready");
      if (held_r && quiet_cycles > 4)
        require(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == held_rdata,
                "rvalid or rdata changed before rready");
      held_b = s_axi_bvalid && !s_axi_bready;
      held_bresp = s_axi_bresp;
      held_r = s_axi_rvalid && !s_axi_rready;
      held_rdata = {s_axi_rresp, s_axi_rdata};
    end
  end

  // phase held while both resets low
  always @(posedge clk) begin
    if (!s_axi_aresetn && !rst_n)
      both_low_age <= 0;
    else if (both_low_age < 1000)
      both_low_age <= both_low_age + 1;
  end

  // SLOTS
  // The master drives at the falling edge after an axi_clk edge and samples before the next
  // rising edge whose axi_clk_phase is 1.
  task automatic wait_slot();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 64)
        bench_fail("axi_clk_phase never rises");
    end while (!last_edge_axi);
  endtask

  task automatic acquire();
    while (busy)
      @(negedge clk);
    busy = 1;
  endtask

  function automatic bit draw_ready();
    if (stall_percent == 0)
      return 1'b1;
    return ($urandom_range(99) >= stall_percent);
  endfunction

  // TRANSFERS
  task automatic transfer(input bit do_write, input logic [15:0] write_address, input logic [31:0] write_data,
                          input bit do_read, input logic [15:0] read_address,
                          output logic [1:0] write_response, output logic [31:0] read_data,
                          output logic [1:0] read_response, output int status);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit write_counted;
    int data_wait;
    int read_wait;
    int cycles;
    acquire();
    wait_slot();
    status = 0;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    write_response = 'x;
    read_data = 'x;
    read_response = 'x;
    s_axi_awaddr = write_address;
    s_axi_awvalid = do_write;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = do_write && data_delay == 0;
    data_wait = data_delay;
    address_taken = 0;
    s_axi_araddr = read_address;
    s_axi_arvalid = do_read && read_delay == 0;
    read_wait = read_delay;
    s_axi_bready = draw_ready();
    s_axi_rready = draw_ready();
    write_counted = 0;
    cycles = 0;
    while (!(b_done && r_done)) begin
      #(quarter);
      if (!s_axi_aresetn) begin
        status = 1;
        break;
      end
      if (axi_clk_phase) begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_done = 1;
          aw_edge = edge_count + 1;
          address_taken = 1;
        end
        if (s_axi_wvalid && s_axi_wready)
          w_done = 1;
        if (do_write && aw_done && w_done && !write_counted) begin
          write_counted = 1;
          writes_open++;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          ar_done = 1;
          ar_edge = edge_count + 1;
          reads_open++;
        end
        if (s_axi_bvalid && s_axi_bready && !b_done) begin
          require(aw_done && w_done, "bvalid before the write address and data were taken");
          b_done = 1;
          write_response = s_axi_bresp;
          writes_open--;
        end
        if (s_axi_rvalid && s_axi_rready && !r_done) begin
          r_done = 1;
          read_data = s_axi_rdata;
          read_response = s_axi_rresp;
          reads_open--;
        end
      end
      @(negedge clk);
      if (last_edge_axi) begin
        s_axi_awvalid = s_axi_awvalid && !aw_done;
        s_axi_wvalid = s_axi_wvalid && !w_done;
        if (do_write && !w_done && !s_axi_wvalid && aw_done) begin
          if (data_wait > 0)
            data_wait--;
          s_axi_wvalid = (data_wait == 0);
        end
        s_axi_arvalid = s_axi_arvalid && !ar_done;
        if (do_read && !ar_done && !s_axi_arvalid) begin
          read_wait--;
          s_axi_arvalid = (read_wait == 0);
        end
        s_axi_bready = !b_done && draw_ready();
        s_axi_rready = !r_done && draw_ready();
      end
      cycles++;
      if (cycles > TRANSFER_LIMIT)
        bench_fail($sformatf("AXI transfer to 0x%04h/0x%04h not answered in %0d cycles",
                             write_address, read_address, TRANSFER_LIMIT));
    end
    if (status == 0)
      wait_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    busy = 0;
  endtask

  // AXI RESET
  task automatic release_at_power_on();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic set_reset(bit level);
    wait_slot();
    s_axi_aresetn = level;
    if (!level) begin
      writes_open = 0;
      reads_open = 0;
      held_b = 0;
      held_r = 0;
    end
  endtask

endmodule
