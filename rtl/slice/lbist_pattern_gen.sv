// Link word generator for training frames, the eight pattern classes and their gaps.
module lbist_pattern_gen #(
  parameter int BEGIN_WORD = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         begin_frames,
  input  logic         stop,
  input  logic         advance,
  input  logic         classes_next,   // leave the frames after word 63
  input  logic [2:0]   frame_code,     // bits sent in words 15, 14 and 13
  input  logic [14:0]  prbs_last,      // PRBS class length less 1
  output logic [127:0] word,
  output logic [1:0]   phase,          // 0 idle, 1 frame, 2 class, 3 gap
  output logic [14:0]  position,       // word within the frame, class or gap
  output logic [2:0]   class_index
);

  localparam logic [30:0] TRAIN_SEED = 31'h1234_5678;
  localparam logic [30:0] CLASS_SEED = '1;
  localparam logic [14:0] GAP_LAST = 15'd95;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    CLASS,
    GAP
  } phase_t;

  phase_t       phase_q;
  logic [14:0]  position_q;
  logic [2:0]   class_q;
  logic [14:0]  class_last;
  logic         data_word;
  logic [127:0] prbs_word;
  logic [127:0] frame_word;
  logic [127:0] class_word;
  logic [6:0]   victim;
  logic [127:0] victim_mask;
  logic         victim_bit;
  logic         other_bit;

  // PRBS DATA
  assign data_word = ((phase_q == FRAME) && (position_q[5:4] != 2'b00)) || ((phase_q == CLASS) && (class_q == 3'd7));

  lbist_prbs31 u_prbs (
    .clk     (clk),
    .load    (!data_word),
    .seed    ((phase_q == FRAME) ? TRAIN_SEED : CLASS_SEED),
    .advance (advance),
    .word    (prbs_word)
  );

  // TRAINING FRAME
  always_comb begin
    if (position_q[5:0] < 6'd12)
      frame_word = '1;
    else if (position_q[5:0] == 6'd12)
      frame_word = '0;
    else if (position_q[5:0] < 6'd16)
      frame_word = {128{frame_code[position_q[1:0]-2'd1]}};
    else if (position_q[2:0] == 3'd0)
      frame_word = '0;
    else if (position_q[2:0] == 3'd4)
      frame_word = '1;
    else
      frame_word = prbs_word;
  end

  // PATTERN CLASSES
  assign victim = (class_q == 3'd6) ? position_q[6:0] : position_q[7:1];

  always_comb begin
    victim_mask = '0;
    victim_mask[victim] = 1'b1;
  end

  // Victim and aggressor values of the first (even) and second (odd) vector of each class.
  always_comb begin
    case ({class_q, position_q[0]})
      4'b000_0: {victim_bit, other_bit} = 2'b00;
      4'b000_1: {victim_bit, other_bit} = 2'b01;
      4'b001_0: {victim_bit, other_bit} = 2'b11;
      4'b001_1: {victim_bit, other_bit} = 2'b10;
      4'b010_0: {victim_bit, other_bit} = 2'b01;
      4'b010_1: {victim_bit, other_bit} = 2'b10;
      4'b011_0: {victim_bit, other_bit} = 2'b10;
      4'b011_1: {victim_bit, other_bit} = 2'b01;
      4'b100_0: {victim_bit, other_bit} = 2'b00;
      4'b100_1: {victim_bit, other_bit} = 2'b11;
      4'b101_0: {victim_bit, other_bit} = 2'b11;
      4'b101_1: {victim_bit, other_bit} = 2'b00;
      default:  {victim_bit, other_bit} = 2'b10;
    endcase
  end

  always_comb begin
    if (class_q == 3'd7)
      class_word = prbs_word;
    else
      class_word = {128{other_bit}} ^ (victim_mask & {128{victim_bit ^ other_bit}});
  end

  always_comb begin
    case (phase_q)
      FRAME:   word = frame_word;
      CLASS:   word = class_word;
      default: word = '0;
    endcase
  end

  // POSITION
  always_comb begin
    case (class_q)
      3'd6:    class_last = 15'd127;
      3'd7:    class_last = prbs_last;
      default: class_last = 15'd255;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      position_q <= '0;
      class_q <= '0;
    end else if (begin_frames) begin
      phase_q <= FRAME;
      position_q <= 15'(BEGIN_WORD);
      class_q <= '0;
    end else if (stop) begin
      phase_q <= IDLE;
      position_q <= '0;
    end else if (advance) begin
      case (phase_q)
        FRAME: begin
          if (position_q[5:0] == 6'd63) begin
            position_q <= '0;
            if (classes_next)
              phase_q <= CLASS;
          end else begin
            position_q <= position_q + 15'd1;
          end
        end
        CLASS: begin
          if (position_q == class_last) begin
            phase_q <= GAP;
            position_q <= '0;
          end else begin
            position_q <= position_q + 15'd1;
          end
        end
        GAP: begin
          if (position_q == GAP_LAST) begin
            position_q <= '0;
            if (class_q == 3'd7) begin
              phase_q <= IDLE;
            end else begin
              phase_q <= CLASS;
              class_q <= class_q + 3'd1;
            end
          end else begin
            position_q <= position_q + 15'd1;
          end
        end
        default: ;
      endcase
    end
  end

  assign phase = phase_q;
  assign position = position_q;
  assign class_index = class_q;

endmodule
