// Memory march check

module siso_march_check
  import siso_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic busy,
  input logic store_men,
  input logic store_wen,
  input logic store_ren
);

  // Six elements over every store address: w0, then r0 w1, r1 w0, r0 w1 and r1 w0, then r0
  localparam int MARCH_WRITES = 5 * STORE_WORDS;
  localparam int MARCH_READS = 5 * STORE_WORDS;

  // Operations of the current march
  // Nothing outside this module reads these registers, so synthesis leaves
  // them out and only the assertion below uses them.
  logic running;
  logic was_busy;
  int writes;
  int reads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      was_busy <= 1'b0;
      writes <= 0;
      reads <= 0;
    end else begin
      was_busy <= busy;
      if (start) begin
        running <= 1'b1;
        writes <= 0;
        reads <= 0;
      end else begin
        if (store_men && store_wen)
          writes <= writes + 1;
        if (store_men && store_ren)
          reads <= reads + 1;
        if (was_busy && !busy)
          running <= 1'b0;
      end
    end
  end

  // Check that a march runs every element before it ends
  assert property (@(posedge clk) disable iff (!rst_n)
                   (running && was_busy && !busy && !start) |-> (writes == MARCH_WRITES && reads == MARCH_READS))
    else $error("march check: the march ended after %0d writes and %0d reads of the store, not %0d and %0d",
                writes, reads, MARCH_WRITES, MARCH_READS);

endmodule
