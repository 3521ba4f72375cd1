// Kloof-BBM chip with its pad ring
module bbm_chip (
  input  logic core_clk,
  input  logic rst_n,
  input  logic dig_dco,
  input  logic [19:0] dig_data,
  input  logic dig_mark,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  logic tck,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [2:0] scan_in,
  output logic str_clk,
  output logic [7:0] str_data,
  output logic str_frame,
  output logic spi_miso,
  output logic [2:0] scan_out
);

  // Core side of the pads
  logic core_clk_core;
  logic rst_n_core;
  logic dig_dco_core;
  logic [19:0] dig_data_core;
  logic dig_mark_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic tck_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [2:0] scan_in_core;
  logic str_clk_core;
  logic [7:0] str_data_core;
  logic str_frame_core;
  logic spi_miso_core;
  logic [2:0] scan_out_core;
  logic [2:0] scan_tail;

  // Input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_dig_dco (
    .pad(dig_dco),
    .p2c(dig_dco_core)
  );

  sg13g2_IOPadIn u_pad_dig_data_0 (
    .pad(dig_data[0]),
    .p2c(dig_data_core[0])
  );

  sg13g2_IOPadIn u_pad_dig_data_1 (
    .pad(dig_data[1]),
    .p2c(dig_data_core[1])
  );

  sg13g2_IOPadIn u_pad_dig_data_2 (
    .pad(dig_data[2]),
    .p2c(dig_data_core[2])
  );

  sg13g2_IOPadIn u_pad_dig_data_3 (
    .pad(dig_data[3]),
    .p2c(dig_data_core[3])
  );

  sg13g2_IOPadIn u_pad_dig_data_4 (
    .pad(dig_data[4]),
    .p2c(dig_data_core[4])
  );

  sg13g2_IOPadIn u_pad_dig_data_5 (
    .pad(dig_data[5]),
    .p2c(dig_data_core[5])
  );

  sg13g2_IOPadIn u_pad_dig_data_6 (
    .pad(dig_data[6]),
    .p2c(dig_data_core[6])
  );

  sg13g2_IOPadIn u_pad_dig_data_7 (
    .pad(dig_data[7]),
    .p2c(dig_data_core[7])
  );

  sg13g2_IOPadIn u_pad_dig_data_8 (
    .pad(dig_data[8]),
    .p2c(dig_data_core[8])
  );

  sg13g2_IOPadIn u_pad_dig_data_9 (
    .pad(dig_data[9]),
    .p2c(dig_data_core[9])
  );

  sg13g2_IOPadIn u_pad_dig_data_10 (
    .pad(dig_data[10]),
    .p2c(dig_data_core[10])
  );

  sg13g2_IOPadIn u_pad_dig_data_11 (
    .pad(dig_data[11]),
    .p2c(dig_data_core[11])
  );

  sg13g2_IOPadIn u_pad_dig_data_12 (
    .pad(dig_data[12]),
    .p2c(dig_data_core[12])
  );

  sg13g2_IOPadIn u_pad_dig_data_13 (
    .pad(dig_data[13]),
    .p2c(dig_data_core[13])
  );

  sg13g2_IOPadIn u_pad_dig_data_14 (
    .pad(dig_data[14]),
    .p2c(dig_data_core[14])
  );

  sg13g2_IOPadIn u_pad_dig_data_15 (
    .pad(dig_data[15]),
    .p2c(dig_data_core[15])
  );

  sg13g2_IOPadIn u_pad_dig_data_16 (
    .pad(dig_data[16]),
    .p2c(dig_data_core[16])
  );

  sg13g2_IOPadIn u_pad_dig_data_17 (
    .pad(dig_data[17]),
    .p2c(dig_data_core[17])
  );

  sg13g2_IOPadIn u_pad_dig_data_18 (
    .pad(dig_data[18]),
    .p2c(dig_data_core[18])
  );

  sg13g2_IOPadIn u_pad_dig_data_19 (
    .pad(dig_data[19]),
    .p2c(dig_data_core[19])
  );

  sg13g2_IOPadIn u_pad_dig_mark (
    .pad(dig_mark),
    .p2c(dig_mark_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad(tck),
    .p2c(tck_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_core[2])
  );

  // Output pads
  sg13g2_IOPadOut16mA u_pad_str_clk (
    .pad(str_clk),
    .c2p(str_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_str_data_0 (
    .pad(str_data[0]),
    .c2p(str_data_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_1 (
    .pad(str_data[1]),
    .c2p(str_data_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_2 (
    .pad(str_data[2]),
    .c2p(str_data_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_3 (
    .pad(str_data[3]),
    .c2p(str_data_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_4 (
    .pad(str_data[4]),
    .c2p(str_data_core[4])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_5 (
    .pad(str_data[5]),
    .c2p(str_data_core[5])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_6 (
    .pad(str_data[6]),
    .c2p(str_data_core[6])
  );

  sg13g2_IOPadOut16mA u_pad_str_data_7 (
    .pad(str_data[7]),
    .c2p(str_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_str_frame (
    .pad(str_frame),
    .c2p(str_frame_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  // Scan outputs, low outside test mode
  // The chains are stitched after placement, which connects each chain's last register to pin B.
  assign scan_tail = 3'b000;

  sg13g2_and2_1 u_scan_out_gate_0 (
    .A(test_mode_core),
    .B(scan_tail[0]),
    .X(scan_out_core[0])
  );

  sg13g2_and2_1 u_scan_out_gate_1 (
    .A(test_mode_core),
    .B(scan_tail[1]),
    .X(scan_out_core[1])
  );

  sg13g2_and2_1 u_scan_out_gate_2 (
    .A(test_mode_core),
    .B(scan_tail[2]),
    .X(scan_out_core[2])
  );

  // Core
  bbm_core u_core (
    .core_clk(core_clk_core),
    .rst_n(rst_n_core),
    .dig_dco(dig_dco_core),
    .dig_data(dig_data_core),
    .dig_mark(dig_mark_core),
    .spi_sclk(spi_sclk_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .tck(tck_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .str_clk(str_clk_core),
    .str_data(str_data_core),
    .str_frame(str_frame_core),
    .spi_miso(spi_miso_core)
  );

endmodule
