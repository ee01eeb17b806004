// March mutant beside engine 0

module march_pair
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request_sync,
  input  logic done_ack_sync,
  input  logic drained,
  input  logic [63:0] sp_dout [2],
  input  logic [4*32-1:0] dp_dout [2]
);

  typedef struct packed {
    logic busy;
    logic [4:0] fail;
    logic sp_bist_en;
    logic sp_bist_men;
    logic sp_bist_wen;
    logic sp_bist_ren;
    logic [7:0] sp_bist_addr;
    logic [63:0] sp_bist_din;
    logic dp_bist_en;
    logic dp_bist_write;
    logic [8:0] dp_bist_write_addr;
    logic [31:0] dp_bist_write_data;
    logic dp_bist_read;
    logic [8:0] dp_bist_read_addr;
  } march_out_t;

  march_out_t original [2];
  march_out_t mutant;

  logic request_ack;
  logic done_req;
  logic [10:0] result;
  logic hold_input;
  logic running;
  logic [1:0] start;

  // Controller as the block has it
  siso_bist_ctrl #(
    .ENGINES(2)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .request_sync(request_sync),
    .request_ack(request_ack),
    .done_req(done_req),
    .done_ack_sync(done_ack_sync),
    .result(result),
    .hold_input(hold_input),
    .drained(drained),
    .bist_start(start),
    .bist_busy({original[1].busy, original[0].busy}),
    .bist_fail({original[1].fail, original[0].fail}),
    .running(running)
  );

  // Marches of both engines
  for (genvar e = 0; e < 2; e++) begin : engines
    siso_bist_march u_march (
      .clk(clk),
      .rst_n(rst_n),
      .start(start[e]),
      .busy(original[e].busy),
      .fail(original[e].fail),
      .sp_bist_en(original[e].sp_bist_en),
      .sp_bist_men(original[e].sp_bist_men),
      .sp_bist_wen(original[e].sp_bist_wen),
      .sp_bist_ren(original[e].sp_bist_ren),
      .sp_bist_addr(original[e].sp_bist_addr),
      .sp_bist_din(original[e].sp_bist_din),
      .sp_dout(sp_dout[e]),
      .dp_bist_en(original[e].dp_bist_en),
      .dp_bist_write(original[e].dp_bist_write),
      .dp_bist_write_addr(original[e].dp_bist_write_addr),
      .dp_bist_write_data(original[e].dp_bist_write_data),
      .dp_bist_read(original[e].dp_bist_read),
      .dp_bist_read_addr(original[e].dp_bist_read_addr),
      .dp_dout(dp_dout[e])
    );
  end

  // Mutant on the inputs of engine 0
  siso_bist_march_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .start(start[0]),
    .busy(mutant.busy),
    .fail(mutant.fail),
    .sp_bist_en(mutant.sp_bist_en),
    .sp_bist_men(mutant.sp_bist_men),
    .sp_bist_wen(mutant.sp_bist_wen),
    .sp_bist_ren(mutant.sp_bist_ren),
    .sp_bist_addr(mutant.sp_bist_addr),
    .sp_bist_din(mutant.sp_bist_din),
    .sp_dout(sp_dout[0]),
    .dp_bist_en(mutant.dp_bist_en),
    .dp_bist_write(mutant.dp_bist_write),
    .dp_bist_write_addr(mutant.dp_bist_write_addr),
    .dp_bist_write_data(mutant.dp_bist_write_data),
    .dp_bist_read(mutant.dp_bist_read),
    .dp_bist_read_addr(mutant.dp_bist_read_addr),
    .dp_dout(dp_dout[0])
  );

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Compare every output in every cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (mutant == original[0]);
  end

endmodule
