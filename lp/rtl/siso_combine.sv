// Metric combine and LLR

module siso_combine #(
  parameter int TAG_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [8*12-1:0] in_alpha,
  input  logic [8*12-1:0] in_beta,
  input  logic [8*10-1:0] in_folded,
  input  logic [8:0] in_anchor,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [63:0] energy,
  input  logic [7:0] scale,
  input  logic [4:0] clamp,
  output logic out_valid,
  output logic [17:0] out_clamped_llr,
  output logic [TAG_BITS-1:0] out_tag
);

  import siso_pkg::*;

  localparam int ENTRY_BITS = METRIC_BITS + 3;
  localparam int LATENCY = 5;

  typedef logic [METRIC_BITS-1:0] value_t;
  typedef logic [ENTRY_BITS-1:0] entry_t;

  // Merge two sorted lists and keep the first four
  function automatic void merge(input entry_t left [4], input entry_t right [4], output entry_t merged [4]);
    logic left_ahead [4][4];
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; i + j < 4; j++) begin
        left_ahead[i][j] = $signed(left[i][ENTRY_BITS-1:3]) >= $signed(right[j][ENTRY_BITS-1:3]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      merged[k] = '0;
      for (int i = 0; i <= k; i++) begin
        logic take_left;
        logic take_right;
        take_left = left_ahead[i][k-i] && (i == k || !left_ahead[i][k-i-1]);
        take_right = !left_ahead[k-i][i] && (i == k || left_ahead[k-i-1][i]);
        merged[k] = merged[k] | ({ENTRY_BITS{take_left}} & left[i]) | ({ENTRY_BITS{take_right}} & right[i]);
      end
    end
  endfunction

  // Valid and tag pipeline
  logic valid_pipe [LATENCY];
  logic [TAG_BITS-1:0] tag_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LATENCY; n++) begin
        valid_pipe[n] <= 1'b0;
        tag_pipe[n] <= '0;
      end
    end else begin
      valid_pipe[0] <= in_valid;
      tag_pipe[0] <= in_tag;
      for (int n = 1; n < LATENCY; n++) begin
        valid_pipe[n] <= valid_pipe[n-1];
        tag_pipe[n] <= tag_pipe[n-1];
      end
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

  // Stage 1: best four branches into each state
  // The forward input is alpha_k-1 + B_k - E(0) and the backward input with its folded sum less E(0) gives beta_k + A_k - E(0),
  // so a branch only subtracts its energy, and the offset adds A_k(0) + B_k(0) back to match M exactly.
  value_t alpha [8];
  value_t beta [8];
  value_t partial [8][8];
  value_t state_best [8][4];
  value_t offset [8];
  value_t common;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [HALF_BITS:0] folded;
      folded = in_folded[(HALF_BITS+1)*s +: HALF_BITS+1];
      alpha[s] = in_alpha[METRIC_BITS*s +: METRIC_BITS];
      beta[s] = add_less(in_beta[METRIC_BITS*s +: METRIC_BITS], {{(METRIC_BITS-HALF_BITS-1){folded[HALF_BITS]}}, folded},
                         value_t'(energy[ENERGY_BITS-1:0]));
    end
  end

  // Rank the eight sums into a state with all 28 compares side by side. The modulo
  // compare is exact there because alpha plus gamma into one state spans less than
  // 2048, and equal sums share the label, so any strict order of ties will do.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic wins [8][8];
      logic [2:0] losses [8];
      for (int p = 0; p < 8; p++) begin
        partial[s][p] = alpha[p] - value_t'(energy[8*((s-p)&7) +: 8]);
      end
      for (int p = 0; p < 8; p++) begin
        wins[p][p] = 1'b1;
        for (int q = p + 1; q < 8; q++) begin
          value_t difference;
          difference = partial[s][p] - partial[s][q];
          wins[p][q] = !difference[METRIC_BITS-1];
          wins[q][p] = !wins[p][q];
        end
      end
      for (int p = 0; p < 8; p++) begin
        losses[p] = '0;
        for (int q = 0; q < 8; q++) begin
          losses[p] = losses[p] + 3'(!wins[p][q]);
        end
      end
      for (int k = 0; k < 4; k++) begin
        state_best[s][k] = '0;
        for (int p = 0; p < 8; p++) begin
          state_best[s][k] = state_best[s][k] | ({METRIC_BITS{losses[p] == 3'(k)}} & partial[s][p]);
        end
      end
    end
  end

  // Normalize both vectors against state 0 with one offset per state
  assign common = {{(METRIC_BITS-9){in_anchor[8]}}, in_anchor} - beta[0] - alpha[0];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      offset[s] = beta[s] + common;
    end
  end

  value_t stage1_best [8][4];
  value_t stage1_offset [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 4; k++) begin
          stage1_best[s][k] <= '0;
        end
        stage1_offset[s] <= '0;
      end
    end else begin
      stage1_best <= state_best;
      stage1_offset <= offset;
    end
  end

  // Stage 2: label with the Gray code and merge pairs of states
  entry_t labeled [8][4];
  entry_t pair_best [4][4];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 4; k++) begin
        labeled[s][k] = {value_t'(stage1_best[s][k] + stage1_offset[s]), 3'(s ^ (s >> 1))};
      end
    end
    for (int q = 0; q < 4; q++) begin
      merge(labeled[2*q], labeled[2*q+1], pair_best[q]);
    end
  end

  entry_t stage2_best [4][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        for (int k = 0; k < 4; k++) begin
          stage2_best[q][k] <= '0;
        end
      end
    end else begin
      stage2_best <= pair_best;
    end
  end

  // Stage 3: first four of all 64 branches
  entry_t half_best [2][4];
  entry_t list [4];

  always_comb begin
    merge(stage2_best[0], stage2_best[1], half_best[0]);
    merge(stage2_best[2], stage2_best[3], half_best[1]);
    merge(half_best[0], half_best[1], list);
  end

  entry_t stage3_list [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        stage3_list[k] <= '0;
      end
    end else begin
      stage3_list <= list;
    end
  end

  // Stage 4: gap to the first competitor of each bit
  value_t gap [1:3];
  logic [GAP_BITS-2:0] chosen_gap [3];
  logic saturate [3];
  logic unopposed [3];
  logic negative [3];
  logic scale_zero;

  assign scale_zero = scale == '0;

  // Saturate a gap of 2048 or more here, because any nonzero scale takes it past 31.
  always_comb begin
    for (int j = 1; j < 4; j++) begin
      gap[j] = stage3_list[0][ENTRY_BITS-1:3] - stage3_list[j][ENTRY_BITS-1:3];
    end
    for (int i = 0; i < 3; i++) begin
      logic found;
      value_t chosen;
      found = 1'b0;
      chosen = '0;
      for (int j = 1; j < 4; j++) begin
        if (!found && stage3_list[j][i] != stage3_list[0][i]) begin
          found = 1'b1;
          chosen = gap[j];
        end
      end
      chosen_gap[i] = chosen[GAP_BITS-2:0];
      saturate[i] = !found || (chosen[GAP_BITS-1] && !scale_zero);
      unopposed[i] = !found;
      negative[i] = stage3_list[0][i];
    end
  end

  logic [GAP_BITS-2:0] stage4_gap [3];
  logic stage4_saturate [3];
  logic stage4_unopposed [3];
  logic stage4_negative [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        stage4_gap[i] <= '0;
        stage4_saturate[i] <= 1'b0;
        stage4_unopposed[i] <= 1'b0;
        stage4_negative[i] <= 1'b0;
      end
    end else begin
      stage4_gap <= chosen_gap;
      stage4_saturate <= saturate;
      stage4_unopposed <= unopposed;
      stage4_negative <= negative;
    end
  end

  // Stage 5: scale and clamp
  logic [LANE_LLR_BITS-1:0] llr;
  logic [LANE_LLR_BITS-1:0] out_llr;
  logic stage5_unopposed [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [GAP_BITS+SCALE_BITS-2:0] product;
      logic [4:0] magnitude;
      product = stage4_gap[i] * scale;
      if (stage4_saturate[i] || product[GAP_BITS+SCALE_BITS-2:11] != '0)
        magnitude = 5'(LLR_MAX);
      else
        magnitude = product[10:6];
      llr[LLR_BITS*i +: LLR_BITS] = stage4_negative[i] ? -{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_llr <= '0;
    else
      out_llr <= llr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        stage5_unopposed[i] <= 1'b0;
      end
    end else begin
      stage5_unopposed <= stage4_unopposed;
    end
  end

  // Give unopposed bits the configured magnitude
  // The registered LLR of an unopposed bit is +/-31, so its top bit is the sign.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [LLR_BITS-1:0] registered;
      logic [LLR_BITS-1:0] clamped;
      registered = out_llr[LLR_BITS*i +: LLR_BITS];
      clamped = registered[LLR_BITS-1] ? -{1'b0, clamp} : {1'b0, clamp};
      out_clamped_llr[LLR_BITS*i +: LLR_BITS] = stage5_unopposed[i] ? clamped : registered;
    end
  end

endmodule
