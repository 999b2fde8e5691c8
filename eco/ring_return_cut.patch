# ============================================================================
# ring_return_cut.patch: sticky flag CUT in the ring return stage
# ============================================================================
--- a/rtl/ring_return.sv
+++ b/rtl/ring_return.sv
@@ -182,21 +182,30 @@
 
   logic refused;
   logic cancelled;
+  logic cut;
   logic clear_write;
   logic refuse_seen;
+  logic cut_seen;
 
   // A commit that leaves the top node with done clear was refused there
   assign refuse_seen = node_valid && node_start && (node_command == COMMAND_COMMIT) && !node_done;
   assign clear_write = low_byte && flags_access_q && flags_write_q && (address_q == CLEAR_ADDRESS);
 
+  // A packet still open here ends before its byte 3. After such a cut the
+  // index stays open until the next start byte, which sets the flag again
+  // and can never meet a clear, since a clear needs a whole packet.
+  assign cut_seen = (next_index != 2'd0) && (!in_valid || in_start);
+
   // A new event wins over a clear in the same cycle
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
       refused   <= 1'b0;
       cancelled <= 1'b0;
+      cut       <= 1'b0;
     end else begin
       refused   <= refuse_seen || (refused && !(clear_write && in_data[1]));
       cancelled <= commit_cancel || (cancelled && !(clear_write && in_data[2]));
+      cut       <= cut_seen || (cut && !(clear_write && in_data[3]));
     end
   end
 
@@ -215,7 +224,7 @@
     end else if (high_byte && flags_access_q && flags_read_q) begin
       byte_out = 8'h00;
     end else if (low_byte && flags_access_q && flags_read_q) begin
-      byte_out = (address_q == FLAGS_ADDRESS) ? {5'b00000, cancelled, refused, pending} : 8'h00;
+      byte_out = (address_q == FLAGS_ADDRESS) ? {4'b0000, cut, cancelled, refused, pending} : 8'h00;
     end
   end
 
