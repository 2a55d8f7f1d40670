// Unit bench of the permute stage, channel memory, candidate schedule and candidate stage.

module lane_unit_tb;
  import aesc_pkg::*;
  import aesc_cand_pkg::*;

  localparam int CASES = 8;
  localparam int CASE_FIELDS = 8;
  localparam int WATCHDOG = 4000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // LANE REGISTERS
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_addr = '0;
  logic [24:0] cfg_data = '0;
  logic [24:0] word_matrix;
  logic [4:0]  word_offset;
  logic [24:0] position_matrix;
  logic [4:0]  position_offset;

  aesc_lane_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_valid     (cfg_valid),
    .write_address   (cfg_addr),
    .write_data      (cfg_data),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset)
  );

  // PERMUTE STAGE
  logic              beat_valid = 1'b0;
  logic [4:0]        beat_index = '0;
  logic              beat_buffer = 1'b0;
  logic [BEAT_W-1:0] beat_data = '0;
  logic              write_enable;
  logic [5:0]        write_address;
  logic [BEAT_W-1:0] write_data;

  aesc_permute u_permute (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_buffer     (beat_buffer),
    .beat_data       (beat_data),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // CHANNEL MEMORY
  logic              core_read = 1'b0;
  logic [5:0]        core_address = '0;
  logic              cand_read;
  logic [5:0]        cand_address;
  logic [BEAT_W-1:0] chan_data;

  aesc_chan_mem u_chan (
    .clk           (clk),
    .scan_en       (1'b0),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .core_read     (core_read),
    .core_address  (core_address),
    .cand_read     (cand_read),
    .cand_address  (cand_address),
    .read_data     (chan_data)
  );

  // CANDIDATE SCHEDULE
  logic                  start = 1'b0;
  logic                  buffer_select = 1'b0;
  logic [N-1:0]          mask = '0;
  logic                  hold = 1'b0;
  logic [SCH_CAND_W-1:0] sch_cand;
  logic                  busy;
  logic                  sched_done;

  aesc_cand_sched u_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .buffer        (buffer_select),
    .mask          (mask),
    .hold          (hold),
    .sch_cand      (sch_cand),
    .busy          (busy),
    .last          (sched_done)
  );

  // CANDIDATE STAGE
  logic [N-1:0] xhat = '0;
  logic [4:0]   read_address = '0;
  logic [31:0]  read_word;
  logic         done;
  logic         crc_ok;
  logic [15:0]  metric;

  aesc_cand u_cand (
    .clk             (clk),
    .rst_n           (rst_n),
    .sch             (sch_cand),
    .word_matrix     (word_matrix),
    .word_offset     (word_offset),
    .position_matrix (position_matrix),
    .position_offset (position_offset),
    .xhat            (xhat),
    .chan_read       (cand_read),
    .chan_address    (cand_address),
    .chan_data       (chan_data),
    .read_address    (read_address),
    .read_word       (read_word),
    .done            (done),
    .crc_ok          (crc_ok),
    .metric          (metric)
  );

  // VECTORS
  logic [31:0]       case_table [CASES*CASE_FIELDS];
  logic [31:0]       mask_table [CASES*32];
  logic [BEAT_W-1:0] llr_table [CASES*32];
  logic [BEAT_W-1:0] channel_table [CASES*32];
  logic [N-1:0]      xhat_table [CASES];
  logic [31:0]       result_table [CASES*32];
  string             vectors;

  int errors = 0;
  int cycle = 0;
  int hold_percent = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // HOLD AND CORE READS
  // A core read takes the port two cycles after the hold that kept the
  // candidate stream off it, as the core's read path does in the lane.
  logic hold_1 = 1'b0;
  logic hold_2 = 1'b0;
  logic stream_active = 1'b0;

  always @(negedge clk) begin
    hold <= stream_active && ($urandom_range(99) < hold_percent);
  end

  always @(posedge clk) begin
    hold_1 <= hold;
    hold_2 <= hold_1;
  end

  always @(negedge clk) begin
    if (stream_active) begin
      core_read <= hold_2;
      core_address <= {~buffer_select, 5'($urandom_range(31))};
    end
  end

  always @(posedge clk) begin
    if (core_read && cand_read) begin
      $display("ERROR cycle %0d: core and candidate read in one cycle", cycle);
      errors++;
    end
  end

  // TASKS
  task automatic config_write(input logic [1:0] address, input logic [24:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic send_frame(input int index, input logic buffer);
    for (int i = 0; i < 32; i++) begin
      int b;
      b = (i * 7 + index) % 32;
      @(negedge clk);
      beat_valid = 1'b1;
      beat_index = 5'(b);
      beat_buffer = buffer;
      beat_data = llr_table[32*index + b];
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        beat_valid = 1'b0;
        beat_data = '1;
      end
    end
    @(negedge clk);
    beat_valid = 1'b0;
    repeat (CHAN_WRITE_DEPTH + 1) @(negedge clk);
  endtask

  task automatic check_channel(input int index, input logic buffer);
    for (int c = 0; c < 32; c++) begin
      @(negedge clk);
      core_read = 1'b1;
      core_address = {buffer, 5'(c)};
      @(negedge clk);
      core_read = 1'b0;
      @(negedge clk);
      if (chan_data !== channel_table[32*index + c]) begin
        $display("ERROR case %0d: channel word %0d is %h, expected %h", index, c, chan_data, channel_table[32*index + c]);
        errors++;
      end
    end
  endtask

  task automatic run_candidate(input int index, input logic buffer);
    int started;
    int stream_end;
    int words;
    logic [15:0] expected_metric;

    for (int m = 0; m < 32; m++) begin
      mask[32*m +: 32] = mask_table[32*index + m];
    end
    xhat = xhat_table[index];
    @(negedge clk);
    start = 1'b1;
    buffer_select = buffer;
    stream_active = 1'b1;
    started = cycle;
    @(negedge clk);
    start = 1'b0;

    stream_end = 0;
    while (!done || stream_end == 0) begin
      @(negedge clk);
      if (sched_done) begin
        stream_end = cycle;
      end
      if (cycle - started > WATCHDOG) begin
        $display("ERROR case %0d: no candidate after %0d cycles", index, WATCHDOG);
        errors++;
        break;
      end
    end
    stream_active = 1'b0;
    $display("case %0d: stream %0d cycles, result %0d cycles after start", index, stream_end - started, cycle - started);

    expected_metric = case_table[CASE_FIELDS*index + 6][15:0];
    if (crc_ok !== case_table[CASE_FIELDS*index + 5][0]) begin
      $display("ERROR case %0d: crc_ok %b, expected %b", index, crc_ok, case_table[CASE_FIELDS*index + 5][0]);
      errors++;
    end
    if (metric !== expected_metric) begin
      $display("ERROR case %0d: metric %0d, expected %0d", index, $signed(metric), $signed(expected_metric));
      errors++;
    end
    words = int'(case_table[CASE_FIELDS*index + 7]);
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      read_address = 5'(w);
      #0.1;
      if (read_word !== result_table[32*index + w]) begin
        $display("ERROR case %0d: result word %0d is %h, expected %h", index, w, read_word, result_table[32*index + w]);
        errors++;
      end
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lane/vectors";
    end
    $readmemh({vectors, "/case.hex"}, case_table);
    $readmemh({vectors, "/mask.hex"}, mask_table);
    $readmemh({vectors, "/llr.hex"}, llr_table);
    $readmemh({vectors, "/channel.hex"}, channel_table);
    $readmemh({vectors, "/xhat.hex"}, xhat_table);
    $readmemh({vectors, "/result.hex"}, result_table);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (word_matrix !== MAP_IDENTITY || position_matrix !== MAP_IDENTITY || word_offset !== 0 || position_offset !== 0) begin
      $display("ERROR lane registers do not reset to the identity map");
      errors++;
    end

    for (int index = 0; index < CASES; index++) begin
      logic buffer;
      buffer = 1'(index);
      hold_percent = (index % 3) * 30;
      config_write(2'd0, case_table[CASE_FIELDS*index + 0][24:0]);
      config_write(2'd1, case_table[CASE_FIELDS*index + 1][24:0]);
      config_write(2'd2, case_table[CASE_FIELDS*index + 2][24:0]);
      config_write(2'd3, case_table[CASE_FIELDS*index + 3][24:0]);
      send_frame(index, buffer);
      check_channel(index, buffer);
      run_candidate(index, buffer);
    end

    if (errors == 0) begin
      $display("LANE UNIT PASS");
    end else begin
      $display("LANE UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
