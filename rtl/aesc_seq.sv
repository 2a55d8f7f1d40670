// Sequencer: channel buffer and result credits, both schedule streams, BUSY.
module aesc_seq
  import aesc_pkg::*;
  import aesc_core_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  frame_accept,   // last beat of a 32-beat frame issued at this edge
  input  logic                  input_busy,
  output logic [1:0]            buffer_free,

  input  logic [N-1:0]          mask,

  output logic [SCH_CORE_W-1:0] sch_core,
  output logic [SCH_CAND_W-1:0] sch_cand,

  output logic                  result_ready,   // a result waits in the lanes' result buffers
  input  logic                  result_done,    // its last beat has left dec_

  output logic                  busy
);

  // Frames are counted modulo 8 at each step. At most three frames are past acceptance and not returned
  // (two channel buffers and one result buffer), so the differences below never wrap.
  localparam int COUNT_W = 3;

  // R2: the first core word of a frame (a channel read) is loaded into the spine foot CORE_FOOT_EDGES +
  // RECEIVE_DELAY edges after the edge that issues the frame's last beat. Both then take two edges to the
  // lane's boundary register, so the first read captures CORE_FOOT_EDGES + RECEIVE_DELAY + CORE_READ_DEPTH
  // - CHAN_WRITE_DEPTH edges after the last write, which must be at least one.
  localparam int CORE_FOOT_EDGES = 5;
  localparam int RECEIVE_DELAY = (CHAN_WRITE_DEPTH + 1 > CORE_READ_DEPTH + CORE_FOOT_EDGES) ?
                                 CHAN_WRITE_DEPTH + 1 - CORE_READ_DEPTH - CORE_FOOT_EDGES : 0;

  // The candidate stage samples xhat CAND_XHAT_DEPTH edges after its first word reaches the lane's boundary
  // register, and the core presents xhat CORE_XHAT_DEPTH edges after its last word does. The first
  // candidate word reaches the lane 3 + XHAT_DELAY edges after the core's last word.
  localparam int CAND_XHAT_DEPTH = 2;
  localparam int XHAT_DELAY = (CORE_XHAT_DEPTH > CAND_XHAT_DEPTH + 2) ?
                              CORE_XHAT_DEPTH - CAND_XHAT_DEPTH - 2 : 0;

  // A released buffer takes its next beat at the foot at least three edges after the candidate stream's
  // last word leaves the candidate scheduler, so the first write comes after the stream's last read.
  localparam int RELEASE_DELAY = (CAND_CHAN_READ_DEPTH > CHAN_WRITE_DEPTH + 1) ?
                                 CAND_CHAN_READ_DEPTH - CHAN_WRITE_DEPTH - 1 : 0;

  logic [COUNT_W-1:0] accepted;
  logic [COUNT_W-1:0] received;
  logic [COUNT_W-1:0] decoded;
  logic [COUNT_W-1:0] core_done;
  logic [COUNT_W-1:0] cand_started;
  logic [COUNT_W-1:0] cand_ended;
  logic [COUNT_W-1:0] released;
  logic [COUNT_W-1:0] returned;

  logic               arrive;
  logic               release_now;
  logic               buffer_release;
  logic               core_finished;
  logic [SCH_CORE_W-1:0] core_word;
  core_word_t         core_fields;

  logic               core_start;
  logic               core_busy;
  logic               core_last;
  logic               cand_start;
  logic               cand_hold;
  logic               cand_busy;
  logic               cand_last;

  logic [COUNT_W-1:0] in_buffers;
  logic [COUNT_W-1:0] decode_ahead;

  // RECEIVE DELAY
  generate
    if (RECEIVE_DELAY == 0) begin : g_no_delay
      assign arrive = frame_accept;
    end else begin : g_delay
      logic [RECEIVE_DELAY-1:0] arrive_pipe;
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrive_pipe <= '0;
        end else begin
          arrive_pipe <= RECEIVE_DELAY'({arrive_pipe, frame_accept});
        end
      end
      assign arrive = arrive_pipe[RECEIVE_DELAY-1];
    end
  endgenerate

  // RELEASE AND XHAT DELAYS
  generate
    if (RELEASE_DELAY == 0) begin : g_no_release_delay
      assign release_now = buffer_release;
    end else begin : g_release_delay
      logic [RELEASE_DELAY-1:0] release_pipe;
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          release_pipe <= '0;
        end else begin
          release_pipe <= RELEASE_DELAY'({release_pipe, buffer_release});
        end
      end
      assign release_now = release_pipe[RELEASE_DELAY-1];
    end

    if (XHAT_DELAY == 0) begin : g_no_xhat_delay
      assign core_finished = core_last;
    end else begin : g_xhat_delay
      logic [XHAT_DELAY-1:0] xhat_pipe;
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          xhat_pipe <= '0;
        end else begin
          xhat_pipe <= XHAT_DELAY'({xhat_pipe, core_last});
        end
      end
      assign core_finished = xhat_pipe[XHAT_DELAY-1];
    end
  endgenerate

  // FRAME COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= '0;
      received <= '0;
      decoded <= '0;
      core_done <= '0;
      cand_started <= '0;
      cand_ended <= '0;
      released <= '0;
      returned <= '0;
    end else begin
      if (frame_accept) accepted <= accepted + 1'b1;
      if (arrive) received <= received + 1'b1;
      if (core_start) decoded <= decoded + 1'b1;
      if (core_finished) core_done <= core_done + 1'b1;
      if (cand_start) cand_started <= cand_started + 1'b1;
      if (cand_last) cand_ended <= cand_ended + 1'b1;
      if (release_now) released <= released + 1'b1;
      if (result_done) returned <= returned + 1'b1;
    end
  end

  // START DECISIONS
  assign decode_ahead = decoded - returned;
  assign in_buffers = accepted - released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_start <= 1'b0;
      cand_start <= 1'b0;
      buffer_free <= 2'b11;
      result_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      core_start <= !core_start
                  & (received != decoded)
                  & (decoded == core_done)
                  & !core_busy
                  & (decode_ahead <= 3'd1);
      cand_start <= !cand_start
                  & (core_done != cand_started)
                  & (cand_started == cand_ended)
                  & !cand_busy
                  & (cand_started == returned);

      case (in_buffers)
        3'd0: buffer_free <= 2'b11;
        3'd1: buffer_free <= released[0] ? 2'b01 : 2'b10;
        default: buffer_free <= 2'b00;
      endcase

      result_ready <= (cand_ended != returned) & !result_done;
      busy <= input_busy | (accepted != returned) | frame_accept;
    end
  end

  // SCHEDULE STREAMS
  aesc_core_sched u_core_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (core_start),
    .start_buffer (decoded[0]),
    .mask         (mask),
    .sch_core     (core_word),
    .busy         (core_busy),
    .last         (core_last)
  );

  // The core stream takes one register more than the candidate stream, so that the hold seen by the
  // candidate scheduler is the core word that enters the spine on the same edge as its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_core <= '0;
    end else begin
      sch_core <= core_word;
    end
  end

  assign core_fields = core_word;
  assign cand_hold = core_fields.chan_read;

  aesc_cand_sched u_cand_sched (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (cand_start),
    .buffer   (cand_started[0]),
    .mask     (mask),
    .hold     (cand_hold),
    .sch_cand (sch_cand),
    .busy     (cand_busy),
    .last     (cand_last)
  );

  // The channel buffer is released with the stream's last word, long after its last channel read.
  assign buffer_release = cand_last;

endmodule
