# ----------------------------------------------------------------------
# rtl.patch
# Unpaired class and identity code of revision 2
# ----------------------------------------------------------------------

--- a/rtl/dfc_ensemble.sv
+++ b/rtl/dfc_ensemble.sv
@@ -251,7 +251,7 @@
   end
 
   always_ff @(posedge clock) begin
-    result_word <= {1'b0, total_paired, ($signed(total) >= $signed(threshold)), total_time, total};
+    result_word <= {1'b0, total_paired, total_paired & ($signed(total) >= $signed(threshold)), total_time, total};
   end
 
 endmodule
--- a/rtl/dfc_ingress.sv
+++ b/rtl/dfc_ingress.sv
@@ -424,7 +424,7 @@
   logic [19:0] identity;
   logic [6:0]  read_select;
 
-  assign identity = {4'(ENGINES), 16'hdfc1};
+  assign identity = {4'(ENGINES), 16'hdfc2};
 
   for (genvar index = 0; index < 7; index++) begin : u_read_decode
     assign read_select[index] = packet_index == 4'(index);
