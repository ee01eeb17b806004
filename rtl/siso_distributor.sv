// Window distributor

module siso_distributor
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // West stream
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [1:0] in_tag,
  input  logic in_valid,
  output logic in_ready,

  // Configuration unit
  input  logic [INDEX_BITS-1:0] frame_length,
  output logic config_write,
  output logic [7:0] config_address,
  output logic [31:0] config_value,
  output logic config_last,
  output logic config_drop,
  output logic report_cut,
  output logic report_discard,
  input  logic status_sent,

  // Drain for configuration and BIST
  input  logic hold_input,
  input  logic bist_running,
  input  logic lanes_idle,
  output logic drained,

  // Words to the engines
  output logic [ENGINES-1:0] engine_valid,
  output logic [ENGINES-1:0] engine_head,
  output logic [BEAT_BITS*ENGINES-1:0] engine_data,
  output logic [ENGINES-1:0] engine_first,
  output logic [INDEX_BITS*ENGINES-1:0] engine_index,
  output logic [FRAME_BITS*ENGINES-1:0] engine_frame,
  output logic [ENGINES-1:0] engine_last,
  output logic [ENGINES-1:0] engine_head_follows,
  output logic [ENGINES-1:0] engine_close_window,
  output logic [ENGINES-1:0] engine_close_head,

  // Returns from the engines
  input  logic [ENGINES-1:0] queue_credit,
  input  logic [ENGINES-1:0] ring_credit,
  input  logic [ENGINES-1:0] fwd_consumed,
  input  logic [ENGINES-1:0] window_done,
  input  logic [FRAME_BITS*ENGINES-1:0] window_done_frame,
  input  logic [ENGINES-1:0] engine_idle
);

  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int BEAT_COUNT_BITS = INDEX_BITS - 2;
  localparam int WINDOW_BITS = INDEX_BITS - $clog2(WINDOW_SYMBOLS);
  localparam int POSITION_BITS = $clog2(WINDOW_WORDS);
  localparam int HEAD_POSITION_BITS = $clog2(HEAD_WORDS);
  localparam int FIFO_DEPTH = 4;
  localparam int FIFO_POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int FRAMES = 2 ** FRAME_BITS;
  localparam int FRAME_WINDOW_BITS = 8;
  localparam int DONE_COUNT_BITS = $clog2(ENGINES + 1);
  localparam int QUEUE_CREDIT_BITS = $clog2(WRITE_QUEUE_WORDS + 1);
  localparam int RING_CREDIT_BITS = $clog2(RING_WORDS + 1);
  localparam int BACKLOG_BITS = $clog2(RING_WORDS + 2);

  typedef logic [ENGINE_BITS-1:0] engine_t;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [WINDOW_BITS-1:0] window;
    logic [FRAME_BITS-1:0] frame;
    logic word;
    logic first;
    logic frame_start;
    logic own_last;
    logic head_follows;
    logic head_word;
    logic head_last;
    logic close_window;
    logic close_head;
  } entry_t;

  // Pick the engine with the fewest own words waiting
  // Every comparison is made in parallel, and a tie goes to the lower engine.
  function automatic engine_t fewest(
    input logic [BACKLOG_BITS*ENGINES-1:0] level,
    input logic [ENGINES-1:0] eligible
  );
    logic [ENGINES-1:0] wins;
    engine_t choice;
    for (int e = 0; e < ENGINES; e++) begin
      wins[e] = eligible[e];
      for (int j = 0; j < ENGINES; j++) begin
        if (j < e) begin
          wins[e] = wins[e] && (!eligible[j] || (level[BACKLOG_BITS*e +: BACKLOG_BITS] < level[BACKLOG_BITS*j +: BACKLOG_BITS]));
        end else if (j > e) begin
          wins[e] = wins[e] && (!eligible[j] || (level[BACKLOG_BITS*e +: BACKLOG_BITS] <= level[BACKLOG_BITS*j +: BACKLOG_BITS]));
        end
      end
    end

    choice = '0;
    for (int e = 0; e < ENGINES; e++) begin
      choice = choice | (wins[e] ? engine_t'(e) : '0);
    end

    return choice;
  endfunction

  // Input register
  logic beat_valid;
  logic [1:0] beat_tag;
  logic [BEAT_BITS-1:0] beat_data;

  // Frame tracker
  logic frame_open;
  logic packet_open;
  logic [BEAT_COUNT_BITS-1:0] beat_count;
  logic [FRAME_BITS-1:0] frame_current;
  logic [FRAME_BITS-1:0] frame_next;
  logic config_wait;

  logic [BEAT_COUNT_BITS-1:0] last_beat;
  logic beat_is_data;
  logic beat_is_frame;
  logic beat_is_config;
  logic frame_data;
  logic cut;
  logic [BEAT_COUNT_BITS-1:0] position_count;
  logic [POSITION_BITS-1:0] position;
  logic frame_ends;
  logic frame_open_next;
  logic packet_open_next;
  logic [BEAT_COUNT_BITS-1:0] beat_count_next;
  logic last_pending;

  // Input handshake
  logic port_taken;
  logic port_open;
  logic keep_open;
  logic config_wait_next;
  logic stop;
  logic room;

  // Skid buffer
  entry_t fifo [FIFO_DEPTH];
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;
  logic [FIFO_COUNT_BITS-1:0] fifo_count;
  entry_t push_entry;
  logic push;
  entry_t head;
  logic head_valid;

  // Dealing
  engine_t current_engine;
  engine_t head_engine;
  engine_t choice_all;
  engine_t choice_all_sent;
  engine_t choice_other;
  logic own_sent;
  engine_t choice;
  engine_t target;
  logic [ENGINES-1:0] credit_ok;
  logic own_ok;
  logic head_ok;
  logic number_ok;
  logic issue;
  logic [ENGINES-1:0] own_to;
  logic [ENGINES-1:0] head_to;

  // Engine returns
  logic [ENGINES-1:0] queue_credit_in;
  logic [ENGINES-1:0] ring_credit_in;
  logic [ENGINES-1:0] consumed_in;
  logic [ENGINES-1:0] done_in;
  logic [FRAME_BITS*ENGINES-1:0] done_frame_in;
  logic [ENGINES-1:0] idle_in;

  // Per-engine accounts
  logic [QUEUE_CREDIT_BITS-1:0] queue_credits [ENGINES];
  logic [RING_CREDIT_BITS-1:0] ring_credits [ENGINES];
  logic [BACKLOG_BITS-1:0] backlog [ENGINES];
  logic [BACKLOG_BITS*ENGINES-1:0] level;
  logic [BACKLOG_BITS*ENGINES-1:0] level_sent;
  logic [ENGINES-1:0] all_engines;
  logic [ENGINES-1:0] other_engines;
  logic [ENGINES-1:0] credits_home;

  // Windows in flight per frame number
  logic [FRAME_WINDOW_BITS-1:0] frame_windows [FRAMES];
  logic [FRAMES-1:0] frame_clear;
  logic [DONE_COUNT_BITS-1:0] frame_done_count [FRAMES];

  logic quiet;

  // Capture the stream at the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag <= TAG_DATA;
      beat_data <= '0;
    end else begin
      beat_valid <= in_valid && in_ready;
      beat_tag <= in_tag;
      beat_data <= in_data;
    end
  end

  // Classify the captured beat
  assign last_beat = frame_length[INDEX_BITS-1:2] - 1'b1;
  assign beat_is_data = beat_valid && (beat_tag == TAG_DATA);
  assign beat_is_frame = beat_valid && (beat_tag == TAG_FRAME);
  assign beat_is_config = beat_valid && beat_tag[1];
  assign frame_data = beat_is_data && frame_open;
  assign cut = (beat_is_frame || beat_is_config) && frame_open;
  assign position_count = beat_is_frame ? '0 : beat_count;
  assign position = position_count[POSITION_BITS-1:0];
  assign frame_ends = (position_count == last_beat);

  // Work out the tracker after this beat
  always_comb begin
    frame_open_next = frame_open;
    packet_open_next = packet_open;
    beat_count_next = beat_count;
    if (beat_is_frame) begin
      frame_open_next = !frame_ends;
      packet_open_next = 1'b0;
      beat_count_next = BEAT_COUNT_BITS'(1);
    end else if (frame_data) begin
      frame_open_next = !frame_ends;
      beat_count_next = beat_count + 1'b1;
    end else if (beat_is_config) begin
      frame_open_next = 1'b0;
      packet_open_next = (beat_tag == TAG_CONFIG);
    end
  end

  assign last_pending = frame_open_next && (beat_count_next == last_beat);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      packet_open <= 1'b0;
      beat_count <= '0;
    end else begin
      frame_open <= frame_open_next;
      packet_open <= packet_open_next;
      beat_count <= beat_count_next;
    end
  end

  // Number the frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_current <= '0;
      frame_next <= '0;
    end else if (beat_is_frame) begin
      frame_current <= frame_next;
      frame_next <= frame_next + 1'b1;
    end
  end

  // Pass configuration beats and reports
  assign config_write = beat_is_config;
  assign config_address = beat_data[39:32];
  assign config_value = beat_data[31:0];
  assign config_last = (beat_tag == TAG_CONFIG_LAST);
  assign config_drop = beat_is_frame && packet_open;
  assign report_cut = cut;
  assign report_discard = beat_is_data && !frame_open;

  // Cut the beat into windows and heads
  always_comb begin
    push_entry.data = beat_data;
    push_entry.window = position_count[BEAT_COUNT_BITS-1:POSITION_BITS];
    push_entry.frame = beat_is_frame ? frame_next : frame_current;
    push_entry.word = beat_is_frame || frame_data;
    push_entry.first = (position == '0);
    push_entry.frame_start = beat_is_frame;
    push_entry.own_last = (position == POSITION_BITS'(WINDOW_WORDS - 1)) || frame_ends;
    push_entry.head_follows = (position == POSITION_BITS'(WINDOW_WORDS - 1)) && !frame_ends;
    push_entry.head_word = frame_data && (position_count[BEAT_COUNT_BITS-1:POSITION_BITS] != '0) && (position[POSITION_BITS-1:HEAD_POSITION_BITS] == '0);
    push_entry.head_last = (position == POSITION_BITS'(HEAD_WORDS - 1)) || frame_ends;
    push_entry.close_window = cut && (beat_count[POSITION_BITS-1:0] != '0);
    push_entry.close_head = cut && (beat_count[BEAT_COUNT_BITS-1:POSITION_BITS] != '0) && (beat_count[POSITION_BITS-1:HEAD_POSITION_BITS] == '0);
  end

  assign push = beat_is_frame || frame_data || cut;

  // Keep in_ready low after a packet's last beat until the status word has left
  assign port_taken = in_valid && in_ready;
  assign config_wait_next = (config_wait && !status_sent) || (port_taken && (in_tag == TAG_CONFIG_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_wait <= 1'b0;
    end else begin
      config_wait <= config_wait_next;
    end
  end

  // Find whether a frame or packet stays open after the beat at the port
  always_comb begin
    case (in_tag)
      TAG_DATA: port_open = (frame_open_next && !last_pending) || packet_open_next;
      TAG_FRAME: port_open = (last_beat != '0);
      TAG_CONFIG: port_open = 1'b1;
      default: port_open = 1'b0;
    endcase
  end

  assign keep_open = port_taken ? port_open : (frame_open_next || packet_open_next);

  // Decide in_ready for the next cycle
  // The valid and tag at the port reach the in_ready flop through a few gates.
  // Without them one more beat would be taken after a packet's last beat, or
  // after the beat that completes a frame under a BIST hold.
  assign stop = config_wait_next || bist_running || (hold_input && !keep_open);

  // Count the captured beat and the one taken now, since neither is in the buffer yet
  assign room = (FIFO_COUNT_BITS'(fifo_count) + FIFO_COUNT_BITS'(beat_valid) + FIFO_COUNT_BITS'(in_ready)) < FIFO_COUNT_BITS'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= room && !stop;
    end
  end

  // Queue classified beats
  assign head = fifo[read_pointer];
  assign head_valid = (fifo_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo[i] <= '0;
      end
      write_pointer <= '0;
    end else if (push) begin
      fifo[write_pointer] <= push_entry;
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (issue) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + FIFO_COUNT_BITS'(push) - FIFO_COUNT_BITS'(issue);
    end
  end

  // Register the engine returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_credit_in <= '0;
      ring_credit_in <= '0;
      consumed_in <= '0;
      done_in <= '0;
      done_frame_in <= '0;
      idle_in <= '0;
    end else begin
      queue_credit_in <= queue_credit;
      ring_credit_in <= ring_credit;
      consumed_in <= fwd_consumed;
      done_in <= window_done;
      done_frame_in <= window_done_frame;
      idle_in <= engine_idle;
    end
  end

  // Choose the engine for a window's first beat
  assign choice = head.frame_start ? (own_sent ? choice_all_sent : choice_all) : choice_other;
  assign target = head.first ? choice : current_engine;

  // Check credits and the frame number
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_ok[e] = (queue_credits[e] != '0) && (ring_credits[e] != '0);
    end
  end

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      frame_clear[f] = (frame_windows[f] == '0);
    end
  end

  assign own_ok = credit_ok[target];
  assign head_ok = !head.head_word || credit_ok[head_engine];
  assign number_ok = !head.frame_start || frame_clear[head.frame];
  assign issue = head_valid && (!head.word || (own_ok && head_ok && number_ok));

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      own_to[e] = issue && head.word && (target == engine_t'(e));
      head_to[e] = issue && head.head_word && (head_engine == engine_t'(e));
    end
  end

  // Follow the open window and the head being collected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_engine <= '0;
    end else if (issue && head.word && head.first) begin
      current_engine <= choice;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_engine <= '0;
    end else if (issue && head.word && head.head_follows) begin
      head_engine <= target;
    end
  end

  // Register the words to each engine
  generate
    for (genvar e = 0; e < ENGINES; e++) begin : per_engine
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          engine_valid[e] <= 1'b0;
          engine_head[e] <= 1'b0;
          engine_first[e] <= 1'b0;
          engine_last[e] <= 1'b0;
          engine_head_follows[e] <= 1'b0;
          engine_close_window[e] <= 1'b0;
          engine_close_head[e] <= 1'b0;
        end else begin
          engine_valid[e] <= own_to[e] || head_to[e];
          engine_head[e] <= head_to[e];
          engine_first[e] <= own_to[e] && head.first;
          engine_last[e] <= (own_to[e] && head.own_last) || (head_to[e] && head.head_last);
          engine_head_follows[e] <= own_to[e] && head.head_follows;
          engine_close_window[e] <= issue && head.close_window && (current_engine == engine_t'(e));
          engine_close_head[e] <= issue && head.close_head && (head_engine == engine_t'(e));
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          engine_data[BEAT_BITS*e +: BEAT_BITS] <= '0;
        end else if (own_to[e] || head_to[e]) begin
          engine_data[BEAT_BITS*e +: BEAT_BITS] <= head.data;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          engine_index[INDEX_BITS*e +: INDEX_BITS] <= '0;
          engine_frame[FRAME_BITS*e +: FRAME_BITS] <= '0;
        end else if (own_to[e] && head.first) begin
          engine_index[INDEX_BITS*e +: INDEX_BITS] <= {head.window, {(INDEX_BITS - WINDOW_BITS){1'b0}}};
          engine_frame[FRAME_BITS*e +: FRAME_BITS] <= head.frame;
        end
      end

      // Count credits of both kinds
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          queue_credits[e] <= QUEUE_CREDIT_BITS'(WRITE_QUEUE_WORDS);
          ring_credits[e] <= RING_CREDIT_BITS'(RING_WORDS);
        end else begin
          queue_credits[e] <= queue_credits[e] - QUEUE_CREDIT_BITS'(own_to[e] || head_to[e]) + QUEUE_CREDIT_BITS'(queue_credit_in[e]);
          ring_credits[e] <= ring_credits[e] - RING_CREDIT_BITS'(own_to[e] || head_to[e]) + RING_CREDIT_BITS'(ring_credit_in[e]);
        end
      end

      assign credits_home[e] = (queue_credits[e] == QUEUE_CREDIT_BITS'(WRITE_QUEUE_WORDS)) && (ring_credits[e] == RING_CREDIT_BITS'(RING_WORDS));

      // Count own words waiting for the forward pass
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          backlog[e] <= '0;
        end else begin
          backlog[e] <= backlog[e] + BACKLOG_BITS'(own_to[e]) - BACKLOG_BITS'(consumed_in[e]);
        end
      end

      // Prepare the levels for the next choice
      // The choice is made a cycle ahead from the backlog as it will be.
      // Whether an own word leaves in this cycle is not known early enough, so
      // both outcomes are ranked and the registered own_sent picks one.
      assign level[BACKLOG_BITS*e +: BACKLOG_BITS] = backlog[e] - BACKLOG_BITS'(consumed_in[e]);
      assign level_sent[BACKLOG_BITS*e +: BACKLOG_BITS] = backlog[e] - BACKLOG_BITS'(consumed_in[e]) + BACKLOG_BITS'(head.word && (target == engine_t'(e)));
      assign all_engines[e] = 1'b1;
      assign other_engines[e] = (current_engine != engine_t'(e));
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_all <= '0;
      choice_all_sent <= '0;
      choice_other <= '0;
      own_sent <= 1'b0;
    end else begin
      choice_all <= fewest(level, all_engines);
      choice_all_sent <= fewest(level_sent, all_engines);
      choice_other <= fewest(level, other_engines);
      own_sent <= |own_to;
    end
  end

  // Count windows in flight for each frame number
  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      frame_done_count[f] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        frame_done_count[f] = frame_done_count[f] + DONE_COUNT_BITS'(done_in[e] && (done_frame_in[FRAME_BITS*e +: FRAME_BITS] == FRAME_BITS'(f)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FRAMES; f++) begin
        frame_windows[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FRAMES; f++) begin
        frame_windows[f] <= frame_windows[f] + FRAME_WINDOW_BITS'(issue && head.word && head.first && (head.frame == FRAME_BITS'(f))) - FRAME_WINDOW_BITS'(frame_done_count[f]);
      end
    end
  end

  // Report the drain
  assign quiet = !beat_valid && (fifo_count == '0) && !frame_open && !packet_open && !in_ready
      && !(|engine_valid) && !(|engine_close_window) && !(|engine_close_head)
      && (&credits_home) && (&idle_in) && lanes_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= quiet && (hold_input || config_wait);
    end
  end

endmodule
