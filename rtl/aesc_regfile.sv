// Register file: control, status, counters, frozen mask and the lanes' configuration bus.
module aesc_regfile
  import aesc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ACCESS FROM THE REGISTER PORT
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [15:2]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  access_idle,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  // DECODER STATE AND EVENTS
  input  logic                  busy,
  input  logic                  enable_applied,
  input  logic                  frame_accept,
  input  logic                  frame_error,
  input  logic                  result_done,

  // CONFIGURATION
  output logic                  enable,
  output logic [N-1:0]          mask,
  output logic [5:0]            result_words,    // ceil(K/32) of the latched K

  // LANE REGISTERS
  output logic [LANES-1:0]      cfg_valid,
  output logic [1:0]            cfg_addr,
  output logic [24:0]           cfg_data,
  output logic                  lane_read,       // held until lane_read_done
  output logic [2:0]            lane_read_lane,
  output logic [1:0]            lane_read_index,
  input  logic                  lane_read_done,
  input  logic [31:0]           lane_read_data
);

  localparam logic [10:0] K_MIN = 11'd12;

  // ADDRESS DECODE
  logic        page_zero;
  logic        is_ctrl;
  logic        is_status;
  logic        is_k;
  logic        is_frames_in;
  logic        is_frames_out;
  logic        is_frames_dropped;
  logic        is_mask;
  logic        is_lane;
  logic [4:0]  mask_index;
  logic        lane_is_matrix;

  assign page_zero = (access_addr[15:10] == 6'd0);
  assign is_ctrl = page_zero & (access_addr[9:2] == 8'h00);
  assign is_status = page_zero & (access_addr[9:2] == 8'h01);
  assign is_k = page_zero & (access_addr[9:2] == 8'h02);
  assign is_frames_in = page_zero & (access_addr[9:2] == 8'h03);
  assign is_frames_out = page_zero & (access_addr[9:2] == 8'h04);
  assign is_frames_dropped = page_zero & (access_addr[9:2] == 8'h05);
  assign is_mask = page_zero & (access_addr[9:7] == 3'b010);
  assign is_lane = page_zero & (access_addr[9:7] == 3'b100);
  assign mask_index = access_addr[6:2];
  assign lane_is_matrix = !access_addr[2];

  // REGISTERS
  logic [31:0] mask_word [32];
  logic [10:0] k_latched;
  logic [10:0] k_count;
  logic        frame_err;
  logic        cfg_err;
  logic        k_err;
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] frames_dropped;

  logic        config_open;
  logic        write_now;
  logic        read_now;
  logic        status_clear_frame;
  logic        status_clear_cfg;
  logic        status_clear_k;
  logic        cfg_refused;

  assign config_open = !enable & !busy;
  assign write_now = access_valid & access_write;
  assign read_now = access_valid & !access_write;
  assign cfg_refused = write_now & (is_mask | is_lane) & !config_open;
  assign status_clear_frame = write_now & is_status & access_wdata[8];
  assign status_clear_cfg = write_now & is_status & access_wdata[9];
  assign status_clear_k = write_now & is_status & access_wdata[10];

  for (genvar m = 0; m < 32; m++) begin : g_mask
    assign mask[32*m +: 32] = mask_word[m];
  end

  // CONTROL AND MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      k_latched <= '0;
      for (int m = 0; m < 32; m++) begin
        mask_word[m] <= '0;
      end
    end else begin
      if (write_now && is_ctrl) begin
        if (!access_wdata[0]) begin
          enable <= 1'b0;
        end else if (!enable && k_count >= K_MIN) begin
          enable <= 1'b1;
          k_latched <= k_count;
        end
      end
      if (write_now && is_mask && config_open) begin
        mask_word[mask_index] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    result_words <= 6'((k_latched + 11'd31) >> 5);
  end

  // UNFROZEN COUNT
  // K follows a mask write two cycles later. The next access starts long after that, so no read sees it
  // stale.
  logic        k_step;
  logic [31:0] k_old_word;
  logic [31:0] k_new_word;
  logic        k_add;
  logic [5:0]  k_old_count;
  logic [5:0]  k_new_count;
  logic [5:0]  old_ones;
  logic [5:0]  new_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_step <= 1'b0;
      k_add <= 1'b0;
      k_count <= '0;
    end else begin
      k_step <= write_now & is_mask & config_open;
      k_add <= k_step;
      if (k_add) begin
        k_count <= k_count + 11'(k_new_count) - 11'(k_old_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && is_mask) begin
      k_old_word <= mask_word[mask_index];
      k_new_word <= access_wdata;
    end
    k_old_count <= old_ones;
    k_new_count <= new_ones;
  end

  always_comb begin
    old_ones = '0;
    new_ones = '0;
    for (int b = 0; b < 32; b++) begin
      old_ones = old_ones + 6'(k_old_word[b]);
      new_ones = new_ones + 6'(k_new_word[b]);
    end
  end

  // STATUS AND COUNTERS
  // An event sets its sticky bit even when a write clears it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
      cfg_err <= 1'b0;
      k_err <= 1'b0;
      frames_in <= '0;
      frames_out <= '0;
      frames_dropped <= '0;
    end else begin
      if (frame_error) begin
        frame_err <= 1'b1;
      end else if (status_clear_frame) begin
        frame_err <= 1'b0;
      end
      if (cfg_refused) begin
        cfg_err <= 1'b1;
      end else if (status_clear_cfg) begin
        cfg_err <= 1'b0;
      end
      if (write_now && is_ctrl && access_wdata[0] && !enable && k_count < K_MIN) begin
        k_err <= 1'b1;
      end else if (status_clear_k) begin
        k_err <= 1'b0;
      end
      if (frame_accept) frames_in <= frames_in + 32'd1;
      if (result_done) frames_out <= frames_out + 32'd1;
      if (frame_error) frames_dropped <= frames_dropped + 32'd1;
    end
  end

  // LANE CONFIGURATION WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if (write_now && is_lane && config_open) begin
        cfg_valid[access_addr[6:4]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && is_lane) begin
      cfg_addr <= access_addr[3:2];
      cfg_data <= lane_is_matrix ? access_wdata[24:0] : {20'd0, access_wdata[4:0]};
    end
  end

  // READS AND COMPLETION
  logic [31:0] read_value;
  logic [31:0] lane_value;

  always_comb begin
    read_value = '0;
    if (is_ctrl) read_value = {31'd0, enable};
    if (is_status) read_value = {21'd0, k_err, cfg_err, frame_err, 6'd0, enable_applied, busy};
    if (is_k) read_value = {21'd0, k_count};
    if (is_frames_in) read_value = frames_in;
    if (is_frames_out) read_value = frames_out;
    if (is_frames_dropped) read_value = frames_dropped;
    if (is_mask) read_value = mask_word[mask_index];
  end

  assign lane_value = lane_is_matrix ? {7'd0, lane_read_data[24:0]} : {27'd0, lane_read_data[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      lane_read <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid && !(read_now && is_lane)) begin
        access_done <= 1'b1;
      end
      if (read_now && is_lane) begin
        lane_read <= 1'b1;
      end
      if (lane_read && lane_read_done) begin
        lane_read <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_now && is_lane) begin
      lane_read_lane <= access_addr[6:4];
      lane_read_index <= access_addr[3:2];
    end
    if (read_now && !is_lane) begin
      access_rdata <= read_value;
    end else if (lane_read && lane_read_done) begin
      access_rdata <= lane_value;
    end
  end

  assign access_idle = !lane_read & !access_valid & !access_done;

endmodule
