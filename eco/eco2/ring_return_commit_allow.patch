# ============================================================================
# ring_return_commit_allow.patch: ECO 2, a commit directly behind an
# accepted one is refused
# ============================================================================
--- a/rtl/ring_return.sv
+++ b/rtl/ring_return.sv
@@ -174,7 +174,9 @@
     end
   end
 
-  assign commit_allow = !pending && !in_flight && !holding_load && ready_count[4];
+  // A commit accepted at the last edge is not yet in flight, so a start
+  // byte directly behind it is refused by the same term
+  assign commit_allow = !pending && !in_flight && !commit_accepted && !holding_load && ready_count[4];
 
   // ==========================================================================
   // Sticky flags
