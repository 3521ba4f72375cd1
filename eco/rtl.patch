--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -80,8 +80,13 @@
   assign word_mark = fifo_rdata[WORD_W-1];
 
   // Alignment checks
+  // Markers are judged in windows centred on bucket 0: the window of a turn holds bucket 255 of the
+  // turn before and buckets 0 and 1. A misplaced marker is an error of the window nearest to it, so
+  // the windows turn over at bucket 128: buckets 128 to 255 and 0 to 127 are judged together. The
+  // two error registers keep their names and hold the errors of this window and the one before.
   // The word that loses the alignment is dropped, so the realigning marker is a later word.
   logic at_zero;
+  logic at_half;
   logic starve;
   logic marker_wrong;
   logic repeat_error;
@@ -92,9 +97,10 @@
   logic wrap;
 
   assign at_zero = (bucket_index == 8'd0);
+  assign at_half = (bucket_index == 8'd128);
   assign starve = ~fifo_rvalid & (starve_count == 3'd7);
   assign marker_wrong = pop & aligned & (word_mark ^ at_zero);
-  assign repeat_error = marker_wrong & (at_zero ? error_this_turn : error_last_turn);
+  assign repeat_error = marker_wrong & (at_half ? error_this_turn : error_last_turn);
   assign lose = aligned & (rx_reset | fifo_overflow | starve | repeat_error);
   assign take = pop & aligned & ~lose;
   assign realign = pop & ~aligned & word_mark & ~rx_reset & ~fifo_overflow;
@@ -225,7 +231,7 @@
         if (realign) begin
           error_this_turn <= 1'b0;
           error_last_turn <= 1'b0;
-        end else if (at_zero) begin
+        end else if (at_half) begin
           error_this_turn <= marker_wrong;
           error_last_turn <= error_this_turn;
         end else if (marker_wrong) begin
