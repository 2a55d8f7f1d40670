// Successive-cancellation core of a lane: 16 processing elements, two LLR banks and the partial sums.
module aesc_sc_core
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [aesc_core_pkg::SCH_CORE_W-1:0] sch,
  output logic                  chan_ren,
  output logic [5:0]            chan_raddr,
  input  logic [aesc_pkg::BEAT_W-1:0]     chan_rdata,
  output logic [aesc_pkg::N-1:0]          xhat,
  output logic                  xhat_valid
);

  import aesc_pkg::*;
  import aesc_core_pkg::*;

  localparam int BANK_W = 8 * PES;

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
  core_op_t   read_op;
  core_op_t   data_op;
  core_op_t   execute;
  logic [9:0] stage_select;
  logic       bank_write_select;
  logic       bank_b_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= '0;
      data_op <= '0;
      execute <= '0;
      stage_select <= '0;
      bank_write_select <= 1'b0;
      bank_b_select <= 1'b0;
    end else begin
      read_op <= issue;
      data_op <= read_op;
      execute <= data_op;
      for (int t = 0; t < 10; t++) begin
        stage_select[t] <= data_op.op && data_op.stage == 4'(t);
      end
      bank_write_select <= data_op.op && data_op.stage >= 4'd5;
      bank_b_select <= bank_b_chunk(data_op.stage, data_op.chunk);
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
      if (stage_select[9] && !execute.chunk[0]) begin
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

  assign bank_a = execute.forward ? write_data_a : read_data_a;
  assign bank_b = execute.forward ? write_data_b : read_data_b;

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
    if (stage_select[0]) begin
      small_a[7:0] = stage1_llr[7:0];
      small_b[7:0] = stage1_llr[15:8];
      small_u[0] = partial_sums[0];
    end
  end

  always_comb begin
    bank_u = '0;
    for (int i = 0; i < PES; i++) begin
      if (stage_select[9]) bank_u[i] = partial_sums[511 + 16 * execute.chunk + i];
      if (stage_select[8]) bank_u[i] = partial_sums[255 + 16 * execute.chunk[3:0] + i];
      if (stage_select[7]) bank_u[i] = partial_sums[127 + 16 * execute.chunk[2:0] + i];
      if (stage_select[6]) bank_u[i] = partial_sums[63 + 16 * execute.chunk[1:0] + i];
      if (stage_select[5]) bank_u[i] = partial_sums[31 + 16 * execute.chunk[0] + i];
      if (stage_select[4]) bank_u[i] = partial_sums[15 + i];
    end
  end

  // PROCESSING ELEMENTS
  for (genvar i = 0; i < PES; i++) begin : g_pe
    logic signed [7:0] a;
    logic signed [7:0] b;
    logic              u;

    always_comb begin
      if (stage_select[9]) begin
        a = 8'(signed'(chan_hold[6*i +: 6]));
        b = execute.chunk[0] ? 8'(signed'(chan_hold[BEAT_W/2 + 6*i +: 6])) : 8'(signed'(chan_rdata[6*i +: 6]));
      end else if (stage_select[3:0] != 4'd0) begin
        a = small_a[8*i +: 8];
        b = small_b[8*i +: 8];
      end else begin
        a = bank_a[8*i +: 8];
        b = bank_b[8*i +: 8];
      end
      u = small_u[i] | bank_u[i];
    end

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
  logic decision;

  assign decision = !execute.frozen && result[7];

  aesc_psum u_psum (
    .clk          (clk),
    .rst_n        (rst_n),
    .leaf         (stage_select[0]),
    .level        (execute.chunk[3:0]),
    .decision     (decision),
    .partial_sums (partial_sums),
    .xhat         (xhat),
    .xhat_valid   (xhat_valid)
  );

endmodule
