// Smoke bench of aesc_top: register port, framing, flow control and resets.
`timescale 1ns/1ps
module top_tb;
  import aesc_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic              llr_valid = 1'b0;
  logic              llr_ready;
  logic              llr_last = 1'b0;
  logic [BEAT_W-1:0] llr_data = '0;
  logic              dec_valid;
  logic              dec_ready = 1'b1;
  logic              dec_last;
  logic [31:0]       dec_data;
  logic              dec_crc_ok;
  logic [15:0]       dec_metric;
  logic              reg_req = 1'b0;
  logic              reg_we = 1'b0;
  logic [15:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = !clk;
  always #2.0 reg_clk = !reg_clk;

  aesc_top dut (
    .clk (clk), .rst_n (rst_n),
    .llr_valid (llr_valid), .llr_ready (llr_ready), .llr_last (llr_last), .llr_data (llr_data),
    .dec_valid (dec_valid), .dec_ready (dec_ready), .dec_last (dec_last), .dec_data (dec_data),
    .dec_crc_ok (dec_crc_ok), .dec_metric (dec_metric),
    .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_we (reg_we),
    .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .scan_en (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $time, what);
  endtask

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    #0.2;
    reg_req = 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, addr, '0, value);
    $display("%0t read 0x%04x = 0x%08x (%s)", $time, addr, value, what);
    if (value !== expected) fail($sformatf("%s: read 0x%08x at 0x%04x, expected 0x%08x", what, value, addr, expected));
  endtask

  // LLR SOURCE
  task automatic send_frame(input int beats, input int gap);
    for (int b = 0; b < beats; b++) begin
      llr_valid = 1'b1;
      llr_last = (b == beats - 1);
      for (int w = 0; w < BEAT_W / 32; w++) llr_data[32*w +: 32] = $urandom;
      do @(posedge clk); while (!llr_ready && rst_n);
      #0.1;
      if (!rst_n) begin
        llr_valid = 1'b0;
        llr_last = 1'b0;
        return;
      end
      llr_valid = 1'b0;
      llr_last = 1'b0;
      repeat (gap) @(posedge clk);
      #0.1;
    end
  endtask

  // DEC MONITOR
  int results = 0;
  int beat_in_result = 0;
  int expected_beats = 2;
  int result_bits = 36;
  logic held_crc;
  logic [15:0] held_metric;
  bit stall = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_in_result = 0;
      if (dec_valid) fail("dec_valid high in reset");
    end else if (dec_valid && dec_ready) begin
      if (beat_in_result == 0) begin
        held_crc = dec_crc_ok;
        held_metric = dec_metric;
      end else if (dec_crc_ok !== held_crc || dec_metric !== held_metric) begin
        fail("dec_crc_ok or dec_metric changed within a result");
      end
      if (dec_last !== (beat_in_result == expected_beats - 1)) fail("dec_last misplaced");
      if (dec_last && (result_bits % 32) != 0 && (dec_data >> (result_bits % 32)) != 0)
        fail($sformatf("bits above K set in the last beat: 0x%08x", dec_data));
      beat_in_result = dec_last ? 0 : beat_in_result + 1;
      if (dec_last) results++;
    end
  end

  always @(posedge clk) begin
    #0.1;
    dec_ready = stall ? ($urandom % 4 == 0) : 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n && llr_ready) fail("llr_ready high in reset");
  end

  task automatic wait_results(input int count);
    int cycles = 0;
    while (results < count && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end
    if (results < count) fail($sformatf("only %0d of %0d results", results, count));
  endtask

  // WATCHDOG
  initial begin
    #40us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  logic [31:0] value;

  initial begin
    repeat (5) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;

    // AN ACCESS RIGHT AFTER RESET
    reg_expect(16'h0000, 32'd0, "CTRL after reset");
    reg_expect(16'h0004, 32'd0, "STATUS after reset");
    reg_expect(16'h0008, 32'd0, "K after reset");

    // LANE REGISTERS
    reg_expect(16'h0230, 32'h01041041, "LANE3.AW reset");
    reg_expect(16'h023C, 32'd0, "LANE3.BP reset");
    reg_write(16'h0234, 32'hFFFFFFFF);
    reg_expect(16'h0234, 32'h0000001F, "LANE3.BW");
    reg_write(16'h0258, 32'hFEABCDEF);
    reg_expect(16'h0258, 32'h00ABCDEF, "LANE5.AP");
    reg_expect(16'h0230, 32'h01041041, "LANE3.AW kept");

    // UNMAPPED
    reg_write(16'h0300, 32'h12345678);
    reg_expect(16'h0300, 32'd0, "unmapped");
    reg_expect(16'h0018, 32'd0, "unmapped 0x18");

    // K AND EN
    reg_write(16'h0000, 32'd1);
    reg_expect(16'h0000, 32'd0, "EN refused with K = 0");
    reg_expect(16'h0004, 32'h00000400, "K_ERR");
    reg_write(16'h0004, 32'h00000400);
    reg_expect(16'h0004, 32'd0, "K_ERR cleared");
    reg_write(16'h0100, 32'hFFFFFFFF);
    reg_write(16'h0104, 32'h000000FF);
    reg_expect(16'h0008, 32'd40, "K of two words");
    reg_write(16'h0104, 32'h0000000F);
    reg_expect(16'h0008, 32'd36, "K after rewrite");
    reg_expect(16'h0104, 32'h0000000F, "MASK1");
    reg_write(16'h0000, 32'd1);
    reg_expect(16'h0000, 32'd1, "EN set");
    reg_expect(16'h0004, 32'h00000002, "EN applied");
    reg_write(16'h0108, 32'h1);
    reg_expect(16'h0108, 32'd0, "MASK2 refused");
    reg_expect(16'h0004, 32'h00000202, "CFG_ERR");
    reg_write(16'h0004, 32'h00000200);

    // FRAMING
    send_frame(10, 0);
    repeat (20) @(posedge clk);
    reg_expect(16'h0014, 32'd1, "FRAMES_DROPPED short");
    send_frame(40, 0);
    repeat (20) @(posedge clk);
    reg_expect(16'h0014, 32'd2, "FRAMES_DROPPED long");
    reg_expect(16'h0004, 32'h00000102, "FRAME_ERR");
    reg_write(16'h0004, 32'h00000100);

    // BURST WITH DEC STALLS AND A LANE READ DURING TRAFFIC
    stall = 1'b1;
    fork
      begin
        send_frame(32, 0);
        send_frame(32, 0);
        send_frame(32, 0);
      end
      begin
        repeat (3000) @(posedge clk);
        reg_expect(16'h0234, 32'h0000001F, "LANE3.BW in traffic");
        reg_expect(16'h0004, 32'h00000003, "BUSY in traffic");
      end
    join
    wait_results(3);
    stall = 1'b0;
    reg_expect(16'h000C, 32'd3, "FRAMES_IN");
    reg_expect(16'h0010, 32'd3, "FRAMES_OUT");
    reg_expect(16'h0004, 32'h00000002, "idle");

    // EN CLEARED IN MID-FRAME
    fork
      send_frame(32, 3);
      begin
        repeat (40) @(posedge clk);
        reg_write(16'h0000, 32'd0);
      end
    join
    repeat (10) @(posedge clk);
    if (llr_ready) fail("llr_ready high after EN cleared");
    wait_results(4);
    repeat (50) @(posedge clk);
    reg_expect(16'h000C, 32'd4, "FRAMES_IN after EN cleared");
    reg_expect(16'h0004, 32'd0, "STATUS after drain");
    reg_write(16'h0108, 32'h1);
    reg_expect(16'h0108, 32'h1, "MASK2 written when idle");

    // REGISTER RESET ALONE
    fork
      begin
        @(posedge reg_clk);
        #0.2;
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = 16'h0244;
        repeat (3) @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #0.2;
        reg_rst_n = 1'b1;
      end
    join
    reg_expect(16'h0108, 32'h1, "core kept its registers over reg reset");

    // CORE RESET IN MID-FRAME WITH A WRITE PENDING
    // The write starts before the register side can see the reset, so it is still pending when the core
    // leaves reset and must be discarded.
    reg_write(16'h0000, 32'd1);
    fork
      send_frame(32, 0);
      begin
        repeat (16) @(posedge clk);
        #0.2;
        rst_n = 1'b0;
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = 16'h010C;
        reg_wdata = 32'h1234;
        repeat (3) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        do @(posedge reg_clk); while (!reg_ack);
        #0.2;
        reg_req = 1'b0;
        do @(posedge reg_clk); while (reg_ack);
      end
    join
    reg_expect(16'h010C, 32'd0, "write pending over core reset discarded");
    reg_expect(16'h0000, 32'd0, "CTRL cleared by core reset");
    reg_expect(16'h0108, 32'd0, "MASK cleared by core reset");
    reg_expect(16'h0234, 32'd0, "LANE3.BW cleared by core reset");
    if (llr_ready) fail("llr_ready with EN cleared by reset");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
