// Min-sum processing element on sign-magnitude LLRs: f or g on one pair, saturated to +-127.
module aesc_pe (
  input  logic       g_function,
  input  logic       partial_sum,
  input  logic [7:0] a,            // sign in bit 7, magnitude in bits 6:0
  input  logic [7:0] b,
  output logic [7:0] result
);

  // Sign-magnitude keeps f to one comparison and g to one add or subtract.
  logic       sign_a;
  logic       sign_b;
  logic [6:0] magnitude_a;
  logic [6:0] magnitude_b;

  assign sign_a = a[7] ^ (g_function & partial_sum);
  assign sign_b = b[7];
  assign magnitude_a = a[6:0];
  assign magnitude_b = b[6:0];

  // MAGNITUDES
  logic [7:0] magnitude_sum;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic       a_larger;

  assign magnitude_sum = {1'b0, magnitude_a} + {1'b0, magnitude_b};
  assign a_minus_b = {1'b0, magnitude_a} - {1'b0, magnitude_b};
  assign b_minus_a = {1'b0, magnitude_b} - {1'b0, magnitude_a};
  assign a_larger = b_minus_a[7];

  // F AND G
  always_comb begin
    if (!g_function) begin
      result = {a[7] ^ sign_b, a_larger ? magnitude_b : magnitude_a};
    end else if (sign_a == sign_b) begin
      result = {sign_b, magnitude_sum[7] ? 7'd127 : magnitude_sum[6:0]};
    end else if (a_larger) begin
      result = {sign_a, a_minus_b[6:0]};
    end else begin
      result = {sign_b, b_minus_a[6:0]};
    end
  end

endmodule
