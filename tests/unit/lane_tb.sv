// Lane bench with the SC core: frames from the model through one lane under both schedule streams.

module lane_tb;
  import aesc_pkg::*;
  import aesc_core_pkg::*;
  import aesc_cand_pkg::*;

  localparam int FRAME_BASE = 40;
  localparam int FRAME_SIZE = 66;
  localparam int WATCHDOG = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // SCHEDULES
  // The core stream passes one register more than the candidate stream, so
  // hold, taken from the registered core word, covers the same edge.
  logic                  core_start = 1'b0;
  logic                  core_buffer = 1'b0;
  logic                  cand_start = 1'b0;
  logic                  cand_buffer = 1'b0;
  logic [N-1:0]          mask = '0;
  logic [SCH_CORE_W-1:0] sch_core;
  logic [SCH_CORE_W-1:0] sch_core_late = '0;
  logic [SCH_CAND_W-1:0] sch_cand;
  logic                  core_busy;
  logic                  core_last;
  logic                  cand_busy;
  logic                  cand_last;
  core_word_t            core_word;

  assign core_word = sch_core;

  aesc_core_sched u_core_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (core_start),
    .start_buffer (core_buffer),
    .mask         (mask),
    .sch_core     (sch_core),
    .busy         (core_busy),
    .last         (core_last)
  );

  aesc_cand_sched u_cand_sched (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (cand_start),
    .buffer   (cand_buffer),
    .mask     (mask),
    .hold     (core_word.chan_read),
    .sch_cand (sch_cand),
    .busy     (cand_busy),
    .last     (cand_last)
  );

  always @(posedge clk) sch_core_late <= sch_core;

  // LANE
  logic                   llr_valid = 1'b0;
  logic [4:0]             llr_beat = '0;
  logic                   llr_buf = 1'b0;
  logic [BEAT_W-1:0]      llr_data = '0;
  logic                   cfg_valid = 1'b0;
  logic [1:0]             cfg_addr = '0;
  logic [24:0]            cfg_data = '0;
  logic                   cand_read = 1'b0;
  logic [5:0]             cand_addr = '0;
  logic [31:0]            cand_data;
  logic                   cand_valid;
  logic                   cand_done;
  logic                   cand_crc_ok;
  logic [15:0]            cand_metric;
  logic [LANE_CHAINS-1:0] scan_out;

  aesc_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .llr_valid   (llr_valid),
    .llr_beat    (llr_beat),
    .llr_buf     (llr_buf),
    .llr_data    (llr_data),
    .sch_core    (sch_core_late),
    .sch_cand    (sch_cand),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cand_read   (cand_read),
    .cand_addr   (cand_addr),
    .cand_data   (cand_data),
    .cand_valid  (cand_valid),
    .cand_done   (cand_done),
    .cand_crc_ok (cand_crc_ok),
    .cand_metric (cand_metric),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [BEAT_W-1:0] table_data [FRAME_BASE + 8*FRAME_SIZE];
  string             vectors;
  int                errors = 0;
  int                cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic lane_read(input logic [5:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk);
    cand_read = 1'b1;
    cand_addr = address;
    @(negedge clk);
    cand_read = 1'b0;
    waited = 1;
    while (!cand_valid) begin
      @(negedge clk);
      waited++;
    end
    if (waited != CAND_READ_LAT) begin
      $display("ERROR read latency %0d, expected %0d", waited, CAND_READ_LAT);
      errors++;
    end
    data = cand_data;
  endtask

  task automatic send_frame(input int frame, input logic buffer);
    for (int b = 0; b < 32; b++) begin
      @(negedge clk);
      llr_valid = 1'b1;
      llr_beat = 5'(b);
      llr_buf = buffer;
      llr_data = table_data[FRAME_BASE + FRAME_SIZE*frame + 34 + b];
    end
    @(negedge clk);
    llr_valid = 1'b0;
  endtask

  task automatic decode(input logic buffer);
    @(negedge clk);
    core_start = 1'b1;
    core_buffer = buffer;
    @(negedge clk);
    core_start = 1'b0;
    while (!core_last) @(negedge clk);
  endtask

  task automatic candidate(input int frame, input logic buffer);
    logic [31:0] word;
    int words;
    // The first candidate word reaches the lane 4 cycles after the core's
    // last word, the least distance at which the codeword is ready.
    repeat (3) @(negedge clk);
    cand_start = 1'b1;
    cand_buffer = buffer;
    @(negedge clk);
    cand_start = 1'b0;
    while (!cand_last) @(negedge clk);
    repeat (CAND_DONE_DEPTH) @(negedge clk);
    if (!cand_done) begin
      $display("ERROR frame %0d: cand_done low %0d cycles after the finish word", frame, CAND_DONE_DEPTH);
      errors++;
    end
    if (cand_crc_ok !== table_data[FRAME_BASE + FRAME_SIZE*frame][0]) begin
      $display("ERROR frame %0d: crc_ok %b", frame, cand_crc_ok);
      errors++;
    end
    if (cand_metric !== table_data[FRAME_BASE + FRAME_SIZE*frame + 1][15:0]) begin
      $display("ERROR frame %0d: metric %0d, expected %0d", frame, $signed(cand_metric), $signed(table_data[FRAME_BASE + FRAME_SIZE*frame + 1][15:0]));
      errors++;
    end
    words = int'(table_data[5]);
    for (int w = 0; w < words; w++) begin
      lane_read(6'(w), word);
      if (word !== table_data[FRAME_BASE + FRAME_SIZE*frame + 2 + w][31:0]) begin
        $display("ERROR frame %0d: word %0d is %h, expected %h", frame, w, word, table_data[FRAME_BASE + FRAME_SIZE*frame + 2 + w][31:0]);
        errors++;
      end
    end
    $display("frame %0d: crc_ok %b metric %0d", frame, cand_crc_ok, $signed(cand_metric));
  endtask

  always @(posedge clk) begin
    if (dut.core_read && dut.cand_chan_read) begin
      $display("ERROR cycle %0d: core and candidate read in one cycle", cycle);
      errors++;
    end
    if (cycle > WATCHDOG) begin
      $display("ERROR watchdog");
      $finish;
    end
  end

  // MAIN
  initial begin
    logic [31:0] word;
    int frames;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lane/frames";
    end
    $readmemh({vectors, "/frames.hex"}, table_data);
    frames = int'(table_data[6]);
    for (int m = 0; m < 32; m++) begin
      mask[32*m +: 32] = table_data[8 + m][31:0];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // LANE REGISTERS
    for (int r = 0; r < 4; r++) begin
      @(negedge clk);
      cfg_valid = 1'b1;
      cfg_addr = 2'(r);
      cfg_data = table_data[r][24:0];
      @(negedge clk);
      cfg_valid = 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      lane_read(6'(32 + r), word);
      if (word !== table_data[r][31:0]) begin
        $display("ERROR lane register %0d reads %h", r, word);
        errors++;
      end
    end

    // FRAMES
    // Frame n+1 starts decoding as the candidate stream of frame n starts, so
    // the core's first stage-9 reads meet the candidate's metric reads.
    send_frame(0, 1'b0);
    send_frame(1, 1'b1);
    repeat (8) @(negedge clk);
    decode(1'b0);
    for (int f = 0; f < frames; f++) begin
      fork
        candidate(f, 1'(f));
        if (f + 1 < frames) begin
          decode(1'(f + 1));
        end
        if (f + 2 < frames) begin
          repeat (200) @(negedge clk);
          send_frame(f + 2, 1'(f));
        end
      join
    end

    if (errors == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
