// Core schedule word and the core latencies that the sequencer relies on.
package aesc_core_pkg;

  // SCHEDULE WORD
  // The first field is the most significant, so op is bit 0 of the word.
  typedef struct packed {
    logic       frozen;
    logic       forward;        // operands from the two bank write-data registers
    logic [4:0] chunk;          // output chunk, or the partial-sum level of a leaf
    logic [3:0] stage;
    logic       g_function;
    logic       op;
  } core_op_t;

  typedef struct packed {
    logic [5:0] chan_address;   // {buffer, word}
    logic       chan_read;
    core_op_t   operation;
  } core_word_t;

  localparam int SCH_CORE_W = 20;       // bits of core_word_t

  // FRAME
  localparam int CORE_FRAME_WORDS = 2304;

  // LATENCIES
  // Edges after the one that loads a word into the core's input register.
  localparam int CORE_READ_DEPTH = 2;        // channel read capture edge
  localparam int CORE_EXECUTE_DEPTH = 3;     // edge that stores the word's results
  localparam int CORE_XHAT_DEPTH = 5;        // xhat and xhat_valid after the frame's last word

  // BANK REGIONS
  // The output of stage s (5 to 9) takes 2^(s-5) addresses in each bank:
  // 9 at 0-15, 8 at 16-23, 7 at 24-27, 6 at 28-29 and 5 at 30.
  function automatic logic [4:0] region_address(input logic [3:0] stage, input logic [4:0] index);
    case (stage)
      4'd9:    region_address = {1'b0, index[3:0]};
      4'd8:    region_address = {2'b10, index[2:0]};
      4'd7:    region_address = {3'b110, index[1:0]};
      4'd6:    region_address = {4'b1110, index[0]};
      default: region_address = 5'b11110;
    endcase
  endfunction

  // Chunks of the first half of a stage's output go to bank A, the rest to bank B.
  function automatic logic bank_b_chunk(input logic [3:0] stage, input logic [4:0] chunk);
    case (stage)
      4'd9:    bank_b_chunk = chunk[4];
      4'd8:    bank_b_chunk = chunk[3];
      4'd7:    bank_b_chunk = chunk[2];
      4'd6:    bank_b_chunk = chunk[1];
      default: bank_b_chunk = chunk[0];
    endcase
  endfunction

endpackage
