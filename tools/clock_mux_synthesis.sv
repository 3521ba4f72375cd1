// Test clock select as synthesis sees it
// Synthesis infers no clock gate behind a clock multiplexer, so for the 1.2 build the select is
// read as a buffer on the functional clock, with a kept cell that holds the test clock and select
// nets. tools/restore_clock_mux.py puts the multiplexer back into the netlist.
module clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_buf_8 u_cell (
    .A(func_clk),
    .X(clk_out)
  );

  sg13g2_and2_1 u_hold (
    .A(test_clk),
    .B(test_mode),
    .X()
  );

endmodule
