// One decoder lane: permute stage, channel memory, SC core and candidate stage.
module aesc_lane
  import aesc_pkg::*;
  import aesc_core_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   llr_valid,
  input  logic [4:0]             llr_beat,
  input  logic                   llr_buf,
  input  logic [BEAT_W-1:0]      llr_data,
  input  logic [SCH_CORE_W-1:0]  sch_core,
  input  logic [SCH_CAND_W-1:0]  sch_cand,
  input  logic                   cfg_valid,
  input  logic [1:0]             cfg_addr,
  input  logic [24:0]            cfg_data,
  input  logic                   cand_read,
  input  logic [5:0]             cand_addr,
  output logic [31:0]            cand_data,
  output logic                   cand_valid,
  output logic                   cand_done,
  output logic                   cand_crc_ok,
  output logic [15:0]            cand_metric,
  input  logic                   scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // RESET
  // The spine delivers a synchronous reset. One more flop here starts the
  // lane's reset tree at the pin.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT BOUNDARY
  logic                  llr_valid_q;
  logic [4:0]            llr_beat_q;
  logic                  llr_buf_q;
  logic [BEAT_W-1:0]     llr_data_q;
  logic [SCH_CORE_W-1:0] sch_core_q;
  logic [SCH_CAND_W-1:0] sch_cand_q;
  logic                  cfg_valid_q;
  logic [1:0]            cfg_addr_q;
  logic [24:0]           cfg_data_q;
  logic                  cand_read_q;
  logic [5:0]            cand_addr_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      llr_valid_q <= 1'b0;
      sch_core_q <= '0;
      sch_cand_q <= '0;
      cfg_valid_q <= 1'b0;
      cand_read_q <= 1'b0;
    end else begin
      llr_valid_q <= llr_valid;
      sch_core_q <= sch_core;
      sch_cand_q <= sch_cand;
      cfg_valid_q <= cfg_valid;
      cand_read_q <= cand_read;
    end
  end

  always_ff @(posedge clk) begin
    llr_beat_q <= llr_beat;
    llr_buf_q <= llr_buf;
    llr_data_q <= llr_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cand_addr_q <= cand_addr;
  end

  // LANE REGISTERS
  logic [24:0] word_matrix;
  logic [4:0]  word_offset;
  logic [24:0] position_matrix;
  logic [4:0]  position_offset;

  aesc_lane_regs u_regs (
    .clk             (clk),
    .rst_n           (reset_n),
    .write_valid     (cfg_valid_q),
    .write_address   (cfg_addr_q),
    .write_data      (cfg_data_q),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset)
  );

  // PERMUTE STAGE
  logic              write_enable;
  logic [5:0]        write_address;
  logic [BEAT_W-1:0] write_data;

  aesc_permute u_permute (
    .clk             (clk),
    .rst_n           (reset_n),
    .beat_valid      (llr_valid_q),
    .beat_index      (llr_beat_q),
    .beat_buffer     (llr_buf_q),
    .beat_data       (llr_data_q),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // CHANNEL MEMORY
  logic              core_read;
  logic [5:0]        core_address;
  logic              cand_chan_read;
  logic [5:0]        cand_chan_address;
  logic [BEAT_W-1:0] chan_data;

  aesc_chan_mem u_chan (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .core_read     (core_read),
    .core_address  (core_address),
    .cand_read     (cand_chan_read),
    .cand_address  (cand_chan_address),
    .read_data     (chan_data)
  );

  // SC CORE
  logic [N-1:0] xhat;
  logic         xhat_valid;

  aesc_sc_core u_core (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .sch        (sch_core_q),
    .chan_ren   (core_read),
    .chan_raddr (core_address),
    .chan_rdata (chan_data),
    .xhat       (xhat),
    .xhat_valid (xhat_valid)
  );

  // CANDIDATE STAGE
  logic [31:0] result_word;
  logic        done;
  logic        crc_ok;
  logic [15:0] metric;

  aesc_cand u_cand (
    .clk             (clk),
    .rst_n           (reset_n),
    .sch             (sch_cand_q),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset),
    .xhat            (xhat),
    .chan_read       (cand_chan_read),
    .chan_address    (cand_chan_address),
    .chan_data       (chan_data),
    .read_address    (cand_addr_q[4:0]),
    .read_word       (result_word),
    .done            (done),
    .crc_ok          (crc_ok),
    .metric          (metric)
  );

  // READ MUX
  logic [31:0] read_word;
  logic        read_valid;
  logic [31:0] read_data;

  always_comb begin
    read_word = '0;
    if (!cand_addr_q[5]) begin
      read_word = result_word;
    end else if (cand_addr_q[4:2] == 3'd0) begin
      case (cand_addr_q[1:0])
        2'd0: read_word = 32'(word_matrix);
        2'd1: read_word = 32'(word_offset);
        2'd2: read_word = 32'(position_matrix);
        default: read_word = 32'(position_offset);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= cand_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_word;
  end

  // OUTPUT BOUNDARY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
      cand_done <= 1'b0;
      cand_crc_ok <= 1'b0;
      cand_metric <= '0;
    end else begin
      cand_valid <= read_valid;
      cand_data <= read_data;
      cand_done <= done;
      cand_crc_ok <= crc_ok;
      cand_metric <= metric;
    end
  end

  // SCAN
  // Chains are stitched after synthesis, which replaces this tie.
  assign scan_out = '0;

endmodule
