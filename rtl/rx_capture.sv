// Digitizer capture at the pads
module rx_capture
  import bbm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic [19:0]       dig_data,
  input  logic              dig_mark,
  output logic [WORD_W-1:0] word,
  output logic              word_valid
);

  logic [19:0] capture_data;
  logic        capture_mark;

  // Capture the pads with no logic in front
  always_ff @(posedge clk) begin
    capture_data <= dig_data;
    capture_mark <= dig_mark;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= enable;
    end
  end

  assign word = {capture_mark, capture_data};

endmodule
