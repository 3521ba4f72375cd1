// Stream launch proof
module stream_proof
  import bbm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        cfg_stream_en,
  input  logic        swap,
  input  logic        drain_ack,
  input  logic        drain_ack_bank,
  input  logic        idle_bank,
  input  logic        idle_ready,
  input  logic [INDEX_W-1:0] last_bucket,
  input  logic        done_broken,
  input  logic        done_mark_error,
  input  logic [3:0]  done_n,
  input  logic [15:0] done_turn,
  input  logic        overrun_status,
  input  logic        stream_valid,
  input  logic [63:0] stream_data
);

  logic        stream_read;
  logic [INDEX_W-1:0] stream_addr;
  logic        str_clk;
  logic [7:0]  str_data;
  logic        str_frame;
  logic        due;
  logic        overrun;
  logic        busy;
  logic        in_frame;
  logic [3:0]  need;

  stream_tx u_stream_tx (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .cfg_stream_en(cfg_stream_en),
    .swap(swap),
    .drain_ack(drain_ack),
    .drain_ack_bank(drain_ack_bank),
    .idle_bank(idle_bank),
    .idle_ready(idle_ready),
    .last_bucket(last_bucket),
    .done_broken(done_broken),
    .done_mark_error(done_mark_error),
    .done_n(done_n),
    .done_turn(done_turn),
    .overrun_status(overrun_status),
    .stream_read(stream_read),
    .stream_addr(stream_addr),
    .stream_valid(stream_valid),
    .stream_data(stream_data),
    .str_clk(str_clk),
    .str_data(str_data),
    .str_frame(str_frame),
    .due(due),
    .overrun(overrun),
    .busy(busy),
    .in_frame(in_frame),
    .need(need)
  );

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Keep the pins of the previous cycle
  logic       last_clk;
  logic [7:0] last_data;
  logic       last_frame;
  logic       last_clock_moved;
  logic       last_byte_moved;
  logic       clocked;
  logic       clock_moved;
  logic       byte_moved;

  // A cycle that ends with rst_n low shows the reset values, not what its edge loaded. Such
  // cycles are left out, because the trace with rst_n high in their place checks that edge.
  assign clocked = started && rst_n;
  assign clock_moved = clocked && str_clk != last_clk;
  assign byte_moved = clocked && {str_data, str_frame} != {last_data, last_frame};

  always_ff @(posedge clk) begin
    last_clk <= str_clk;
    last_data <= str_data;
    last_frame <= str_frame;
    last_clock_moved <= clock_moved;
    last_byte_moved <= byte_moved;
  end

  // Check the edges
  always_comb begin
    shared_edge: assert (!(clock_moved && byte_moved));
    byte_hold: assert (!(last_byte_moved && byte_moved));
    clock_hold: assert (!(last_clock_moved && clock_moved));
  end

  // Reach a frame byte, its clock edge and the frame end
  always_comb begin
    frame_byte: cover (byte_moved && str_frame && str_data == 8'hB5);
    frame_clock: cover (clock_moved && str_frame);
    frame_end: cover (byte_moved && !str_frame && last_frame);
  end

endmodule
