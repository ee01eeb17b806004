// Katsura-SISO top level

module katsura_siso
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // West stream
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [1:0] in_tag,
  input  logic in_valid,
  output logic in_ready,

  // East lanes
  output logic [ENGINES-1:0] out_valid,
  output logic [LANE_LLR_BITS*ENGINES-1:0] out_llr,
  output logic [INDEX_BITS*ENGINES-1:0] out_index,
  output logic [FRAME_BITS*ENGINES-1:0] out_frame,
  output logic out_status,

  // Scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic scan_en,
  input  logic test_mode,

  // Test access port
  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  input  logic jtag_trst_n,
  output logic jtag_tdo
);

  logic reset_n;

  // Distributor to engines
  logic [ENGINES-1:0] word_valid;
  logic [ENGINES-1:0] word_head;
  logic [BEAT_BITS*ENGINES-1:0] word_data;
  logic [ENGINES-1:0] word_first;
  logic [INDEX_BITS*ENGINES-1:0] word_index;
  logic [FRAME_BITS*ENGINES-1:0] word_frame;
  logic [ENGINES-1:0] word_last;
  logic [ENGINES-1:0] word_head_follows;
  logic [ENGINES-1:0] close_window;
  logic [ENGINES-1:0] close_head;

  // Engines to distributor
  logic [ENGINES-1:0] queue_credit;
  logic [ENGINES-1:0] ring_credit;
  logic [ENGINES-1:0] fwd_consumed;
  logic [ENGINES-1:0] window_done;
  logic [FRAME_BITS*ENGINES-1:0] window_done_frame;
  logic [ENGINES-1:0] engine_idle;

  // Engine lanes
  logic [ENGINES-1:0] lane_valid;
  logic [LANE_LLR_BITS*ENGINES-1:0] lane_llr;
  logic [INDEX_BITS*ENGINES-1:0] lane_index;
  logic [FRAME_BITS*ENGINES-1:0] lane_frame;
  logic lanes_idle;

  // Configuration
  logic config_write;
  logic [7:0] config_address;
  logic [31:0] config_value;
  logic config_last;
  logic config_drop;
  logic report_cut;
  logic report_discard;
  logic [INDEX_BITS-1:0] frame_length;
  logic [15:0] tap0;
  logic [15:0] tap1;
  logic [63:0] energy;
  logic [SCALE_BITS-1:0] scale;
  logic [CLAMP_BITS-1:0] clamp;
  logic config_applied;
  logic status_valid;
  logic [INDEX_BITS-1:0] status_count;
  logic [4:0] status_flags;

  // BIST
  logic hold_input;
  logic drained;
  logic bist_running;
  logic [ENGINES-1:0] bist_start;
  logic [ENGINES-1:0] bist_busy;
  logic [ENGINE_MACROS*ENGINES-1:0] bist_fail;
  logic bist_request;
  logic bist_request_sync;
  logic bist_request_ack;
  logic bist_done_req;
  logic bist_done_ack;
  logic bist_done_ack_sync;
  logic [ENGINE_MACROS*ENGINES:0] bist_result;

  // Synchronize the clk-domain reset
  siso_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  siso_distributor u_distributor (
    .clk(clk),
    .rst_n(reset_n),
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
    .status_sent(out_status),
    .hold_input(hold_input),
    .bist_running(bist_running),
    .lanes_idle(lanes_idle),
    .drained(drained),
    .engine_valid(word_valid),
    .engine_head(word_head),
    .engine_data(word_data),
    .engine_first(word_first),
    .engine_index(word_index),
    .engine_frame(word_frame),
    .engine_last(word_last),
    .engine_head_follows(word_head_follows),
    .engine_close_window(close_window),
    .engine_close_head(close_head),
    .queue_credit(queue_credit),
    .ring_credit(ring_credit),
    .fwd_consumed(fwd_consumed),
    .window_done(window_done),
    .window_done_frame(window_done_frame),
    .engine_idle(engine_idle)
  );

  siso_config u_config (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write(config_write),
    .address(config_address),
    .value(config_value),
    .last(config_last),
    .drop(config_drop),
    .report_cut(report_cut),
    .report_discard(report_discard),
    .drained(drained),
    .frame_length(frame_length),
    .tap0(tap0),
    .tap1(tap1),
    .energy(energy),
    .scale(scale),
    .clamp(clamp),
    .applied(config_applied),
    .status_valid(status_valid),
    .status_count(status_count),
    .status_flags(status_flags)
  );

  generate
    for (genvar e = 0; e < ENGINES; e++) begin : engines
      siso_engine u_engine (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .in_valid(word_valid[e]),
        .in_head(word_head[e]),
        .in_data(word_data[BEAT_BITS*e +: BEAT_BITS]),
        .in_first(word_first[e]),
        .in_index(word_index[INDEX_BITS*e +: INDEX_BITS]),
        .in_frame(word_frame[FRAME_BITS*e +: FRAME_BITS]),
        .in_last(word_last[e]),
        .in_head_follows(word_head_follows[e]),
        .close_window(close_window[e]),
        .close_head(close_head[e]),
        .queue_credit(queue_credit[e]),
        .ring_credit(ring_credit[e]),
        .fwd_consumed(fwd_consumed[e]),
        .cfg_tap0(tap0),
        .cfg_tap1(tap1),
        .cfg_energy(energy),
        .cfg_scale(scale),
        .cfg_clamp(clamp),
        .cfg_update(config_applied),
        .out_valid(lane_valid[e]),
        .out_llr(lane_llr[LANE_LLR_BITS*e +: LANE_LLR_BITS]),
        .out_index(lane_index[INDEX_BITS*e +: INDEX_BITS]),
        .out_frame(lane_frame[FRAME_BITS*e +: FRAME_BITS]),
        .window_done(window_done[e]),
        .window_done_frame(window_done_frame[FRAME_BITS*e +: FRAME_BITS]),
        .idle(engine_idle[e]),
        .bist_start(bist_start[e]),
        .bist_busy(bist_busy[e]),
        .bist_fail(bist_fail[ENGINE_MACROS*e +: ENGINE_MACROS])
      );
    end
  endgenerate

  siso_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .engine_valid(lane_valid),
    .engine_llr(lane_llr),
    .engine_index(lane_index),
    .engine_frame(lane_frame),
    .status_valid(status_valid),
    .status_count(status_count),
    .status_flags(status_flags),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .out_index(out_index),
    .out_frame(out_frame),
    .out_status(out_status),
    .lanes_idle(lanes_idle)
  );

  // Bring the TAP handshake into clk
  siso_sync u_request_sync (
    .clk(clk),
    .rst_n(reset_n),
    .d(bist_request),
    .q(bist_request_sync)
  );

  siso_sync u_done_ack_sync (
    .clk(clk),
    .rst_n(reset_n),
    .d(bist_done_ack),
    .q(bist_done_ack_sync)
  );

  siso_bist_ctrl #(
    .ENGINES(ENGINES)
  ) u_bist_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .request_sync(bist_request_sync),
    .request_ack(bist_request_ack),
    .done_req(bist_done_req),
    .done_ack_sync(bist_done_ack_sync),
    .result(bist_result),
    .hold_input(hold_input),
    .drained(drained),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_fail(bist_fail),
    .running(bist_running)
  );

  siso_tap #(
    .ENGINES(ENGINES)
  ) u_tap (
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .clk(clk),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .bist_request(bist_request),
    .bist_request_ack_sync(bist_request_ack),
    .bist_done_req_sync(bist_done_req),
    .bist_done_ack(bist_done_ack),
    .bist_result(bist_result)
  );

  // Leave the scan outputs low until the chains are inserted
  assign scan_out = '0;

endmodule
