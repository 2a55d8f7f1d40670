// Partial sums of the SC tree and the root codeword at the end of a frame.
module aesc_psum (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [10:0]   level_select,   // one-hot partial-sum level of this cycle's leaf
  input  logic          decision,
  output logic [1022:0] partial_sums,
  output logic [1023:0] xhat,
  output logic          xhat_valid
);

  // Level t of partial_sums and open_codeword sits at bits 2^(t+1)-2 down to 2^t-1.
  // open_codeword at level k is the codeword of the subtree of 2^k leaves that ends
  // at the current leaf, with that leaf's own decision left out. The decision flips
  // every bit of it, so the decision's fanout sees one XOR before the flops.

  // OPEN CODEWORDS
  logic [2046:0] open_codeword;

  assign open_codeword[0] = 1'b0;

  for (genvar k = 1; k <= 10; k++) begin : g_open
    localparam int HALF = 1 << (k - 1);
    logic [HALF-1:0] lower;

    assign lower = open_codeword[HALF-1 +: HALF];
    assign open_codeword[2*HALF-1 +: 2*HALF] = {lower, partial_sums[HALF-1 +: HALF] ^ lower};
  end

  // PARTIAL SUMS
  for (genvar t = 0; t <= 9; t++) begin : g_level
    localparam int SIZE = 1 << t;

    always_ff @(posedge clk) begin
      if (level_select[t]) begin
        partial_sums[SIZE-1 +: SIZE] <= open_codeword[SIZE-1 +: SIZE] ^ {SIZE{decision}};
      end
    end
  end

  // ROOT CODEWORD
  // The last leaf writes no partial sum, so the root is formed one cycle later
  // from unchanged flops and the registered decision.
  logic root_pending;
  logic root_decision;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_pending <= 1'b0;
      xhat_valid <= 1'b0;
    end else begin
      root_pending <= level_select[10];
      xhat_valid <= root_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (level_select[10]) begin
      root_decision <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (root_pending) begin
      xhat <= open_codeword[2046:1023] ^ {1024{root_decision}};
    end
  end

endmodule
