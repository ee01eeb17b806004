// Metric store statistics

module siso_store_stats
  import siso_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic read,
  input logic stage_waits
);

  longint reads;
  longint writes;
  longint waits;

  initial begin
    reads = 0;
    writes = 0;
    waits = 0;
  end

  // Count requests and writes that wait in the buffer
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      reads += longint'(read === 1'b1);
      writes += longint'(write === 1'b1);
      waits += longint'(stage_waits === 1'b1);
    end
  end

  final
    $display("store stats: %m: %0d reads, %0d writes, %0d writes waited in the buffer", reads, writes, waits);

endmodule

bind siso_metric_store siso_store_stats u_store_stats (
  .clk(clk),
  .rst_n(rst_n),
  .write(write),
  .read(read),
  .stage_waits(stage_waits)
);
