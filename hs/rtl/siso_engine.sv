// Detection engine, release 4.0 (150 MHz speed grade)

module siso_engine
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_head,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic in_first,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic [FRAME_BITS-1:0] in_frame,
  input  logic in_last,
  input  logic in_head_follows,
  input  logic close_window,
  input  logic close_head,
  output logic queue_credit,
  output logic ring_credit,
  output logic fwd_consumed,
  input  logic [15:0] cfg_tap0,
  input  logic [15:0] cfg_tap1,
  input  logic [8*ENERGY_BITS-1:0] cfg_energy,
  input  logic [SCALE_BITS-1:0] cfg_scale,
  input  logic [CLAMP_BITS-1:0] cfg_clamp,
  input  logic cfg_update,
  output logic out_valid,
  output logic [LANE_LLR_BITS-1:0] out_llr,
  output logic [INDEX_BITS-1:0] out_index,
  output logic [FRAME_BITS-1:0] out_frame,
  output logic window_done,
  output logic [FRAME_BITS-1:0] window_done_frame,
  output logic idle,
  input  logic bist_start,
  output logic bist_busy,
  output logic [ENGINE_MACROS-1:0] bist_fail
);

  localparam int WINDOW_BITS = INDEX_BITS - 8;
  localparam int METRICS = 8 * METRIC_BITS;
  localparam int FOLDED = 8 * (HALF_BITS + 1);
  localparam int LABEL_BITS = FRAME_BITS + WINDOW_BITS + 8 + 1;

  // Words on entry
  logic word_valid;
  logic word_head;
  logic word_first;
  logic word_last;
  logic word_head_follows;
  logic word_close_window;
  logic word_close_head;
  logic [BEAT_BITS-1:0] word_data;
  logic [WINDOW_BITS-1:0] word_window;
  logic [FRAME_BITS-1:0] word_frame;

  // Configuration
  logic [15:0] tap0;
  logic [15:0] tap1;
  logic [8*ENERGY_BITS-1:0] energy;
  logic [SCALE_BITS-1:0] scale;
  logic config_clock;

  // Symbol buffer
  logic write_issue;
  logic [RING_ADDR_BITS:0] write_position;
  logic queue_empty;
  logic forward_read;
  logic [RING_ADDR_BITS-1:0] forward_address;
  logic [2:0] forward_word_tag;
  logic acquisition_read;
  logic [RING_ADDR_BITS-1:0] acquisition_address;
  logic [1:0] acquisition_word_tag;
  logic buffer_forward_valid;
  logic [15:0] buffer_forward_symbol;
  logic [2:0] buffer_forward_tag;
  logic buffer_acquisition_valid;
  logic [15:0] buffer_acquisition_symbol;
  logic [1:0] buffer_acquisition_tag;
  logic [BEAT_BITS-1:0] buffer_read_data;

  // Forward lane
  logic forward_products_valid;
  logic [31:0] forward_products;
  logic [2:0] forward_products_tag;
  logic forward_step;
  logic [FOLDED-1:0] forward_folded;
  logic forward_step_slot;
  logic forward_step_first;
  logic forward_step_last;
  logic [METRICS-1:0] forward_metric;
  logic [METRICS-1:0] forward_stored;
  logic store_write;
  logic [STORE_ADDR_BITS-1:0] store_write_address;

  // Acquisition lane
  logic acquisition_enable;
  logic acquisition_clock;
  logic acquisition_products_valid;
  logic [31:0] acquisition_products;
  logic [1:0] acquisition_products_tag;
  logic acquisition_step;
  logic [FOLDED-1:0] acquisition_folded;
  logic [1:0] acquisition_step_tag;
  logic acquisition_done;
  logic [METRICS-1:0] acquisition_metric;
  logic [15:0] acquisition_held;

  // Backward lane
  logic store_read;
  logic [STORE_ADDR_BITS-1:0] store_read_address;
  logic [31:0] store_read_products;
  logic backward_valid;
  logic [FRAME_BITS-1:0] backward_frame;
  logic [WINDOW_BITS-1:0] backward_window;
  logic [7:0] backward_index;
  logic backward_last;
  logic backward_first;
  logic [15:0] backward_seed;
  logic [8:0] backward_anchor;
  logic backward_step;
  logic backward_acs_step;
  logic [FOLDED-1:0] backward_folded;
  logic [METRICS-1:0] backward_alpha;
  logic [LABEL_BITS-1:0] backward_label;
  logic backward_load;
  logic backward_load_zero;
  logic [METRICS-1:0] backward_metric;
  logic combine_valid;
  logic [LANE_LLR_BITS-1:0] combine_llr;
  logic [LABEL_BITS-1:0] combine_label;
  logic window_end;

  // BIST
  logic sp_bist_en;
  logic sp_bist_men;
  logic sp_bist_wen;
  logic sp_bist_ren;
  logic [RING_ADDR_BITS-1:0] sp_bist_addr;
  logic [BEAT_BITS-1:0] sp_bist_din;
  logic st_bist_en;
  logic st_bist_pair;
  logic st_bist_men;
  logic st_bist_wen;
  logic st_bist_ren;
  logic [7:0] st_bist_addr;
  logic [63:0] st_bist_din;
  logic [4*64-1:0] store_pin_data;

  // Register the words on entry
  // Window indexes are multiples of 256, so only the window number is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_head <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_head_follows <= 1'b0;
      word_close_window <= 1'b0;
      word_close_head <= 1'b0;
      word_data <= '0;
      word_window <= '0;
      word_frame <= '0;
    end else begin
      word_valid <= in_valid;
      word_head <= in_head;
      word_first <= in_first;
      word_last <= in_last;
      word_head_follows <= in_head_follows;
      word_close_window <= close_window;
      word_close_head <= close_head;
      word_data <= in_data;
      word_window <= in_index[INDEX_BITS-1:8];
      word_frame <= in_frame;
    end
  end

  // Check the window index
  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && in_first && (in_index[7:0] != '0)))
    else $error("engine: window index %0d is not a multiple of 256", in_index);

  // Register the configuration
  // The copy is clocked only in the cycle after the configuration unit applies a packet, which is the only cycle
  // in which its inputs differ from it.
  siso_clock_gate u_config_gate (
    .clk(clk),
    .enable(cfg_update),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap0 <= RESET_TAP0;
      tap1 <= RESET_TAP1;
      energy <= RESET_ENERGY;
      scale <= RESET_LLR_SCALE;
    end else begin
      tap0 <= cfg_tap0;
      tap1 <= cfg_tap1;
      energy <= cfg_energy;
      scale <= cfg_scale;
    end
  end

  siso_engine_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_head(word_head),
    .word_first(word_first),
    .word_last(word_last),
    .word_head_follows(word_head_follows),
    .word_close_window(word_close_window),
    .word_close_head(word_close_head),
    .word_window(word_window),
    .word_frame(word_frame),
    .write_position(write_position),
    .queue_empty(queue_empty),
    .forward_read(forward_read),
    .forward_address(forward_address),
    .forward_word_tag(forward_word_tag),
    .acquisition_read(acquisition_read),
    .acquisition_address(acquisition_address),
    .acquisition_word_tag(acquisition_word_tag),
    .acquisition_enable(acquisition_enable),
    .acquisition_done(acquisition_done),
    .forward_symbol_valid(buffer_forward_valid),
    .forward_symbol_slot(buffer_forward_tag[2]),
    .forward_symbol_first(buffer_forward_tag[1]),
    .forward_symbol_last(buffer_forward_tag[0]),
    .forward_step(forward_step),
    .forward_step_slot(forward_step_slot),
    .forward_step_last(forward_step_last),
    .store_write(store_write),
    .store_write_address(store_write_address),
    .store_read(store_read),
    .store_read_address(store_read_address),
    .backward_valid(backward_valid),
    .backward_frame(backward_frame),
    .backward_window(backward_window),
    .backward_index(backward_index),
    .backward_last(backward_last),
    .backward_first(backward_first),
    .backward_step(backward_step),
    .backward_step_last(backward_label[0]),
    .backward_load(backward_load),
    .backward_load_zero(backward_load_zero),
    .window_end(window_end),
    .ring_credit(ring_credit),
    .fwd_consumed(fwd_consumed),
    .idle(idle)
  );

  siso_symbol_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(word_valid),
    .write_data(word_data),
    .write_issue(write_issue),
    .write_position(write_position),
    .queue_empty(queue_empty),
    .forward_read(forward_read),
    .forward_address(forward_address),
    .forward_word_tag(forward_word_tag),
    .acquisition_read(acquisition_read),
    .acquisition_address(acquisition_address),
    .acquisition_word_tag(acquisition_word_tag),
    .forward_valid(buffer_forward_valid),
    .forward_symbol(buffer_forward_symbol),
    .forward_tag(buffer_forward_tag),
    .acquisition_valid(buffer_acquisition_valid),
    .acquisition_symbol(buffer_acquisition_symbol),
    .acquisition_tag(buffer_acquisition_tag),
    .read_data(buffer_read_data),
    .bist_en(sp_bist_en),
    .bist_men(sp_bist_men),
    .bist_wen(sp_bist_wen),
    .bist_ren(sp_bist_ren),
    .bist_addr(sp_bist_addr),
    .bist_din(sp_bist_din)
  );

  // Forward recursion
  siso_correlator #(
    .TAG_BITS(3)
  ) u_forward_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(buffer_forward_valid),
    .in_symbol(buffer_forward_symbol),
    .in_tag(buffer_forward_tag),
    .tap0(tap0),
    .tap1(tap1),
    .out_valid(forward_products_valid),
    .out_products(forward_products),
    .out_tag(forward_products_tag)
  );

  siso_branch_metric #(
    .TAG_BITS(3),
    .BACKWARD(1'b0)
  ) u_forward_metric (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(forward_products_valid),
    .in_first(forward_products_tag[1]),
    .in_products(forward_products),
    .in_tag(forward_products_tag),
    .seed_products('0),
    .out_valid(forward_step),
    .out_folded(forward_folded),
    .out_anchor(),
    .held_products(),
    .out_tag({forward_step_slot, forward_step_first, forward_step_last})
  );

  siso_acs #(
    .BACKWARD(1'b0)
  ) u_forward_acs (
    .clk(clk),
    .rst_n(rst_n),
    .step(forward_step),
    .start_ahead(forward_products_tag[1]),
    .load(1'b0),
    .load_metric('0),
    .in_folded(forward_folded),
    .energy(energy),
    .metric(forward_metric)
  );

  // Store alpha_k-1 + B_k - E(0) with the tap products of symbol k
  // The recursion holds alpha - A, and the diagonal branch of symbol k adds A_k-1 + B_k - E(0) to it.
  // The store takes the products from the correlator register one cycle after the write request and the metric
  // from the recursion register one cycle after that. This holds only while the correlator and the branch metric
  // unit have a latency of one cycle each, which the two checks below watch.
  // The recursion register still holds the previous window at a window start, so zeros are taken instead.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [HALF_BITS:0] diagonal;
      logic [METRIC_BITS-1:0] metric;
      diagonal = forward_folded[(HALF_BITS+1)*s +: HALF_BITS+1];
      metric = forward_step_first ? '0 : forward_metric[METRIC_BITS*s +: METRIC_BITS];
      forward_stored[METRIC_BITS*s +: METRIC_BITS] = add_less(metric, {{(METRIC_BITS-HALF_BITS-1){diagonal[HALF_BITS]}}, diagonal},
                                                              METRIC_BITS'(energy[ENERGY_BITS-1:0]));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) forward_products_valid == $past(buffer_forward_valid))
    else $error("engine: correlator latency is not one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) forward_step == $past(forward_products_valid))
    else $error("engine: branch metric latency is not one cycle");

  siso_metric_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(store_write),
    .write_address(store_write_address),
    .write_products(forward_products),
    .write_metrics(forward_stored),
    .read(store_read),
    .read_address(store_read_address),
    .read_products(store_read_products),
    .read_metrics(backward_alpha),
    .bist_en(st_bist_en),
    .bist_pair(st_bist_pair),
    .bist_men(st_bist_men),
    .bist_wen(st_bist_wen),
    .bist_ren(st_bist_ren),
    .bist_addr(st_bist_addr),
    .bist_din(st_bist_din),
    .pin_data(store_pin_data)
  );

  // Acquisition recursion on its own gated clock
  siso_clock_gate u_acquisition_gate (
    .clk(clk),
    .enable(acquisition_enable),
    .test_enable(scan_en),
    .gated_clk(acquisition_clock)
  );

  siso_correlator #(
    .TAG_BITS(2)
  ) u_acquisition_correlator (
    .clk(acquisition_clock),
    .rst_n(rst_n),
    .in_valid(buffer_acquisition_valid),
    .in_symbol(buffer_acquisition_symbol),
    .in_tag(buffer_acquisition_tag),
    .tap0(tap0),
    .tap1(tap1),
    .out_valid(acquisition_products_valid),
    .out_products(acquisition_products),
    .out_tag(acquisition_products_tag)
  );

  siso_branch_metric #(
    .TAG_BITS(2),
    .BACKWARD(1'b1)
  ) u_acquisition_metric (
    .clk(acquisition_clock),
    .rst_n(rst_n),
    .in_valid(acquisition_products_valid),
    .in_first(acquisition_products_tag[1]),
    .in_products(acquisition_products),
    .in_tag(acquisition_products_tag),
    .seed_products('0),
    .out_valid(acquisition_step),
    .out_folded(acquisition_folded),
    .out_anchor(),
    .held_products(acquisition_held),
    .out_tag(acquisition_step_tag)
  );

  siso_acs #(
    .BACKWARD(1'b1)
  ) u_acquisition_acs (
    .clk(acquisition_clock),
    .rst_n(rst_n),
    .step(acquisition_step),
    .start_ahead(acquisition_products_tag[1]),
    .load(1'b0),
    .load_metric('0),
    .in_folded(acquisition_folded),
    .energy(energy),
    .metric(acquisition_metric)
  );

  assign acquisition_done = acquisition_step && acquisition_step_tag[0];

  // Backward recursion from the stored products
  // The acquisition ends holding beta_L-1 - B_L, so the window's first step folds in B_L of the head's first
  // symbol, which the acquisition unit keeps until its next head. A window without a head starts from zeros.
  assign backward_seed = backward_load_zero ? '0 : acquisition_held;

  siso_branch_metric #(
    .TAG_BITS(LABEL_BITS),
    .BACKWARD(1'b1)
  ) u_backward_metric (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(backward_valid),
    .in_first(backward_first),
    .in_products(store_read_products),
    .in_tag({backward_frame, backward_window, backward_index, backward_last}),
    .seed_products(backward_seed),
    .out_valid(backward_step),
    .out_folded(backward_folded),
    .out_anchor(backward_anchor),
    .held_products(),
    .out_tag(backward_label)
  );

  // The store returns alpha one cycle after the products, together with the folded sums
  // Skip the step at k = 0, whose result beta_-1 is never used, so that the next window can load in that cycle
  assign backward_acs_step = backward_step && !backward_label[0];

  siso_acs #(
    .BACKWARD(1'b1),
    .HAS_START(1'b0)
  ) u_backward_acs (
    .clk(clk),
    .rst_n(rst_n),
    .step(backward_acs_step),
    .start_ahead(1'b0),
    .load(backward_load),
    .load_metric(backward_load_zero ? METRICS'(0) : acquisition_metric),
    .in_folded(backward_folded),
    .energy(energy),
    .metric(backward_metric)
  );

  siso_combine #(
    .TAG_BITS(LABEL_BITS)
  ) u_combine (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(backward_step),
    .in_alpha(backward_alpha),
    .in_beta(backward_metric),
    .in_folded(backward_folded),
    .in_anchor(backward_anchor),
    .in_tag(backward_label),
    .energy(energy),
    .scale(scale),
    .clamp(cfg_clamp),
    .out_valid(combine_valid),
    .out_clamped_llr(combine_llr),
    .out_tag(combine_label)
  );

  // Drive the lane, zero between values
  assign window_end = combine_valid && combine_label[0];
  assign out_valid = combine_valid;
  assign out_llr = combine_valid ? combine_llr : '0;
  assign out_index = combine_valid ? combine_label[LABEL_BITS-FRAME_BITS-1:1] : '0;
  assign out_frame = combine_valid ? combine_label[LABEL_BITS-1 -: FRAME_BITS] : '0;

  // Register the returns to the distributor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_credit <= 1'b0;
      window_done <= 1'b0;
      window_done_frame <= '0;
    end else begin
      queue_credit <= write_issue;
      window_done <= window_end;
      window_done_frame <= window_end ? combine_label[LABEL_BITS-1 -: FRAME_BITS] : '0;
    end
  end

  // Memory BIST
  siso_bist_march u_march (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .fail(bist_fail),
    .sp_bist_en(sp_bist_en),
    .sp_bist_men(sp_bist_men),
    .sp_bist_wen(sp_bist_wen),
    .sp_bist_ren(sp_bist_ren),
    .sp_bist_addr(sp_bist_addr),
    .sp_bist_din(sp_bist_din),
    .sp_dout(buffer_read_data),
    .st_bist_en(st_bist_en),
    .st_bist_pair(st_bist_pair),
    .st_bist_men(st_bist_men),
    .st_bist_wen(st_bist_wen),
    .st_bist_ren(st_bist_ren),
    .st_bist_addr(st_bist_addr),
    .st_bist_din(st_bist_din),
    .st_dout(store_pin_data)
  );

  siso_march_check u_march_check (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .store_men(st_bist_men),
    .store_wen(st_bist_wen),
    .store_ren(st_bist_ren)
  );

endmodule
