// Candidate schedule word, lane pipeline depths and the index map.
package aesc_cand_pkg;

  // CANDIDATE WORD FIELDS
  localparam int CAND_START = 0;       // first word of a stream
  localparam int CAND_FINISH = 1;      // word after the last packed bit
  localparam int CAND_BUFFER = 2;      // channel buffer of the frame
  localparam int CAND_READ = 3;        // read channel word Aw*TERM_WORD ^ bw for the metric
  localparam int CAND_TERM = 4;        // add x word TERM_WORD into the accumulator
  localparam int CAND_TERM_FIRST = 5;  // first term of a u word
  localparam int CAND_TERM_WORD = 6;   // 5 bits
  localparam int CAND_PACK = 11;       // examine one bit of the previous u word
  localparam int CAND_PACK_LOAD = 12;  // bit 0 of that word
  localparam int CAND_PACK_INFO = 13;  // mask bit of that position
  localparam int SCH_CAND_W = 14;

  // STREAM SHAPE
  localparam int CAND_SLOTS = 33;
  localparam int CAND_STREAM_WORDS = CAND_SLOTS * 32 + 1;

  // LANE DEPTHS
  localparam int CHAN_WRITE_DEPTH = 3;
  localparam int CAND_CHAN_READ_DEPTH = 2;
  localparam int CAND_READ_LAT = 3;
  localparam int CAND_DONE_DEPTH = 7;

  // LANE REGISTER RESET VALUES
  localparam logic [24:0] MAP_IDENTITY = 25'h1041041;

  // INDEX MAP
  function automatic logic [4:0] map_index(input logic [24:0] matrix, input logic [4:0] offset, input logic [4:0] index);
    logic [4:0] result;
    for (int r = 0; r < 5; r++) begin
      result[r] = ^(matrix[5*r +: 5] & index) ^ offset[r];
    end
    return result;
  endfunction

endpackage
