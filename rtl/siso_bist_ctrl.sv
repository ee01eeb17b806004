// Memory BIST controller

module siso_bist_ctrl
  import siso_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request_sync,
  output logic request_ack,
  output logic done_req,
  input  logic done_ack_sync,
  output logic [5*ENGINES:0] result,
  output logic hold_input,
  input  logic drained,
  output logic [ENGINES-1:0] bist_start,
  input  logic [ENGINES-1:0] bist_busy,
  input  logic [5*ENGINES-1:0] bist_fail,
  output logic running
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    START,
    MARCH,
    COLLECT,
    REPORT,
    RELEASE
  } state_t;

  state_t state;
  logic [ENGINES-1:0] busy_seen;
  logic take;
  logic marching;
  logic engaged;
  logic all_finished;

  assign take = (state == IDLE) && request_sync && !request_ack;
  assign marching = (state == HOLD) || (state == START) || (state == MARCH);
  assign engaged = marching || (state == COLLECT) || (state == REPORT);
  assign all_finished = (&(busy_seen | bist_busy)) && !(|bist_busy);

  // Sequence a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (drained) begin
            state <= START;
          end
        end
        START: begin
          state <= MARCH;
        end
        MARCH: begin
          if (all_finished) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          state <= REPORT;
        end
        REPORT: begin
          if (done_ack_sync) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!done_ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Acknowledge the request
  // The acknowledge stays high until the result has been taken, so the test
  // access port sees a run in progress even after its own reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_ack <= 1'b0;
    end else if (take) begin
      request_ack <= 1'b1;
    end else if (!request_sync && !engaged) begin
      request_ack <= 1'b0;
    end
  end

  // Drive the distributor and the engines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_input <= 1'b0;
      running <= 1'b0;
      bist_start <= '0;
    end else begin
      hold_input <= (take || marching) && !(state == MARCH && all_finished);
      running <= (state == START) || (state == MARCH && !all_finished);
      bist_start <= {ENGINES{state == HOLD && drained}};
    end
  end

  // Wait for every engine to have been busy
  // An engine's busy may come back some cycles after its start, so the march
  // ends only when each engine has shown busy and none is busy now.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= '0;
    end else if (state == START) begin
      busy_seen <= '0;
    end else if (state == MARCH) begin
      busy_seen <= busy_seen | bist_busy;
    end
  end

  // Hold the result for the test access port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == COLLECT) begin
      result <= {bist_fail, |bist_fail};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_req <= 1'b0;
    end else if (state == COLLECT) begin
      done_req <= 1'b1;
    end else if (state == REPORT && done_ack_sync) begin
      done_req <= 1'b0;
    end
  end

endmodule
