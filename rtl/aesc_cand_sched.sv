// Candidate schedule stream of one frame.
module aesc_cand_sched
  import aesc_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  buffer,
  input  logic [N-1:0]          mask,
  input  logic                  hold,
  output logic [SCH_CAND_W-1:0] sch_cand,
  output logic                  busy,
  output logic                  last
);

  // POSITION
  // Slot s accumulates u word s on the steps that are supersets of s and packs
  // u word s-1 one bit a step. Slot 0 also reads the channel words.
  logic       running;
  logic       stream_buffer;
  logic [5:0] slot;
  logic [4:0] step;
  logic       reading;
  logic       advance;
  logic       last_step;

  assign reading = (slot == 6'd0);
  assign advance = running & ~(reading & hold);
  assign last_step = (slot == 6'(CAND_SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (advance && last_step) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream_buffer <= buffer;
      slot <= '0;
      step <= '0;
    end else if (advance) begin
      step <= step + 5'd1;
      if (step == 5'd31) begin
        slot <= slot + 6'd1;
      end
    end
  end

  // WORD
  logic [SCH_CAND_W-1:0] word;
  logic [4:0]            slot_word;
  logic [4:0]            pack_word;
  logic                  term;
  logic                  pack;

  assign slot_word = slot[4:0];
  assign pack_word = slot_word - 5'd1;
  assign term = (slot < 6'd32) && ((step & slot_word) == slot_word);
  assign pack = (slot != 6'd0) && !last_step;

  always_comb begin
    word = '0;
    word[CAND_START] = reading && (step == 5'd0);
    word[CAND_FINISH] = last_step;
    word[CAND_BUFFER] = stream_buffer;
    word[CAND_READ] = reading;
    word[CAND_TERM] = term;
    word[CAND_TERM_FIRST] = term && (step == slot_word);
    word[CAND_TERM_WORD +: 5] = step;
    word[CAND_PACK] = pack;
    word[CAND_PACK_LOAD] = pack && (step == 5'd0);
    word[CAND_PACK_INFO] = pack && mask[{pack_word, step}];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_cand <= '0;
      last <= 1'b0;
    end else begin
      sch_cand <= advance ? word : '0;
      last <= advance & last_step;
    end
  end

  assign busy = running;

endmodule
