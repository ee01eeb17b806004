// Output lanes

module siso_output
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Engine lanes
  input  logic [ENGINES-1:0] engine_valid,
  input  logic [LANE_LLR_BITS*ENGINES-1:0] engine_llr,
  input  logic [INDEX_BITS*ENGINES-1:0] engine_index,
  input  logic [FRAME_BITS*ENGINES-1:0] engine_frame,

  // Status word
  input  logic status_valid,
  input  logic [INDEX_BITS-1:0] status_count,
  input  logic [4:0] status_flags,

  // East edge
  output logic [ENGINES-1:0] out_valid,
  output logic [LANE_LLR_BITS*ENGINES-1:0] out_llr,
  output logic [INDEX_BITS*ENGINES-1:0] out_index,
  output logic [FRAME_BITS*ENGINES-1:0] out_frame,
  output logic out_status,

  output logic lanes_idle
);

  // Put the status word on lane 0
  // The status word is sent only once every lane has drained, so it never
  // meets an LLR of engine 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid[0] <= 1'b0;
      out_llr[LANE_LLR_BITS-1:0] <= '0;
      out_index[INDEX_BITS-1:0] <= '0;
      out_frame[FRAME_BITS-1:0] <= '0;
      out_status <= 1'b0;
    end else if (status_valid) begin
      out_valid[0] <= 1'b1;
      out_llr[LANE_LLR_BITS-1:0] <= LANE_LLR_BITS'(status_flags);
      out_index[INDEX_BITS-1:0] <= status_count;
      out_frame[FRAME_BITS-1:0] <= '0;
      out_status <= 1'b1;
    end else begin
      out_valid[0] <= engine_valid[0];
      out_llr[LANE_LLR_BITS-1:0] <= engine_valid[0] ? engine_llr[LANE_LLR_BITS-1:0] : '0;
      out_index[INDEX_BITS-1:0] <= engine_valid[0] ? engine_index[INDEX_BITS-1:0] : '0;
      out_frame[FRAME_BITS-1:0] <= engine_valid[0] ? engine_frame[FRAME_BITS-1:0] : '0;
      out_status <= 1'b0;
    end
  end

  // Register the other lanes
  generate
    for (genvar e = 1; e < ENGINES; e++) begin : lanes
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid[e] <= 1'b0;
          out_llr[LANE_LLR_BITS*e +: LANE_LLR_BITS] <= '0;
          out_index[INDEX_BITS*e +: INDEX_BITS] <= '0;
          out_frame[FRAME_BITS*e +: FRAME_BITS] <= '0;
        end else begin
          out_valid[e] <= engine_valid[e];
          out_llr[LANE_LLR_BITS*e +: LANE_LLR_BITS] <= engine_valid[e] ? engine_llr[LANE_LLR_BITS*e +: LANE_LLR_BITS] : '0;
          out_index[INDEX_BITS*e +: INDEX_BITS] <= engine_valid[e] ? engine_index[INDEX_BITS*e +: INDEX_BITS] : '0;
          out_frame[FRAME_BITS*e +: FRAME_BITS] <= engine_valid[e] ? engine_frame[FRAME_BITS*e +: FRAME_BITS] : '0;
        end
      end
    end
  endgenerate

  assign lanes_idle = !(|out_valid);

endmodule
