// Random flushes into the correlator and the fit

module lp_flush_unit_tb;
  import bbm_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              flush = 1'b0;
  logic              in_valid = 1'b0;
  logic [META_W-1:0] in_meta = '0;
  logic [15:0]       in_z0 = '0;
  logic [15:0]       in_z1 = '0;
  logic              corr_valid;
  logic [META_W-1:0] corr_meta;
  logic [23:0]       corr_cm, corr_c0, corr_cp;
  logic              fit_valid;
  logic [META_W-1:0] fit_meta;
  logic [15:0]       fit_phase;
  logic [19:0]       fit_charge;
  logic              unused_ack [2];
  logic [47:0]       unused_rdata [2];
  logic              unused_busy [2];
  int                fit_inputs = 0;

  always #3.75 clk = ~clk;

  correlator u_correlator (
    .clk(clk), .rst_n(rst_n), .flush(flush), .in_valid(in_valid), .in_meta(in_meta), .in_z0(in_z0), .in_z1(in_z1),
    .host_req(1'b0), .host_we(1'b0), .host_addr(8'd0), .host_wdata(48'd0), .host_ack(unused_ack[0]),
    .host_rdata(unused_rdata[0]), .out_valid(corr_valid), .out_meta(corr_meta), .out_cm(corr_cm), .out_c0(corr_c0),
    .out_cp(corr_cp), .busy(unused_busy[0]));

  // Feed the fit from its own random words as well, so that its stages hold buckets at every flush
  logic              fit_in_valid = 1'b0;
  logic [23:0]       fit_cm = '0, fit_c0 = '0, fit_cp = '0;

  peak_fit u_peak_fit (
    .clk(clk), .rst_n(rst_n), .flush(flush), .in_valid(fit_in_valid), .in_meta(in_meta), .in_cm(fit_cm),
    .in_c0(fit_c0), .in_cp(fit_cp), .host_req(1'b0), .host_we(1'b0), .host_addr(8'd0), .host_wdata(48'd0),
    .host_ack(unused_ack[1]), .host_rdata(unused_rdata[1]), .out_valid(fit_valid), .out_meta(fit_meta),
    .out_phase(fit_phase), .out_charge(fit_charge), .busy(unused_busy[1]));

  // Drive three buckets in four cycles and a flush of one to three cycles every 40 cycles or so
  initial begin
    int flush_left = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20000) begin
      @(negedge clk);
      in_valid = ($urandom_range(3) != 0);
      fit_in_valid = ($urandom_range(3) != 0);
      in_meta = META_W'($urandom);
      in_z0 = 16'($urandom);
      in_z1 = 16'($urandom);
      fit_cm = 24'($urandom);
      fit_c0 = 24'($urandom);
      fit_cp = 24'($urandom);
      if (flush_left > 0) begin
        flush_left--;
      end else if ($urandom_range(39) == 0) begin
        flush_left = $urandom_range(2);
      end
      flush = (flush_left > 0) || ($urandom_range(39) == 0);
      fit_inputs += fit_in_valid;
    end
    $display("flush_unit: %0d fit input buckets in 20000 cycles", fit_inputs);
    $finish;
  end

endmodule
