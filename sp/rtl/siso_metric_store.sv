// Forward metric store, release 3.0: four single-port 256x64 macros in two pairs

module siso_metric_store
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  // Forward pass: the request in cycle t, the products in cycle t+1 and the metrics in cycle t+2
  input  logic write,
  input  logic [STORE_ADDR_BITS-1:0] write_address,
  input  logic [31:0] write_products,
  input  logic [8*METRIC_BITS-1:0] write_metrics,
  // Backward pass: the request in cycle t, the products in cycle t+3 and the metrics in cycle t+4
  input  logic read,
  input  logic [STORE_ADDR_BITS-1:0] read_address,
  output logic [31:0] read_products,
  output logic [8*METRIC_BITS-1:0] read_metrics,
  // March: bit 8 of the march address picks the pair
  input  logic bist_en,
  input  logic bist_pair,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [7:0] bist_addr,
  input  logic [63:0] bist_din,
  output logic [4*64-1:0] pin_data
);

  localparam int METRICS = 8 * METRIC_BITS;
  localparam int WORD_BITS = METRICS + 32;

  // Address map
  // The address is {slot, word, pair} (see the engine control): a symbol's 128-bit entry lies at word {slot, word}
  // of the pair that bit 0 names, bits 63 to 0 in the pair's low macro and bits 127 to 64 in its high macro.
  // Even and odd symbols alternate between the pairs, so once the forward pass's writes and the backward pass's
  // reads are aligned they fall on different pairs in every cycle.

  // Write stage, one cycle after the request
  logic stage_valid;
  logic stage_pair;
  logic [7:0] stage_word;

  // Write buffer of one entry, for a write whose pair is being read
  logic held_valid;
  logic held_pair;
  logic [7:0] held_word;
  logic held_capture;
  logic [WORD_BITS-1:0] held_data;

  // Products one cycle late, so that a whole entry reaches the pins in one cycle
  logic [31:0] products_late;
  logic products_clock;
  logic held_clock;

  // Decisions for the pins
  logic read_pair;
  logic [7:0] read_word;
  logic [1:0] pair_read;
  logic [1:0] pair_held;
  logic [1:0] pair_stage;
  logic stage_waits;

  // Pins
  logic [1:0] men_pin;
  logic [1:0] wen_pin;
  logic [1:0] ren_pin;
  logic [1:0] held_pin;
  logic [7:0] addr_pin [2];
  logic [WORD_BITS-1:0] live_data;
  logic [WORD_BITS-1:0] din [2];
  logic [63:0] macro_dout [4];

  // Read return
  logic [1:0] arrive;
  logic [1:0] arrive_bist;
  logic [1:0] arrive_clock;
  logic [1:0] returned;
  logic return_pair;
  logic [63:0] pin_q [4];
  logic metrics_clock;

  assign read_pair = read_address[0];
  assign read_word = read_address[STORE_ADDR_BITS-1:1];

  // Register the write request with its pair and word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pair <= 1'b0;
      stage_word <= '0;
    end else begin
      stage_valid <= write;
      stage_pair <= write_address[0];
      stage_word <= write_address[STORE_ADDR_BITS-1:1];
    end
  end

  // Take the products one cycle late, on a clock that runs only in a cycle after a write request
  siso_clock_gate u_products_gate (
    .clk(clk),
    .enable(stage_valid),
    .test_enable(scan_en),
    .gated_clk(products_clock)
  );

  always_ff @(posedge products_clock or negedge rst_n) begin
    if (!rst_n) begin
      products_late <= '0;
    end else begin
      products_late <= write_products;
    end
  end

  assign live_data = {products_late, write_metrics};

  // Share the pairs out
  // A read takes its pair. The held write goes first on a pair not read, then the staged write on a pair that is
  // neither read nor taken by the held write. A staged write that finds no pair is held, and the buffer's single
  // entry is enough because reads and writes each alternate pairs from one symbol to the next (every window has a
  // multiple of four symbols, so this holds across window boundaries too): a write held in one cycle finds its pair
  // free in the next. The assertion below watches that.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      pair_read[q] = read && (read_pair == 1'(q));
      pair_held[q] = held_valid && (held_pair == 1'(q)) && !pair_read[q];
      pair_stage[q] = stage_valid && (stage_pair == 1'(q)) && !pair_read[q] && !pair_held[q];
    end
    stage_waits = stage_valid && (pair_stage == '0);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(stage_waits && held_valid && (pair_held == '0)))
    else $error("metric store: a write waits while the write buffer holds one that found no pair");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_pair <= 1'b0;
      held_word <= '0;
      held_capture <= 1'b0;
    end else begin
      if (stage_waits) begin
        held_valid <= 1'b1;
        held_pair <= stage_pair;
        held_word <= stage_word;
      end else if (pair_held != '0) begin
        held_valid <= 1'b0;
      end
      held_capture <= stage_waits;
    end
  end

  // The held entry's data is on the write data lines in the cycle after it waited, and is taken there
  siso_clock_gate u_held_gate (
    .clk(clk),
    .enable(held_capture),
    .test_enable(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= live_data;
    end
  end

  // Drive each pair's enables and address from flops
  // MEN is high only on an access, WEN only on a write and REN only on a read, so a pair with nothing to do is
  // deselected.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_pin <= '0;
      wen_pin <= '0;
      ren_pin <= '0;
      held_pin <= '0;
      addr_pin[0] <= '0;
      addr_pin[1] <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        men_pin[q] <= pair_read[q] || pair_held[q] || pair_stage[q];
        wen_pin[q] <= pair_held[q] || pair_stage[q];
        ren_pin[q] <= pair_read[q];
        held_pin[q] <= pair_held[q];
        addr_pin[q] <= pair_read[q] ? read_word : pair_held[q] ? held_word : stage_word;
      end
    end
  end

  // Write data goes to the pins without a register, from the buffer or straight from the write lines
  assign din[0] = held_pin[0] ? held_data : live_data;
  assign din[1] = held_pin[1] ? held_data : live_data;

  // Four macros, macro 2q+h being half h of pair q
  for (genvar q = 0; q < 2; q++) begin : pairs
    for (genvar h = 0; h < 2; h++) begin : halves
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(men_pin[q]),
        .A_WEN(wen_pin[q]),
        .A_REN(ren_pin[q]),
        .A_ADDR(addr_pin[q]),
        .A_DIN(din[q][64*h +: 64]),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout[2*q+h]),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(bist_men && (bist_pair == 1'(q))),
        .A_BIST_WEN(bist_wen && (bist_pair == 1'(q))),
        .A_BIST_REN(bist_ren && (bist_pair == 1'(q))),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN(bist_din),
        .A_BIST_BM({64{1'b1}})
      );
    end
  end

  // Capture read data at the pins
  // Each pair's two read registers are clocked only in the cycle after the pair was read, by the engine or by the
  // march, so that the march compares each macro's own register. Nothing sits between the pins and the registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive <= '0;
      arrive_bist <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        arrive[q] <= ren_pin[q];
        arrive_bist[q] <= bist_en && bist_ren && (bist_pair == 1'(q));
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : captures
    siso_clock_gate u_gate (
      .clk(clk),
      .enable(arrive[q] || arrive_bist[q]),
      .test_enable(scan_en),
      .gated_clk(arrive_clock[q])
    );

    always_ff @(posedge arrive_clock[q] or negedge rst_n) begin
      if (!rst_n) begin
        pin_q[2*q] <= '0;
        pin_q[2*q+1] <= '0;
      end else begin
        pin_q[2*q] <= macro_dout[2*q];
        pin_q[2*q+1] <= macro_dout[2*q+1];
      end
    end
  end

  assign pin_data = {pin_q[3], pin_q[2], pin_q[1], pin_q[0]};

  // Choose the pair that returned the read
  // The products go on to the backward branch metric unit, which registers its sums, and the metrics are
  // registered again here, one cycle later, on a clock that runs only in a cycle after a read returned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
      return_pair <= 1'b0;
    end else begin
      returned <= arrive;
      if (arrive != '0) begin
        return_pair <= arrive[1];
      end
    end
  end

  assign read_products = return_pair ? pin_q[3][METRICS-64 +: 32] : pin_q[1][METRICS-64 +: 32];

  siso_clock_gate u_metrics_gate (
    .clk(clk),
    .enable(returned != '0),
    .test_enable(scan_en),
    .gated_clk(metrics_clock)
  );

  always_ff @(posedge metrics_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_metrics <= '0;
    end else begin
      read_metrics <= return_pair ? {pin_q[3][METRICS-64-1:0], pin_q[2]} : {pin_q[1][METRICS-64-1:0], pin_q[0]};
    end
  end

  // Check pins, order and words
  siso_store_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .write(write),
    .write_address(write_address),
    .write_products(write_products),
    .write_metrics(write_metrics),
    .read(read),
    .read_address(read_address),
    .read_products(read_products),
    .read_metrics(read_metrics),
    .men_pin(men_pin),
    .wen_pin(wen_pin),
    .ren_pin(ren_pin)
  );

endmodule
