// Forward metric store

module siso_metric_store
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [STORE_ADDR_BITS-1:0] write_address,
  input  logic [32*STORE_MACROS-1:0] write_data,
  input  logic read,
  input  logic [STORE_ADDR_BITS-1:0] read_address,
  output logic [32*STORE_MACROS-1:0] read_data,
  input  logic bist_en,
  input  logic bist_write,
  input  logic [STORE_ADDR_BITS-1:0] bist_write_address,
  input  logic [31:0] bist_write_data,
  input  logic bist_read,
  input  logic [STORE_ADDR_BITS-1:0] bist_read_address
);

  logic alpha_write;
  logic [STORE_ADDR_BITS-1:0] alpha_write_address;
  logic alpha_read;
  logic [STORE_ADDR_BITS-1:0] alpha_read_address;

  // Access the alpha macros one cycle after the product macro
  // On the write side each part of the word then comes straight from the register that makes it.
  // On the read side alpha reaches the combine together with the branch metrics made from the products.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_write <= 1'b0;
      alpha_write_address <= '0;
      alpha_read <= 1'b0;
      alpha_read_address <= '0;
    end else begin
      alpha_write <= write;
      alpha_write_address <= write_address;
      alpha_read <= read;
      alpha_read_address <= read_address;
    end
  end

  // Four macros side by side, macro m holding bits 32m+31 to 32m
  for (genvar m = 0; m < STORE_MACROS; m++) begin : macros
    siso_sram_dp_512x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .write((m == STORE_MACROS - 1) ? write : alpha_write),
      .write_addr((m == STORE_MACROS - 1) ? write_address : alpha_write_address),
      .write_data(write_data[32*m +: 32]),
      .read((m == STORE_MACROS - 1) ? read : alpha_read),
      .read_addr((m == STORE_MACROS - 1) ? read_address : alpha_read_address),
      .read_data(read_data[32*m +: 32]),
      .bist_en(bist_en),
      .bist_write(bist_write),
      .bist_write_addr(bist_write_address),
      .bist_write_data(bist_write_data),
      .bist_read(bist_read),
      .bist_read_addr(bist_read_address)
    );
  end

endmodule
