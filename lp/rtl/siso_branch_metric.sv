// Branch metric unit

module siso_branch_metric #(
  parameter int TAG_BITS = 1,
  parameter bit BACKWARD = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [31:0] in_products,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [15:0] seed_products,
  output logic out_valid,
  output logic [8*10-1:0] out_folded,
  output logic [8:0] out_anchor,
  output logic [15:0] held_products,
  output logic [TAG_BITS-1:0] out_tag
);

  import siso_pkg::*;

  logic signed [PRODUCT_BITS-1:0] c0_real;
  logic signed [PRODUCT_BITS-1:0] c0_imag;
  logic signed [PRODUCT_BITS-1:0] c1_real;
  logic signed [PRODUCT_BITS-1:0] c1_imag;
  logic [15:0] previous;
  logic signed [PRODUCT_BITS-1:0] previous_real;
  logic signed [PRODUCT_BITS-1:0] previous_imag;
  logic signed [HALF_BITS-1:0] current_table [8];
  logic signed [HALF_BITS-1:0] previous_table [8];
  logic signed [HALF_BITS:0] folded [8];
  logic signed [HALF_BITS-1:0] anchor;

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

  // Take the previous symbol's products, or the seed at a window start
  // The forward pass folds A of the previous symbol into each source state and starts from zero.
  // The backward passes fold B of the previous symbol in their order into each target state and start from the seed.
  assign previous = in_first ? (BACKWARD ? seed_products : 16'h0000) : held_products;
  assign previous_real = previous[7:0];
  assign previous_imag = previous[15:8];

  always_comb begin
    if (BACKWARD) begin
      project(c0_real, c0_imag, current_table);
    end else begin
      project(c1_real, c1_imag, current_table);
    end
    project(previous_real, previous_imag, previous_table);
  end

  // Add the two tables once per state
  // Only these sums are registered. The recursions and the combine subtract the energy of each branch after the
  // register, which keeps 80 flops a unit instead of the 704 of the 64 branch metrics.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      folded[s] = current_table[s] + previous_table[s];
    end
  end

  // Add A(0) and B(0) of the symbol for the combine
  assign anchor = c0_real + c1_real;

  // Hold the products that the next symbol folds in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_products <= '0;
    end else if (in_valid) begin
      held_products <= BACKWARD ? in_products[31:16] : in_products[15:0];
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_folded <= '0;
      out_anchor <= '0;
    end else begin
      out_valid <= in_valid;
      out_tag <= in_tag;
      for (int s = 0; s < 8; s++) begin
        out_folded[(HALF_BITS+1)*s +: HALF_BITS+1] <= folded[s];
      end
      out_anchor <= anchor;
    end
  end

endmodule
