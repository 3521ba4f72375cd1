// Board top around the chip model

module model_top (
  input core_clk,
  input dco_clk,
  input sclk,
  input rst_n,
  input sample_in,
  input [19:1] dig_data,
  input dig_mark,
  input mosi_in,
  input spi_cs_n,
  input test_mode,
  input scan_en,
  input tck,
  input [2:0] scan_in,
  output frame_out,
  output miso_out,
  output str_clk,
  output [7:0] str_data,
  output [2:0] scan_out
);
  wire sample_q;
  wire mosi_q;
  wire str_frame;
  wire spi_miso;

  // Digitizer bit 0 into the chip, on the dco clock
  sg13g2_dfrbpq_1 u_sample (.CLK(dco_clk), .D(sample_in), .RESET_B(rst_n), .Q(sample_q));

  // SPI host register into the chip, on sclk
  sg13g2_dfrbpq_1 u_mosi (.CLK(sclk), .D(mosi_in), .RESET_B(rst_n), .Q(mosi_q));

  bbm_chip u_chip (
    .core_clk(core_clk),
    .dig_dco(dco_clk),
    .dig_data({dig_data, sample_q}),
    .dig_mark(dig_mark),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .tck(tck),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spi_sclk(sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(mosi_q),
    .spi_miso(spi_miso),
    .str_clk(str_clk),
    .str_data(str_data),
    .str_frame(str_frame)
  );

  // Stream frame out of the chip, on its forwarded clock
  sg13g2_dfrbpq_1 u_frame (.CLK(str_clk), .D(str_frame), .RESET_B(rst_n), .Q(frame_out));

  // SPI answer out of the chip, on sclk
  sg13g2_dfrbpq_1 u_miso (.CLK(sclk), .D(spi_miso), .RESET_B(rst_n), .Q(miso_out));
endmodule
