# ============================================================================
# ring_return_commit_reset.patch: ECO 4, commit state kept whole across
# either reset at the return
# ============================================================================
--- a/rtl/ring_return.sv
+++ b/rtl/ring_return.sv
@@ -19,7 +19,7 @@
   output logic       out_start,
   output logic [7:0] out_data,
   output logic       commit_allow,
-  output logic       holding_load,
+  output logic       holding_enable,
   output logic       commit_request,
   input  logic       commit_acknowledge
 );
@@ -153,24 +153,34 @@
     end
   end
 
+  // The flight ends at the return edge, loaded or cancelled
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       in_flight <= 1'b0;
     end else if (commit_accepted) begin
       in_flight <= 1'b1;
-    end else if (holding_load || (commit_cancel && in_flight)) begin
+    end else if (commit_load || (commit_cancel && in_flight)) begin
       in_flight <= 1'b0;
     end
   end
 
-  // The request toggles after the top holding copy has loaded
+  // The top holding copy loads at the return edge and the request toggles
+  // one edge later. The toggle also needs out_start, which holds the
+  // commit's start byte in that cycle and which the ring reset clears, so a
+  // ring reset before the toggle drops the commit whole. A ring reset near
+  // the return edge can leave holding_load unresolved, but out_start is
+  // then held clear.
+  logic holding_load;
+
+  assign holding_enable = commit_load;
+
   always_ff @(posedge ring_clk or negedge core_ring_rst_n) begin
     if (!core_ring_rst_n) begin
       holding_load   <= 1'b0;
       commit_request <= 1'b0;
     end else begin
       holding_load   <= commit_load;
-      commit_request <= commit_request ^ holding_load;
+      commit_request <= commit_request ^ (holding_load && out_start);
     end
   end
 
