// Automorphism registers of one lane.
module aesc_lane_regs
  import aesc_cand_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [1:0]  write_address,
  input  logic [24:0] write_data,
  output logic [24:0] word_matrix,
  output logic [4:0]  word_offset,
  output logic [24:0] position_matrix,
  output logic [4:0]  position_offset
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_matrix <= MAP_IDENTITY;
      word_offset <= '0;
      position_matrix <= MAP_IDENTITY;
      position_offset <= '0;
    end else if (write_valid) begin
      case (write_address)
        2'd0: word_matrix <= write_data;
        2'd1: word_offset <= write_data[4:0];
        2'd2: position_matrix <= write_data;
        default: position_offset <= write_data[4:0];
      endcase
    end
  end

endmodule
