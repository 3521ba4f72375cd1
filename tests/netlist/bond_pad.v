// Bond pad, which has no function

module bondpad_70x70 (
  input pad
);

endmodule
