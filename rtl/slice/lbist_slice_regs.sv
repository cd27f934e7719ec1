// Slice registers behind the ring stop, with the read path to the histogram banks and the log.
module lbist_slice_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [9:0]        request_address,
  input  logic [19:0]       request_data,   // no register is wider
  output logic              response_valid,
  output logic              response_error,
  output logic [31:0]       response_data,
  output logic              start_request,
  output logic              release_request,
  output logic              mode_pause,
  output logic [14:0]       prbs_length,
  output logic [7:0]        align_window,
  output logic [19:0]       train_timeout,
  input  logic              busy,
  input  logic              paused,
  input  logic              done,
  input  logic [2:0]        group,
  input  logic [2:0]        class_index,
  input  logic              rx_locked,
  input  logic              far_locked,
  input  logic              far_start,
  input  logic [15:0]       dropped,
  input  logic [6:0]        log_count,
  input  logic [7:0]        class_fail,
  input  logic [127:0]      wire_fail,
  input  logic [127:0]      aligned,
  input  logic [127:0][3:0] delay,
  output logic [1:0]        hist_read,
  output logic [6:0]        hist_read_address,
  input  logic [1:0][63:0]  hist_read_data,
  output logic              log_read,
  output logic [5:0]        log_read_address,
  input  logic [27:0]       log_read_data
);

  localparam logic [1:0] SOURCE_REGISTER = 2'd0;
  localparam logic [1:0] SOURCE_HIST = 2'd1;
  localparam logic [1:0] SOURCE_LOG = 2'd2;

  logic        mode_pause_q;
  logic [14:0] prbs_length_q;
  logic [7:0]  align_window_q;
  logic [19:0] train_timeout_q;

  logic        read;
  logic        write;
  logic        testing;
  logic        log_space;
  logic        hist_space;
  logic        refused;
  logic [1:0]  source;
  logic [31:0] register_data;
  logic [31:0] delay_word;
  logic [63:0] bank_data;

  logic        valid1_q;          // memory address at the macro pins
  logic        error1_q;
  logic [1:0]  source1_q;
  logic        bank1_q;
  logic        half1_q;
  logic [31:0] data1_q;
  logic        valid2_q;          // memory data out
  logic        error2_q;
  logic [1:0]  source2_q;
  logic        bank2_q;
  logic        half2_q;
  logic [31:0] data2_q;

  // DECODE
  assign read = request_valid && !request_write;
  assign write = request_valid && request_write;
  assign testing = busy && !paused;
  assign log_space = (request_address[9:6] == 4'b0100);
  assign hist_space = request_address[9];
  assign refused = (log_space || hist_space) && testing;

  // Entries at or above the count read as 0, so the RAM is not read for them.
  assign hist_read[0] = read && hist_space && !testing && !request_address[2];
  assign hist_read[1] = read && hist_space && !testing && request_address[2];
  assign hist_read_address = {request_address[1], request_address[8:3]};
  assign log_read = read && log_space && !testing && ({1'b0, request_address[5:0]} < log_count);
  assign log_read_address = request_address[5:0];

  always_comb begin
    if (hist_read[0] || hist_read[1])
      source = SOURCE_HIST;
    else if (log_read)
      source = SOURCE_LOG;
    else
      source = SOURCE_REGISTER;
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_pause_q <= 1'b0;
      prbs_length_q <= 15'd1024;
      align_window_q <= 8'd64;
      train_timeout_q <= 20'd16384;
    end else if (write) begin
      case (request_address)
        10'h001: mode_pause_q <= request_data[0];
        10'h002: prbs_length_q <= request_data[14:0];
        10'h003: align_window_q <= request_data[7:0];
        10'h004: train_timeout_q <= request_data[19:0];
        default: ;
      endcase
    end
  end

  assign start_request = write && (request_address == 10'h000) && request_data[0];
  assign release_request = write && (request_address == 10'h000) && request_data[1];

  // REGISTER READ
  always_comb begin
    for (int j = 0; j < 8; j++)
      delay_word[4*j +: 4] = delay[8*request_address[3:0]+j];
  end

  always_comb begin
    register_data = '0;
    if (!refused) begin
      case (request_address[9:4])
        6'h00: begin
          case (request_address[3:0])
            4'h1: register_data = {31'd0, mode_pause_q};
            4'h2: register_data = {17'd0, prbs_length_q};
            4'h3: register_data = {24'd0, align_window_q};
            4'h4: register_data = {12'd0, train_timeout_q};
            4'h8: register_data = {20'd0, far_start, far_locked, rx_locked, class_index, group, done, paused, busy};
            4'h9: register_data = {16'd0, dropped};
            4'hA: register_data = {25'd0, log_count};
            4'hB: register_data = {24'd0, class_fail};
            default: ;
          endcase
        end
        6'h01: begin
          if (!request_address[3] && !request_address[2])
            register_data = wire_fail[32*request_address[1:0] +: 32];
          else if (!request_address[3] && request_address[2])
            register_data = aligned[32*request_address[1:0] +: 32];
        end
        6'h02: register_data = delay_word;
        default: ;
      endcase
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= read;
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    error1_q <= refused;
    source1_q <= source;
    bank1_q <= request_address[2];
    half1_q <= request_address[0];
    data1_q <= register_data;
    error2_q <= error1_q;
    source2_q <= source1_q;
    bank2_q <= bank1_q;
    half2_q <= half1_q;
    data2_q <= data1_q;
  end

  assign bank_data = bank2_q ? hist_read_data[1] : hist_read_data[0];

  always_comb begin
    case (source2_q)
      SOURCE_HIST: response_data = half2_q ? bank_data[63:32] : bank_data[31:0];
      SOURCE_LOG:  response_data = {4'd0, log_read_data};
      default:     response_data = data2_q;
    endcase
  end

  assign response_valid = valid2_q;
  assign response_error = error2_q;
  assign mode_pause = mode_pause_q;
  assign prbs_length = prbs_length_q;
  assign align_window = align_window_q;
  assign train_timeout = train_timeout_q;

endmodule
