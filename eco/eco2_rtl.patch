--- a/rtl/run_control.sv
+++ b/rtl/run_control.sv
@@ -301,10 +301,12 @@
   end
 
   // Header of the ended period, shown from the swap on
+  // A wrap bucket without its marker flags the period that it ends as well as the next one, since a
+  // word inserted in the last turn shifts that turn's later buckets.
   always_ff @(posedge clk) begin
     if (period_end && !flush) begin
       ended_broken <= period_broken;
-      ended_mark_error <= period_mark_error;
+      ended_mark_error <= period_mark_error | marker_wrong;
       ended_n <= period_n;
       ended_turn <= period_first_turn;
     end
