// Packs the information bits of a candidate into the result buffer and checks its CRC-11.
module aesc_cand_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        finish,
  input  logic        info_valid,
  input  logic        info_bit,
  input  logic [4:0]  read_address,
  output logic [31:0] read_word,
  output logic        done,
  output logic        crc_ok
);

  // D^11 + D^10 + D^9 + D^5 + 1 without the D^11 term
  localparam logic [10:0] CRC_POLY = 11'h621;

  // INPUT REGISTER
  logic start_q;
  logic finish_q;
  logic bit_valid;
  logic bit_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      finish_q <= 1'b0;
      bit_valid <= 1'b0;
    end else begin
      start_q <= start;
      finish_q <= finish;
      bit_valid <= info_valid;
    end
  end

  always_ff @(posedge clk) begin
    bit_value <= info_bit;
  end

  // SERIAL CRC
  logic [10:0] crc;
  logic        feedback;

  assign feedback = bit_value ^ crc[10];

  always_ff @(posedge clk) begin
    if (start_q) begin
      crc <= '0;
    end else if (bit_valid) begin
      crc <= {crc[9:0], 1'b0} ^ (feedback ? CRC_POLY : 11'd0);
    end
  end

  // WORD ASSEMBLY
  // Every information bit rewrites its whole result word, so the last word is
  // complete without a flush and its bits at or above K stay zero.
  logic [9:0]  count;
  logic [31:0] assembly;
  logic [31:0] assembly_next;

  always_comb begin
    assembly_next = assembly;
    assembly_next[count[4:0]] = bit_value;
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      count <= '0;
      assembly <= '0;
    end else if (bit_valid) begin
      count <= count + 10'd1;
      if (count[4:0] == 5'd31) begin
        assembly <= '0;
      end else begin
        assembly <= assembly_next;
      end
    end
  end

  // RESULT BUFFER
  logic [31:0] result [32];

  always_ff @(posedge clk) begin
    if (bit_valid) begin
      result[count[9:5]] <= assembly_next;
    end
  end

  assign read_word = result[read_address];

  // FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      crc_ok <= 1'b0;
    end else if (start_q) begin
      done <= 1'b0;
    end else if (finish_q) begin
      done <= 1'b1;
      crc_ok <= (crc == 11'd0);
    end
  end

endmodule
