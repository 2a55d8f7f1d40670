// Spine: equal-depth broadcast to the lanes and return of their candidate outputs.
module aesc_spine
  import aesc_pkg::*;
  import aesc_core_pkg::*;
  import aesc_cand_pkg::*;
(
  input  logic                                clk,

  // SOURCES AT THE FOOT
  input  logic                                rst_n_in,
  input  logic                                beat_valid,
  input  logic [4:0]                          beat_index,
  input  logic                                beat_buffer,
  input  logic [BEAT_W-1:0]                   beat_data,
  input  logic [SCH_CORE_W-1:0]               sch_core,
  input  logic [SCH_CAND_W-1:0]               sch_cand,
  input  logic [LANES-1:0]                    cfg_valid,
  input  logic [1:0]                          cfg_addr,
  input  logic [24:0]                         cfg_data,
  input  logic [LANES-1:0]                    cand_read,
  input  logic [5:0]                          cand_addr,

  // LANE INPUTS
  output logic [LANES-1:0]                    lane_rst_n,
  output logic [LANES-1:0]                    lane_llr_valid,
  output logic [LANES-1:0][4:0]               lane_llr_beat,
  output logic [LANES-1:0]                    lane_llr_buf,
  output logic [LANES-1:0][BEAT_W-1:0]        lane_llr_data,
  output logic [LANES-1:0][SCH_CORE_W-1:0]    lane_sch_core,
  output logic [LANES-1:0][SCH_CAND_W-1:0]    lane_sch_cand,
  output logic [LANES-1:0]                    lane_cfg_valid,
  output logic [LANES-1:0][1:0]               lane_cfg_addr,
  output logic [LANES-1:0][24:0]              lane_cfg_data,
  output logic [LANES-1:0]                    lane_cand_read,
  output logic [LANES-1:0][5:0]               lane_cand_addr,

  // LANE OUTPUTS
  input  logic [LANES-1:0][31:0]              lane_cand_data,
  input  logic [LANES-1:0]                    lane_cand_valid,
  input  logic [LANES-1:0]                    lane_cand_done,
  input  logic [LANES-1:0]                    lane_cand_crc_ok,
  input  logic [LANES-1:0][15:0]              lane_cand_metric,

  // RETURNS AT THE FOOT
  output logic                                return_valid,
  output logic [31:0]                         return_data,
  output logic [LANES-1:0]                    return_done,
  output logic [LANES-1:0]                    return_crc_ok,
  output logic [LANES-1:0][15:0]              return_metric
);

  // The spine has no reset. A core reset holds the sources at their reset values for at least two edges,
  // and the lane reset travels through the same stages, so every stage is flushed before a lane leaves reset.

  // FOOT, BROADCAST
  logic                  foot_rst_n;
  logic                  foot_llr_valid;
  logic [4:0]            foot_llr_beat;
  logic                  foot_llr_buf;
  logic [BEAT_W-1:0]     foot_llr_data;
  logic [SCH_CORE_W-1:0] foot_sch_core;
  logic [SCH_CAND_W-1:0] foot_sch_cand;
  logic [LANES-1:0]      foot_cfg_valid;
  logic [1:0]            foot_cfg_addr;
  logic [24:0]           foot_cfg_data;
  logic [LANES-1:0]      foot_cand_read;
  logic [5:0]            foot_cand_addr;

  always_ff @(posedge clk) begin
    foot_rst_n <= rst_n_in;
    foot_llr_valid <= beat_valid;
    foot_llr_beat <= beat_index;
    foot_llr_buf <= beat_buffer;
    foot_llr_data <= beat_data;
    foot_sch_core <= sch_core;
    foot_sch_cand <= sch_cand;
    foot_cfg_valid <= cfg_valid;
    foot_cfg_addr <= cfg_addr;
    foot_cfg_data <= cfg_data;
    foot_cand_read <= cand_read;
    foot_cand_addr <= cand_addr;
  end

  // ROW TAPS
  logic [ROWS-1:0]       row_return_valid;
  logic [ROWS-1:0][31:0] row_return_data;
  logic [LANES-1:0]      row_done;
  logic [LANES-1:0]      row_crc_ok;
  logic [LANES-1:0][15:0] row_metric;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic                  rst_n;
    logic                  llr_valid;
    logic [4:0]            llr_beat;
    logic                  llr_buf;
    logic [BEAT_W-1:0]     llr_data;
    logic [SCH_CORE_W-1:0] sch_core_q;
    logic [SCH_CAND_W-1:0] sch_cand_q;
    logic [1:0]            cfg_valid_q;
    logic [1:0]            cfg_addr_q;
    logic [24:0]           cfg_data_q;
    logic [1:0]            cand_read_q;
    logic [5:0]            cand_addr_q;

    // broadcast
    always_ff @(posedge clk) begin
      rst_n <= foot_rst_n;
      llr_valid <= foot_llr_valid;
      llr_beat <= foot_llr_beat;
      llr_buf <= foot_llr_buf;
      llr_data <= foot_llr_data;
      sch_core_q <= foot_sch_core;
      sch_cand_q <= foot_sch_cand;
      cfg_valid_q <= foot_cfg_valid[2*r +: 2];
      cfg_addr_q <= foot_cfg_addr;
      cfg_data_q <= foot_cfg_data;
      cand_read_q <= foot_cand_read[2*r +: 2];
      cand_addr_q <= foot_cand_addr;
    end

    for (genvar side = 0; side < 2; side++) begin : g_lane
      assign lane_rst_n[2*r+side] = rst_n;
      assign lane_llr_valid[2*r+side] = llr_valid;
      assign lane_llr_beat[2*r+side] = llr_beat;
      assign lane_llr_buf[2*r+side] = llr_buf;
      assign lane_llr_data[2*r+side] = llr_data;
      assign lane_sch_core[2*r+side] = sch_core_q;
      assign lane_sch_cand[2*r+side] = sch_cand_q;
      assign lane_cfg_valid[2*r+side] = cfg_valid_q[side];
      assign lane_cfg_addr[2*r+side] = cfg_addr_q;
      assign lane_cfg_data[2*r+side] = cfg_data_q;
      assign lane_cand_read[2*r+side] = cand_read_q[side];
      assign lane_cand_addr[2*r+side] = cand_addr_q;
    end

    // return: only the lane that was read marks its data valid, so the pair is merged here
    always_ff @(posedge clk) begin
      row_return_valid[r] <= lane_cand_valid[2*r] | lane_cand_valid[2*r+1];
      row_return_data[r] <= (lane_cand_data[2*r] & {32{lane_cand_valid[2*r]}})
                          | (lane_cand_data[2*r+1] & {32{lane_cand_valid[2*r+1]}});
      row_done[2*r +: 2] <= lane_cand_done[2*r +: 2];
      row_crc_ok[2*r +: 2] <= lane_cand_crc_ok[2*r +: 2];
      row_metric[2*r] <= lane_cand_metric[2*r];
      row_metric[2*r+1] <= lane_cand_metric[2*r+1];
    end
  end

  // FOOT, RETURN
  logic [31:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int r = 0; r < ROWS; r++) begin
      merged_data = merged_data | row_return_data[r];
    end
  end

  always_ff @(posedge clk) begin
    return_valid <= |row_return_valid;
    return_data <= merged_data;
    return_done <= row_done;
    return_crc_ok <= row_crc_ok;
    return_metric <= row_metric;
  end

endmodule
