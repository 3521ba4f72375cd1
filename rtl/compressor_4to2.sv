// 4:2 compressor cell
module compressor_4to2 (
  input  logic a,
  input  logic b,
  input  logic c,
  input  logic d,
  input  logic cin,
  output logic sum,
  output logic carry,
  output logic cout
);

  logic partial;

  // First full adder on a, b, c
  assign partial = a ^ b ^ c;
  assign cout = (a & b) | (a & c) | (b & c);

  // Second full adder on partial, d, cin
  assign sum = partial ^ d ^ cin;
  assign carry = (partial & d) | (partial & cin) | (d & cin);

endmodule
