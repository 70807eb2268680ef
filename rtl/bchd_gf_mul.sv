// GF(2^14) multiplier, both operands variable
module bchd_gf_mul (
  input  logic [13:0] a,
  input  logic [13:0] b,
  output logic [13:0] product
);

  logic [26:0] partial;

  always_comb begin
    partial = '0;
    for (int i = 0; i < 14; i++) begin
      partial = partial ^ ({13'd0, a & {14{b[i]}}} << i);
    end
    for (int i = 26; i >= 14; i--) begin
      partial = partial ^ ({12'd0, {15{partial[i]}} & bchd_pkg::FIELD_POLYNOMIAL} << (i - 14));
    end
  end

  assign product = partial[13:0];

endmodule
