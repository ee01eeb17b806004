// Katsura-SISO testbench

`timescale 1ns / 1ps

module katsura_siso_tb;

  import siso_pkg::*;
  import siso_tb_pkg::*;

  localparam real TCK_PERIOD_NS = 50.0;
  localparam int STALL_LIMIT = 20000;
  localparam int MARCH_CYCLES = 10 * STORE_WORDS;
  localparam int IDLE_BIST_CYCLES = MARCH_CYCLES + 7;
  localparam logic [31:0] BIST_PASS = 32'h0000_0002;
  localparam real ENGINE_RATE_LIMIT = 126.7;
  localparam int WORKLOAD_FRAMES = 12;
  localparam int FRAMES_5400 = 24;
  localparam int FRAMES_768 = 160;
  localparam int HEAD_PAUSE = 400;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Ports
  logic clk;
  logic rst_n;
  logic [63:0] in_data;
  logic [1:0] in_tag;
  logic in_valid;
  logic in_ready;
  logic [ENGINES-1:0] out_valid;
  logic [LANE_LLR_BITS*ENGINES-1:0] out_llr;
  logic [INDEX_BITS*ENGINES-1:0] out_index;
  logic [FRAME_BITS*ENGINES-1:0] out_frame;
  logic out_status;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic jtag_tck;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_trst_n;
  logic jtag_tdo;

  katsura_siso dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .out_index(out_index),
    .out_frame(out_frame),
    .out_status(out_status),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo)
  );

  // Bench state
  string test_name;
  int unsigned seed;
  real period_ns;
  Random stimulus;
  Random pacing;
  Channel channel;
  Scoreboard board;
  beat_t offers[$];
  int valid_percent;
  longint cycle;
  longint cycle_budget;
  longint offer_gaps;
  int quiet_cycles;
  bit checking;
  bit tck_running;
  bit tap_checking;
  tap_state_t tap_state;
  longint release_cycle;
  bit release_watch;
  bit measuring;
  longint measure_first;
  longint measure_beats;
  bit bist_watch;
  int low_run;
  int longest_low;

  // Clocks
  // Read the period here rather than share period_ns, because the order of
  // initial blocks at time 0 is free.
  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period))
      half_period = 7.8125;
    half_period = half_period / 2.0;
    clk = 0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  initial begin
    jtag_tck = 0;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      jtag_tck = tck_running ? ~jtag_tck : 1'b0;
    end
  end

  always @(posedge clk)
    cycle++;

  // Stream driver and lane monitor
  always @(negedge clk) begin
    bit active = 0;
    if (checking) begin
      active = monitor();
      active |= drive();
      watchdog(active);
    end
  end

  function automatic bit monitor();
    bit active = 0;

    // Hold everything low in reset
    if (rst_n !== 1'b1) begin
      if (in_ready !== 1'b0 || out_valid !== '0 || out_status !== 1'b0 || out_llr !== '0 || out_index !== '0
          || out_frame !== '0)
        fail($sformatf("outputs not at rest during rst_n: in_ready %b out_valid %b out_status %b", in_ready,
                       out_valid, out_status));
      low_run = 0;
      return 0;
    end

    // Watch in_ready after reset and during BIST
    if (in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready is unknown");
    if (release_watch) begin
      if (in_ready === 1'b1)
        release_watch = 0;
      else if (cycle >= release_cycle + 4) begin
        fail("in_ready still low four clk edges after rst_n rose");
        release_watch = 0;
      end
    end
    low_run = in_ready === 1'b1 ? 0 : low_run + 1;
    if (bist_watch && low_run > longest_low)
      longest_low = low_run;

    // Check the lanes
    if (out_status === 1'b1) begin
      if (out_valid !== 1)
        fail($sformatf("status word with out_valid %b", out_valid));
      board.status_value(out_llr[17:0], int'(out_index[14:0]), int'(out_frame[2:0]));
      active = 1;
    end else if (out_status !== 1'b0) begin
      fail("out_status is unknown");
    end
    for (int e = 0; e < ENGINES; e++) begin
      logic [17:0] llr = out_llr[LANE_LLR_BITS * e +: LANE_LLR_BITS];
      logic [14:0] index = out_index[INDEX_BITS * e +: INDEX_BITS];
      logic [2:0] number = out_frame[FRAME_BITS * e +: FRAME_BITS];
      if (out_valid[e] === 1'b1) begin
        if (!(e == 0 && out_status === 1'b1)) begin
          board.lane_value(e, llr, int'(index), int'(number), cycle);
          active = 1;
        end
      end else if (out_valid[e] !== 1'b0) begin
        fail($sformatf("out_valid of lane %0d is unknown", e));
      end else if (llr !== '0 || index !== '0 || number !== '0) begin
        fail($sformatf("lane %0d is not zero while invalid: llr %05h index %0d frame %0d", e, llr, index, number));
      end
    end
    return active;
  endfunction

  function automatic bit drive();
    bit offer = offers.size() != 0 && (valid_percent >= 100 || pacing.range(0, 99) < valid_percent);

    // Offer the next beat, or noise with in_valid low
    if (offer) begin
      in_valid = 1'b1;
      in_tag = offers[0].tag;
      in_data = offers[0].data;
    end else begin
      in_valid = 1'b0;
      in_tag = 2'(pacing.next());
      in_data = {pacing.next(), pacing.next()};
      offer_gaps++;
    end

    // Take it at the coming edge when in_ready is high now
    if (in_valid && in_ready === 1'b1 && rst_n === 1'b1) begin
      beat_t beat = offers.pop_front();
      board.take_beat(beat, cycle + 1, offer_gaps);
      if (measuring) begin
        if (measure_beats == 0)
          measure_first = cycle + 1;
        measure_beats++;
      end
      return 1;
    end
    return 0;
  endfunction

  function automatic void watchdog(bit active);
    if (active || (offers.size() == 0 && board.outstanding() == 0))
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles > STALL_LIMIT) begin
      fail($sformatf("stalled for %0d cycles with %0d beats offered and %0d frames or status words to come",
                     quiet_cycles, offers.size(), board.outstanding()));
      stop();
    end
    if (cycle > cycle_budget) begin
      fail($sformatf("run exceeded its budget of %0d cycles", cycle_budget));
      stop();
    end
    if (cycle % 10000 == 0)
      $display("cycle %0d: %0d LLRs checked, %0d windows, %0d status words", cycle, board.llrs_checked,
               board.windows_done, board.status_words);
  endfunction

  function automatic void stop();
    $display("BENCH FAIL: %0d errors, stopped at cycle %0d", errors, cycle);
    $finish;
  endfunction

  // Test access port monitor
  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_checking && tap_state != SHIFT_DR && tap_state != SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo is %b in TAP state %s", jtag_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  // Test access port driver
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic ignored;
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < IR_BITS; i++)
      tap_step(i == IR_BITS - 1, code[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captured %b, expected 0101", captured));
  endtask

  task automatic tap_data(input int bits, input logic [31:0] value, output logic [31:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < bits; i++)
      tap_step(i == bits - 1, value[i], captured[i]);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
  endtask

  // Walk both registers through Exit1, Pause and Exit2, which must neither
  // shift nor drive jtag_tdo
  task automatic tap_pause_paths();
    logic [31:0] captured = '0;
    logic [3:0] instruction = '0;
    logic ignored;

    // Load IDCODE through Pause-IR
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < IR_BITS; i++)
      tap_step(i == IR_BITS - 1, IR_IDCODE[i], instruction[i]);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (instruction !== 4'b0101)
      fail($sformatf("instruction register captured %b through Pause-IR, expected 0101", instruction));

    // Read IDCODE with a pause before the first bit and after bit 11
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 11 || i == 31, 0, captured[i]);
      if (i == 11) begin
        tap_step(0, 0, ignored);
        tap_step(1, 0, ignored);
        tap_step(0, 0, ignored);
      end
    end
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h through Pause-DR, expected %h", captured, IDCODE_VALUE));
    else
      $display("  IDCODE %h through the pause states", captured);
  endtask

  task automatic read_idcode(string when);
    logic [31:0] captured;
    tap_data(32, 32'h0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s, expected %h", captured, when, IDCODE_VALUE));
    else
      $display("  IDCODE %h %s", captured, when);
  endtask

  task automatic read_bist_status(output logic [31:0] status);
    tap_instruction(IR_BIST_STATUS);
    tap_data(32, 32'h0, status);
  endtask

  task automatic request_bist();
    logic [31:0] captured;
    tap_instruction(IR_BIST_RUN);
    tap_data(1, 32'h1, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_RUN register captured 1");
    $display("cycle %0d: BIST requested", cycle);
  endtask

  // Update BIST_RUN with a 0, which must start nothing
  task automatic decline_bist(logic [31:0] expected, string when);
    logic [31:0] captured;
    tap_instruction(IR_BIST_RUN);
    tap_data(1, 32'h0, captured);
    $display("cycle %0d: BIST_RUN updated with 0 %s", cycle, when);
    expect_ready_held(300, $sformatf("after BIST_RUN with 0 %s", when));
    expect_bist_status(expected, $sformatf("after BIST_RUN with 0 %s", when));
  endtask

  task automatic expect_bist_status(logic [31:0] expected, string when);
    logic [31:0] status;
    read_bist_status(status);
    if (status !== expected)
      fail($sformatf("BIST_STATUS %h %s, expected %h", status, when, expected));
    else
      $display("  BIST_STATUS %h %s", status, when);
  endtask

  // Poll BIST_STATUS until the run reports. After jtag_trst_n in mid-march
  // the status reads idle until the march ends.
  task automatic wait_bist_done(string when);
    logic [31:0] status;
    int polls = 0;
    read_bist_status(status);
    while ((status[1:0] === BIST_RUNNING || status[1:0] === BIST_IDLE) && polls < 100) begin
      tap_data(32, 32'h0, status);
      polls++;
    end
    if (status !== BIST_PASS)
      fail($sformatf("BIST_STATUS %h at the end of the run %s, expected %h", status, when, BIST_PASS));
    else
      $display("cycle %0d: BIST passed %s", cycle, when);
  endtask

  // Release jtag_trst_n at a falling edge, so that the first rising edge moves
  // the TAP to Run-Test/Idle. Were that edge lost, the IDCODE scan after it
  // would slip by one state and fail.
  task automatic pulse_trst(string when);
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 0;
    repeat (2)
      @(negedge jtag_tck);
    jtag_trst_n = 1;
    jtag_tms = 0;
    @(posedge jtag_tck);
    $display("cycle %0d: jtag_trst_n pulsed %s", cycle, when);
    read_idcode("from the first edge after jtag_trst_n");
  endtask

  // Stream helpers
  function automatic logic [63:0] junk(int bits);
    logic [63:0] value = {stimulus.next(), stimulus.next()};
    return value << bits;
  endfunction

  function automatic void push_beat(logic [1:0] tag, logic [63:0] data);
    beat_t beat;
    beat.tag = tag;
    beat.data = data;
    offers.push_back(beat);
  endfunction

  // Fill the ignored bits with noise
  function automatic void push_register(logic [7:0] address, logic [31:0] value, int width, bit last);
    logic [63:0] noise = junk(width);
    logic [63:0] data = junk(40) | (64'(address) << 32) | 64'(value);
    if (width < 32)
      data[31:0] = (data[31:0] & ((32'h1 << width) - 1)) | noise[31:0];
    push_beat(last ? TAG_CONFIG_LAST : TAG_CONFIG, data);
  endfunction

  function automatic void push_config(config_t settings);
    push_register(REG_FRAME_LENGTH, 32'(settings.length), 15, 0);
    push_register(REG_TAP0, 32'(settings.tap0), 16, 0);
    push_register(REG_TAP1, 32'(settings.tap1), 16, 0);
    push_register(REG_ENERGY_LOW, settings.energy[31:0], 32, 0);
    push_register(REG_ENERGY_HIGH, settings.energy[63:32], 32, 0);
    push_register(REG_LLR_SCALE, 32'(settings.scale), 8, 1);
  endfunction

  function automatic void push_symbols(logic [15:0] symbols[$], bit frame_start);
    for (int b = 0; b < symbols.size() / SYMBOLS_PER_BEAT; b++) begin
      logic [63:0] data;
      for (int j = 0; j < SYMBOLS_PER_BEAT; j++)
        data[16 * j +: 16] = symbols[SYMBOLS_PER_BEAT * b + j];
      push_beat(frame_start && b == 0 ? TAG_FRAME : TAG_DATA, data);
    end
  endfunction

  function automatic void push_frame(int length);
    logic [15:0] symbols[$];
    for (int k = 0; k < length; k++)
      symbols.push_back(channel.symbol(stimulus));
    push_symbols(symbols, 1);
  endfunction

  // Hold in_valid low after the own beats of every window, so that each head
  // reaches its engine only after the window's forward pass has ended
  task automatic push_frame_paused(int length, int pause);
    logic [15:0] symbols[$];
    for (int k = 0; k < length; k++)
      symbols.push_back(channel.symbol(stimulus));
    for (int first = 0; first < length; first += WINDOW_SYMBOLS) begin
      int last = first + WINDOW_SYMBOLS < length ? first + WINDOW_SYMBOLS - 1 : length - 1;
      push_symbols(symbols[first:last], first == 0);
      wait_taken();
      wait_cycles(pause);
    end
  endtask

  function automatic void push_data(int beats);
    logic [15:0] symbols[$];
    for (int k = 0; k < SYMBOLS_PER_BEAT * beats; k++)
      symbols.push_back(channel.symbol(stimulus));
    push_symbols(symbols, 0);
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_taken();
    while (offers.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_drained();
    while (offers.size() != 0 || board.outstanding() != 0)
      @(posedge clk);
  endtask

  task automatic wait_lanes_active(int llrs);
    longint start = board.llrs_checked;
    while (board.llrs_checked < start + llrs)
      @(posedge clk);
  endtask

  // Resets
  task automatic release_rst();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    release_cycle = cycle;
    release_watch = 1;
  endtask

  // Assert rst_n just after an edge, so that the beat driven before it was
  // taken or not by the rules of the cycle that has ended.
  task automatic pulse_rst(string when);
    @(posedge clk);
    #(period_ns / 8.0);
    rst_n = 0;
    #(period_ns / 16.0);
    if (in_ready !== 1'b0 || out_valid !== '0 || out_status !== 1'b0 || out_llr !== '0 || out_index !== '0
        || out_frame !== '0)
      fail($sformatf("outputs still active right after rst_n fell %s: in_ready %b out_valid %b", when, in_ready,
                     out_valid));
    $display("cycle %0d: rst_n pulsed %s, %0d frames lost", cycle, when, board.frames.size());
    board.reset();
    offers.delete();
    channel.previous = 0;
    repeat (4)
      @(posedge clk);
  endtask

  // Check that in_ready stays high, so that no BIST started behind it
  task automatic expect_ready_held(int count, string when);
    while (release_watch)
      @(posedge clk);
    repeat (count) begin
      @(posedge clk);
      if (in_ready !== 1'b1) begin
        fail($sformatf("in_ready fell %s", when));
        break;
      end
    end
  endtask

  task automatic start_bist_watch();
    longest_low = 0;
    bist_watch = 1;
  endtask

  task automatic check_bist_watch(string when, int exact = 0);
    bist_watch = 0;
    if (longest_low < MARCH_CYCLES)
      fail($sformatf("in_ready was low for at most %0d cycles %s, shorter than a march", longest_low, when));
    else if (exact != 0 && longest_low != exact)
      fail($sformatf("in_ready was low for %0d cycles %s, expected %0d", longest_low, when, exact));
    else
      $display("  in_ready low for %0d cycles %s", longest_low, when);
  endtask

  // Results

  // The sustained rate is the symbols of the measured frames over the cycles
  // from their first beat, taken on a drained block, to their last LLR. Below
  // four engines the input runs ahead into the symbol buffers, so a rate taken
  // from the beats alone would be too high. Filling and draining the engines
  // counts against the design instead (about one window's latency), so the
  // measuring runs take enough frames to stay within their limits.
  function automatic real rate_msym_s();
    if (measure_beats < 2 || board.last_llr_cycle < measure_first)
      return 0.0;
    return real'(SYMBOLS_PER_BEAT * measure_beats) * 1000.0
           / (real'(board.last_llr_cycle - measure_first + 1) * period_ns);
  endfunction

  function automatic int sustained_engines();
    return ENGINES < SYMBOLS_PER_BEAT ? ENGINES : SYMBOLS_PER_BEAT;
  endfunction

  function automatic real full_rate_msym_s();
    return real'(sustained_engines()) * 1000.0 / period_ns;
  endfunction

  task automatic start_measure();
    wait_drained();
    measuring = 1;
    measure_beats = 0;
    measure_first = 0;
  endtask

  task automatic check_rate(string figure, real minimum);
    real rate;
    wait_drained();
    measuring = 0;
    rate = rate_msym_s();
    $display("FIGURE %s %0.1f", figure, rate);
    $display("  %0d symbols from cycle %0d to the last LLR at cycle %0d", SYMBOLS_PER_BEAT * measure_beats,
             measure_first, board.last_llr_cycle);
    if (rate < minimum)
      fail($sformatf("%s is %0.1f Msym/s, below %0.1f", figure, rate, minimum));
  endtask

  task automatic finish_run();
    wait_drained();
    board.finish();
    $display("FIGURE latency_cycles %0d", board.latency_free);
    $display("FIGURE loaded_latency_cycles %0d", board.latency_loaded);
    $display("FIGURE cycles %0d", cycle);
    $display("%0d LLRs checked in %0d windows (%0d found their engine free, %0d of them full), %0d status words",
             board.llrs_checked, board.windows_done, board.free_windows, board.free_full_windows,
             board.status_words);
    if (board.free_full_windows == 0)
      fail("no full window found its engine free, so the latency limit went unchecked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Tests

  task automatic test_workload();
    channel = new(0.92, 0.12, 0.38, -0.22, 40.0, 4.0);
    push_config(channel.settings(15'd21600, 8'd24));

    $display("cycle %0d: %0d 21600-symbol frames back to back", cycle, WORKLOAD_FRAMES);
    start_measure();
    repeat (WORKLOAD_FRAMES)
      push_frame(21600);

    // Above four engines the input port sets the rate, so hold each engine
    // that the port can feed to the limit
    check_rate("throughput_msym_s", ENGINE_RATE_LIMIT * sustained_engines());
    $display("FIGURE throughput_per_engine_msym_s %0.2f", rate_msym_s() / ENGINES);
    $display("FIGURE engines %0d", ENGINES);
  endtask

  task automatic test_frames();
    int lengths[$] = '{4, 260, 276, 288, 292, 520, 1052};
    channel = new(0.85, -0.2, 0.3, 0.3, 42.0, 8.0);
    push_config(channel.settings(15'd5400, 8'd20));

    $display("cycle %0d: %0d 5400-symbol frames back to back", cycle, FRAMES_5400);
    start_measure();
    repeat (FRAMES_5400)
      push_frame(5400);
    wait_taken();

    // Pause after a frame whose last window is short
    $display("cycle %0d: last 5400-symbol frame taken, then a pause", cycle);
    repeat (2000) begin
      if (board.outstanding() == 0)
        break;
      @(posedge clk);
    end
    if (board.outstanding() != 0)
      fail("LLRs still missing 2000 cycles into the pause after a 5400-symbol frame");
    check_rate("throughput_5400_msym_s", 0.98 * full_rate_msym_s());

    // Packet and frame after the pause
    $display("cycle %0d: packet and frame after the pause", cycle);
    wait_cycles(100);
    channel = new(0.7, 0.4, -0.35, 0.2, 44.0, 10.0);
    push_config(channel.settings(15'd5400, 8'd40));
    push_frame(5400);
    wait_drained();

    // Short frames with partial windows and heads
    foreach (lengths[i]) begin
      $display("cycle %0d: %0d-symbol frames", cycle, lengths[i]);
      push_config(channel.settings(15'(lengths[i]), 8'd40));
      repeat (3)
        push_frame(lengths[i]);
    end
  endtask

  task automatic test_config();
    config_t settings;
    logic [7:0] scales[3] = '{8'd255, 8'd0, 8'd1};
    channel = new(0.9, 0.1, 0.4, -0.3, 40.0, 6.0);
    $display("cycle %0d: scale 12, then scale 100 back to back", cycle);
    push_config(channel.settings(15'd2048, 8'd12));
    push_frame(2048);
    channel = new(0.6, -0.5, 0.25, 0.35, 46.0, 9.0);
    push_config(channel.settings(15'd2048, 8'd100));
    push_frame(2048);
    push_frame(2048);

    // Full-range taps, energies and samples drive the correlator into saturation
    $display("cycle %0d: random full-range settings", cycle);
    channel.raw = 1;
    for (int i = 0; i < 3; i++) begin
      settings = random_config(stimulus, 15'd1024);
      push_register(REG_TAP0, stimulus.next(), 16, 0);
      push_register(REG_LLR_SCALE, stimulus.next(), 8, 0);
      push_config(settings);
      push_frame(1024);
    end

    // One-beat packets and extreme scales
    $display("cycle %0d: one-beat packets", cycle);
    channel = new(0.9, 0.1, 0.4, -0.3, 40.0, 12.0);
    push_config(channel.settings(15'd1024, 8'd64));
    push_frame(1024);
    foreach (scales[i]) begin
      push_register(REG_LLR_SCALE, 32'(scales[i]), 8, 1);
      push_frame(1024);
    end
    push_register(REG_FRAME_LENGTH, 32'hFFFF_8000 | 32'd516, 32, 1);
    push_frame(516);
    push_frame(516);
  endtask

  task automatic test_resets();
    channel = new(0.9, 0.1, 0.4, -0.3, 40.0, 6.0);

    // rst_n alone in mid-traffic
    $display("cycle %0d: rst_n in mid-traffic", cycle);
    push_config(channel.settings(15'd1024, 8'd30));
    repeat (6)
      push_frame(1024);
    wait_lanes_active(1500);
    if (out_valid === '0)
      wait_lanes_active(1);
    pulse_rst("in mid-traffic");
    push_frame(21600);
    release_rst();
    wait_drained();
    $display("cycle %0d: 21600-symbol frame under reset values checked", cycle);
    push_config(channel.settings(15'd1024, 8'd30));
    push_frame(1024);
    wait_drained();

    // jtag_trst_n alone in mid-traffic
    $display("cycle %0d: jtag_trst_n in mid-traffic", cycle);
    repeat (4)
      push_frame(1024);
    wait_lanes_active(500);
    pulse_trst("in mid-traffic");
    wait_drained();

    // Each reset after a completed BIST
    $display("cycle %0d: rst_n after a completed BIST", cycle);
    request_bist();
    wait_bist_done("before rst_n");
    pulse_rst("after a completed BIST");
    release_rst();
    expect_ready_held(300, "after rst_n following a completed BIST");
    expect_bist_status(BIST_PASS, "after rst_n following a completed BIST");
    push_config(channel.settings(15'd1024, 8'd30));
    push_frame(1024);
    wait_drained();

    $display("cycle %0d: jtag_trst_n after a completed BIST", cycle);
    request_bist();
    wait_bist_done("before jtag_trst_n");
    pulse_trst("after a completed BIST");
    expect_bist_status({30'b0, BIST_IDLE}, "after jtag_trst_n");
    expect_ready_held(300, "after jtag_trst_n following a completed BIST");
    push_frame(1024);
    wait_drained();

    // rst_n while the request crosses and in mid-march
    $display("cycle %0d: rst_n while a BIST request crosses", cycle);
    tap_instruction(IR_BIST_RUN);
    fork
      begin
        logic [31:0] captured;
        tap_data(1, 32'h1, captured);
      end
      begin
        do
          @(negedge jtag_tck);
        while (tap_state != UPDATE_DR);
        @(posedge jtag_tck);
        pulse_rst("while a BIST request crosses");
        push_config(channel.settings(15'd1024, 8'd30));
        push_frame(1024);
        release_rst();
      end
    join
    wait_drained();
    expect_ready_held(MARCH_CYCLES + 200, "after rst_n dropped a BIST request");
    expect_bist_status({30'b0, BIST_ABORTED}, "after rst_n dropped the request");

    $display("cycle %0d: rst_n in mid-march", cycle);
    request_bist();
    wait_cycles(1500);
    expect_bist_status({30'b0, BIST_RUNNING}, "in mid-march");
    if (in_ready !== 1'b0)
      fail("in_ready high in mid-march");
    pulse_rst("in mid-march");
    push_config(channel.settings(15'd1024, 8'd30));
    push_frame(1024);
    release_rst();
    wait_drained();
    expect_bist_status({30'b0, BIST_ABORTED}, "after rst_n in mid-march");

    // jtag_trst_n in mid-march: the march runs on and reports
    $display("cycle %0d: jtag_trst_n in mid-march", cycle);
    start_bist_watch();
    request_bist();
    wait_cycles(1500);
    push_frame(1024);
    pulse_trst("in mid-march");
    expect_bist_status({30'b0, BIST_IDLE}, "after jtag_trst_n in mid-march");
    if (in_ready !== 1'b0)
      fail("in_ready high after jtag_trst_n in mid-march");
    wait_bist_done("after jtag_trst_n in mid-march");
    check_bist_watch("around jtag_trst_n in mid-march");
    wait_drained();
    expect_ready_held(300, "after the march that jtag_trst_n left running");
  endtask

  task automatic test_bist();
    logic [31:0] captured;
    logic [3:0] bypass_codes[2] = '{IR_BYPASS, 4'b0110};
    channel = new(0.88, 0.2, 0.33, -0.25, 42.0, 7.0);

    // Identification and bypass
    $display("cycle %0d: IDCODE and BYPASS", cycle);
    read_idcode("after jtag_trst_n");
    tap_instruction(IR_IDCODE);
    read_idcode("with IDCODE loaded");
    foreach (bypass_codes[i]) begin
      tap_instruction(bypass_codes[i]);
      tap_data(12, 32'h0000_0A5B, captured);
      if (captured[11:0] !== 12'h4B6)
        fail($sformatf("bypass with instruction %b shifted out %h, expected 4b6", bypass_codes[i],
                       captured[11:0]));
    end
    tap_pause_paths();
    expect_bist_status({30'b0, BIST_IDLE}, "before any run");
    decline_bist({30'b0, BIST_IDLE}, "before any run");

    // BIST on an idle block
    // Only a passing march is checked. The bench cannot make a macro word
    // fail, because it stays outside the block and the kit's SRAM model takes
    // no fault.
    $display("cycle %0d: BIST on an idle block", cycle);
    start_bist_watch();
    request_bist();
    wait_bist_done("on an idle block");
    check_bist_watch("on an idle block", IDLE_BIST_CYCLES);
    decline_bist(BIST_PASS, "after a passing run");
    push_config(channel.settings(15'd4096, 8'd28));
    push_frame(4096);
    wait_drained();

    // BIST requested in mid-frame
    $display("cycle %0d: BIST requested in mid-frame", cycle);
    push_frame(4096);
    push_frame(4096);
    wait_lanes_active(200);
    start_bist_watch();
    request_bist();
    wait_bist_done("requested in mid-frame");
    check_bist_watch("after a request in mid-frame");
    wait_drained();

    // BIST requested in mid-packet
    $display("cycle %0d: BIST requested in mid-packet", cycle);
    push_register(REG_LLR_SCALE, 32'd50, 8, 0);
    wait_taken();
    start_bist_watch();
    request_bist();
    channel = new(0.75, -0.3, 0.45, 0.1, 40.0, 8.0);
    push_config(channel.settings(15'd2048, 8'd36));
    push_frame(2048);
    wait_bist_done("requested in mid-packet");
    check_bist_watch("after a request in mid-packet");
    wait_drained();
  endtask

  task automatic test_small();
    config_t dropped;
    int cuts[5] = '{1000, 272, 512, 260, 4};
    logic [31:0] refused[4] = '{32'd6, 32'd0, 32'd32767, 32'd1026};
    channel = new(0.9, 0.15, 0.35, -0.3, 40.0, 7.0);

    // Data before any frame start
    $display("cycle %0d: data before any frame start", cycle);
    push_data(3);
    push_config(channel.settings(15'd256, 8'd30));

    // Frames of one and two windows back to back
    $display("cycle %0d: 256-symbol frames back to back", cycle);
    repeat (24)
      push_frame(256);
    push_config(channel.settings(15'd512, 8'd30));
    $display("cycle %0d: 512-symbol frames back to back", cycle);
    repeat (16)
      push_frame(512);
    wait_drained();

    // Gaps in in_valid
    $display("cycle %0d: gaps in in_valid", cycle);
    valid_percent = 55;
    push_config(channel.settings(15'd1024, 8'd30));
    repeat (5)
      push_frame(1024);
    wait_drained();
    valid_percent = 100;

    // Frames cut short: open window, short head, dropped head, partial window
    $display("cycle %0d: frames cut short by a frame start", cycle);
    push_config(channel.settings(15'd2048, 8'd30));
    foreach (cuts[i])
      push_frame(cuts[i]);
    push_frame(2048);
    push_config(channel.settings(15'd2048, 8'd30));
    wait_drained();

    // Frame start late
    $display("cycle %0d: data after a complete frame", cycle);
    push_frame(2048);
    push_data(5);
    push_frame(2048);
    push_config(channel.settings(15'd1024, 8'd30));
    wait_drained();

    // Configuration beat mid-frame
    $display("cycle %0d: packet in mid-frame", cycle);
    push_frame(700);
    push_config(channel.settings(15'd1024, 8'd45));
    push_frame(1024);
    wait_drained();

    // Data beat inside a packet
    $display("cycle %0d: data inside a packet", cycle);
    push_register(REG_LLR_SCALE, 32'd33, 8, 0);
    push_data(2);
    push_register(REG_TAP1, 32'(channel.settings(15'd1024, 8'd33).tap1), 16, 1);
    push_frame(1024);
    wait_drained();

    // Refused frame lengths keep the old one
    $display("cycle %0d: refused frame lengths", cycle);
    foreach (refused[i]) begin
      push_register(REG_FRAME_LENGTH, refused[i], 32, 1);
      push_frame(1024);
    end
    push_register(REG_FRAME_LENGTH, 32'd32764, 32, 1);
    push_register(REG_FRAME_LENGTH, 32'd4, 32, 1);
    push_frame(4);
    push_frame(4);
    wait_drained();

    // Unknown addresses
    $display("cycle %0d: unknown addresses", cycle);
    push_register(8'h06, stimulus.next(), 32, 0);
    push_register(8'hA5, stimulus.next(), 32, 0);
    push_config(channel.settings(15'd512, 8'd30));
    push_frame(512);
    wait_drained();

    // Frame start inside a packet drops every staged value
    $display("cycle %0d: frame start inside a packet", cycle);
    dropped = random_config(stimulus, 15'd256);
    push_register(REG_FRAME_LENGTH, 32'(dropped.length), 15, 0);
    push_register(REG_TAP0, 32'(dropped.tap0), 16, 0);
    push_register(REG_TAP1, 32'(dropped.tap1), 16, 0);
    push_register(REG_ENERGY_LOW, dropped.energy[31:0], 32, 0);
    push_register(REG_ENERGY_HIGH, dropped.energy[63:32], 32, 0);
    push_register(REG_LLR_SCALE, 32'(dropped.scale), 8, 0);
    push_frame(512);
    push_frame(512);
    push_register(REG_LLR_SCALE, 32'd30, 8, 1);
    push_frame(512);

    // Heads that arrive after a long gap
    $display("cycle %0d: heads after a gap of %0d cycles", cycle, HEAD_PAUSE);
    push_config(channel.settings(15'd1000, 8'd30));
    push_frame_paused(1000, HEAD_PAUSE);
    push_frame(1000);
  endtask

  task automatic test_vectors();
    logic [31:0] registers[6];
    logic [15:0] words[792];
    logic [17:0] model_llrs[792];
    logic [15:0] symbols[$];
    logic [17:0] llrs[];
    config_t settings;
    int mismatches = 0;

    $readmemh("tests/cases/model_config.hex", registers);
    $readmemh("tests/cases/model_symbols.hex", words);
    $readmemh("tests/cases/model_llrs.hex", model_llrs);
    settings.length = registers[0][14:0];
    settings.tap0 = registers[1][15:0];
    settings.tap1 = registers[2][15:0];
    settings.energy = {registers[4], registers[3]};
    settings.scale = registers[5][7:0];
    foreach (words[k])
      symbols.push_back(words[k]);
    if (settings.length != 15'd792)
      fail($sformatf("vector frame length %0d, expected 792", settings.length));

    // Compare the bench's model with the reference model
    detect_frame(symbols, symbols.size(), settings, llrs);
    foreach (model_llrs[k])
      if (llrs[k] !== model_llrs[k]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("bench model symbol %0d: %05h, reference model %05h", k, llrs[k], model_llrs[k]));
      end
    $display("bench model against the reference vectors: %0d of 792 LLRs differ", mismatches);
    if (mismatches != 0)
      fail("the bench model differs from the reference model");

    // Run the vectors through the block twice back to back
    for (int i = 0; i < 6; i++)
      push_register(8'(i), registers[i], 32, i == 5);
    push_symbols(symbols, 1);
    push_symbols(symbols, 1);
  endtask

  task automatic test_review();
    channel = new(0.9, 0.1, 0.4, -0.3, 40.0, 5.0);

    // 768-symbol frames hold the full rate
    $display("cycle %0d: 768-symbol frames back to back", cycle);
    push_config(channel.settings(15'd768, 8'd24));
    start_measure();
    repeat (FRAMES_768)
      push_frame(768);
    check_rate("throughput_768_msym_s", 0.98 * full_rate_msym_s());

    // 280-symbol frames press on the write queue
    $display("cycle %0d: 280-symbol frames back to back", cycle);
    push_config(channel.settings(15'd280, 8'd24));
    repeat (30)
      push_frame(280);
    wait_drained();

    // Frame cut after 2000 symbols, then a packet
    $display("cycle %0d: frame cut after 2000 symbols, then a packet", cycle);
    push_config(channel.settings(15'd4096, 8'd24));
    wait_drained();
    push_frame(2000);
    push_config(channel.settings(15'd4096, 8'd48));
    push_frame(4096);
  endtask

  // Run
  initial begin
    rst_n = 1;
    jtag_trst_n = 1;
    jtag_tms = 1;
    jtag_tdi = 0;
    in_valid = 0;
    in_tag = '0;
    in_data = '0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    errors = 0;
    cycle = 0;
    quiet_cycles = 0;
    checking = 0;
    tck_running = 0;
    tap_checking = 0;
    tap_state = TEST_LOGIC_RESET;
    release_cycle = 0;
    release_watch = 0;
    measuring = 0;
    measure_first = 0;
    measure_beats = 0;
    offer_gaps = 0;
    bist_watch = 0;
    low_run = 0;
    longest_low = 0;
    valid_percent = 100;
    offers.delete();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    stimulus = new(seed);
    pacing = new(seed + 32'h5151);
    board = new();
    channel = new(1.0, 0.0, 0.0, 0.0, 40.0, 10.0);
    case (test_name)
      "workload": cycle_budget = 80000;
      "frames": cycle_budget = 90000;
      "config": cycle_budget = 40000;
      "resets": cycle_budget = 90000;
      "bist": cycle_budget = 70000;
      "small": cycle_budget = 60000;
      "vectors": cycle_budget = 10000;
      "review": cycle_budget = 70000;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    // Scale the budgets, which are set for four symbols a cycle, to the sustained rate
    cycle_budget = cycle_budget * SYMBOLS_PER_BEAT / sustained_engines();
    $display("test %s, seed %0d, clk period %0.4f ns, %0d engines", test_name, seed, period_ns, ENGINES);

    // Reset both domains, and judge outputs only once rst_n has acted
    #1;
    rst_n = 0;
    jtag_trst_n = 0;
    repeat (3)
      @(negedge clk);
    checking = 1;
    repeat (5)
      @(negedge clk);
    release_rst();
    if (test_name == "resets" || test_name == "bist") begin
      tck_running = 1;
      repeat (3)
        @(negedge jtag_tck);
      jtag_trst_n = 1;
      jtag_tms = 0;
      tap_checking = 1;
    end
    wait_cycles(8);

    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "config": test_config();
      "resets": test_resets();
      "bist": test_bist();
      "small": test_small();
      "vectors": test_vectors();
      "review": test_review();
      default: ;
    endcase
    finish_run();
  end

endmodule
