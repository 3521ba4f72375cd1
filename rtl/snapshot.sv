// Snapshot of one turn of raw words
module snapshot
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,

  input  logic              arm,
  input  logic              bkt_valid,
  input  logic [META_W-1:0] bkt_meta,
  input  logic [WORD_W-1:0] bkt_word,

  input  logic              host_req,
  input  logic [7:0]        host_addr,
  output logic              host_ack,
  output logic [31:0]       host_rdata,

  output logic              busy_status,
  output logic              busy
);

  // Armed until bucket 0, then writing up to bucket 255
  logic armed;
  logic writing;
  logic at_first;
  logic at_last;
  logic capture;

  assign at_first = (bkt_meta[7:0] == 8'd0);
  assign at_last = (bkt_meta[7:0] == 8'd255);
  assign capture = bkt_valid & ~arm & ~flush & (writing | (armed & at_first));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      writing <= 1'b0;
    end else if (flush) begin
      armed <= 1'b0;
      writing <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      writing <= 1'b0;
    end else if (capture) begin
      armed <= 1'b0;
      writing <= ~at_last;
    end
  end

  // Hold the bucket for its write
  logic                    store_valid;
  logic [7:0]              store_addr;
  logic [WORD_W-1:0]       store_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      store_addr <= bkt_meta[7:0];
      store_word <= bkt_word;
    end
  end

  // Host reads in cycles without a write
  logic       host_wait;
  logic       issue_host;
  logic       host_reading;

  assign issue_host = host_req & ~host_wait & ~store_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 1'b0;
      host_reading <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_reading <= issue_host;
      host_ack <= host_reading;
      if (issue_host) begin
        host_wait <= 1'b1;
      end else if (host_ack) begin
        host_wait <= 1'b0;
      end
    end
  end

  // Memory
  logic [31:0] snap_rdata;

  sram_1p_256x32 u_snap (
    .clk(clk),
    .enable(store_valid | issue_host),
    .write(store_valid),
    .addr(store_valid ? store_addr : host_addr),
    .wdata({11'b0, store_word}),
    .rdata(snap_rdata)
  );

  // Read register beside the macro
  always_ff @(posedge clk) begin
    if (host_reading) begin
      host_rdata <= snap_rdata;
    end
  end

  assign busy_status = armed | writing | store_valid;
  assign busy = armed | writing | store_valid | host_wait | host_ack;

endmodule
