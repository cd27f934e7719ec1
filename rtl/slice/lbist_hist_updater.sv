// Histogram updater for one bank: one read-modify-write a cycle with forwarding from the writes in flight.
module lbist_hist_updater (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [5:0]  event_index,     // wire bits 6 to 1
  input  logic [2:0]  event_class,
  input  logic        clear,
  input  logic [6:0]  clear_address,
  input  logic        read_request,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  output logic        saturated,
  output logic        busy
);

  logic        pipe_enable;
  logic        pipe_clk;

  logic        read_q;                 // stage 0: read port
  logic        event0_q;
  logic [6:0]  address0_q;
  logic [1:0]  lane0_q;
  logic        event1_q;               // stage 1: read data from the bank
  logic [6:0]  address1_q;
  logic [1:0]  lane1_q;
  logic        event2_q;               // stage 2: increment
  logic [6:0]  address2_q;
  logic [1:0]  lane2_q;
  logic [15:0] count2_q;
  logic        write3_q;               // stage 3: write port
  logic        event3_q;
  logic [6:0]  address3_q;
  logic [1:0]  lane3_q;
  logic [3:0]  lanes3_q;
  logic [15:0] count3_q;
  logic        event4_q;               // stages 4 and 5: written, for forwarding only
  logic [6:0]  address4_q;
  logic [1:0]  lane4_q;
  logic [15:0] count4_q;
  logic        event5_q;
  logic [6:0]  address5_q;
  logic [1:0]  lane5_q;
  logic [15:0] count5_q;
  logic        saturated_q;

  logic        hit3;
  logic        hit4;
  logic        hit5;
  logic [15:0] base_count;
  logic [15:0] next_count;
  logic        reaches_limit;
  logic [63:0] bank_read_data;
  logic [63:0] write_mask;

  // CLOCK GATE
  assign pipe_enable = event_valid || read_request || clear || read_q || event1_q || event2_q || write3_q || event4_q;

  lbist_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      event0_q <= 1'b0;
      event1_q <= 1'b0;
      event2_q <= 1'b0;
      write3_q <= 1'b0;
      event3_q <= 1'b0;
      event4_q <= 1'b0;
      event5_q <= 1'b0;
    end else begin
      read_q <= event_valid || read_request;
      event0_q <= event_valid;
      event1_q <= event0_q;
      event2_q <= event1_q;
      write3_q <= clear || event2_q;
      event3_q <= event2_q && !clear;
      event4_q <= event3_q;
      event5_q <= event4_q;
    end
  end

  // READ PORT
  always_ff @(posedge pipe_clk) begin
    if (event_valid) begin
      address0_q <= {event_class[2], event_index};
      lane0_q <= event_class[1:0];
    end else begin
      address0_q <= read_address;
      lane0_q <= '0;
    end
    address1_q <= address0_q;
    lane1_q <= lane0_q;
  end

  lbist_hist_bank u_bank (
    .clk           (clk),
    .read_enable   (read_q),
    .read_address  (address0_q),
    .read_data     (bank_read_data),
    .write_enable  (write3_q),
    .write_address (address3_q),
    .write_data    ({4{count3_q}}),
    .write_mask    (write_mask)
  );

  // READ DATA
  always_ff @(posedge pipe_clk) begin
    count2_q <= bank_read_data[16*lane1_q +: 16];
    address2_q <= address1_q;
    lane2_q <= lane1_q;
  end

  // INCREMENT
  // Writes of the three events ahead are not yet in the data read, so the newest matching one is used.
  assign hit3 = event3_q && (address3_q == address2_q) && (lane3_q == lane2_q);
  assign hit4 = event4_q && (address4_q == address2_q) && (lane4_q == lane2_q);
  assign hit5 = event5_q && (address5_q == address2_q) && (lane5_q == lane2_q);

  always_comb begin
    if (hit3)
      base_count = count3_q;
    else if (hit4)
      base_count = count4_q;
    else if (hit5)
      base_count = count5_q;
    else
      base_count = count2_q;
  end

  assign reaches_limit = &base_count[15:1];
  assign next_count = (base_count == 16'hFFFF) ? base_count : base_count + 16'd1;

  // WRITE PORT
  always_ff @(posedge pipe_clk) begin
    if (clear) begin
      address3_q <= clear_address;
      lane3_q <= '0;
      lanes3_q <= '1;
      count3_q <= '0;
    end else begin
      address3_q <= address2_q;
      lane3_q <= lane2_q;
      lanes3_q <= 4'b0001 << lane2_q;
      count3_q <= next_count;
    end
    address4_q <= address3_q;
    lane4_q <= lane3_q;
    count4_q <= count3_q;
    address5_q <= address4_q;
    lane5_q <= lane4_q;
    count5_q <= count4_q;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      write_mask[16*lane +: 16] = {16{lanes3_q[lane]}};
  end

  // SATURATION FLAG
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      saturated_q <= 1'b0;
    else if (event2_q && reaches_limit)
      saturated_q <= 1'b1;
  end

  assign read_data = bank_read_data;
  assign saturated = saturated_q;
  assign busy = event0_q || event1_q || event2_q || event3_q;

endmodule
