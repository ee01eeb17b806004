// Symbol buffer and write queue

module siso_symbol_buffer
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic write_issue,
  output logic [RING_ADDR_BITS:0] write_position,
  output logic queue_empty,
  input  logic forward_read,
  input  logic [RING_ADDR_BITS-1:0] forward_address,
  input  logic [2:0] forward_word_tag,
  input  logic acquisition_read,
  input  logic [RING_ADDR_BITS-1:0] acquisition_address,
  input  logic [1:0] acquisition_word_tag,
  output logic forward_valid,
  output logic [15:0] forward_symbol,
  output logic [2:0] forward_tag,
  output logic acquisition_valid,
  output logic [15:0] acquisition_symbol,
  output logic [1:0] acquisition_tag,
  output logic [BEAT_BITS-1:0] read_data,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [RING_ADDR_BITS-1:0] bist_addr,
  input  logic [BEAT_BITS-1:0] bist_din
);

  localparam int QUEUE_BITS = $clog2(WRITE_QUEUE_WORDS);
  localparam int READ_LATENCY = 3;

  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS:0] queue_count;
  logic [WRITE_QUEUE_WORDS-1:0] entry_clock;
  logic [BEAT_BITS-1:0] queue_word [WRITE_QUEUE_WORDS];
  logic [BEAT_BITS-1:0] write_word;
  logic [QUEUE_BITS-1:0] write_entry;
  logic write_pending;

  logic sram_men;
  logic sram_ren;
  logic [RING_ADDR_BITS-1:0] sram_addr;

  logic [READ_LATENCY-1:0] forward_arrival;
  logic [2:0] forward_arrival_tag [READ_LATENCY];
  logic [READ_LATENCY-1:0] acquisition_arrival;
  logic [1:0] acquisition_arrival_tag [READ_LATENCY];
  logic forward_here;
  logic acquisition_here;

  logic [47:0] forward_word;
  logic [1:0] forward_left;
  logic forward_slot;
  logic forward_last;
  logic [47:0] acquisition_word;
  logic [1:0] acquisition_left;
  logic acquisition_last;

  // Store every arriving word in its queue entry
  // Each entry has its own clock gate, so the 24 x 64 flops need no hold multiplexers.
  for (genvar i = 0; i < WRITE_QUEUE_WORDS; i++) begin : entries
    siso_clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && (queue_tail == QUEUE_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clock[i])
    );

    logic [BEAT_BITS-1:0] stored;

    always_ff @(posedge entry_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_data;
      end
    end

    assign queue_word[i] = stored;
  end

  // Write the oldest word when no read wants the port
  // An arriving word can go to the macro in its first cycle, because it reaches its entry before the pins need it.
  assign write_pending = write_valid || (queue_count != '0);
  assign write_issue = write_pending && !forward_read && !acquisition_read;
  assign queue_empty = (queue_count == '0);

  // Give the macro the word of the last request from its entry
  // The entry is not written again before its credit has gone round the distributor, at least three cycles.
  always_comb begin
    write_word = '0;
    for (int i = 0; i < WRITE_QUEUE_WORDS; i++) begin
      if (write_entry == QUEUE_BITS'(i)) begin
        write_word = write_word | queue_word[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
      write_position <= '0;
      write_entry <= '0;
    end else begin
      if (write_valid) begin
        queue_tail <= (queue_tail == QUEUE_BITS'(WRITE_QUEUE_WORDS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (write_issue) begin
        write_entry <= queue_head;
        queue_head <= (queue_head == QUEUE_BITS'(WRITE_QUEUE_WORDS - 1)) ? '0 : queue_head + 1'b1;
        write_position <= write_position + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(write_valid) - (QUEUE_BITS+1)'(write_issue);
    end
  end

  // Check the queue and the read priority
  assert property (@(posedge clk) disable iff (!rst_n) !(forward_read && acquisition_read))
    else $error("symbol buffer: two reads in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && !write_issue && (queue_count == (QUEUE_BITS+1)'(WRITE_QUEUE_WORDS))))
    else $error("symbol buffer: write queue overflow");

  // Select the port operation
  assign sram_ren = forward_read || acquisition_read;
  assign sram_men = sram_ren || write_issue;
  assign sram_addr = forward_read ? forward_address : (acquisition_read ? acquisition_address : write_position[RING_ADDR_BITS-1:0]);

  siso_sram_sp_256x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .men(sram_men),
    .wen(write_issue),
    .ren(sram_ren),
    .addr(sram_addr),
    .din(write_word),
    .dout(read_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din)
  );

  // Follow each read to the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_arrival <= '0;
      acquisition_arrival <= '0;
      for (int i = 0; i < READ_LATENCY; i++) begin
        forward_arrival_tag[i] <= '0;
        acquisition_arrival_tag[i] <= '0;
      end
    end else begin
      forward_arrival <= {forward_arrival[READ_LATENCY-2:0], forward_read};
      acquisition_arrival <= {acquisition_arrival[READ_LATENCY-2:0], acquisition_read};
      forward_arrival_tag[0] <= forward_word_tag;
      acquisition_arrival_tag[0] <= acquisition_word_tag;
      for (int i = 1; i < READ_LATENCY; i++) begin
        forward_arrival_tag[i] <= forward_arrival_tag[i-1];
        acquisition_arrival_tag[i] <= acquisition_arrival_tag[i-1];
      end
    end
  end

  assign forward_here = forward_arrival[READ_LATENCY-1];
  assign acquisition_here = acquisition_arrival[READ_LATENCY-1];

  // Give the forward lane symbols 0 to 3
  // Symbol 0 is taken straight from the read register to save a cycle of latency.
  assign forward_valid = forward_here || (forward_left != '0);
  assign forward_symbol = forward_here ? read_data[15:0] : forward_word[15:0];
  assign forward_tag[2] = forward_here ? forward_arrival_tag[READ_LATENCY-1][2] : forward_slot;
  assign forward_tag[1] = forward_here && forward_arrival_tag[READ_LATENCY-1][1];
  assign forward_tag[0] = !forward_here && (forward_left == 2'd1) && forward_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_word <= '0;
      forward_left <= '0;
      forward_slot <= 1'b0;
      forward_last <= 1'b0;
    end else if (forward_here) begin
      forward_word <= read_data[63:16];
      forward_left <= 2'd3;
      forward_slot <= forward_arrival_tag[READ_LATENCY-1][2];
      forward_last <= forward_arrival_tag[READ_LATENCY-1][0];
    end else if (forward_left != '0) begin
      forward_word <= {16'b0, forward_word[47:16]};
      forward_left <= forward_left - 1'b1;
    end
  end

  // Give the acquisition lane symbols 3 to 0
  assign acquisition_valid = acquisition_here || (acquisition_left != '0);
  assign acquisition_symbol = acquisition_here ? read_data[63:48] : acquisition_word[47:32];
  assign acquisition_tag[1] = acquisition_here && acquisition_arrival_tag[READ_LATENCY-1][1];
  assign acquisition_tag[0] = !acquisition_here && (acquisition_left == 2'd1) && acquisition_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition_word <= '0;
      acquisition_left <= '0;
      acquisition_last <= 1'b0;
    end else if (acquisition_here) begin
      acquisition_word <= read_data[47:0];
      acquisition_left <= 2'd3;
      acquisition_last <= acquisition_arrival_tag[READ_LATENCY-1][0];
    end else if (acquisition_left != '0) begin
      acquisition_word <= {acquisition_word[31:0], 16'b0};
      acquisition_left <= acquisition_left - 1'b1;
    end
  end

endmodule
