`timescale 1ns/1ps
module core_tb;
  import aesc_pkg::*;
  import aesc_core_pkg::*;

  localparam int FRAMES = 4;
  localparam int SPINE = 4;
  localparam int FRAME_LATENCY = 2 + CORE_FRAME_WORDS - 1 + SPINE + CORE_XHAT_DEPTH;
  localparam int IDLE_PERIOD = CORE_FRAME_WORDS + 2;  // busy falls two cycles after the last word

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SEQUENCER
  logic                  start = 1'b0;
  logic                  start_buffer = 1'b0;
  logic [N-1:0]          mask = '0;
  logic [SCH_CORE_W-1:0] sch_core;
  logic                  busy;
  logic                  last;

  aesc_core_sched u_sched (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_buffer (start_buffer),
    .mask         (mask),
    .sch_core     (sch_core),
    .busy         (busy),
    .last         (last)
  );

  logic [SCH_CORE_W-1:0] spine [SPINE];

  always @(posedge clk) begin
    spine[0] <= sch_core;
    for (int i = 1; i < SPINE; i++) begin
      spine[i] <= spine[i-1];
    end
  end

  // CHANNEL MEMORY
  logic              write_enable = 1'b0;
  logic [5:0]        write_address = '0;
  logic [BEAT_W-1:0] write_data = '0;
  logic              chan_ren;
  logic [5:0]        chan_raddr;
  logic [BEAT_W-1:0] chan_macro_data;
  logic [BEAT_W-1:0] chan_rdata;

  for (genvar m = 0; m < 3; m++) begin : g_chan
    aesc_ram_64x64 u_ram (
      .clk           (clk),
      .scan_en       (1'b0),
      .read_enable   (chan_ren),
      .read_address  (chan_raddr),
      .read_data     (chan_macro_data[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64])
    );
  end

  always @(posedge clk) begin
    chan_rdata <= chan_macro_data;
  end

  // CORE
  logic [N-1:0] xhat;
  logic         xhat_valid;

  aesc_sc_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sch        (spine[SPINE-1]),
    .chan_ren   (chan_ren),
    .chan_raddr (chan_raddr),
    .chan_rdata (chan_rdata),
    .xhat       (xhat),
    .xhat_valid (xhat_valid)
  );

  // VECTORS
  logic [BEAT_W-1:0] chan_words [FRAMES][32];
  logic [N-1:0]      masks [FRAMES];
  logic [N-1:0]      expected [FRAMES];

  initial begin
    logic [BEAT_W-1:0] words [32];
    logic [N-1:0]      line [1];
    for (int f = 0; f < FRAMES; f++) begin
      $readmemh($sformatf("vectors/chan_%0d.hex", f), words);
      for (int w = 0; w < 32; w++) begin
        chan_words[f][w] = words[w];
      end
      $readmemh($sformatf("vectors/mask_%0d.hex", f), line);
      masks[f] = line[0];
      $readmemh($sformatf("vectors/xhat_%0d.hex", f), line);
      expected[f] = line[0];
    end
  end

  // CHECKS
  int errors = 0;
  int done = 0;
  int done_cycle [FRAMES];

  always @(posedge clk) begin
    if (rst_n && xhat_valid) begin
      if (done >= FRAMES) begin
        $display("ERROR: xhat_valid pulse %0d, only %0d frames started", done, FRAMES);
        errors++;
      end else begin
        if (xhat !== expected[done]) begin
          $display("ERROR: frame %0d xhat differs in %0d bits", done, $countones(xhat ^ expected[done]));
          errors++;
        end
        done_cycle[done] = cycle;
        $display("frame %0d done at cycle %0d", done, cycle);
      end
      done++;
    end else if (rst_n && done > 0 && done <= FRAMES && xhat !== expected[done-1]) begin
      $display("ERROR: xhat changed between pulses at cycle %0d", cycle);
      errors++;
    end
  end

  // A bank address must never be read and written at one edge.
  always @(posedge clk) begin
    if (rst_n && dut.bank_read && (dut.write_enable_a || dut.write_enable_b)
        && dut.bank_read_address == dut.write_address) begin
      $display("ERROR: bank read and write of address %0d at cycle %0d", dut.write_address, cycle);
      errors++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge, so both simulators see them at the next rising edge.
  task automatic load_frame(input int frame, input logic buffer);
    for (int w = 0; w < 32; w++) begin
      @(negedge clk);
      write_enable = 1'b1;
      write_address = {buffer, 5'(w)};
      write_data = chan_words[frame][w];
    end
    @(negedge clk);
    write_enable = 1'b0;
  endtask

  task automatic start_frame(input logic buffer, input int frame);
    @(negedge clk);
    mask = masks[frame];
    start = 1'b1;
    start_buffer = buffer;
    @(negedge clk);
    start = 1'b0;
  endtask

  int start_cycle;

  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    load_frame(0, 1'b0);
    load_frame(1, 1'b1);

    // Frame 1 once busy has fallen after frame 0, as the sequencer waits for it.
    start_frame(1'b0, 0);
    wait (last);
    wait (!busy);
    start_frame(1'b1, 0);

    // Frame 2 from buffer 0 once frame 0 is done, after an idle gap.
    wait (done == 1);
    load_frame(2, 1'b0);
    wait (done == 2);
    wait (!busy);
    repeat (20) @(negedge clk);
    start_frame(1'b0, 2);

    // Frame 3 started in the cycle that shows frame 2's last word.
    load_frame(3, 1'b1);
    wait (last);
    start_cycle = cycle;
    start_frame(1'b1, 3);
    wait (done == 4);
    repeat (20) @(negedge clk);

    if (done_cycle[1] - done_cycle[0] != IDLE_PERIOD) begin
      $display("ERROR: frame period %0d cycles, expected %0d", done_cycle[1] - done_cycle[0], IDLE_PERIOD);
      errors++;
    end
    if (done_cycle[3] - start_cycle != FRAME_LATENCY) begin
      $display("ERROR: start to xhat_valid %0d cycles, expected %0d", done_cycle[3] - start_cycle, FRAME_LATENCY);
      errors++;
    end
    $display("FIGURE frame_cycles %0d", done_cycle[1] - done_cycle[0]);
    $display("FIGURE start_to_xhat %0d", done_cycle[3] - start_cycle);
    if (errors == 0 && done == FRAMES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("ERROR: watchdog, %0d frames done", done);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
