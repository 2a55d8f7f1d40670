// Selector: picks the winning candidate, reads its words and feeds the dec_ output.
module aesc_select
  import aesc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FRAME CONTROL
  input  logic                    result_ready,
  output logic                    result_done,      // pulse, one cycle after the last beat left dec_
  input  logic [5:0]              result_words,

  // RETURNS FROM THE SPINE FOOT
  input  logic                    return_valid,
  input  logic [31:0]             return_data,
  input  logic [LANES-1:0]        return_done,
  input  logic [LANES-1:0]        return_crc_ok,
  input  logic [LANES-1:0][15:0]  return_metric,

  // READS TO THE SPINE FOOT
  output logic [LANES-1:0]        cand_read,
  output logic [5:0]              cand_addr,

  // LANE REGISTER READS
  input  logic                    lane_read,
  input  logic [2:0]              lane_read_lane,
  input  logic [1:0]              lane_read_index,
  output logic                    lane_read_done,
  output logic [31:0]             lane_read_data,

  // DECODED OUTPUT
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic                    dec_last,
  output logic [31:0]             dec_data,
  output logic                    dec_crc_ok,
  output logic [15:0]             dec_metric
);

  localparam int FIFO_DEPTH = 16;
  localparam int KEY_W = 17;

  typedef enum logic [2:0] {
    IDLE,
    COMPARE,
    READ,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // WINNER
  // The key orders candidates by CRC pass, then by metric (sign bit inverted for an unsigned compare).
  // A later lane wins only when its key is strictly larger, which gives the lowest index on a tie.
  logic [LANES-1:0][KEY_W-1:0] lane_key;
  logic [3:0][KEY_W-1:0]       level1_key;
  logic [3:0][2:0]             level1_lane;
  logic [1:0][KEY_W-1:0]       level2_key;
  logic [1:0][2:0]             level2_lane;
  logic [KEY_W-1:0]            winner_key;
  logic [2:0]                  winner_lane;
  logic [1:0]                  compare_count;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int l = 0; l < LANES; l++) begin
        lane_key[l] <= {return_crc_ok[l], return_metric[l] ^ 16'h8000};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (lane_key[2*i+1] > lane_key[2*i]) begin
        level1_key[i] <= lane_key[2*i+1];
        level1_lane[i] <= 3'(2*i+1);
      end else begin
        level1_key[i] <= lane_key[2*i];
        level1_lane[i] <= 3'(2*i);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (level1_key[2*i+1] > level1_key[2*i]) begin
        level2_key[i] <= level1_key[2*i+1];
        level2_lane[i] <= level1_lane[2*i+1];
      end else begin
        level2_key[i] <= level1_key[2*i];
        level2_lane[i] <= level1_lane[2*i];
      end
    end
    if (level2_key[1] > level2_key[0]) begin
      winner_key <= level2_key[1];
      winner_lane <= level2_lane[1];
    end else begin
      winner_key <= level2_key[0];
      winner_lane <= level2_lane[0];
    end
  end

  // READ ISSUE
  logic [5:0]  issued_words;
  logic [4:0]  credits;           // free FIFO entries not promised to a read in flight
  logic [4:0]  outstanding;       // result reads in flight
  logic        frame_issue;
  logic        register_issue;
  logic        register_in_flight;
  logic [4:0]  register_ahead;    // result reads issued before the register read and not yet returned
  logic        register_return;
  logic        frame_return;
  logic        fifo_pop;
  logic        last_beat_out;

  assign frame_issue = (state == READ) & (issued_words != result_words) & (credits != 5'd0);
  assign register_issue = lane_read & !register_in_flight & !lane_read_done & !frame_issue;
  assign register_return = return_valid & register_in_flight & (register_ahead == 5'd0);
  assign frame_return = return_valid & !register_return & (outstanding != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_read <= '0;
    end else begin
      cand_read <= '0;
      if (frame_issue) begin
        cand_read[winner_lane] <= 1'b1;
      end else if (register_issue) begin
        cand_read[lane_read_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_issue) begin
      cand_addr <= issued_words;
    end else if (register_issue) begin
      cand_addr <= {4'b1000, lane_read_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credits <= 5'(FIFO_DEPTH);
      register_in_flight <= 1'b0;
      register_ahead <= '0;
      lane_read_done <= 1'b0;
    end else begin
      outstanding <= outstanding + 5'(frame_issue) - 5'(frame_return);
      credits <= credits - 5'(frame_issue) + 5'(fifo_pop);
      lane_read_done <= register_return;
      if (register_issue) begin
        register_in_flight <= 1'b1;
        register_ahead <= outstanding - 5'(frame_return);
      end else if (register_return) begin
        register_in_flight <= 1'b0;
      end else if (frame_return && register_ahead != 5'd0) begin
        register_ahead <= register_ahead - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_return) begin
      lane_read_data <= return_data;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      compare_count <= '0;
      issued_words <= '0;
      result_done <= 1'b0;
    end else begin
      result_done <= last_beat_out;
      case (state)
        IDLE: begin
          compare_count <= '0;
          issued_words <= '0;
          if (result_ready && (&return_done)) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          compare_count <= compare_count + 2'd1;
          if (compare_count == 2'd3) begin
            state <= READ;
          end
        end
        READ: begin
          if (frame_issue) begin
            issued_words <= issued_words + 6'd1;
            if (issued_words + 6'd1 == result_words) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (last_beat_out) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The winner's flags are held on dec_ from the end of the compare until the next frame's compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_crc_ok <= 1'b0;
      dec_metric <= '0;
    end else if (state == COMPARE && compare_count == 2'd3) begin
      dec_crc_ok <= winner_key[16];
      dec_metric <= {!winner_key[15], winner_key[14:0]};
    end
  end

  // RESULT FIFO
  logic [32:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  fifo_count;
  logic [5:0]  returned_words;
  logic        return_last;
  logic        dec_valid_q;

  assign return_last = (returned_words + 6'd1 == result_words);
  assign fifo_pop = (fifo_count != 5'd0) & (!dec_valid_q | dec_ready);
  assign last_beat_out = dec_valid_q & dec_ready & dec_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      returned_words <= '0;
      dec_valid_q <= 1'b0;
    end else begin
      if (frame_return) begin
        write_pointer <= write_pointer + 4'd1;
        returned_words <= return_last ? 6'd0 : returned_words + 6'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(frame_return) - 5'(fifo_pop);
      if (fifo_pop) begin
        dec_valid_q <= 1'b1;
      end else if (dec_ready) begin
        dec_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_return) begin
      fifo_entry[write_pointer] <= {return_last, return_data};
    end
    if (fifo_pop) begin
      dec_data <= fifo_entry[read_pointer][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_last <= 1'b0;
    end else if (fifo_pop) begin
      dec_last <= fifo_entry[read_pointer][32];
    end
  end

  // Hold dec_valid low while the core is in reset, including the edge at which the reset asserts.
  assign dec_valid = dec_valid_q & rst_n;

endmodule
