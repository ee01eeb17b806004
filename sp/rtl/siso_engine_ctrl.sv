// Engine window control, release 3.0 (single-port metric store)

module siso_engine_ctrl
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic word_valid,
  input  logic word_head,
  input  logic word_first,
  input  logic word_last,
  input  logic word_head_follows,
  input  logic word_close_window,
  input  logic word_close_head,
  input  logic [6:0] word_window,
  input  logic [FRAME_BITS-1:0] word_frame,
  input  logic [RING_ADDR_BITS:0] write_position,
  input  logic queue_empty,
  output logic forward_read,
  output logic [RING_ADDR_BITS-1:0] forward_address,
  output logic [2:0] forward_word_tag,
  output logic acquisition_read,
  output logic [RING_ADDR_BITS-1:0] acquisition_address,
  output logic [1:0] acquisition_word_tag,
  output logic acquisition_enable,
  input  logic acquisition_done,
  input  logic forward_symbol_valid,
  input  logic forward_symbol_slot,
  input  logic forward_symbol_first,
  input  logic forward_symbol_last,
  input  logic forward_step,
  input  logic forward_step_slot,
  input  logic forward_step_last,
  output logic store_write,
  output logic [STORE_ADDR_BITS-1:0] store_write_address,
  output logic store_read,
  output logic [STORE_ADDR_BITS-1:0] store_read_address,
  output logic backward_valid,
  output logic [FRAME_BITS-1:0] backward_frame,
  output logic [6:0] backward_window,
  output logic [7:0] backward_index,
  output logic backward_last,
  output logic backward_first,
  input  logic backward_step,
  input  logic backward_step_last,
  output logic backward_load,
  output logic backward_load_zero,
  input  logic window_end,
  output logic ring_credit,
  output logic fwd_consumed,
  output logic idle
);

  // Hold at most twelve windows: the oldest, which may have freed its words, and behind it at most three full
  // windows and the last windows of eight frames, because 256 ring words hold no more and eight frames are in flight.
  localparam int DESCRIPTORS = 12;
  localparam int SLOT_BITS = $clog2(DESCRIPTORS);
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int POSITION_BITS = RING_ADDR_BITS + 1;
  localparam int READ_LATENCY = 3;

  typedef struct packed {
    logic [FRAME_BITS-1:0] frame;
    logic [6:0] window;
    logic [6:0] own;
    logic [3:0] head;
  } descriptor_t;

  // Window at the input
  descriptor_t live;
  logic live_valid;
  logic live_closed;
  logic live_complete;
  logic close;
  logic push;

  // Windows waiting for the passes
  descriptor_t entry [DESCRIPTORS];
  descriptor_t forward_entry;
  descriptor_t acquisition_entry;
  logic [DESCRIPTORS-1:0] entry_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] forward_pointer;
  logic [POINTER_BITS-1:0] acquisition_pointer;

  // Forward reader
  descriptor_t forward_window;
  logic forward_exists;
  logic forward_closed;
  logic forward_complete;
  logic [POSITION_BITS-1:0] read_position;
  logic [POSITION_BITS-1:0] read_distance;
  logic [6:0] forward_words;
  logic [1:0] forward_wait;
  logic forward_slot;
  logic forward_first_word;
  logic forward_last_word;
  logic forward_word_ready;
  logic forward_may_read;
  logic forward_ready;
  logic forward_ready_last;
  logic forward_may_advance;
  logic forward_advance;
  logic [3:0] forward_head;

  // Acquisition reader
  descriptor_t acquisition_window;
  logic acquisition_exists;
  logic acquisition_closed;
  logic acquisition_complete;
  logic [POSITION_BITS-1:0] acquisition_start;
  logic [POSITION_BITS-1:0] head_start;
  logic [POSITION_BITS-1:0] head_end;
  logic [POSITION_BITS-1:0] head_distance;
  logic [1:0] acquisition_moved;
  logic acquisition_seen_ready;
  logic [6:0] acquisition_seen_own;
  logic [3:0] acquisition_seen_head;
  logic acquisition_ready;
  logic [POSITION_BITS-1:0] acquisition_end;
  logic acquisition_written;
  logic acquisition_pass;
  logic acquisition_begin;
  logic [6:0] acquisition_own;
  logic [3:0] acquisition_head;
  logic acquisition_fresh;
  logic acquisition_run;
  logic [POSITION_BITS-1:0] acquisition_position;
  logic [3:0] acquisition_left;
  logic [1:0] acquisition_wait;
  logic acquisition_first;
  logic lane_busy;
  logic token_valid;
  logic beta_hold;

  // Ring release
  logic [POSITION_BITS-1:0] free_position;
  logic free_stop_valid;
  logic [POSITION_BITS-1:0] free_stop;
  logic free;

  // Metric store slots
  logic [1:0] slot_busy;
  logic [1:0] slot_ready;
  logic [1:0] slot_done;
  logic [1:0] slot_has_head;
  logic [1:0] slot_order;
  logic [FRAME_BITS-1:0] slot_frame [2];
  logic [6:0] slot_window [2];
  logic [7:0] slot_last [2];
  logic [7:0] store_index;
  logic [7:0] store_next;
  logic store_order;
  logic read_aligned;

  // Backward reader
  logic backward_slot;
  logic backward_active;
  logic backward_start;
  logic backward_end;
  logic [7:0] backward_read_index;
  logic backward_order;
  logic [7:0] read_index;
  logic read_order;
  logic load_pending;
  logic [2:0] backward_windows;
  logic [FRAME_BITS-1:0] start_frame;
  logic [6:0] start_window;
  logic [7:0] start_last;
  logic [READ_LATENCY-1:0] store_arrival;
  logic [1:0] store_arrival_tag [READ_LATENCY];
  logic [FRAME_BITS-1:0] data_frame;
  logic [6:0] data_window;
  logic [7:0] data_index;

  logic idle_next;

  // Step a list pointer, flipping its top bit at each wrap
  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    if (pointer[SLOT_BITS-1:0] == SLOT_BITS'(DESCRIPTORS - 1)) begin
      return {!pointer[SLOT_BITS], SLOT_BITS'(0)};
    end
    return pointer + 1'b1;
  endfunction

  // Find a full list by equal slots on opposite wraps
  function automatic logic list_full(input logic [POINTER_BITS-1:0] writer, input logic [POINTER_BITS-1:0] reader);
    return (writer[SLOT_BITS-1:0] == reader[SLOT_BITS-1:0]) && (writer[SLOT_BITS] != reader[SLOT_BITS]);
  endfunction

  // Close the open window before the word of this cycle
  assign close = (word_close_window || word_close_head) && live_valid && !live_complete;
  assign push = live_complete || close;

  // Follow the window at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      live_valid <= 1'b0;
      live_closed <= 1'b0;
      live_complete <= 1'b0;
    end else if (word_valid && !word_head && word_first) begin
      live.frame <= word_frame;
      live.window <= word_window;
      live.own <= 7'd1;
      live.head <= '0;
      live_valid <= 1'b1;
      live_closed <= word_last;
      live_complete <= word_last && !word_head_follows;
    end else if (word_valid && !word_head) begin
      live.own <= live.own + 1'b1;
      live_closed <= word_last;
      live_complete <= word_last && !word_head_follows;
    end else if (word_valid) begin
      live.head <= live.head + 1'b1;
      live_complete <= word_last;
    end else if (push) begin
      live_valid <= 1'b0;
      live_closed <= 1'b0;
      live_complete <= 1'b0;
    end
  end

  // Check the word order from the distributor
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && !word_first && !word_head && !(live_valid && !live_closed)))
    else $error("engine: own word outside an open window");
  assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && word_head && !(live_valid && live_closed && !live_complete)))
    else $error("engine: head word without a window waiting for it");
  assert property (@(posedge clk) disable iff (!rst_n) !(push && (list_full(write_pointer, forward_pointer) || list_full(write_pointer, acquisition_pointer))))
    else $error("engine: window list overflow");

  // Keep each finished window in its own gated entry
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : entries
    siso_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer[SLOT_BITS-1:0] == SLOT_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    descriptor_t stored;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= live;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  // Select the entry of each reader
  // The list is not a power of two long, so the selection is spelled out and never reads past the last entry.
  always_comb begin
    forward_entry = '0;
    acquisition_entry = '0;
    for (int i = 0; i < DESCRIPTORS; i++) begin
      if (forward_pointer[SLOT_BITS-1:0] == SLOT_BITS'(i)) begin
        forward_entry = entry[i];
      end
      if (acquisition_pointer[SLOT_BITS-1:0] == SLOT_BITS'(i)) begin
        acquisition_entry = entry[i];
      end
    end
  end

  // Look up the window of each reader
  // A reader that has caught up with the input sees the live window.
  always_comb begin
    if (forward_pointer == write_pointer) begin
      forward_window = live;
      forward_exists = live_valid;
      forward_closed = live_closed;
      forward_complete = live_complete;
    end else begin
      forward_window = forward_entry;
      forward_exists = 1'b1;
      forward_closed = 1'b1;
      forward_complete = 1'b1;
    end
    if (acquisition_pointer == write_pointer) begin
      acquisition_window = live;
      acquisition_exists = live_valid;
      acquisition_closed = live_closed;
      acquisition_complete = live_complete;
    end else begin
      acquisition_window = acquisition_entry;
      acquisition_exists = 1'b1;
      acquisition_closed = 1'b1;
      acquisition_complete = 1'b1;
    end
  end

  // Read own words in order as soon as they are written
  // The last word present is held back until the window is known to end there or to go on.
  assign read_distance = write_position - read_position - 1'b1;
  assign forward_slot = forward_pointer[0];
  assign forward_first_word = (forward_words == '0);
  assign forward_last_word = (forward_words + 1'b1 == forward_window.own);
  assign forward_word_ready = (forward_words < forward_window.own) && (!forward_last_word || forward_closed);
  assign forward_may_read = forward_exists && !read_distance[POSITION_BITS-1] && forward_word_ready && (!forward_first_word || !slot_busy[forward_slot]);
  assign forward_may_advance = forward_exists && forward_closed && forward_complete && (forward_words == forward_window.own);

  // Decide the read one cycle ahead
  // Every condition stays true until the reader itself moves, and the three wait cycles after each read cover that move.
  assign forward_read = forward_ready && (forward_wait == '0);
  assign forward_address = read_position[RING_ADDR_BITS-1:0];
  assign forward_word_tag = {forward_slot, forward_first_word, forward_ready_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_ready <= 1'b0;
      forward_ready_last <= 1'b0;
      forward_advance <= 1'b0;
      forward_head <= '0;
    end else begin
      forward_ready <= forward_may_read && !forward_read && !forward_advance;
      forward_ready_last <= forward_last_word && forward_closed;
      forward_advance <= forward_may_advance && !forward_advance;
      forward_head <= forward_window.head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_pointer <= '0;
      read_position <= '0;
      forward_words <= '0;
      forward_wait <= '0;
    end else begin
      if (forward_read) begin
        read_position <= read_position + 1'b1;
        forward_words <= forward_words + 1'b1;
        forward_wait <= 2'd3;
      end else if (forward_wait != '0) begin
        forward_wait <= forward_wait - 1'b1;
      end
      if (forward_advance) begin
        read_position <= read_position + POSITION_BITS'(forward_head);
        forward_pointer <= next_pointer(forward_pointer);
        forward_words <= '0;
      end
    end
  end

  // Read the head in reverse once it is in the macro
  // Windows without a head need no token, because the backward pass loads zeros for them.
  assign head_start = acquisition_start + POSITION_BITS'(acquisition_window.own);

  // Look at the window in two registered steps
  // Counts and completion are taken in one cycle, so a complete window carries its final head end.
  // Nothing is decided for two cycles after the reader moves on, while the steps refill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_moved <= '0;
      acquisition_seen_ready <= 1'b0;
      acquisition_seen_own <= '0;
      acquisition_seen_head <= '0;
      acquisition_ready <= 1'b0;
      acquisition_own <= '0;
      acquisition_head <= '0;
      acquisition_end <= '0;
      acquisition_written <= 1'b0;
    end else begin
      acquisition_moved <= {acquisition_moved[0], acquisition_pass || (acquisition_read && (acquisition_left == 4'd1))};
      acquisition_seen_ready <= acquisition_exists && acquisition_complete;
      acquisition_seen_own <= acquisition_window.own;
      acquisition_seen_head <= acquisition_window.head;
      acquisition_ready <= acquisition_seen_ready;
      acquisition_own <= acquisition_seen_own;
      acquisition_head <= acquisition_seen_head;
      acquisition_end <= head_end;
      acquisition_written <= !head_distance[POSITION_BITS-1];
    end
  end

  assign head_end = acquisition_start + POSITION_BITS'(acquisition_seen_own) + POSITION_BITS'(acquisition_seen_head);
  assign head_distance = write_position - head_end;
  assign acquisition_fresh = (acquisition_moved == '0);
  assign acquisition_pass = !acquisition_run && acquisition_fresh && acquisition_ready && (acquisition_head == '0);
  assign acquisition_begin = !acquisition_run && acquisition_fresh && acquisition_ready && (acquisition_head != '0) && acquisition_written && !lane_busy && !token_valid && !beta_hold;
  assign acquisition_read = acquisition_run && (acquisition_wait == '0) && !forward_read;
  assign acquisition_address = acquisition_position[RING_ADDR_BITS-1:0] - 1'b1;
  assign acquisition_word_tag = {acquisition_first, acquisition_left == 4'd1};
  assign acquisition_enable = lane_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_pointer <= '0;
      acquisition_start <= '0;
      acquisition_run <= 1'b0;
      acquisition_position <= '0;
      acquisition_left <= '0;
      acquisition_wait <= '0;
      acquisition_first <= 1'b0;
    end else begin
      if (acquisition_pass) begin
        acquisition_pointer <= next_pointer(acquisition_pointer);
        acquisition_start <= acquisition_start + POSITION_BITS'(acquisition_own);
      end
      if (acquisition_begin) begin
        acquisition_run <= 1'b1;
        acquisition_position <= acquisition_end;
        acquisition_left <= acquisition_head;
        acquisition_first <= 1'b1;
      end
      if (acquisition_read) begin
        acquisition_position <= acquisition_position - 1'b1;
        acquisition_left <= acquisition_left - 1'b1;
        acquisition_first <= 1'b0;
        acquisition_wait <= 2'd3;
        if (acquisition_left == 4'd1) begin
          acquisition_run <= 1'b0;
          acquisition_pointer <= next_pointer(acquisition_pointer);
          acquisition_start <= acquisition_end;
        end
      end else if (acquisition_wait != '0) begin
        acquisition_wait <= acquisition_wait - 1'b1;
      end
    end
  end

  // Hold the acquired metrics until the backward pass loads them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 1'b0;
      token_valid <= 1'b0;
      beta_hold <= 1'b0;
    end else begin
      if (acquisition_begin) begin
        lane_busy <= 1'b1;
      end
      if (acquisition_done) begin
        lane_busy <= 1'b0;
        token_valid <= 1'b1;
      end
      if (backward_start && slot_has_head[backward_slot]) begin
        token_valid <= 1'b0;
        beta_hold <= 1'b1;
      end
      if (backward_load) begin
        beta_hold <= 1'b0;
      end
    end
  end

  // Free ring words in order
  // A word is free once it is behind the forward reader and ahead of the oldest head not yet acquired.
  // The stop is taken from the cycle before, which only holds words back a little longer.
  assign free = (free_position != read_position) && !(free_stop_valid && (free_position == free_stop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_position <= '0;
      free_stop_valid <= 1'b0;
      free_stop <= '0;
    end else begin
      if (free) begin
        free_position <= free_position + 1'b1;
      end
      free_stop_valid <= acquisition_exists && acquisition_closed;
      free_stop <= head_start;
    end
  end

  // Address the metric store for the forward pass
  // The address is issued with the symbol at the correlator input, two cycles before its forward step, because the
  // store writes the tap products and alpha from the correlator and recursion registers.
  // The store keeps even symbols of a window in one pair of macros and odd symbols in the other. The address is
  // {slot, word, pair}: bit 0 is the symbol's parity and picks the pair, and bits 7 to 1 are the word in the pair.
  // A slot alternates its word order between uses (ascending for one window, descending for the next), so a forward
  // write of a word always follows the backward read of the word's previous content.
  assign store_next = forward_symbol_first ? '0 : store_index + 1'b1;
  assign store_order = forward_symbol_first ? !slot_order[forward_symbol_slot] : slot_order[forward_symbol_slot];
  assign store_write = forward_symbol_valid;
  assign store_write_address = {forward_symbol_slot, store_order ? ~store_next[7:1] : store_next[7:1], store_next[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_index <= '0;
      slot_order <= '0;
    end else if (forward_symbol_valid) begin
      store_index <= store_next;
      slot_order[forward_symbol_slot] <= store_order;
    end
  end

  // Track each slot from the first forward read to the backward start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_ready <= '0;
      slot_done <= '0;
      slot_has_head <= '0;
      for (int s = 0; s < 2; s++) begin
        slot_frame[s] <= '0;
        slot_window[s] <= '0;
        slot_last[s] <= '0;
      end
    end else begin
      if (forward_read && forward_first_word) begin
        slot_busy[forward_slot] <= 1'b1;
        slot_frame[forward_slot] <= forward_window.frame;
        slot_window[forward_slot] <= forward_window.window;
      end
      if (forward_advance) begin
        slot_ready[forward_slot] <= 1'b1;
        slot_has_head[forward_slot] <= (forward_head != '0);
      end
      if (forward_symbol_valid && forward_symbol_last) begin
        slot_last[forward_symbol_slot] <= store_next;
      end
      if (forward_step && forward_step_last) begin
        slot_done[forward_step_slot] <= 1'b1;
      end
      if (backward_start) begin
        slot_busy[backward_slot] <= 1'b0;
        slot_ready[backward_slot] <= 1'b0;
        slot_done[backward_slot] <= 1'b0;
      end
    end
  end

  // Start the backward pass once the forward pass and the acquisition are done
  // A window has at least four symbols, so its first read is never its last.
  // The first read is of the window's last symbol, which is odd, and the store takes a write one cycle after its
  // request. A write of an even symbol in the start cycle would therefore meet the second read on its pair, and with
  // both passes running on, every later write would wait in the store's buffer. The start waits one cycle instead.
  assign read_aligned = !(store_write && !store_next[0]);
  assign backward_start = !backward_active && !load_pending && slot_done[backward_slot] && slot_ready[backward_slot] && (!slot_has_head[backward_slot] || token_valid) && read_aligned;
  assign backward_end = backward_active && (backward_read_index == '0);
  assign read_index = backward_start ? slot_last[backward_slot] : backward_read_index;
  assign read_order = backward_start ? slot_order[backward_slot] : backward_order;
  assign store_read = backward_start || backward_active;
  assign store_read_address = {backward_slot, read_order ? ~read_index[7:1] : read_index[7:1], read_index[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_slot <= 1'b0;
      backward_active <= 1'b0;
      backward_read_index <= '0;
      backward_order <= 1'b0;
      start_frame <= '0;
      start_window <= '0;
      start_last <= '0;
    end else begin
      if (backward_start) begin
        backward_active <= 1'b1;
        backward_read_index <= slot_last[backward_slot] - 1'b1;
        backward_order <= slot_order[backward_slot];
      end else if (backward_end) begin
        backward_active <= 1'b0;
        backward_slot <= !backward_slot;
      end else if (backward_active) begin
        backward_read_index <= backward_read_index - 1'b1;
      end
      if (backward_start) begin
        start_frame <= slot_frame[backward_slot];
        start_window <= slot_window[backward_slot];
        start_last <= slot_last[backward_slot];
      end
    end
  end

  // Load beta at the last step of the window before, or at the first gap
  // The recursion never needs beta_-1, so the step at k = 0 is replaced by the load, and the next window's
  // first step follows with no idle cycle. The combine still takes beta_0 from the register in that cycle.
  // A load is pending for at most three cycles, so it always lands before the window's own first step.
  assign backward_load = load_pending && (!backward_step || backward_step_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      backward_load_zero <= 1'b0;
      backward_windows <= '0;
    end else begin
      if (backward_start) begin
        load_pending <= 1'b1;
        backward_load_zero <= !slot_has_head[backward_slot];
      end else if (backward_load) begin
        load_pending <= 1'b0;
      end
      backward_windows <= backward_windows + 3'(backward_start) - 3'(window_end);
    end
  end

  // Follow the backward reads to the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_arrival <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        store_arrival_tag[i] <= '0;
      end
    end else begin
      store_arrival <= {store_arrival[READ_LATENCY-2:0], store_read};
      store_arrival_tag[0] <= {backward_start, backward_end};
      for (int i = 1; i < READ_LATENCY; i++) begin
        store_arrival_tag[i] <= store_arrival_tag[i-1];
      end
    end
  end

  // Label each stored word with its frame, window and index
  assign backward_valid = store_arrival[READ_LATENCY-1];
  assign backward_last = store_arrival_tag[READ_LATENCY-1][0];
  assign backward_first = store_arrival_tag[READ_LATENCY-1][1];
  assign backward_frame = store_arrival_tag[READ_LATENCY-1][1] ? start_frame : data_frame;
  assign backward_window = store_arrival_tag[READ_LATENCY-1][1] ? start_window : data_window;
  assign backward_index = store_arrival_tag[READ_LATENCY-1][1] ? start_last : data_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_frame <= '0;
      data_window <= '0;
      data_index <= '0;
    end else if (backward_valid) begin
      data_frame <= backward_frame;
      data_window <= backward_window;
      data_index <= backward_index - 1'b1;
    end
  end

  // Register the returns to the distributor
  assign idle_next = queue_empty && !word_valid && !live_valid && (forward_pointer == write_pointer) && (acquisition_pointer == write_pointer) && (slot_busy == '0) && (backward_windows == '0) && !token_valid && !lane_busy && (free_position == write_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_credit <= 1'b0;
      fwd_consumed <= 1'b0;
      idle <= 1'b0;
    end else begin
      ring_credit <= free;
      fwd_consumed <= forward_read;
      idle <= idle_next;
    end
  end

endmodule
