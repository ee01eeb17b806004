// Window control mutant beside the original

module ctrl_pair
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Words on entry
  input  logic word_valid,
  input  logic word_head,
  input  logic word_first,
  input  logic word_last,
  input  logic word_head_follows,
  input  logic word_close_window,
  input  logic word_close_head,
  input  logic [6:0] word_window,
  input  logic [FRAME_BITS-1:0] word_frame,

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

  typedef struct packed {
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
    logic ring_credit;
    logic fwd_consumed;
    logic idle;
  } ctrl_out_t;

  ctrl_out_t original;
  ctrl_out_t mutant;

  // Connect every port but the outputs alike
`define CTRL_PORTS(out) \
    .clk(clk), \
    .rst_n(rst_n), \
    .scan_en(scan_en), \
    .word_valid(word_valid), \
    .word_head(word_head), \
    .word_first(word_first), \
    .word_last(word_last), \
    .word_head_follows(word_head_follows), \
    .word_close_window(word_close_window), \
    .word_close_head(word_close_head), \
    .word_window(word_window), \
    .word_frame(word_frame), \
    .write_position(write_position), \
    .queue_empty(queue_empty), \
    .forward_read(out.forward_read), \
    .forward_address(out.forward_address), \
    .forward_word_tag(out.forward_word_tag), \
    .acquisition_read(out.acquisition_read), \
    .acquisition_address(out.acquisition_address), \
    .acquisition_word_tag(out.acquisition_word_tag), \
    .acquisition_enable(out.acquisition_enable), \
    .acquisition_done(acquisition_done), \
    .forward_symbol_valid(forward_symbol_valid), \
    .forward_symbol_slot(forward_symbol_slot), \
    .forward_symbol_first(forward_symbol_first), \
    .forward_symbol_last(forward_symbol_last), \
    .forward_step(forward_step), \
    .forward_step_slot(forward_step_slot), \
    .forward_step_last(forward_step_last), \
    .store_write(out.store_write), \
    .store_write_address(out.store_write_address), \
    .store_read(out.store_read), \
    .store_read_address(out.store_read_address), \
    .backward_valid(out.backward_valid), \
    .backward_frame(out.backward_frame), \
    .backward_window(out.backward_window), \
    .backward_index(out.backward_index), \
    .backward_last(out.backward_last), \
    .backward_first(out.backward_first), \
    .backward_step(backward_step), \
    .backward_step_last(backward_step_last), \
    .backward_load(out.backward_load), \
    .backward_load_zero(out.backward_load_zero), \
    .window_end(window_end), \
    .ring_credit(out.ring_credit), \
    .fwd_consumed(out.fwd_consumed), \
    .idle(out.idle)

  // Original and mutant on the same free inputs
  // The prover script turns the original's own check that no own word arrives
  // outside an open window into an assumption. The proof window-contract
  // shows that the distributor keeps to it.
  siso_engine_ctrl u_original (
    `CTRL_PORTS(original)
  );

  siso_engine_ctrl_mutant u_mutant (
    `CTRL_PORTS(mutant)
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
    assert (mutant == original);
  end

endmodule
