// Receive FIFO testbench
`timescale 1ns / 1ps

module rx_fifo_tb;
  import bbm_pkg::*;

  logic wclk = 1'b0;
  logic wrst_n = 1'b1;
  logic write = 1'b0;
  logic [WORD_W-1:0] wdata = '0;
  logic rclk = 1'b0;
  logic rrst_n = 1'b1;
  logic read = 1'b0;
  logic rvalid;
  logic [WORD_W-1:0] rdata;
  logic overflow_pulse;

  rx_fifo dut (.*);

  // Digitizer clock 10.007 ns, core clock 7.505 ns, free phase
  initial begin
    #(1.0 + ($urandom % 5000) / 1000.0);
    forever begin
      #5.003 wclk = 1'b1;
      #5.004 wclk = 1'b0;
    end
  end

  always begin
    #3.752 rclk = 1'b1;
    #3.753 rclk = 1'b0;
  end

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $error("t=%0t %s", $time, what);
    end
  endtask

  // Writer: a sequence number in every word
  int write_percent = 100;
  bit writing = 0;
  int sequence_number = 0;
  logic [WORD_W-1:0] written [$];
  int writes = 0;

  always @(negedge wclk) begin
    write = writing && (($urandom % 100) < write_percent);
    wdata = WORD_W'(sequence_number);
  end

  always @(posedge wclk) begin
    if (write) begin
      written.push_back(wdata);
      writes++;
      sequence_number++;
    end
  end

  // Reader: words must arrive in order, with gaps only where words were dropped
  int read_percent = 100;
  bit reading = 0;
  int reads = 0;
  int dropped = 0;
  int pulses = 0;
  logic [WORD_W-1:0] read_words [$];

  always @(negedge rclk) begin
    read = reading && rvalid && (($urandom % 100) < read_percent);
  end

  always @(posedge rclk) begin
    if (overflow_pulse) begin
      pulses++;
    end
    if (rvalid && $isunknown(rdata)) begin
      fail("unknown word at the output");
    end
    if (read) begin
      if (!rvalid) begin
        fail("read while empty");
      end
      while (written.size() > 0 && written[0] !== rdata) begin
        void'(written.pop_front());
        dropped++;
      end
      if (written.size() == 0) begin
        fail($sformatf("word %h was never written or came out of order", rdata));
      end else begin
        void'(written.pop_front());
      end
      read_words.push_back(rdata);
      reads++;
    end
  end

  task automatic settle();
    repeat (20) @(negedge rclk);
  endtask

  task automatic drain();
    reading = 1;
    read_percent = 100;
    while (rvalid) @(negedge rclk);
    settle();
  endtask

  // Stop a bench that hangs
  initial begin
    #2000000;
    $fatal(1, "rx_fifo_tb: timeout");
  end

  int pulses_before;
  int reads_before;
  int writes_before;
  int first_held;

  initial begin
    $display("rx_fifo_tb: reset");
    #1;
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    #40;
    wrst_n = 1'b1;
    #13;
    rrst_n = 1'b1;
    settle();
    if (rvalid !== 1'b0 || overflow_pulse !== 1'b0) begin
      fail("FIFO not empty after reset");
    end

    $display("rx_fifo_tb: core reads every word");
    reading = 1;
    writing = 1;
    repeat (3000) @(negedge rclk);
    writing = 0;
    drain();
    if (pulses != 0 || dropped != 0 || written.size() != 0) begin
      fail($sformatf("words lost with a fast reader: %0d dropped, %0d pulses", dropped, pulses));
    end

    $display("rx_fifo_tb: reader stopped, the FIFO holds 8 words");
    reading = 0;
    read_words.delete();
    pulses_before = pulses;
    writes_before = writes;
    first_held = sequence_number;
    writing = 1;
    repeat (20) @(posedge wclk);
    writing = 0;
    settle();
    if (!rvalid) begin
      fail("FIFO empty after 20 writes");
    end
    if (rdata !== WORD_W'(first_held)) begin
      fail("first word does not fall through");
    end
    reads_before = reads;
    drain();
    if (reads - reads_before != 8) begin
      fail($sformatf("%0d words held instead of 8", reads - reads_before));
    end
    if (pulses - pulses_before != writes - writes_before - 8) begin
      fail($sformatf("%0d overflow pulses for %0d dropped words", pulses - pulses_before,
                     writes - writes_before - 8));
    end
    for (int k = 0; k < read_words.size(); k++) begin
      if (read_words[k] !== WORD_W'(first_held + k)) begin
        fail("held words are not the first eight");
      end
    end

    $display("rx_fifo_tb: random rates on both sides");
    for (int round = 0; round < 30; round++) begin
      write_percent = 50 + $urandom % 51;
      read_percent = 20 + $urandom % 81;
      reading = 1;
      writing = 1;
      repeat (100 + $urandom % 400) @(negedge rclk);
    end
    writing = 0;
    drain();
    dropped += written.size();
    written.delete();
    if (pulses != dropped) begin
      fail($sformatf("%0d overflow pulses for %0d dropped words", pulses, dropped));
    end
    if (pulses == 0) begin
      fail("random rates never overflowed");
    end

    $display("rx_fifo_tb: %0d writes, %0d reads, %0d dropped, %0d overflow pulses", writes, reads, dropped, pulses);
    if (errors == 0) begin
      $display("rx_fifo_tb: PASS");
    end else begin
      $display("rx_fifo_tb: FAIL (%0d errors)", errors);
      $fatal(1, "rx_fifo_tb failed");
    end
    $finish;
  end

endmodule
