// Receive FIFO, dco to core
module rx_fifo
  import bbm_pkg::*;
(
  input  logic              wclk,
  input  logic              wrst_n,
  input  logic              write,
  input  logic [WORD_W-1:0] wdata,

  input  logic              rclk,
  input  logic              rrst_n,
  input  logic              read,
  output logic              rvalid,
  output logic [WORD_W-1:0] rdata,
  output logic              overflow_pulse
);

  localparam int DEPTH = 8;
  localparam int ADDR_W = 3;

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WORD_W-1:0] storage [DEPTH];
  logic [ADDR_W:0]   read_binary;
  logic [ADDR_W:0]   read_gray;

  // Write side
  logic [ADDR_W:0] write_binary;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] read_gray_at_write;
  logic [ADDR_W:0] write_binary_next;
  logic            full;
  logic            accept;
  logic            overflow_toggle;

  sync_2ff #(
    .WIDTH(ADDR_W + 1)
  ) u_read_pointer_sync (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  assign full = (write_gray == {~read_gray_at_write[ADDR_W:ADDR_W-1], read_gray_at_write[ADDR_W-2:0]});
  assign accept = write & ~full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge wclk) begin
    if (accept) begin
      storage[write_binary[ADDR_W-1:0]] <= wdata;
    end
  end

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (accept) begin
        write_binary <= write_binary_next;
        write_gray <= to_gray(write_binary_next);
      end
      if (write && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // Read side
  logic [ADDR_W:0] write_gray_at_read;
  logic [ADDR_W:0] read_binary_next;
  logic            pop;

  sync_2ff #(
    .WIDTH(ADDR_W + 1)
  ) u_write_pointer_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  assign rvalid = (read_gray != write_gray_at_read);
  assign rdata = storage[read_binary[ADDR_W-1:0]];
  assign pop = read & rvalid;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= to_gray(read_binary_next);
    end
  end

  // Overflow events, one pulse per toggle
  logic overflow_at_read;
  logic overflow_seen;

  sync_2ff #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(overflow_toggle),
    .q(overflow_at_read)
  );

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      overflow_seen <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      overflow_seen <= overflow_at_read;
      overflow_pulse <= overflow_at_read ^ overflow_seen;
    end
  end

endmodule
