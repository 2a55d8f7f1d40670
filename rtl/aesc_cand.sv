// Candidate stage: un-permutes and re-encodes the core's codeword under the candidate schedule.
module aesc_cand
  import aesc_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SCH_CAND_W-1:0] sch,
  input  logic [24:0]           word_matrix,
  input  logic [4:0]            word_offset,
  input  logic [24:0]           position_matrix,
  input  logic [4:0]            position_offset,
  input  logic [N-1:0]          xhat,
  output logic                  chan_read,
  output logic [5:0]            chan_address,
  input  logic [BEAT_W-1:0]     chan_data,
  input  logic [4:0]            read_address,
  output logic [31:0]           read_word,
  output logic                  done,
  output logic                  crc_ok,
  output logic [15:0]           metric
);

  // STAGE 1: CHANNEL WORD
  logic       start_1;
  logic       finish_1;
  logic       read_1;
  logic       term_1;
  logic       term_first_1;
  logic       pack_1;
  logic       pack_load_1;
  logic       pack_info_1;
  logic       buffer_1;
  logic [4:0] word_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      finish_1 <= 1'b0;
      read_1 <= 1'b0;
      term_1 <= 1'b0;
      pack_1 <= 1'b0;
    end else begin
      start_1 <= sch[CAND_START];
      finish_1 <= sch[CAND_FINISH];
      read_1 <= sch[CAND_READ];
      term_1 <= sch[CAND_TERM];
      pack_1 <= sch[CAND_PACK];
    end
  end

  always_ff @(posedge clk) begin
    term_first_1 <= sch[CAND_TERM_FIRST];
    pack_load_1 <= sch[CAND_PACK_LOAD];
    pack_info_1 <= sch[CAND_PACK_INFO];
    buffer_1 <= sch[CAND_BUFFER];
    word_1 <= map_index(word_matrix, word_offset, sch[CAND_TERM_WORD +: 5]);
  end

  assign chan_read = read_1;
  assign chan_address = {buffer_1, word_1};

  // STAGE 2: CODEWORD WORD SELECT
  logic        start_2;
  logic        finish_2;
  logic        read_2;
  logic        term_2;
  logic        term_first_2;
  logic        pack_2;
  logic        pack_load_2;
  logic        pack_info_2;
  logic [31:0] xhat_word_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_2 <= 1'b0;
      finish_2 <= 1'b0;
      read_2 <= 1'b0;
      term_2 <= 1'b0;
      pack_2 <= 1'b0;
    end else begin
      start_2 <= start_1;
      finish_2 <= finish_1;
      read_2 <= read_1;
      term_2 <= term_1;
      pack_2 <= pack_1;
    end
  end

  always_ff @(posedge clk) begin
    term_first_2 <= term_first_1;
    pack_load_2 <= pack_load_1;
    pack_info_2 <= pack_info_1;
    xhat_word_2 <= xhat[32*word_1 +: 32];
  end

  // STAGE 3: IN-WORD UN-PERMUTE
  // Bit p of the x word is bit Ap*p ^ bp of the codeword word.
  logic [4:0]  source [32];
  logic [31:0] x_word;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      source[p] = map_index(position_matrix, position_offset, 5'(p));
      x_word[p] = xhat_word_2[source[p]];
    end
  end

  logic        start_3;
  logic        finish_3;
  logic        read_3;
  logic        term_3;
  logic        term_first_3;
  logic        pack_3;
  logic        pack_load_3;
  logic        pack_info_3;
  logic [31:0] xhat_word_3;
  logic [31:0] x_word_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_3 <= 1'b0;
      finish_3 <= 1'b0;
      read_3 <= 1'b0;
      term_3 <= 1'b0;
      pack_3 <= 1'b0;
    end else begin
      start_3 <= start_2;
      finish_3 <= finish_2;
      read_3 <= read_2;
      term_3 <= term_2;
      pack_3 <= pack_2;
    end
  end

  always_ff @(posedge clk) begin
    term_first_3 <= term_first_2;
    pack_load_3 <= pack_load_2;
    pack_info_3 <= pack_info_2;
    xhat_word_3 <= xhat_word_2;
    x_word_3 <= x_word;
  end

  // METRIC
  aesc_cand_metric u_metric (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_3),
    .valid     (read_3),
    .codeword  (xhat_word_3),
    .llr       (chan_data),
    .metric    (metric)
  );

  // WORD TRANSFORM OF x
  // The accumulator collects the XOR of x words w' over the supersets of w.
  // Bit 0 of the finished word is used as it is loaded, one bit a cycle after.
  logic [31:0] accumulator;
  logic [31:0] u_word;
  logic [31:0] u_shift;
  logic        info_bit;

  always_ff @(posedge clk) begin
    if (term_3) begin
      if (term_first_3) begin
        accumulator <= x_word_3;
      end else begin
        accumulator <= accumulator ^ x_word_3;
      end
    end
  end

  // IN-WORD TRANSFORM
  always_comb begin
    u_word = accumulator;
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if ((j & (1 << level)) == 0) begin
          u_word[j] = u_word[j] ^ u_word[j | (1 << level)];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_3) begin
      if (pack_load_3) begin
        u_shift <= {1'b0, u_word[31:1]};
      end else begin
        u_shift <= {1'b0, u_shift[31:1]};
      end
    end
  end

  assign info_bit = pack_load_3 ? u_word[0] : u_shift[0];

  // RESULT
  aesc_cand_result u_result (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start_3),
    .finish       (finish_3),
    .info_valid   (pack_3 & pack_info_3),
    .info_bit     (info_bit),
    .read_address (read_address),
    .read_word    (read_word),
    .done         (done),
    .crc_ok       (crc_ok)
  );

endmodule
