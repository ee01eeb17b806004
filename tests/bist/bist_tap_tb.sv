// Memory BIST through the test access port

`timescale 1ns / 1ps

module bist_tap_tb #(
  parameter int ENGINES = 2,
  parameter int CHAINS = 16,
  parameter bit PAIRED_STORE = 0,
  // clk period in nanoseconds: 7.8125 for releases 1.0 to 3.0 (128 MHz),
  // 6.667 for release 4.0 (150 MHz)
  parameter real CLK_PERIOD_NS = 7.8125
);

  localparam realtime CLK_PERIOD = CLK_PERIOD_NS * 1ns;
  localparam realtime TCK_PERIOD = 50ns;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_RUN = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1051_6001;
  localparam logic [31:0] STATUS_PASS = 32'h0000_0002;
  localparam int IDLE_BIST_CYCLES = 5127;
  localparam int MAX_POLLS = 60;

  logic clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

  wire in_ready;
  wire jtag_tdo;
  wire [CHAINS-1:0] scan_out;

  int cycle = 0;
  int low_run = 0;
  int longest_low = 0;
  int failures = 0;
  string fault = "";
  logic [31:0] expected_status = STATUS_PASS;

  katsura_siso dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(64'd0),
    .in_tag(2'd0),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .out_valid(),
    .out_llr(),
    .out_index(),
    .out_frame(),
    .out_status(),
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

  // Measure how long in_ready stays low
  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_ready === 1'b1) begin
      low_run = 0;
    end else if (rst_n) begin
      low_run++;
      if (low_run > longest_low) begin
        longest_low = low_run;
      end
    end
  end

  // Force one macro pin stuck when +bist_fault=NAME is given
  // The pins are those of the kit's models in the layout netlist, so the
  // fault sits between the macro and the logic around it. The expected word
  // reads done with the summary bit and the fail bit of that macro alone.
  initial begin
    if ($value$plusargs("bist_fault=%s", fault)) begin
      case (fault)
        "buffer_data": begin
          force dut.\engines[0].u_engine.u_buffer.u_sram.u_macro .A_DOUT[17] = 1'b1;
          expected_status = 32'h0000_000e;
          $display("bist: fault %s, engine 0 symbol buffer A_DOUT[17] stuck at 1", fault);
        end
        "store_data": begin
          if (PAIRED_STORE)
            $fatal(1, "bist: fault %s is in a two-port store", fault);
          expected_status = 32'h0000_0406;
          $display("bist: fault %s, engine 1 metric store 1 B_DOUT[5] stuck at 0", fault);
        end
        "store_pair0_data": begin
          if (!PAIRED_STORE)
            $fatal(1, "bist: fault %s is in a store of single-port pairs", fault);
          expected_status = 32'h0000_0026;
          $display("bist: fault %s, engine 0 metric store 1 (pair 0, bits 127 to 64) A_DOUT[40] stuck at 0", fault);
        end
        "store_pair1_data": begin
          if (!PAIRED_STORE)
            $fatal(1, "bist: fault %s is in a store of single-port pairs", fault);
          expected_status = 32'h0000_0806;
          $display("bist: fault %s, engine 1 metric store 2 (pair 1, bits 63 to 0) A_DOUT[5] stuck at 1", fault);
        end
        // The macro takes A_BIST_ADDR over A_ADDR while A_BIST_EN is high, so
        // only the BIST address pins are seen by the march.
        "buffer_address": begin
          force dut.\engines[1].u_engine.u_buffer.u_sram.u_macro .A_BIST_ADDR[7] = 1'b0;
          expected_status = 32'h0000_0106;
          $display("bist: fault %s, engine 1 symbol buffer A_BIST_ADDR[7] stuck at 0", fault);
        end
        default: begin
          $fatal(1, "bist: unknown fault %s", fault);
        end
      endcase
    end
  end

  // Force the store's pins by the store's own instance paths
  // A path into a store that the netlist lacks would stop the elaboration, so
  // each kind of store has its faults in a block of its own.
  if (PAIRED_STORE) begin : paired_store_faults
    initial begin
      string name;
      if ($value$plusargs("bist_fault=%s", name)) begin
        if (name == "store_pair0_data")
          force dut.\engines[0].u_engine.u_store.pairs[0].halves[1].u_macro .A_DOUT[40] = 1'b0;
        if (name == "store_pair1_data")
          force dut.\engines[1].u_engine.u_store.pairs[1].halves[0].u_macro .A_DOUT[5] = 1'b1;
      end
    end
  end else begin : two_port_store_faults
    initial begin
      string name;
      if ($value$plusargs("bist_fault=%s", name) && name == "store_data")
        force dut.\engines[1].u_engine.u_store.macros[1].u_sram.u_macro .B_DOUT[5] = 1'b0;
    end
  end

  task automatic fail(string message);
    $display("bist: FAIL %s", message);
    failures++;
  endtask

  // Move the TAP one step, and sample jtag_tdo on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Load an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    end
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic tap_data(input int bits, input logic [31:0] value, output logic [31:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, value[i], captured[i]);
    end
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Name the macros whose fail bit is set or unknown
  function automatic string failed_macros(logic [31:0] status);
    string names = "";
    string macro;
    for (int e = 0; e < ENGINES; e++) begin
      for (int m = 0; m < 5; m++) begin
        macro = m == 0 ? "symbol buffer" : $sformatf("metric store %0d", m - 1);
        if (status[3 + 5 * e + m] === 1'b1) begin
          names = {names, $sformatf(" engine %0d %s failed", e, macro)};
        end else if (status[3 + 5 * e + m] !== 1'b0) begin
          names = {names, $sformatf(" engine %0d %s unknown", e, macro)};
        end
      end
    end
    return names;
  endfunction

  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    int polls;
    int started;

    // Reset both domains, then release rst_n and jtag_trst_n on falling edges
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b0;
    repeat (2) @(posedge jtag_tck);
    $display("bist: cycle %0d, resets released", cycle);
    $display("bist: clk period %.4f ns", CLK_PERIOD_NS);

    // Read IDCODE, which reset selects
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", captured, IDCODE_VALUE));
    end else begin
      $display("bist: IDCODE %h", captured);
    end

    // Check that no run is reported before the request
    tap_instruction(IR_BIST_STATUS);
    tap_data(32, 32'h0, status);
    if (status !== 32'h0) begin
      fail($sformatf("BIST_STATUS %h before the request, expected 00000000", status));
    end else begin
      $display("bist: BIST_STATUS %h before the request", status);
    end

    // Request a run
    tap_instruction(IR_BIST_RUN);
    tap_data(1, 32'h1, captured);
    started = cycle;
    $display("bist: cycle %0d, BIST requested", cycle);

    // Poll BIST_STATUS until the run reports
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(32, 32'h0, status);
      polls++;
      if (polls % 10 == 0) begin
        $display("bist: cycle %0d, BIST_STATUS %h after %0d polls", cycle, status, polls);
      end
    end while ((status[1:0] === 2'd0 || status[1:0] === 2'd1) && polls < MAX_POLLS);
    $display("bist: cycle %0d, BIST_STATUS %h after %0d polls, %0d cycles after the request", cycle, status, polls,
             cycle - started);

    // Judge the result and the time the input was held
    if (status !== expected_status) begin
      fail($sformatf("BIST_STATUS %h, expected %h;%s", status, expected_status, failed_macros(status)));
    end else if (fault != "") begin
      $display("bist: BIST_STATUS %h as expected;%s", status, failed_macros(status));
    end
    if (longest_low != IDLE_BIST_CYCLES) begin
      fail($sformatf("in_ready low for %0d cycles, expected %0d", longest_low, IDLE_BIST_CYCLES));
    end else begin
      $display("bist: in_ready low for %0d cycles", longest_low);
    end
    if (jtag_tdo !== 1'b0 && jtag_tdo !== 1'b1) begin
      fail("jtag_tdo is unknown");
    end

    if (failures == 0 && fault != "") begin
      $display("BIST PASS: march caught fault %s through the test access port", fault);
    end else if (failures == 0) begin
      $display("BIST PASS: march passed on %0d macros through the test access port", 5 * ENGINES);
    end else begin
      $error("BIST FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
