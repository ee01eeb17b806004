// Word order at engine 1 behind the distributor

module window_contract
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Distributor inputs
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [1:0] in_tag,
  input  logic in_valid,
  input  logic [INDEX_BITS-1:0] frame_length,
  input  logic status_sent,
  input  logic hold_input,
  input  logic bist_running,
  input  logic lanes_idle,
  input  logic [ENGINES-1:0] queue_credit,
  input  logic [ENGINES-1:0] ring_credit,
  input  logic [ENGINES-1:0] fwd_consumed,
  input  logic [ENGINES-1:0] window_done,
  input  logic [FRAME_BITS*ENGINES-1:0] window_done_frame,
  input  logic [ENGINES-1:0] engine_idle,

  // Engine inputs
  input  logic [RING_ADDR_BITS:0] write_position,
  input  logic queue_empty,
  input  logic acquisition_done,
  input  logic forward_symbol_valid,
  input  logic forward_symbol_slot,
  input  logic forward_symbol_first,
  input  logic forward_symbol_last,
  input  logic forward_step,
  input  logic forward_step_slot,
  input  logic forward_step_last,
  input  logic backward_step,
  input  logic backward_step_last,
  input  logic window_end
);

  localparam int ENGINE = 1;

  logic in_ready;
  logic config_write;
  logic [7:0] config_address;
  logic [31:0] config_value;
  logic config_last;
  logic config_drop;
  logic report_cut;
  logic report_discard;
  logic drained;
  logic [ENGINES-1:0] engine_valid;
  logic [ENGINES-1:0] engine_head;
  logic [BEAT_BITS*ENGINES-1:0] engine_data;
  logic [ENGINES-1:0] engine_first;
  logic [INDEX_BITS*ENGINES-1:0] engine_index;
  logic [FRAME_BITS*ENGINES-1:0] engine_frame;
  logic [ENGINES-1:0] engine_last;
  logic [ENGINES-1:0] engine_head_follows;
  logic [ENGINES-1:0] engine_close_window;
  logic [ENGINES-1:0] engine_close_head;

  // Returns from the engines are left free, which only adds behaviour
  siso_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .frame_length(frame_length),
    .config_write(config_write),
    .config_address(config_address),
    .config_value(config_value),
    .config_last(config_last),
    .config_drop(config_drop),
    .report_cut(report_cut),
    .report_discard(report_discard),
    .status_sent(status_sent),
    .hold_input(hold_input),
    .bist_running(bist_running),
    .lanes_idle(lanes_idle),
    .drained(drained),
    .engine_valid(engine_valid),
    .engine_head(engine_head),
    .engine_data(engine_data),
    .engine_first(engine_first),
    .engine_index(engine_index),
    .engine_frame(engine_frame),
    .engine_last(engine_last),
    .engine_head_follows(engine_head_follows),
    .engine_close_window(engine_close_window),
    .engine_close_head(engine_close_head),
    .queue_credit(queue_credit),
    .ring_credit(ring_credit),
    .fwd_consumed(fwd_consumed),
    .window_done(window_done),
    .window_done_frame(window_done_frame),
    .engine_idle(engine_idle)
  );

  // Entry registers of siso_engine
  logic word_valid;
  logic word_head;
  logic word_first;
  logic word_last;
  logic word_head_follows;
  logic word_close_window;
  logic word_close_head;
  logic [6:0] word_window;
  logic [FRAME_BITS-1:0] word_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_head <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_head_follows <= 1'b0;
      word_close_window <= 1'b0;
      word_close_head <= 1'b0;
      word_window <= '0;
      word_frame <= '0;
    end else begin
      word_valid <= engine_valid[ENGINE];
      word_head <= engine_head[ENGINE];
      word_first <= engine_first[ENGINE];
      word_last <= engine_last[ENGINE];
      word_head_follows <= engine_head_follows[ENGINE];
      word_close_window <= engine_close_window[ENGINE];
      word_close_head <= engine_close_head[ENGINE];
      word_window <= engine_index[INDEX_BITS*ENGINE+8 +: 7];
      word_frame <= engine_frame[FRAME_BITS*ENGINE +: FRAME_BITS];
    end
  end

  // Window control with its own word-order checks
  logic forward_read;
  logic [RING_ADDR_BITS-1:0] forward_address;
  logic [2:0] forward_word_tag;
  logic acquisition_read;
  logic [RING_ADDR_BITS-1:0] acquisition_address;
  logic [1:0] acquisition_word_tag;
  logic acquisition_enable;
  logic store_write;
  logic [STORE_ADDR_BITS-1:0] store_write_address;
  logic store_read;
  logic [STORE_ADDR_BITS-1:0] store_read_address;
  logic backward_valid;
  logic [FRAME_BITS-1:0] backward_frame;
  logic [6:0] backward_window;
  logic [7:0] backward_index;
  logic backward_last;
  logic backward_first;
  logic backward_load;
  logic backward_load_zero;
  logic ctrl_ring_credit;
  logic ctrl_fwd_consumed;
  logic ctrl_idle;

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
    .forward_symbol_valid(forward_symbol_valid),
    .forward_symbol_slot(forward_symbol_slot),
    .forward_symbol_first(forward_symbol_first),
    .forward_symbol_last(forward_symbol_last),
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
    .backward_step_last(backward_step_last),
    .backward_load(backward_load),
    .backward_load_zero(backward_load_zero),
    .window_end(window_end),
    .ring_credit(ctrl_ring_credit),
    .fwd_consumed(ctrl_fwd_consumed),
    .idle(ctrl_idle)
  );

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule
