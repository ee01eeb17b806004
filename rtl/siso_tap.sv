// Test access port

module siso_tap
  import siso_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  input  logic jtag_trst_n,
  output logic jtag_tdo,
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic bist_request,
  input  logic bist_request_ack_sync,
  input  logic bist_done_req_sync,
  output logic bist_done_ack,
  input  logic [5*ENGINES:0] bist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam int STATUS_BITS = 32;
  localparam logic [IR_BITS-1:0] IR_CAPTURE = 4'b0101;
  localparam int RESULT_BITS = 5 * ENGINES + 1;

  logic tap_clk;
  logic tap_rst_n;
  logic handshake_rst_n;
  logic handshake_active;

  tap_state_t state;
  tap_state_t state_next;
  logic [IR_BITS-1:0] ir;
  logic [IR_BITS-1:0] ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic long_dr;

  logic ack_seen;
  logic done_seen;
  logic run_asked;
  logic run_free;
  logic run_update;
  logic run_dropped;
  logic [1:0] bist_state;
  logic [RESULT_BITS-1:0] bist_result_held;
  logic [STATUS_BITS-1:0] status;

  // Select the TAP clock
  // The kit mux is instantiated so that the flow can find it and define the
  // test-mode clock on its output.
  sg13g2_mux2_1 u_clock_mux (
    .A0(jtag_tck),
    .A1(clk),
    .S(test_mode),
    .X(tap_clk)
  );

  // Select the resets
  // A kit mux keeps the reset choice glitch-free and out of logic optimization.
  sg13g2_mux2_1 u_reset_mux (
    .A0(jtag_trst_n),
    .A1(rst_n),
    .S(test_mode),
    .X(tap_rst_n)
  );

  siso_reset_sync u_handshake_reset (
    .clk(tap_clk),
    .rst_n_in(tap_rst_n & rst_n),
    .test_mode(test_mode),
    .rst_n_out(handshake_rst_n)
  );

  // Bring the handshake reset into the status logic
  // The synchronized reset is sampled rather than rst_n because it stays low
  // until two TAP clock edges after rst_n rises, so a short pulse is not missed.
  siso_sync u_handshake_active_sync (
    .clk(tap_clk),
    .rst_n(tap_rst_n),
    .d(handshake_rst_n),
    .q(handshake_active)
  );

  // Synchronize the clk side
  siso_sync u_ack_sync (
    .clk(tap_clk),
    .rst_n(handshake_rst_n),
    .d(bist_request_ack_sync),
    .q(ack_seen)
  );

  siso_sync u_done_sync (
    .clk(tap_clk),
    .rst_n(handshake_rst_n),
    .d(bist_done_req_sync),
    .q(done_seen)
  );

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Shift and update the instruction
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {jtag_tdi, ir_shift[IR_BITS-1:1]};
        UPDATE_IR: ir <= ir_shift;
        default: ;
      endcase
    end
  end

  // Capture and shift the data registers
  // Every code other than IDCODE, BIST_RUN and BIST_STATUS selects the
  // one-bit bypass register.
  assign long_dr = (ir == IR_IDCODE) || (ir == IR_BIST_STATUS);

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (ir == IR_IDCODE) begin
        dr_shift <= IDCODE_VALUE;
      end else if (ir == IR_BIST_STATUS) begin
        dr_shift <= status;
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (long_dr) begin
        dr_shift <= {jtag_tdi, dr_shift[STATUS_BITS-1:1]};
      end else begin
        dr_shift[0] <= jtag_tdi;
      end
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= dr_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

  // Request a run
  // A run is refused while one is in progress, including a march that the
  // clk side still holds acknowledged after this port was reset.
  assign run_asked = (state == UPDATE_DR) && (ir == IR_BIST_RUN) && dr_shift[0];
  assign run_free = handshake_active && (bist_state != BIST_RUNNING) && !bist_request && !ack_seen && !done_seen;
  assign run_update = run_asked && run_free;
  assign run_dropped = run_asked && !handshake_active && (bist_state != BIST_RUNNING);

  always_ff @(posedge tap_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bist_request <= 1'b0;
    end else if (run_update) begin
      bist_request <= 1'b1;
    end else if (ack_seen) begin
      bist_request <= 1'b0;
    end
  end

  // Acknowledge the result
  always_ff @(posedge tap_clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      bist_done_ack <= 1'b0;
    end else begin
      bist_done_ack <= done_seen;
    end
  end

  // Keep the status
  // rst_n clears the handshake but not this logic, so a request in flight, a
  // running march and a request made while the handshake is held in reset
  // all read aborted.
  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_state <= BIST_IDLE;
      bist_result_held <= '0;
    end else if (done_seen && !bist_done_ack) begin
      bist_state <= BIST_DONE;
      bist_result_held <= bist_result;
    end else if (bist_state == BIST_RUNNING && !handshake_active) begin
      bist_state <= BIST_ABORTED;
    end else if (run_update) begin
      bist_state <= BIST_RUNNING;
    end else if (run_dropped) begin
      bist_state <= BIST_ABORTED;
    end
  end

  assign status = (bist_state == BIST_DONE) ? STATUS_BITS'({bist_result_held, bist_state}) : STATUS_BITS'(bist_state);

endmodule
