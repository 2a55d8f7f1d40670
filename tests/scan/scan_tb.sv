// Shifts a pseudo-random pattern through the scan chains of a netlist and checks when and what arrives.
`timescale 1ns/1ps
module scan_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int WINDOW = 64;

  logic             clk = 1'b0;
  logic             scan_en;
  logic [WIDTH-1:0] scan_in;
  wire  [WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN TABLE
  int length [WIDTH];
  bit inverted [WIDTH];
  bit active [WIDTH];
  bit traced [WIDTH];
  int mismatches [WIDTH];
  int first_mismatch [WIDTH];

  // PATTERN
  // A hash of chain and bit position, so that a chain crossed with another or shifted by one cycle
  // mismatches on about half of the window.
  function automatic bit pattern(input int chain, input int position);
    logic [31:0] h;
    h = 32'(chain) * 32'h9E37_79B1 ^ 32'(position) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'hC2B2_AE3D;
    h = h ^ (h >> 13);
    return h[7];
  endfunction

  // SHIFT
  string table_file;
  int    file;
  int    chain;
  int    chain_length;
  int    inversions;
  int    blocks;
  int    flops;
  int    buffers;
  string status;
  int    with_blocks;
  int    checked;
  int    longest;
  int    shortest;
  int    cycles;
  int    errors;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no +chains= table");
      $finish;
    end
    with_blocks = $test$plusargs("with_blocks");
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", table_file);
      $finish;
    end
    while ($fscanf(file, "chain %d length %d inversions %d blocks %d flops %d buffers %d status %s\n", chain,
                   chain_length, inversions, blocks, flops, buffers, status) == 7) begin
      if (chain < 0 || chain >= WIDTH) begin
        $display("SCAN FAIL chain %0d is outside scan_out[%0d:0]", chain, WIDTH - 1);
        $finish;
      end
      traced[chain] = 1'b1;
      length[chain] = chain_length;
      inverted[chain] = inversions % 2;
      active[chain] = (blocks == 0 || with_blocks) && status == "ok";
    end
    $fclose(file);

    checked = 0;
    longest = 0;
    shortest = 1 << 30;
    for (int k = 0; k < WIDTH; k++) begin
      if (!traced[k]) begin
        $display("SCAN FAIL chain %0d is not in the chain table", k);
        $finish;
      end
      if (active[k]) begin
        checked = checked + 1;
        longest = length[k] > longest ? length[k] : longest;
        shortest = length[k] < shortest ? length[k] : shortest;
      end
    end
    if (checked == 0) begin
      $display("SCAN FAIL no chain to shift");
      $finish;
    end

    scan_in = '0;
    #1;
    scan_en = 1'b1;
    #4;
    clk = 1'b1;
    #5;
    clk = 1'b0;

    // Sampled after each falling edge, the output after c rising edges is the input of cycle c - length.
    cycles = longest + WINDOW;
    for (int c = 0; c < cycles; c++) begin
      for (int k = 0; k < WIDTH; k++) begin
        if (active[k] && c >= length[k] && c < length[k] + WINDOW) begin
          if (scan_out[k] !== (pattern(k, c - length[k]) ^ inverted[k])) begin
            if (mismatches[k] == 0) begin
              first_mismatch[k] = c - length[k];
            end
            mismatches[k] = mismatches[k] + 1;
          end
        end
      end
      for (int k = 0; k < WIDTH; k++) begin
        scan_in[k] = pattern(k, c);
      end
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end

    errors = 0;
    for (int k = 0; k < WIDTH; k++) begin
      if (active[k] && mismatches[k] != 0) begin
        errors = errors + 1;
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong at scan_out after %0d cycles, first at bit %0d",
                 k, mismatches[k], WINDOW, length[k], first_mismatch[k]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains shifted, length min %0d max %0d, %0d cycles", checked, shortest, longest, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", errors, checked);
    end
    $finish;
  end

endmodule
