// Correlation metric of the candidate, one channel word a cycle.
module aesc_cand_metric
  import aesc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              valid,
  input  logic [31:0]       codeword,
  input  logic [BEAT_W-1:0] llr,
  output logic [15:0]       metric
);

  // SIGNED TERMS
  // Channel LLRs are clipped to [-31, 31], so a negated term still fits 6 bits.
  logic signed [5:0] term [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (codeword[k]) begin
        term[k] = -$signed(llr[LLR_W*k +: LLR_W]);
      end else begin
        term[k] = $signed(llr[LLR_W*k +: LLR_W]);
      end
    end
  end

  // GROUPS OF FOUR
  // Packed, so that synthesis keeps one name per bit (an unpacked array is inferred as a memory whose
  // merged words collide with the RTL's names). Each element is unsigned and is read with $signed.
  logic [7:0][7:0] quad;
  logic              start_1;
  logic              valid_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      start_1 <= start;
      valid_1 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      quad[g] <= 8'(term[4*g]) + 8'(term[4*g+1]) + 8'(term[4*g+2]) + 8'(term[4*g+3]);
    end
  end

  // HALVES
  logic signed [9:0] half [2];
  logic              start_2;
  logic              valid_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_2 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      start_2 <= start_1;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half[h] <= 10'($signed(quad[4*h])) + 10'($signed(quad[4*h+1])) + 10'($signed(quad[4*h+2]))
               + 10'($signed(quad[4*h+3]));
    end
  end

  // ACCUMULATE
  logic signed [10:0] word_sum;
  logic signed [15:0] base;

  assign word_sum = 11'(half[0]) + 11'(half[1]);
  assign base = start_2 ? 16'sd0 : $signed(metric);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (valid_2) begin
      metric <= base + 16'(word_sum);
    end else if (start_2) begin
      metric <= '0;
    end
  end

endmodule
