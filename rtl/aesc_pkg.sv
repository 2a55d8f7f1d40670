// Sizes shared by the lane and the top.
package aesc_pkg;

  // CODE
  localparam int N = 1024;
  localparam int PES = 16;
  localparam int LANES = 8;
  localparam int ROWS = LANES / 2;
  localparam int BEATS = 32;
  localparam int LLR_W = 6;
  localparam int BEAT_W = BEATS * LLR_W;

  // SCAN
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

endpackage
