// Branch metric unit

module siso_branch_metric #(
  parameter int TAG_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [31:0] in_products,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [63:0] energy,
  output logic out_valid,
  output logic [64*11-1:0] out_gamma,
  output logic [TAG_BITS-1:0] out_tag
);

  import siso_pkg::*;

  logic signed [PRODUCT_BITS-1:0] c0_real;
  logic signed [PRODUCT_BITS-1:0] c0_imag;
  logic signed [PRODUCT_BITS-1:0] c1_real;
  logic signed [PRODUCT_BITS-1:0] c1_imag;
  logic signed [HALF_BITS-1:0] a_table [8];
  logic signed [HALF_BITS-1:0] b_table [8];
  logic [64*GAMMA_BITS-1:0] gamma;

  assign c0_real = in_products[7:0];
  assign c0_imag = in_products[15:8];
  assign c1_real = in_products[23:16];
  assign c1_imag = in_products[31:24];

  // Project onto the eight points
  function automatic void project(
    input logic signed [PRODUCT_BITS-1:0] c_real,
    input logic signed [PRODUCT_BITS-1:0] c_imag,
    output logic signed [HALF_BITS-1:0] table_out [8]
  );
    logic signed [HALF_BITS-1:0] sum;
    logic signed [HALF_BITS-1:0] difference;
    logic signed [13:0] diagonal_sum;
    logic signed [13:0] diagonal_difference;
    sum = c_real + c_imag;
    difference = c_imag - c_real;
    diagonal_sum = 14'sd23 * sum;
    diagonal_difference = 14'sd23 * difference;
    table_out[0] = c_real;
    table_out[1] = diagonal_sum >>> 5;
    table_out[2] = c_imag;
    table_out[3] = diagonal_difference >>> 5;
    table_out[4] = -c_real;
    table_out[5] = (-diagonal_sum) >>> 5;
    table_out[6] = -c_imag;
    table_out[7] = (-diagonal_difference) >>> 5;
  endfunction

  always_comb begin
    project(c0_real, c0_imag, a_table);
    project(c1_real, c1_imag, b_table);
  end

  // Add the tables and subtract the energy
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int p = 0; p < 8; p++) begin
        gamma[(8*s+p)*GAMMA_BITS +: GAMMA_BITS] = GAMMA_BITS'(a_table[s]) + GAMMA_BITS'(b_table[p]) - GAMMA_BITS'({3'b000, energy[8*((s-p)&7) +: 8]});
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_gamma <= '0;
    end else begin
      out_valid <= in_valid;
      out_tag <= in_tag;
      out_gamma <= gamma;
    end
  end

endmodule
