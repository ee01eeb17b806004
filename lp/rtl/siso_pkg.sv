// Katsura-SISO package

package siso_pkg;

  // Sizing
  parameter int ENGINES = 2;

  // Stream and lanes
  parameter int SYMBOLS_PER_BEAT = 4;
  parameter int BEAT_BITS = 64;
  parameter int INDEX_BITS = 15;
  parameter int FRAME_BITS = 3;
  parameter int LLR_BITS = 6;
  parameter int LANE_LLR_BITS = 3 * LLR_BITS;

  // Windows
  parameter int WINDOW_SYMBOLS = 256;
  parameter int WINDOW_WORDS = 64;
  parameter int HEAD_SYMBOLS = 32;
  parameter int HEAD_WORDS = 8;

  // Arithmetic
  parameter int SAMPLE_BITS = 8;
  parameter int PRODUCT_BITS = 8;
  parameter int HALF_BITS = 9;
  parameter int GAMMA_BITS = 11;
  parameter int METRIC_BITS = 12;
  parameter int SUM_BITS = 13;
  parameter int GAP_BITS = 12;
  parameter int ENERGY_BITS = 8;
  parameter int SCALE_BITS = 8;
  parameter int LLR_MAX = 31;
  parameter int CLAMP_BITS = 5;

  // Input tags
  parameter logic [1:0] TAG_DATA = 2'd0;
  parameter logic [1:0] TAG_FRAME = 2'd1;
  parameter logic [1:0] TAG_CONFIG = 2'd2;
  parameter logic [1:0] TAG_CONFIG_LAST = 2'd3;

  // Configuration register addresses
  parameter logic [7:0] REG_FRAME_LENGTH = 8'h00;
  parameter logic [7:0] REG_TAP0 = 8'h01;
  parameter logic [7:0] REG_TAP1 = 8'h02;
  parameter logic [7:0] REG_ENERGY_LOW = 8'h03;
  parameter logic [7:0] REG_ENERGY_HIGH = 8'h04;
  parameter logic [7:0] REG_LLR_SCALE = 8'h05;
  parameter logic [7:0] REG_LLR_CLAMP = 8'h06;

  // Configuration reset values
  parameter logic [14:0] RESET_FRAME_LENGTH = 15'd21600;
  parameter logic [15:0] RESET_TAP0 = 16'h0040;
  parameter logic [15:0] RESET_TAP1 = 16'h0000;
  parameter logic [63:0] RESET_ENERGY = 64'h0;
  parameter logic [7:0] RESET_LLR_SCALE = 8'd8;
  parameter logic [CLAMP_BITS-1:0] RESET_LLR_CLAMP = 5'd31;

  // Memory sizes
  parameter int RING_WORDS = 256;
  parameter int RING_ADDR_BITS = 8;
  parameter int STORE_WORDS = 512;
  parameter int STORE_ADDR_BITS = 9;
  parameter int STORE_MACROS = 4;
  parameter int WRITE_QUEUE_WORDS = (ENGINES >= 4) ? 24 : 8;
  parameter int ENGINE_MACROS = 5;

  // Test access port
  parameter int IR_BITS = 4;
  parameter logic [3:0] IR_IDCODE = 4'b0001;
  parameter logic [3:0] IR_BIST_RUN = 4'b1000;
  parameter logic [3:0] IR_BIST_STATUS = 4'b1001;
  parameter logic [3:0] IR_BYPASS = 4'b1111;
  parameter logic [31:0] IDCODE_VALUE = 32'h1051_6001;

  // BIST states as read through BIST_STATUS
  parameter logic [1:0] BIST_IDLE = 2'd0;
  parameter logic [1:0] BIST_RUNNING = 2'd1;
  parameter logic [1:0] BIST_DONE = 2'd2;
  parameter logic [1:0] BIST_ABORTED = 2'd3;

  // Scan
  parameter int SCAN_CHAINS = 16;

  // Add two metrics and subtract a third in carry-save form
  // One row of full adders ahead of a single carry chain keeps the branch metric's energy subtraction off the
  // recursion's add-compare-select path.
  function automatic logic [METRIC_BITS-1:0] add_less(
    input logic [METRIC_BITS-1:0] first,
    input logic [METRIC_BITS-1:0] second,
    input logic [METRIC_BITS-1:0] less
  );
    logic [METRIC_BITS-1:0] inverted;
    logic [METRIC_BITS-1:0] sum;
    logic [METRIC_BITS-1:0] carry;
    inverted = ~less;
    sum = first ^ second ^ inverted;
    carry = (first & second) | (first & inverted) | (second & inverted);
    return sum + {carry[METRIC_BITS-2:0], 1'b1};
  endfunction

endpackage
