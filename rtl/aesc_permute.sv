// Clips and permutes one LLR beat and addresses its channel word.
module aesc_permute
  import aesc_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic [4:0]        beat_index,
  input  logic              beat_buffer,
  input  logic [BEAT_W-1:0] beat_data,
  input  logic [24:0]       word_matrix,
  input  logic [4:0]        word_offset,
  input  logic [24:0]       position_matrix,
  input  logic [4:0]        position_offset,
  output logic              write_enable,
  output logic [5:0]        write_address,
  output logic [BEAT_W-1:0] write_data
);

  // CLIP AND WORD ADDRESS
  logic [BEAT_W-1:0] clipped;
  logic              clip_valid;
  logic [5:0]        clip_address;
  logic [BEAT_W-1:0] clip_data;

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      clipped[LLR_W*k +: LLR_W] = beat_data[LLR_W*k +: LLR_W];
      if (beat_data[LLR_W*k +: LLR_W] == 6'b100000) begin
        clipped[LLR_W*k +: LLR_W] = 6'b100001;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    clip_address <= {beat_buffer, map_index(word_matrix, word_offset, beat_index)};
    clip_data <= clipped;
  end

  // IN-WORD CROSSBAR
  // Position p goes to Ap*p ^ bp. Because the map is a bijection, an AND-OR of
  // one-hot matches replaces the inverse map that a mux select would need.
  logic [4:0]        target [BEATS];
  logic [BEAT_W-1:0] permuted;

  always_comb begin
    for (int p = 0; p < BEATS; p++) begin
      target[p] = map_index(position_matrix, position_offset, 5'(p));
    end
  end

  always_comb begin
    permuted = '0;
    for (int q = 0; q < BEATS; q++) begin
      for (int p = 0; p < BEATS; p++) begin
        if (target[p] == 5'(q)) begin
          permuted[LLR_W*q +: LLR_W] = permuted[LLR_W*q +: LLR_W] | clip_data[LLR_W*p +: LLR_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= clip_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= clip_address;
    write_data <= permuted;
  end

endmodule
