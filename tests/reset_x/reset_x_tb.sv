// Known outputs after reset

`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int LANES = 2,
  parameter int CHAINS = 16,
  parameter int CYCLES = 400
);

  localparam realtime CLK_PERIOD = 7.8125ns;
  localparam realtime TCK_PERIOD = 50ns;

  logic clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = 'x;
  logic [1:0] in_tag = 'x;

  wire in_ready;
  wire [LANES-1:0] out_valid;
  wire out_status;
  wire jtag_tdo;
  wire [CHAINS-1:0] scan_out;

  logic checking = 1'b0;
  int cycle = 0;
  int unknown_cycles = 0;

  katsura_siso dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_llr(),
    .out_index(),
    .out_frame(),
    .out_status(out_status),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Check the control outputs on every falling clk edge
  // scan_out is left out: in functional mode it shows the last flop of its
  // chain, which can be a datapath register loaded from an unwritten SRAM.
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown({in_ready, out_valid, out_status, jtag_tdo})) begin
        unknown_cycles++;
        if (unknown_cycles <= 5) begin
          $display("reset_x: cycle %0d unknown: in_ready %b out_valid %b out_status %b jtag_tdo %b scan_out %b",
                   cycle, in_ready, out_valid, out_status, jtag_tdo, scan_out);
        end
      end
    end
  end

  // Step the TAP on the falling edge of jtag_tck
  task automatic tap_step(input logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
  endtask

  initial begin
    $display("reset_x: registers start unknown, data inputs are unknown while in_valid is low");

    // Assert both resets and check once they have acted
    #1;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    $display("reset_x: resets asserted, checking from cycle 1");
    repeat (2) @(posedge jtag_tck);

    // Release the resets between edges of their clocks
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    $display("reset_x: resets released at cycle %0d", cycle);

    // Shift IDCODE out so that jtag_tdo carries data
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    $display("reset_x: IDCODE shifted out by cycle %0d", cycle);

    while (cycle < CYCLES) begin
      @(posedge clk);
    end
    checking = 1'b0;

    if (unknown_cycles == 0) begin
      $display("RESET_X PASS: no control output unknown in %0d cycles", cycle);
    end else begin
      $error("RESET_X FAIL: a control output unknown in %0d of %0d cycles", unknown_cycles, cycle);
    end
    $finish;
  end

endmodule
