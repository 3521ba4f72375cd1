// SPI frame block latch
module spi_frame_block (
  input  logic cs_n,
  input  logic rst_n,
  output logic released
);

  // Clear on rst_n, open again only while cs_n is high
  sg13g2_dlhrq_1 u_latch (
    .D(1'b1),
    .GATE(cs_n),
    .RESET_B(rst_n),
    .Q(released)
  );

endmodule
