// First-fail log: one entry for each failing cycle, up to 64 a group.
module lbist_first_fail_log (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [127:0]      mismatch,
  input  logic [2:0]        mismatch_class,
  input  logic [14:0]       mismatch_cycle,   // cycle within the class at delay 0
  input  logic [127:0][3:0] delay,
  input  logic [2:0]        group,
  input  logic              read_request,
  input  logic [5:0]        read_address,
  output logic [27:0]       read_data,
  output logic [6:0]        count,
  output logic              busy
);

  logic [15:0]      byte_any;
  logic [15:0][2:0] byte_first;
  logic [15:0][3:0] byte_delay;

  logic             valid1_q;          // stage 1: lowest failing wire of each byte
  logic [15:0]      byte_any_q;
  logic [15:0][2:0] byte_first_q;
  logic [15:0][3:0] byte_delay_q;
  logic [2:0]       class1_q;
  logic [14:0]      cycle1_q;
  logic [3:0]       first_byte;

  logic             write2_q;          // stage 2: lowest failing wire and its entry number
  logic [5:0]       entry2_q;
  logic [6:0]       wire2_q;
  logic [3:0]       delay2_q;
  logic [2:0]       class2_q;
  logic [14:0]      cycle2_q;
  logic [6:0]       count_q;

  logic             ram_enable_q;      // stage 3: RAM port
  logic             ram_write_q;
  logic [5:0]       ram_address_q;
  logic [27:0]      ram_data_q;

  // STAGE 1
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      byte_any[b] = |mismatch[8*b +: 8];
      byte_first[b] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (mismatch[8*b+i])
          byte_first[b] = 3'(i);
      end
      byte_delay[b] = delay[{4'(b), byte_first[b]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1_q <= 1'b0;
    else
      valid1_q <= |byte_any;
  end

  always_ff @(posedge clk) begin
    byte_any_q <= byte_any;
    byte_first_q <= byte_first;
    byte_delay_q <= byte_delay;
    class1_q <= mismatch_class;
    cycle1_q <= mismatch_cycle;
  end

  // STAGE 2
  always_comb begin
    first_byte = '0;
    for (int b = 15; b >= 0; b--) begin
      if (byte_any_q[b])
        first_byte = 4'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write2_q <= 1'b0;
      count_q <= '0;
    end else begin
      write2_q <= valid1_q && !count_q[6];
      if (valid1_q && !count_q[6])
        count_q <= count_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    entry2_q <= count_q[5:0];
    wire2_q <= {first_byte, byte_first_q[first_byte]};
    delay2_q <= byte_delay_q[first_byte];
    class2_q <= class1_q;
    cycle2_q <= cycle1_q;
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= 1'b0;
      ram_write_q <= 1'b0;
    end else begin
      ram_enable_q <= write2_q || read_request;
      ram_write_q <= write2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write2_q) begin
      ram_address_q <= entry2_q;
      ram_data_q <= {cycle2_q - 15'(delay2_q), group, class2_q, wire2_q};
    end else if (read_request) begin
      ram_address_q <= read_address;
    end
  end

  lbist_log_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_data_q),
    .read_data  (read_data)
  );

  assign count = count_q;
  assign busy = valid1_q || write2_q || ram_write_q;

endmodule
