# ============================================================================
# hist_top_holding_enable.patch: ECO 4, top holding copy loaded at the
# return edge
# ============================================================================
--- a/rtl/hist_top.sv
+++ b/rtl/hist_top.sv
@@ -109,7 +109,7 @@
   logic                    cfg_apply_top;
   logic                    commit_allow;
   logic                    commit_accepted;
-  logic                    holding_load;
+  logic                    holding_enable;
   logic                    commit_request;
   logic                    commit_acknowledge;
   logic [15:0]             frames_out;
@@ -145,7 +145,7 @@
     .stat_words      ({exp_count, frames_out}),
     .commit_allow    (commit_allow),
     .commit_accepted (commit_accepted),
-    .holding_load    (holding_load)
+    .holding_load    (holding_enable)
   );
 
   ring_return u_return (
@@ -165,7 +165,7 @@
     .out_start          (ring_out_start),
     .out_data           (ring_out_data),
     .commit_allow       (commit_allow),
-    .holding_load       (holding_load),
+    .holding_enable     (holding_enable),
     .commit_request     (commit_request),
     .commit_acknowledge (commit_acknowledge)
   );
