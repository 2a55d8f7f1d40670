// Min-sum processing element: f or g on one LLR pair, saturated to +-127.
module aesc_pe (
  input  logic              g_function,
  input  logic              partial_sum,
  input  logic signed [7:0] a,
  input  logic signed [7:0] b,
  output logic signed [7:0] result
);

  // F
  // Inputs never reach -128, so the magnitudes fit seven bits.
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;
  logic [6:0] magnitude_min;
  logic [7:0] f_result;

  assign magnitude_a = a[7] ? 7'(-a) : 7'(a);
  assign magnitude_b = b[7] ? 7'(-b) : 7'(b);
  assign magnitude_min = (magnitude_a < magnitude_b) ? magnitude_a : magnitude_b;
  assign f_result = (a[7] ^ b[7]) ? -{1'b0, magnitude_min} : {1'b0, magnitude_min};

  // G
  logic signed [8:0] sum;
  logic [7:0]        g_result;

  assign sum = partial_sum ? (9'(b) - 9'(a)) : (9'(b) + 9'(a));

  always_comb begin
    if (sum > 9'sd127) begin
      g_result = 8'sd127;
    end else if (sum < -9'sd127) begin
      g_result = -8'sd127;
    end else begin
      g_result = sum[7:0];
    end
  end

  assign result = g_function ? g_result : f_result;

endmodule
