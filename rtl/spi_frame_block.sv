// SPI frame release after reset
module spi_frame_block (
  input  logic sclk,
  input  logic clk,
  input  logic rst_n,
  input  logic cs_n,
  input  logic test_mode,
  output logic released
);

  logic end_n;
  logic clocked;
  logic clocked_core;

  assign end_n = ~cs_n | test_mode;

  // Mark a frame that has seen an sclk rise
  always_ff @(posedge sclk or negedge end_n) begin
    if (!end_n) begin
      clocked <= 1'b0;
    end else begin
      clocked <= 1'b1;
    end
  end

  // Bring the mark into the core clock
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_clocked_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(clocked),
    .q(clocked_core)
  );

  // Block frames from rst_n until no frame is clocking
  // The flag rises only between frames or before the first sclk rise of a frame, so the frame logic never starts in the middle of a frame that rst_n cut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (!clocked_core) begin
      released <= 1'b1;
    end
  end

endmodule
