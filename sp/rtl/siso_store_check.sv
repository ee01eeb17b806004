// Metric store check

module siso_store_check
  import siso_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic [STORE_ADDR_BITS-1:0] write_address,
  input logic [31:0] write_products,
  input logic [8*METRIC_BITS-1:0] write_metrics,
  input logic read,
  input logic [STORE_ADDR_BITS-1:0] read_address,
  input logic [31:0] read_products,
  input logic [8*METRIC_BITS-1:0] read_metrics,
  input logic [1:0] men_pin,
  input logic [1:0] wen_pin,
  input logic [1:0] ren_pin
);

  localparam int ADDRESSES = 1 << STORE_ADDR_BITS;
  localparam int METRICS = 8 * METRIC_BITS;

  // Words as the forward pass wrote them
  // Nothing outside this module reads these registers, so synthesis leaves
  // them out and only the assertions below use them.
  logic [31:0] shadow_products [ADDRESSES];
  logic [METRICS-1:0] shadow_metrics [ADDRESSES];
  logic [ADDRESSES-1:0] written;
  logic [ADDRESSES-1:0] unread;

  // Requests in flight
  logic [1:0] write_valid;
  logic [STORE_ADDR_BITS-1:0] write_late [2];
  logic [3:0] read_valid;
  logic [STORE_ADDR_BITS-1:0] read_late [4];
  logic [31:0] expect_products [3];
  logic [METRICS-1:0] expect_metrics [3];

  // Take each write's products and metrics as they arrive
  always_ff @(posedge clk) begin
    if (write_valid[0]) begin
      shadow_products[write_late[0]] <= write_products;
    end
    if (write_valid[1]) begin
      shadow_metrics[write_late[1]] <= write_metrics;
    end
  end

  // Follow the requests to their data
  // A read expects the products stored when it is requested and the metrics
  // stored one cycle later, by when every earlier write is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      unread <= '0;
      write_valid <= '0;
      read_valid <= '0;
      for (int i = 0; i < 2; i++) begin
        write_late[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        read_late[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        expect_products[i] <= '0;
        expect_metrics[i] <= '0;
      end
    end else begin
      write_valid <= {write_valid[0], write};
      write_late[0] <= write_address;
      write_late[1] <= write_late[0];
      read_valid <= {read_valid[2:0], read};
      read_late[0] <= read_address;
      for (int i = 1; i < 4; i++) begin
        read_late[i] <= read_late[i-1];
      end
      expect_products[0] <= shadow_products[read_address];
      expect_products[1] <= expect_products[0];
      expect_products[2] <= expect_products[1];
      expect_metrics[0] <= shadow_metrics[read_late[0]];
      expect_metrics[1] <= expect_metrics[0];
      expect_metrics[2] <= expect_metrics[1];
      if (read) begin
        unread[read_address] <= 1'b0;
      end
      if (write) begin
        written[write_address] <= 1'b1;
        unread[write_address] <= 1'b1;
      end
    end
  end

  // Check each pair's pins
  for (genvar q = 0; q < 2; q++) begin : pins
    assert property (@(posedge clk) disable iff (!rst_n) !(wen_pin[q] && ren_pin[q]))
      else $error("store check: pair %0d read and written in one cycle", q);
    assert property (@(posedge clk) disable iff (!rst_n) (wen_pin[q] || ren_pin[q]) |-> men_pin[q])
      else $error("store check: pair %0d has REN or WEN without MEN", q);
  end

  // Check the order of writes and reads of each address
  assert property (@(posedge clk) disable iff (!rst_n) write |-> !unread[write_address])
    else $error("store check: address %03h written again before its word was read", write_address);
  assert property (@(posedge clk) disable iff (!rst_n) read |-> written[read_address] && unread[read_address])
    else $error("store check: address %03h read with no word written since its last read", read_address);

  // Check the words returned
  assert property (@(posedge clk) disable iff (!rst_n) read_valid[2] |-> read_products == expect_products[2])
    else $error("store check: read of address %03h returned products %08h, written %08h", read_late[2],
                read_products, expect_products[2]);
  assert property (@(posedge clk) disable iff (!rst_n) read_valid[3] |-> read_metrics == expect_metrics[2])
    else $error("store check: read of address %03h returned metrics %024h, written %024h", read_late[3],
                read_metrics, expect_metrics[2]);

endmodule
