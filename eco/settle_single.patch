--- a/rtl/pdvc_combiner.sv
+++ b/rtl/pdvc_combiner.sv
@@ -501,6 +501,7 @@
   logic [3:0]         candidates;
   logic [3:0]         references;
   logic               settle_now;
+  logic               single_reference;
   logic [3:0]         settled;
   logic [1:0]         joiner_next;
   logic [3:0]         donor_select;
@@ -527,6 +528,11 @@
   assign references     = first_set & ~pending;
   assign settle_now     = interval_start && steady && candidates != 4'd0;
 
+  // A single staying branch makes the decisions itself, so its own error reads
+  // low and a joiner as good as it would be graded down; its grade is raised one
+  // step instead.
+  assign single_reference = references != 4'd0 && (references & (references - 4'd1)) == 4'd0;
+
   for (genvar b = 0; b < 4; b++) begin : g_symbol_error
     assign symbol_error[b] = 9'(level_error(lms_i[3][b], level_i)) + 9'(level_error(lms_q[3][b], level_q));
   end
@@ -572,9 +578,9 @@
       if (22'(joiner_16) <= error_19[b]) begin
         share_shift[b] = 2'd1;
       end else if (22'(joiner_16) <= error_27[b]) begin
-        share_shift[b] = 2'd2;
+        share_shift[b] = single_reference ? 2'd1 : 2'd2;
       end else if (22'(joiner_8) <= error_19[b]) begin
-        share_shift[b] = 2'd3;
+        share_shift[b] = single_reference ? 2'd2 : 2'd3;
       end else begin
         share_shift[b] = 2'd0;
       end
