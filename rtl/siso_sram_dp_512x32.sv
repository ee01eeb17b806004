// Metric store macro

module siso_sram_dp_512x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [8:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read,
  input  logic [8:0] read_addr,
  output logic [31:0] read_data,
  input  logic bist_en,
  input  logic bist_write,
  input  logic [8:0] bist_write_addr,
  input  logic [31:0] bist_write_data,
  input  logic bist_read,
  input  logic [8:0] bist_read_addr
);

  logic write_pin;
  logic [8:0] write_addr_pin;
  logic read_pin;
  logic [8:0] read_addr_pin;
  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;

  // Drive the functional pins from flops
  // Write data goes to the pins without a register, in the cycle after the request, so the caller holds it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin <= 1'b0;
      write_addr_pin <= '0;
      read_pin <= 1'b0;
      read_addr_pin <= '0;
    end else begin
      write_pin <= write;
      write_addr_pin <= write_addr;
      read_pin <= read;
      read_addr_pin <= read_addr;
    end
  end

  // Check that the two ports never meet on one address
  assert property (@(posedge clk) disable iff (!rst_n) !(!bist_en && write_pin && read_pin && (write_addr_pin == read_addr_pin)))
    else $error("metric store: ports A and B on address %0d in one cycle", write_addr_pin);

  // Port A writes and port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_pin),
    .A_WEN(write_pin),
    .A_REN(1'b0),
    .A_ADDR(write_addr_pin),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_write_addr),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_pin),
    .B_WEN(1'b0),
    .B_REN(read_pin),
    .B_ADDR(read_addr_pin),
    .B_DIN('0),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_read_addr),
    .B_BIST_DIN('0),
    .B_BIST_BM({32{1'b1}})
  );

  // Capture read data at the pins
  // The 2P read takes 6.56 ns at the slow corner, so nothing may sit between the pins and this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_b_dout;
    end
  end

endmodule
