// Symbol buffer macro

module siso_sram_sp_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [7:0] addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din
);

  logic men_pin;
  logic wen_pin;
  logic ren_pin;
  logic [7:0] addr_pin;
  logic [63:0] macro_dout;

  // Drive the address and enables from flops
  // Write data goes to the pins without a register, in the cycle after the request, so the caller holds it there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_pin <= 1'b0;
      wen_pin <= 1'b0;
      ren_pin <= 1'b0;
      addr_pin <= '0;
    end else begin
      men_pin <= men;
      wen_pin <= wen;
      ren_pin <= ren;
      addr_pin <= addr;
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men_pin),
    .A_WEN(wen_pin),
    .A_REN(ren_pin),
    .A_ADDR(addr_pin),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({64{1'b1}})
  );

  // Capture read data at the pins
  // The read takes most of the cycle at the slow corner, so nothing may sit between the pins and this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
