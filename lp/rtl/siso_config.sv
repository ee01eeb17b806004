// Configuration unit

module siso_config
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Beats and reports from the distributor
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] value,
  input  logic last,
  input  logic drop,
  input  logic report_cut,
  input  logic report_discard,
  input  logic drained,

  // Applied values
  output logic [INDEX_BITS-1:0] frame_length,
  output logic [15:0] tap0,
  output logic [15:0] tap1,
  output logic [63:0] energy,
  output logic [SCALE_BITS-1:0] scale,
  output logic [CLAMP_BITS-1:0] clamp,
  output logic applied,

  // Status word
  output logic status_valid,
  output logic [INDEX_BITS-1:0] status_count,
  output logic [4:0] status_flags
);

  localparam int REGISTERS = 7;

  logic [INDEX_BITS-1:0] staged_length;
  logic [15:0] staged_tap0;
  logic [15:0] staged_tap1;
  logic [31:0] staged_energy_low;
  logic [31:0] staged_energy_high;
  logic [SCALE_BITS-1:0] staged_scale;
  logic [CLAMP_BITS-1:0] staged_clamp;
  logic [REGISTERS-1:0] written;
  logic unknown;
  logic pending;

  logic dropped;
  logic cut_seen;
  logic discard_seen;

  logic length_good;
  logic apply;
  logic starting;
  logic staged_clock;
  logic applied_clock;

  // Open the gates in reset
  // A gated register takes its reset value only on an edge of its own clock in a simulator that sees no falling
  // edge of the reset at time zero, so every gate of the configuration stays open until the first edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      starting <= 1'b1;
    else
      starting <= 1'b0;
  end

  // Stage the packet
  siso_clock_gate u_staged_gate (
    .clk(clk),
    .enable(write || starting),
    .test_enable(scan_en),
    .gated_clk(staged_clock)
  );

  always_ff @(posedge staged_clock or negedge rst_n) begin
    if (!rst_n) begin
      staged_length <= '0;
      staged_tap0 <= '0;
      staged_tap1 <= '0;
      staged_energy_low <= '0;
      staged_energy_high <= '0;
      staged_scale <= '0;
      staged_clamp <= '0;
    end else if (write) begin
      case (address)
        REG_FRAME_LENGTH: staged_length <= value[INDEX_BITS-1:0];
        REG_TAP0: staged_tap0 <= value[15:0];
        REG_TAP1: staged_tap1 <= value[15:0];
        REG_ENERGY_LOW: staged_energy_low <= value;
        REG_ENERGY_HIGH: staged_energy_high <= value;
        REG_LLR_SCALE: staged_scale <= value[SCALE_BITS-1:0];
        REG_LLR_CLAMP: staged_clamp <= value[CLAMP_BITS-1:0];
        default: ;
      endcase
    end
  end

  // Mark written registers and unknown addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      unknown <= 1'b0;
    end else if (drop || apply) begin
      written <= '0;
      unknown <= 1'b0;
    end else if (write) begin
      case (address)
        REG_FRAME_LENGTH: written[0] <= 1'b1;
        REG_TAP0: written[1] <= 1'b1;
        REG_TAP1: written[2] <= 1'b1;
        REG_ENERGY_LOW: written[3] <= 1'b1;
        REG_ENERGY_HIGH: written[4] <= 1'b1;
        REG_LLR_SCALE: written[5] <= 1'b1;
        REG_LLR_CLAMP: written[6] <= 1'b1;
        default: unknown <= 1'b1;
      endcase
    end
  end

  // Wait for the drain after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (apply) begin
      pending <= 1'b0;
    end else if (write && last) begin
      pending <= 1'b1;
    end
  end

  assign apply = pending && drained;

  // Refuse a length that is zero or not a multiple of four
  assign length_good = (staged_length[1:0] == 2'b00) && (staged_length[INDEX_BITS-1:2] != '0);

  // Apply the staged values together
  siso_clock_gate u_applied_gate (
    .clk(clk),
    .enable(apply || starting),
    .test_enable(scan_en),
    .gated_clk(applied_clock)
  );

  always_ff @(posedge applied_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_length <= RESET_FRAME_LENGTH;
      tap0 <= RESET_TAP0;
      tap1 <= RESET_TAP1;
      energy <= RESET_ENERGY;
      scale <= RESET_LLR_SCALE;
      clamp <= RESET_LLR_CLAMP;
    end else if (apply) begin
      if (written[0] && length_good) begin
        frame_length <= staged_length;
      end
      if (written[1]) begin
        tap0 <= staged_tap0;
      end
      if (written[2]) begin
        tap1 <= staged_tap1;
      end
      if (written[3]) begin
        energy[31:0] <= staged_energy_low;
      end
      if (written[4]) begin
        energy[63:32] <= staged_energy_high;
      end
      if (written[5]) begin
        scale <= staged_scale;
      end
      if (written[6]) begin
        clamp <= staged_clamp;
      end
    end
  end

  // Collect events since the last status word
  // An event in the cycle of the status word is kept for the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      cut_seen <= 1'b0;
      discard_seen <= 1'b0;
    end else begin
      dropped <= drop || (dropped && !apply);
      cut_seen <= report_cut || (cut_seen && !apply);
      discard_seen <= report_discard || (discard_seen && !apply);
    end
  end

  // Send the status word
  // The engines copy the applied values on their own gated clocks in the cycle after an apply, and after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      applied <= 1'b1;
      status_flags <= '0;
    end else begin
      status_valid <= apply;
      applied <= apply || starting;
      status_flags <= apply ? {discard_seen, cut_seen, dropped, unknown, written[0] && !length_good} : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_count <= '0;
    end else if (apply) begin
      status_count <= status_count + 1'b1;
    end
  end

endmodule
