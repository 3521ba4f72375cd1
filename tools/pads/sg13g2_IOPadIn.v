// Input pad for equivalence

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);

  assign p2c = pad;

endmodule
