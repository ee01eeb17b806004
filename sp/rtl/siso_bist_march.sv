// Engine memory march, release 3.0 (single-port metric store)

module siso_bist_march
  import siso_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic busy,
  output logic [4:0] fail,
  output logic sp_bist_en,
  output logic sp_bist_men,
  output logic sp_bist_wen,
  output logic sp_bist_ren,
  output logic [7:0] sp_bist_addr,
  output logic [63:0] sp_bist_din,
  input  logic [63:0] sp_dout,
  output logic st_bist_en,
  output logic st_bist_pair,
  output logic st_bist_men,
  output logic st_bist_wen,
  output logic st_bist_ren,
  output logic [7:0] st_bist_addr,
  output logic [63:0] st_bist_din,
  input  logic [4*64-1:0] st_dout
);

  localparam int LAST_ELEMENT = 5;
  localparam logic [STORE_ADDR_BITS-1:0] TOP_ADDRESS = STORE_ADDR_BITS'(STORE_WORDS - 1);

  logic active;
  logic [2:0] element;
  logic second;
  logic [STORE_ADDR_BITS-1:0] address;

  logic single;
  logic descending;
  logic next_descending;
  logic last_address;
  logic element_end;
  logic finishing;
  logic write;
  logic read;
  logic value;
  logic in_buffer;

  logic sp_check_issue;
  logic st_check_issue;
  logic sp_check_sampled;
  logic [1:0] st_check_sampled;
  logic sp_check;
  logic [1:0] st_check;
  logic expect_sampled;
  logic expect_value;

  // Decode the element
  // Elements 0 to 5 are up (w0), up (r0, w1), up (r1, w0), down (r0, w1),
  // down (r1, w0) and up (r0). Elements 0 and 5 have one operation.
  assign single = (element == 3'd0) || (element == 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == '0) : (address == TOP_ADDRESS);
  assign element_end = last_address && (single || second);
  assign finishing = element_end && (element == 3'(LAST_ELEMENT));

  // Decode the operation
  assign write = active && ((element == 3'd0) || second);
  assign read = active && (element != 3'd0) && !second;
  assign value = element[0];

  // The symbol buffer follows the same sequence and sits out addresses from 256 up. In the metric store the top
  // address bit picks the pair, so that each macro goes through a whole march over its 256 words.
  assign in_buffer = address < STORE_ADDR_BITS'(RING_WORDS);

  // Step through elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (active) begin
      if (element_end) begin
        active <= !finishing;
        element <= element + 3'd1;
        second <= 1'b0;
        address <= next_descending ? TOP_ADDRESS : '0;
      end else if (!single && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // Symbol buffer port
  assign sp_bist_en = active;
  assign sp_bist_men = active && in_buffer;
  assign sp_bist_wen = write && in_buffer;
  assign sp_bist_ren = read && in_buffer;
  assign sp_bist_addr = address[RING_ADDR_BITS-1:0];
  assign sp_bist_din = {64{value}};

  // Metric store port
  assign st_bist_en = active;
  assign st_bist_pair = address[STORE_ADDR_BITS-1];
  assign st_bist_men = active;
  assign st_bist_wen = write;
  assign st_bist_ren = read;
  assign st_bist_addr = address[STORE_ADDR_BITS-2:0];
  assign st_bist_din = {64{value}};

  // Track reads to their read registers
  // A read issued in cycle t is sampled by the macro at edge t+1 and lands
  // in the wrapper's read register at edge t+2, so it is checked at edge t+3.
  // A store read is checked in the two macros of the pair that it read.
  assign sp_check_issue = read && in_buffer;
  assign st_check_issue = read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_check_sampled <= 1'b0;
      st_check_sampled <= '0;
      expect_sampled <= 1'b0;
      sp_check <= 1'b0;
      st_check <= '0;
      expect_value <= 1'b0;
    end else begin
      sp_check_sampled <= sp_check_issue && !start;
      st_check_sampled[0] <= st_check_issue && !st_bist_pair && !start;
      st_check_sampled[1] <= st_check_issue && st_bist_pair && !start;
      expect_sampled <= !value;
      sp_check <= sp_check_sampled && !start;
      st_check <= st_check_sampled & {2{!start}};
      expect_value <= expect_sampled;
    end
  end

  // Compare and keep failures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      if (sp_check && (sp_dout != {64{expect_value}})) begin
        fail[0] <= 1'b1;
      end
      for (int m = 0; m < STORE_MACROS; m++) begin
        if (st_check[m/2] && (st_dout[64*m +: 64] != {64{expect_value}})) begin
          fail[1+m] <= 1'b1;
        end
      end
    end
  end

  // Stay busy until the last compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start || (active && !finishing) || st_check_issue || (st_check_sampled != '0);
    end
  end

endmodule
