// Double-buffered channel LLR memory of three 64x64 macros side by side.
module aesc_chan_mem
  import aesc_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic [5:0]        write_address,
  input  logic [BEAT_W-1:0] write_data,
  input  logic              core_read,
  input  logic [5:0]        core_address,
  input  logic              cand_read,
  input  logic [5:0]        cand_address,
  output logic [BEAT_W-1:0] read_data
);

  localparam int MACROS = BEAT_W / 64;

  // READ PORT SHARING
  // The two schedules never read in the same cycle, so the core's request
  // simply takes the address when it is present.
  logic       read_enable;
  logic [5:0] read_address;

  assign read_enable = core_read | cand_read;
  assign read_address = core_read ? core_address : cand_address;

  // MACROS
  logic [BEAT_W-1:0] macro_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    aesc_ram_64x64 u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data[64*m +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*m +: 64])
    );
  end

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
