// Core schedule stream: one word a cycle, 2,304 operation words a frame.
module aesc_core_sched
  import aesc_pkg::*;
  import aesc_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic                  start_buffer,
  input  logic [N-1:0]          mask,
  output logic [SCH_CORE_W-1:0] sch_core,
  output logic                  busy,
  output logic                  last
);

  // Operations run in SC order. A leaf i starts with the g of stage ctz(i)
  // (f of stage 9 for leaf 0), followed by f down to stage 0.

  // STATE
  logic       running;
  logic [9:0] leaf;
  logic [3:0] stage;
  logic [4:0] position;
  logic       g_function;
  logic       buffer;

  // NEXT OPERATION
  logic [4:0] position_last;
  logic       operation_end;
  logic       frame_end;
  logic       restart;
  logic [9:0] leaf_next;
  logic [3:0] leaf_next_zeros;

  always_comb begin
    case (stage)
      4'd9:    position_last = 5'd31;
      4'd8:    position_last = 5'd15;
      4'd7:    position_last = 5'd7;
      4'd6:    position_last = 5'd3;
      4'd5:    position_last = 5'd1;
      default: position_last = 5'd0;
    endcase
  end

  assign operation_end = position == position_last;
  assign frame_end = running && operation_end && stage == 4'd0 && leaf == 10'd1023;
  assign restart = start && (frame_end || !running);
  assign leaf_next = leaf + 10'd1;

  always_comb begin
    leaf_next_zeros = 4'd9;
    for (int b = 8; b >= 0; b--) begin
      if (leaf_next[b]) begin
        leaf_next_zeros = 4'(b);
      end
    end
  end

  logic       running_next;
  logic [9:0] leaf_after;
  logic [3:0] stage_next;
  logic [4:0] position_next;
  logic       g_function_next;
  logic       buffer_next;

  always_comb begin
    running_next = running;
    leaf_after = leaf;
    stage_next = stage;
    position_next = position;
    g_function_next = g_function;
    buffer_next = buffer;
    if (restart) begin
      running_next = 1'b1;
      leaf_after = '0;
      stage_next = 4'd9;
      position_next = '0;
      g_function_next = 1'b0;
      buffer_next = start_buffer;
    end else if (frame_end) begin
      running_next = 1'b0;
    end else if (running && !operation_end) begin
      position_next = position + 5'd1;
    end else if (running && stage != 4'd0) begin
      stage_next = stage - 4'd1;
      position_next = '0;
      g_function_next = 1'b0;
    end else if (running) begin
      leaf_after = leaf_next;
      stage_next = leaf_next_zeros;
      position_next = '0;
      g_function_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      leaf <= '0;
      stage <= '0;
      position <= '0;
      g_function <= 1'b0;
      buffer <= 1'b0;
    end else begin
      running <= running_next;
      leaf <= leaf_after;
      stage <= stage_next;
      position <= position_next;
      g_function <= g_function_next;
      buffer <= buffer_next;
    end
  end

`ifndef SYNTHESIS
  // START CHECK
  // A start while a frame runs, other than in its last cycle, is dropped. The sequencer waits for busy to fall.
  // The check is armed by the first reset, since the state and the synchronized reset are undefined before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(start && running && !frame_end))
        else $error("aesc_core_sched: start while a frame is running, leaf %0d stage %0d", leaf, stage);
    end
  end
`endif

  // CHUNK ORDER
  // Stage t < 9 takes its output pairs (c, c + H) in turn, the pair index
  // rotated by t - 5, so that its consumer's first pair is the one written
  // last. Stage 9 takes the channel word pairs (m, m + 16) in the order
  // 2, 10, 3, 11, ..., 0, 8, 1, 9, low half first.
  logic [4:0] chunk;
  logic [3:0] leaf_ones;

  always_comb begin
    leaf_ones = 4'd10;
    for (int b = 9; b >= 0; b--) begin
      if (!leaf[b]) begin
        leaf_ones = 4'(b);
      end
    end
  end

  always_comb begin
    case (stage)
      4'd9:    chunk = {position[1], position[4:2] + 3'd2, position[0]};
      4'd8:    chunk = {1'b0, position[0], position[3:1] + 3'd3};
      4'd7:    chunk = {2'b00, position[0], position[2:1] + 2'd2};
      4'd6:    chunk = {3'b000, position[0], ~position[1]};
      4'd5:    chunk = {4'b0000, position[0]};
      4'd0:    chunk = {1'b0, leaf_ones};
      default: chunk = '0;
    endcase
  end

  // CHANNEL READS
  // A stage-9 chunk pair needs words m and m + 16 together. Word m is read one
  // word ahead, so the read of a pair's first word rides on the word before it.
  logic       chan_now;
  logic       chan_ahead;
  logic [5:0] chan_address;

  assign chan_now = running && stage == 4'd9 && !position[0];
  assign chan_ahead = running_next && stage_next == 4'd9 && !position_next[0];

  always_comb begin
    if (chan_now) begin
      chan_address = {buffer, 1'b1, position[1], position[4:2] + 3'd2};
    end else begin
      chan_address = {buffer_next, 1'b0, position_next[1], position_next[4:2] + 3'd2};
    end
  end

  // WORD
  core_word_t word;

  always_comb begin
    word = '0;
    if (running) begin
      word.operation.op = 1'b1;
      word.operation.g_function = g_function;
      word.operation.stage = stage;
      word.operation.chunk = chunk;
      word.operation.forward = !g_function && position == 5'd0 && stage >= 4'd4 && stage <= 4'd8;
      word.operation.frozen = stage == 4'd0 && !mask[leaf];
    end
    word.chan_read = chan_now || chan_ahead;
    word.chan_address = (chan_now || chan_ahead) ? chan_address : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_core <= '0;
      busy <= 1'b0;
      last <= 1'b0;
    end else begin
      sch_core <= word;
      busy <= running || restart;
      last <= frame_end;
    end
  end

endmodule
