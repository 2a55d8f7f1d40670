// Successive-cancellation core of a lane: 16 processing elements, two LLR banks and the partial sums.
module aesc_sc_core
  import aesc_pkg::*;
  import aesc_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SCH_CORE_W-1:0] sch,
  output logic                  chan_ren,
  output logic [5:0]            chan_raddr,
  input  logic [BEAT_W-1:0]     chan_rdata,
  output logic [N-1:0]          xhat,
  output logic                  xhat_valid
);

  localparam int BANK_W = 8 * PES;

  // Selects are decoded one cycle ahead, one-hot, so the operand and partial-sum
  // multiplexers in front of the PEs are a single AND-OR level. Slice c of stage t
  // (16 partial sums from bit 16c) has select slice_base(t) + c.
  function automatic int slice_base(input int stage);
    slice_base = 64 - (1 << (stage - 3));
  endfunction

  // ISSUE
  // The word in sch issues its bank and channel reads. Its operation runs
  // three cycles later, when the read data is in registers.
  core_word_t word;
  core_op_t   issue;
  logic       bank_read_issue;

  assign word = sch;
  assign issue = word.operation;
  assign bank_read_issue = issue.op && !issue.forward && issue.stage >= 4'd4 && issue.stage <= 4'd8;

  logic       bank_read;
  logic [4:0] bank_read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      chan_ren <= 1'b0;
    end else begin
      bank_read <= bank_read_issue;
      chan_ren <= word.chan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_issue) begin
      bank_read_address <= region_address(issue.stage + 4'd1, issue.chunk);
    end
    if (word.chan_read) begin
      chan_raddr <= word.chan_address;
    end
  end

  // OPERATION PIPELINE
  core_op_t    read_op;
  core_op_t    data_op;
  core_op_t    execute;
  logic [9:0]  stage_select;
  logic [10:0] level_select;
  logic        bank_write_select;
  logic        bank_b_select;
  logic [62:0] slice_select;
  logic        chan_low_select;
  logic        chan_high_select;
  logic        forward_select;
  logic        bank_read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= '0;
      data_op <= '0;
      execute <= '0;
      stage_select <= '0;
      level_select <= '0;
      bank_write_select <= 1'b0;
      bank_b_select <= 1'b0;
      slice_select <= '0;
      chan_low_select <= 1'b0;
      chan_high_select <= 1'b0;
      forward_select <= 1'b0;
      bank_read_select <= 1'b0;
    end else begin
      read_op <= issue;
      data_op <= read_op;
      execute <= data_op;
      for (int t = 0; t < 10; t++) begin
        stage_select[t] <= data_op.op && data_op.stage == 4'(t);
      end
      for (int k = 0; k < 11; k++) begin
        level_select[k] <= data_op.op && data_op.stage == 4'd0 && data_op.chunk[3:0] == 4'(k);
      end
      bank_write_select <= data_op.op && data_op.stage >= 4'd5;
      bank_b_select <= bank_b_chunk(data_op.stage, data_op.chunk);
      for (int t = 4; t < 10; t++) begin
        for (int c = 0; c < (1 << (t - 4)); c++) begin
          slice_select[slice_base(t) + c] <= data_op.op && data_op.stage == 4'(t) && data_op.chunk == 5'(c);
        end
      end
      chan_low_select <= data_op.op && data_op.stage == 4'd9 && !data_op.chunk[0];
      chan_high_select <= data_op.op && data_op.stage == 4'd9 && data_op.chunk[0];
      forward_select <= data_op.op && data_op.forward;
      bank_read_select <= data_op.op && !data_op.forward && data_op.stage >= 4'd4 && data_op.stage <= 4'd8;
    end
  end

  // BANKS
  logic [BANK_W-1:0] bank_data_a;
  logic [BANK_W-1:0] bank_data_b;
  logic              write_enable_a;
  logic              write_enable_b;
  logic [4:0]        write_address;
  logic [BANK_W-1:0] write_data_a;
  logic [BANK_W-1:0] write_data_b;

  aesc_llr_bank u_bank_a (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_data_a),
    .write_enable  (write_enable_a),
    .write_address (write_address),
    .write_data    (write_data_a)
  );

  aesc_llr_bank u_bank_b (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_data_b),
    .write_enable  (write_enable_b),
    .write_address (write_address),
    .write_data    (write_data_b)
  );

  // READ DATA REGISTERS
  logic              bank_read_done;
  logic              chan_read_sent;
  logic              chan_read_done;
  logic [BANK_W-1:0] read_data_a;
  logic [BANK_W-1:0] read_data_b;
  logic [BEAT_W-1:0] chan_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_done <= 1'b0;
      chan_read_sent <= 1'b0;
      chan_read_done <= 1'b0;
    end else begin
      bank_read_done <= bank_read;
      chan_read_sent <= chan_ren;
      chan_read_done <= chan_read_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_done) begin
      read_data_a <= bank_data_a;
      read_data_b <= bank_data_b;
    end
  end

  // Word w+16 arrives while word w is held. The even chunk uses both low halves,
  // and the two high halves are then kept for the odd chunk.
  always_ff @(posedge clk) begin
    if (chan_read_done) begin
      if (chan_low_select) begin
        chan_hold <= {chan_rdata[BEAT_W-1:BEAT_W/2], chan_hold[BEAT_W-1:BEAT_W/2]};
      end else begin
        chan_hold <= chan_rdata;
      end
    end
  end

  // SMALL STAGES
  logic [127:0] stage4_llr;
  logic [63:0]  stage3_llr;
  logic [31:0]  stage2_llr;
  logic [15:0]  stage1_llr;

  // PARTIAL SUMS
  logic [1022:0] partial_sums;

  // OPERANDS
  logic [BANK_W-1:0] bank_a;
  logic [BANK_W-1:0] bank_b;
  logic [BANK_W-1:0] small_a;
  logic [BANK_W-1:0] small_b;
  logic [PES-1:0]    small_u;
  logic [PES-1:0]    bank_u;
  logic [BANK_W-1:0] result;

  assign bank_a = ({BANK_W{forward_select}} & write_data_a) | ({BANK_W{bank_read_select}} & read_data_a);
  assign bank_b = ({BANK_W{forward_select}} & write_data_b) | ({BANK_W{bank_read_select}} & read_data_b);

  always_comb begin
    small_a = '0;
    small_b = '0;
    small_u = '0;
    if (stage_select[3]) begin
      small_a[63:0] = stage4_llr[63:0];
      small_b[63:0] = stage4_llr[127:64];
      small_u[7:0] = partial_sums[14:7];
    end
    if (stage_select[2]) begin
      small_a[31:0] = stage3_llr[31:0];
      small_b[31:0] = stage3_llr[63:32];
      small_u[3:0] = partial_sums[6:3];
    end
    if (stage_select[1]) begin
      small_a[15:0] = stage2_llr[15:0];
      small_b[15:0] = stage2_llr[31:16];
      small_u[1:0] = partial_sums[2:1];
    end
  end

  for (genvar i = 0; i < PES; i++) begin : g_slice
    logic [62:0] candidates;

    for (genvar t = 4; t < 10; t++) begin : g_stage
      for (genvar c = 0; c < (1 << (t - 4)); c++) begin : g_chunk
        assign candidates[slice_base(t) + c] = partial_sums[(1 << t) - 1 + 16 * c + i];
      end
    end

    assign bank_u[i] = |(candidates & slice_select);
  end

  // PROCESSING ELEMENTS
  // Channel LLRs are two's complement; every internal LLR is sign-magnitude
  // (sign in bit 7), so -0 can occur and is treated as 0.
  function automatic logic [7:0] sign_magnitude(input logic [5:0] llr);
    logic [6:0] wide;
    wide = {{1{llr[5]}}, llr};
    sign_magnitude = {llr[5], llr[5] ? 7'(-wide) : wide};
  endfunction

  for (genvar i = 0; i < PES; i++) begin : g_pe
    logic [7:0] a;
    logic [7:0] b;
    logic       u;

    logic [7:0] chan_a;
    logic [7:0] chan_b;
    logic [5:0] chan_b_llr;

    assign chan_b_llr = chan_high_select ? chan_hold[BEAT_W/2 + 6*i +: 6] : chan_rdata[6*i +: 6];
    assign chan_a = sign_magnitude(chan_hold[6*i +: 6]);
    assign chan_b = sign_magnitude(chan_b_llr);
    assign a = ({8{chan_low_select | chan_high_select}} & chan_a) | small_a[8*i +: 8] | bank_a[8*i +: 8];
    assign b = ({8{chan_low_select | chan_high_select}} & chan_b) | small_b[8*i +: 8] | bank_b[8*i +: 8];
    assign u = small_u[i] | bank_u[i];

    aesc_pe u_pe (
      .g_function  (execute.g_function),
      .partial_sum (u),
      .a           (a),
      .b           (b),
      .result      (result[8*i +: 8])
    );
  end

  // WRITE BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_a <= 1'b0;
      write_enable_b <= 1'b0;
    end else begin
      write_enable_a <= bank_write_select && !bank_b_select;
      write_enable_b <= bank_write_select && bank_b_select;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_write_select) begin
      write_address <= region_address(execute.stage, execute.chunk);
    end
    if (bank_write_select && !bank_b_select) begin
      write_data_a <= result;
    end
    if (bank_write_select && bank_b_select) begin
      write_data_b <= result;
    end
    if (stage_select[4]) begin
      stage4_llr <= result;
    end
    if (stage_select[3]) begin
      stage3_llr <= result[63:0];
    end
    if (stage_select[2]) begin
      stage2_llr <= result[31:0];
    end
    if (stage_select[1]) begin
      stage1_llr <= result[15:0];
    end
  end

  // LEAF
  // The leaf decision has its own sign logic on the stage-1 flops, so the loop of
  // decision, partial sums and next g stays clear of the PE operand multiplexers.
  // An LLR of magnitude 0 decides 0 whatever its sign.
  logic       leaf_sign_a;
  logic       leaf_sign_b;
  logic [6:0] leaf_magnitude_a;
  logic [6:0] leaf_magnitude_b;
  logic       leaf_negative;
  logic       decision;

  assign leaf_sign_a = stage1_llr[7] ^ (execute.g_function & partial_sums[0]);
  assign leaf_sign_b = stage1_llr[15];
  assign leaf_magnitude_a = stage1_llr[6:0];
  assign leaf_magnitude_b = stage1_llr[14:8];

  always_comb begin
    if (!execute.g_function) begin
      leaf_negative = (leaf_sign_a ^ leaf_sign_b) && leaf_magnitude_a != 7'd0 && leaf_magnitude_b != 7'd0;
    end else if (leaf_sign_a == leaf_sign_b) begin
      leaf_negative = leaf_sign_b && (leaf_magnitude_a != 7'd0 || leaf_magnitude_b != 7'd0);
    end else if (leaf_magnitude_a > leaf_magnitude_b) begin
      leaf_negative = leaf_sign_a;
    end else begin
      leaf_negative = leaf_sign_b && leaf_magnitude_b != leaf_magnitude_a;
    end
  end

  assign decision = !execute.frozen && leaf_negative;

  aesc_psum u_psum (
    .clk          (clk),
    .rst_n        (rst_n),
    .level_select (level_select),
    .decision     (decision),
    .partial_sums (partial_sums),
    .xhat         (xhat),
    .xhat_valid   (xhat_valid)
  );

endmodule
