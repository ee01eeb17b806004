// Add-compare-select recursion, release 4.0 (150 MHz speed grade)

module siso_acs #(
  parameter bit BACKWARD = 0,
  parameter bit HAS_START = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic start_ahead,
  input  logic load,
  input  logic [8*12-1:0] load_metric,
  input  logic [8*10-1:0] in_folded,
  input  logic [63:0] energy,
  output logic [8*12-1:0] metric
);

  import siso_pkg::*;

  logic [METRIC_BITS-1:0] previous [8];
  logic [METRIC_BITS-1:0] candidate [8][8];
  logic [METRIC_BITS-1:0] group_best [8][2];
  logic [METRIC_BITS-1:0] best [8];
  logic [8*METRIC_BITS-1:0] next_metric;

  // Modulo compare
  function automatic logic at_least(input logic [METRIC_BITS-1:0] a, input logic [METRIC_BITS-1:0] b);
    logic [METRIC_BITS-1:0] difference;
    difference = a - b;
    return !difference[METRIC_BITS-1];
  endfunction

  // Pick the largest of four with six parallel compares
  function automatic logic [METRIC_BITS-1:0] best_of_four(input logic [METRIC_BITS-1:0] value [4]);
    logic wins [4][4];
    logic [METRIC_BITS-1:0] result;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        wins[i][j] = at_least(value[i], value[j]);
        wins[j][i] = !wins[i][j];
      end
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      logic chosen;
      chosen = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i)
          chosen = chosen & wins[i][j];
      end
      result = result | ({METRIC_BITS{chosen}} & value[i]);
    end
    return result;
  endfunction

  // Window start flags, one for each source state
  // The flag comes in one cycle ahead (the branch metric unit's input tag) and
  // is registered here on every cycle, as the branch metric unit registers
  // its output tag, so that each flag equals that unit's first-step tag bit.
  // Each source state's zeroing then has a flop of its own beside its
  // multiplexer, instead of one flag spread over the whole recursion. A
  // recursion that never starts a window (HAS_START = 0) has no flags.
  logic [7:0] start;

  if (HAS_START) begin : g_start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        start <= '0;
      else
        start <= {8{start_ahead}};
    end
  end else begin : g_no_start
    assign start = '0;
  end

  // Zero the old vector at a window start
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      previous[s] = start[s] ? '0 : metric[METRIC_BITS*s +: METRIC_BITS];
    end
  end

  // Form candidates by target and source state
  // A branch metric is the folded sum of its source state less the energy of its distance, (t - u) forward and
  // (u - t) backward.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        logic [HALF_BITS:0] folded;
        logic [ENERGY_BITS-1:0] branch_energy;
        folded = in_folded[(HALF_BITS+1)*u +: HALF_BITS+1];
        if (BACKWARD)
          branch_energy = energy[ENERGY_BITS*((u-t)&7) +: ENERGY_BITS];
        else
          branch_energy = energy[ENERGY_BITS*((t-u)&7) +: ENERGY_BITS];
        candidate[t][u] = add_less(previous[u], {{(METRIC_BITS-HALF_BITS-1){folded[HALF_BITS]}}, folded},
                                   METRIC_BITS'(branch_energy));
      end
    end
  end

  // Select the survivor of each target
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      group_best[t][0] = best_of_four(candidate[t][0:3]);
      group_best[t][1] = best_of_four(candidate[t][4:7]);
      best[t] = at_least(group_best[t][0], group_best[t][1]) ? group_best[t][0] : group_best[t][1];
      next_metric[METRIC_BITS*t +: METRIC_BITS] = best[t];
    end
  end

  // Metric register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      metric <= '0;
    else if (step)
      metric <= next_metric;
    else if (load)
      metric <= load_metric;
  end

endmodule
