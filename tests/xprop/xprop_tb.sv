// Four-state check that the control outputs of aesc_top are known once the resets have acted.
`timescale 1ns/1ps
module xprop_tb;
  import aesc_pkg::*;

  // CLOCKS
  // reg_clk is offset from clk so that no edge of one meets an edge or sample point of the other.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.3;
    forever #2.0 reg_clk = !reg_clk;
  end

  // DUT
  logic                   rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   llr_valid = 1'b0;
  logic                   llr_ready;
  logic                   llr_last = 1'b0;
  logic [BEAT_W-1:0]      llr_data = '0;
  logic                   dec_valid;
  logic                   dec_ready = 1'b1;
  logic                   dec_last;
  logic [31:0]            dec_data;
  logic                   dec_crc_ok;
  logic [15:0]            dec_metric;
  logic                   reg_req = 1'b0;
  logic                   reg_we = 1'b0;
  logic [15:0]            reg_addr = '0;
  logic [31:0]            reg_wdata = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  aesc_top dut (.*);

  // CHECKS
  // Control outputs are sampled at every clk falling edge from the fifth clk edge of the first reset on,
  // through reset and after it. Data outputs count only while their qualifier is high.
  logic checking = 1'b0;
  logic read_pending = 1'b0;
  int   samples = 0;
  int   errors = 0;

  task automatic unknown(input string name, input string value);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("XPROP FAIL %s is unknown (%s) at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ($isunknown(llr_ready)) unknown("llr_ready", $sformatf("%b", llr_ready));
      if ($isunknown(dec_valid)) unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(dec_last)) unknown("dec_last", $sformatf("%b", dec_last));
      if ($isunknown(dec_crc_ok)) unknown("dec_crc_ok", $sformatf("%b", dec_crc_ok));
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%b", reg_ack));
      if ($isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
      if (dec_valid === 1'b1 && $isunknown({dec_data, dec_metric})) begin
        unknown("dec_data or dec_metric", $sformatf("%h %h", dec_data, dec_metric));
      end
      if (reg_ack === 1'b1 && read_pending && $isunknown(reg_rdata)) unknown("reg_rdata", $sformatf("%h", reg_rdata));
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    read_pending = !write;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    if (waited >= 64) begin
      $display("XPROP FAIL no reg_ack within 64 reg_clk cycles for address 0x%h", address);
      errors = errors + 1;
    end
    #0.1;
    read_data = reg_rdata;
    reg_req = 1'b0;
    read_pending = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    if (waited >= 64) begin
      $display("XPROP FAIL reg_ack stays high for address 0x%h", address);
      errors = errors + 1;
    end
  endtask

  // SEQUENCE
  // +withhold_reset=core or +withhold_reset=reg keeps that reset deasserted from time zero.
  string withheld = "";
  logic [31:0] read_data;

  initial begin
    void'($value$plusargs("withhold_reset=%s", withheld));
    if (withheld == "core") begin
      rst_n = 1'b1;
    end
    if (withheld == "reg") begin
      reg_rst_n = 1'b1;
    end

    repeat (5) @(posedge clk);
    checking = 1'b1;
    #35.2;
    reg_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    access(1'b1, 16'h0100, 32'hA5C3_0F01, read_data);
    access(1'b0, 16'h0100, 32'h0, read_data);
    if (read_data !== 32'hA5C3_0F01) begin
      $display("XPROP FAIL MASK[0] reads 0x%h after a write of 0xa5c30f01", read_data);
      errors = errors + 1;
    end
    repeat (20) @(posedge clk);

    // Each reset alone, with the other side running.
    #0.2;
    reg_rst_n = 1'b0;
    #12.0;
    reg_rst_n = 1'b1;
    repeat (50) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    #12.0;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    access(1'b0, 16'h0004, 32'h0, read_data);
    repeat (20) @(posedge clk);

    if (errors == 0 && samples > 400) begin
      $display("XPROP PASS %0d clk samples of every control output, no unknown value", samples);
    end else if (errors == 0) begin
      $display("XPROP FAIL only %0d clk samples taken", samples);
    end else begin
      $display("XPROP FAIL %0d unknown values or protocol errors in %0d clk samples", errors, samples);
    end
    $finish;
  end

endmodule
