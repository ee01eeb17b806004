// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // Shift at 25 MHz, the scan shift clock
  localparam realtime PERIOD = 40ns;
  localparam int WINDOW = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int longest;
  int cycles;
  logic sent [CHAINS][$];
  logic received [CHAINS][$];
  int failures = 0;

  katsura_siso dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(64'd0),
    .in_tag(2'd0),
    .in_valid(1'b0),
    .in_ready(),
    .out_valid(),
    .out_llr(),
    .out_index(),
    .out_frame(),
    .out_status(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(1'b1),
    .jtag_tdo()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Count unchanged bits at a given delay
  function automatic int unchanged_bits(int chain, int delay);
    int count = 0;
    for (int t = cycles - WINDOW; t < cycles; t++) begin
      if (received[chain][t] === (sent[chain][t - delay] ^ INVERTED[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int seed;
    int measured;
    int good;

    longest = 0;
    foreach (LATENCY[c]) begin
      longest = (LATENCY[c] > longest) ? LATENCY[c] : longest;
    end
    cycles = longest + WINDOW;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("scan: %0d chains, longest %0d shift cycles, %0d cycles to shift", CHAINS, longest, cycles);

    // Reset in test mode, where rst_n reaches every flop directly
    repeat (3) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Shift a random pattern through every chain
    // Inputs change just after the rising edge and outputs are read just
    // before the next one, so a chain of n rising-edge flops delays by n.
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = $urandom_range(1);
        sent[c].push_back(scan_in[c]);
      end
      #(PERIOD - 4);
      for (int c = 0; c < CHAINS; c++) begin
        received[c].push_back(scan_out[c]);
      end
      if (t % 200 == 0) begin
        $display("scan: %0d of %0d cycles shifted", t, cycles);
      end
    end

    // Compare each chain at its expected delay
    for (int c = 0; c < CHAINS; c++) begin
      good = unchanged_bits(c, LATENCY[c]);
      measured = -1;
      for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
        if (unchanged_bits(c, delay) == WINDOW) begin
          measured = delay;
          break;
        end
      end
      if (good == WINDOW) begin
        $display("scan: chain %0d, %0d flops, %0d of %0d bits out unchanged after %0d cycles",
                 c, LENGTH[c], good, WINDOW, LATENCY[c]);
      end else begin
        if (measured < 0) begin
          $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits out unchanged after %0d cycles, pattern not found",
                   c, LENGTH[c], good, WINDOW, LATENCY[c]);
        end else begin
          $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits out unchanged after %0d cycles, but after %0d",
                   c, LENGTH[c], good, WINDOW, LATENCY[c], measured);
        end
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
