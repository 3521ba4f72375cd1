// Valid tags after a flush

// Check that a group of valid tags is clear in the cycle after a flush cycle
// A tag left set opens its stage's leaf gate in a cycle without a bucket.
module lp_flush_check #(
  parameter string NAME = "stage",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             flush,
  input logic [WIDTH-1:0] valids
);

  int flushes = 0;
  logic flushed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && flushed && valids != '0)
      $error("flush_check: %s: valid tags %b set in the cycle after a flush", NAME, valids);
    flushed <= rst_n && flush;
    if (rst_n && flush)
      flushes <= flushes + 1;
  end

  final begin
    if (flushes == 0)
      $error("flush_check: %s: no flush cycle seen, so nothing was checked", NAME);
    else
      $display("flush_check: %s: %0d flush cycles, valid tags clear after each", NAME, flushes);
  end

endmodule

bind deconv lp_flush_check #(.NAME("deconvolution"), .WIDTH(3)) u_flush_check (
  .clk(clk), .rst_n(rst_n), .flush(flush), .valids({tree_valid, merge_valid, out_valid}));

bind correlator lp_flush_check #(.NAME("correlation"), .WIDTH(3)) u_flush_check (
  .clk(clk), .rst_n(rst_n), .flush(flush), .valids({product_valid, merge_valid, out_valid}));

bind divider lp_flush_check #(.NAME("divider"), .WIDTH(8)) u_flush_check (
  .clk(clk), .rst_n(rst_n), .flush(flush),
  .valids({valid[1], valid[2], valid[3], valid[4], valid[5], valid[6], valid[7], valid[8]}));

bind peak_fit lp_flush_check #(.NAME("fit"), .WIDTH(7)) u_flush_check (
  .clk(clk), .rst_n(rst_n), .flush(flush),
  .valids({delta_valid, clip_valid, scale_valid, product_valid, diff_valid, weigh_valid, out_valid}));

bind accumulator lp_flush_check #(.NAME("accumulators"), .WIDTH(3)) u_flush_check (
  .clk(clk), .rst_n(rst_n), .flush(flush), .valids({take_valid, read_valid, sum_valid}));
