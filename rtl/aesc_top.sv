// Top level of the eight-lane automorphism-ensemble SC polar decoder.
module aesc_top
  import aesc_pkg::*;
  import aesc_core_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   llr_valid,
  output logic                   llr_ready,
  input  logic                   llr_last,
  input  logic [BEAT_W-1:0]      llr_data,

  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic                   dec_last,
  output logic [31:0]            dec_data,
  output logic                   dec_crc_ok,
  output logic [15:0]            dec_metric,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_side_rst_n;
  logic reg_rst_core_n;

  aesc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  aesc_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_side_rst_n)
  );

  aesc_reset_sync u_reg_reset_core (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_rst_core_n)
  );

  // REGISTER PORT AND REGISTER FILE
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_idle;
  logic        access_done;
  logic [31:0] access_rdata;

  logic        enable;
  logic [N-1:0] mask;
  logic [5:0]  result_words;
  logic [LANES-1:0] cfg_valid;
  logic [1:0]  cfg_addr;
  logic [24:0] cfg_data;
  logic        lane_read;
  logic [2:0]  lane_read_lane;
  logic [1:0]  lane_read_index;
  logic        lane_read_done;
  logic [31:0] lane_read_data;

  logic        busy;
  logic        input_busy;
  logic        enable_applied;
  logic        frame_accept;
  logic        frame_error;
  logic        result_ready;
  logic        result_done;
  logic [1:0]  buffer_free;

  aesc_regport u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_side_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .reg_rst_core_n (reg_rst_core_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_idle    (access_idle),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  aesc_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_idle     (access_idle),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .busy            (busy),
    .enable_applied  (enable_applied),
    .frame_accept    (frame_accept),
    .frame_error     (frame_error),
    .result_done     (result_done),
    .enable          (enable),
    .mask            (mask),
    .result_words    (result_words),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .lane_read       (lane_read),
    .lane_read_lane  (lane_read_lane),
    .lane_read_index (lane_read_index),
    .lane_read_done  (lane_read_done),
    .lane_read_data  (lane_read_data)
  );

  // LLR INPUT
  logic              beat_valid;
  logic [4:0]        beat_index;
  logic              beat_buffer;
  logic [BEAT_W-1:0] beat_data;

  aesc_llr_in u_llr_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_last       (llr_last),
    .llr_data       (llr_data),
    .enable         (enable),
    .buffer_free    (buffer_free),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_buffer    (beat_buffer),
    .beat_data      (beat_data),
    .frame_accept   (frame_accept),
    .frame_error    (frame_error),
    .enable_applied (enable_applied),
    .busy           (input_busy)
  );

  // SEQUENCER
  logic [SCH_CORE_W-1:0] sch_core;
  logic [SCH_CAND_W-1:0] sch_cand;

  aesc_seq u_seq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_accept (frame_accept),
    .input_busy   (input_busy),
    .buffer_free  (buffer_free),
    .mask         (mask),
    .sch_core     (sch_core),
    .sch_cand     (sch_cand),
    .result_ready (result_ready),
    .result_done  (result_done),
    .busy         (busy)
  );

  // SELECTOR
  logic                   return_valid;
  logic [31:0]            return_data;
  logic [LANES-1:0]       return_done;
  logic [LANES-1:0]       return_crc_ok;
  logic [LANES-1:0][15:0] return_metric;
  logic [LANES-1:0]       cand_read;
  logic [5:0]             cand_addr;

  aesc_select u_select (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_ready    (result_ready),
    .result_done     (result_done),
    .result_words    (result_words),
    .return_valid    (return_valid),
    .return_data     (return_data),
    .return_done     (return_done),
    .return_crc_ok   (return_crc_ok),
    .return_metric   (return_metric),
    .cand_read       (cand_read),
    .cand_addr       (cand_addr),
    .lane_read       (lane_read),
    .lane_read_lane  (lane_read_lane),
    .lane_read_index (lane_read_index),
    .lane_read_done  (lane_read_done),
    .lane_read_data  (lane_read_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_last        (dec_last),
    .dec_data        (dec_data),
    .dec_crc_ok      (dec_crc_ok),
    .dec_metric      (dec_metric)
  );

  // SPINE
  logic [LANES-1:0]                 lane_rst_n;
  logic [LANES-1:0]                 lane_llr_valid;
  logic [LANES-1:0][4:0]            lane_llr_beat;
  logic [LANES-1:0]                 lane_llr_buf;
  logic [LANES-1:0][BEAT_W-1:0]     lane_llr_data;
  logic [LANES-1:0][SCH_CORE_W-1:0] lane_sch_core;
  logic [LANES-1:0][SCH_CAND_W-1:0] lane_sch_cand;
  logic [LANES-1:0]                 lane_cfg_valid;
  logic [LANES-1:0][1:0]            lane_cfg_addr;
  logic [LANES-1:0][24:0]           lane_cfg_data;
  logic [LANES-1:0]                 lane_cand_read;
  logic [LANES-1:0][5:0]            lane_cand_addr;
  logic [LANES-1:0][31:0]           lane_cand_data;
  logic [LANES-1:0]                 lane_cand_valid;
  logic [LANES-1:0]                 lane_cand_done;
  logic [LANES-1:0]                 lane_cand_crc_ok;
  logic [LANES-1:0][15:0]           lane_cand_metric;

  aesc_spine u_spine (
    .clk              (clk),
    .rst_n_in         (core_rst_n),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_buffer      (beat_buffer),
    .beat_data        (beat_data),
    .sch_core         (sch_core),
    .sch_cand         (sch_cand),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .cand_read        (cand_read),
    .cand_addr        (cand_addr),
    .lane_rst_n       (lane_rst_n),
    .lane_llr_valid   (lane_llr_valid),
    .lane_llr_beat    (lane_llr_beat),
    .lane_llr_buf     (lane_llr_buf),
    .lane_llr_data    (lane_llr_data),
    .lane_sch_core    (lane_sch_core),
    .lane_sch_cand    (lane_sch_cand),
    .lane_cfg_valid   (lane_cfg_valid),
    .lane_cfg_addr    (lane_cfg_addr),
    .lane_cfg_data    (lane_cfg_data),
    .lane_cand_read   (lane_cand_read),
    .lane_cand_addr   (lane_cand_addr),
    .lane_cand_data   (lane_cand_data),
    .lane_cand_valid  (lane_cand_valid),
    .lane_cand_done   (lane_cand_done),
    .lane_cand_crc_ok (lane_cand_crc_ok),
    .lane_cand_metric (lane_cand_metric),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .return_done      (return_done),
    .return_crc_ok    (return_crc_ok),
    .return_metric    (return_metric)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    aesc_lane u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n[l]),
      .llr_valid   (lane_llr_valid[l]),
      .llr_beat    (lane_llr_beat[l]),
      .llr_buf     (lane_llr_buf[l]),
      .llr_data    (lane_llr_data[l]),
      .sch_core    (lane_sch_core[l]),
      .sch_cand    (lane_sch_cand[l]),
      .cfg_valid   (lane_cfg_valid[l]),
      .cfg_addr    (lane_cfg_addr[l]),
      .cfg_data    (lane_cfg_data[l]),
      .cand_read   (lane_cand_read[l]),
      .cand_addr   (lane_cand_addr[l]),
      .cand_data   (lane_cand_data[l]),
      .cand_valid  (lane_cand_valid[l]),
      .cand_done   (lane_cand_done[l]),
      .cand_crc_ok (lane_cand_crc_ok[l]),
      .cand_metric (lane_cand_metric[l]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[LANE_CHAINS*l +: LANE_CHAINS]),
      .scan_out    (scan_out[LANE_CHAINS*l +: LANE_CHAINS])
    );
  end

  // Top chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
