// Tap correlator

module siso_correlator #(
  parameter int TAG_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [15:0] in_symbol,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [15:0] tap0,
  input  logic [15:0] tap1,
  output logic out_valid,
  output logic [31:0] out_products,
  output logic [TAG_BITS-1:0] out_tag
);

  import siso_pkg::*;

  logic signed [SAMPLE_BITS-1:0] y_i;
  logic signed [SAMPLE_BITS-1:0] y_q;
  logic signed [SAMPLE_BITS-1:0] tap_real [2];
  logic signed [SAMPLE_BITS-1:0] tap_imag [2];
  logic signed [16:0] sum_real [2];
  logic signed [16:0] sum_imag [2];
  logic [4*PRODUCT_BITS-1:0] products;

  assign y_i = in_symbol[15:8];
  assign y_q = in_symbol[7:0];
  assign tap_real[0] = tap0[7:0];
  assign tap_imag[0] = tap0[15:8];
  assign tap_real[1] = tap1[7:0];
  assign tap_imag[1] = tap1[15:8];

  // Scale to 8 bits with saturation
  function automatic logic [PRODUCT_BITS-1:0] saturate(input logic signed [16:0] sum);
    if (sum[16:13] == 4'b0000 || sum[16:13] == 4'b1111)
      return sum[13:6];
    else if (sum[16])
      return 8'h80;
    else
      return 8'h7f;
  endfunction

  // Multiply by the conjugate taps
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      sum_real[t] = y_i * tap_real[t] + y_q * tap_imag[t];
      sum_imag[t] = y_q * tap_real[t] - y_i * tap_imag[t];
      products[16*t +: 8] = saturate(sum_real[t]);
      products[16*t+8 +: 8] = saturate(sum_imag[t]);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_products <= '0;
    end else begin
      out_valid <= in_valid;
      out_tag <= in_tag;
      out_products <= products;
    end
  end

endmodule
