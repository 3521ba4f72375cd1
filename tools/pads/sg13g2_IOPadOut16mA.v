// Output pad for equivalence

module sg13g2_IOPadOut16mA (
  input  c2p,
  output pad
);

  assign pad = c2p;

endmodule
