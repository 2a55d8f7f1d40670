// One LLR bank: 32 words of 16 eight-bit LLRs in three 32x46 macros.
module aesc_llr_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [127:0] write_data
);

  localparam int MACROS = 3;
  localparam int WIDTH = 46 * MACROS;

  logic [WIDTH-1:0] wide_write;
  logic [WIDTH-1:0] wide_read;

  assign wide_write = {{(WIDTH - 128){1'b0}}, write_data};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    aesc_ram_32x46 u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (wide_read[46*m +: 46]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (wide_write[46*m +: 46])
    );
  end

  assign read_data = wide_read[127:0];

endmodule
