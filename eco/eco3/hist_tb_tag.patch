# ============================================================================
# hist_tb_tag.patch: ECO 3, NODE_ID's tag 0x4C and the node_id test
# ============================================================================
--- a/tb/hist_tb.sv
+++ b/tb/hist_tb.sv
@@ -45,6 +45,9 @@
   localparam int A_SPADS      = 'h20;
   localparam int A_SHOTS      = 'h30;
 
+  // release 2.1's tag, 0x48 in every earlier release
+  localparam int NODE_ID_TAG  = 'h4C;
+
   // partition nodes
   localparam int A_BG_FIRST   = 'h00;
   localparam int A_BG_LAST    = 'h01;
@@ -60,6 +63,10 @@
     return {command, done, 2'b00, 3'(node), 8'(address), 16'(data)};
   endfunction
 
+  function automatic int node_id(int node);
+    return (NODE_ID_TAG << 8) + node;
+  endfunction
+
   // ==========================================================================
   //  Coates rate, UQ1.15
   // ==========================================================================
@@ -1195,7 +1202,7 @@
       else if (address == A_FLAG_CLEAR)             kind  = K_ANY;
       else if (address == A_FRAMES_OUT) begin       kind  = K_STATUS; status_reg = S_FOUT;   end
       else if (address == A_EXP_COUNT) begin        kind  = K_STATUS; status_reg = S_ECOUNT; end
-      else if (address == A_NODE_ID)                value = 'h4800;
+      else if (address == A_NODE_ID)                value = node_id(0);
       else if (address >= A_SPADS && address < A_SPADS + 16) value = staged_spads[address - A_SPADS];
       else if (address >= A_SHOTS && address < A_SHOTS + 16) value = staged_shots[address - A_SHOTS];
     end else begin
@@ -1208,7 +1215,7 @@
         A_DONE:      begin kind = K_STATUS; status_reg = S_DONE;  end
         A_SKIPPED:   begin kind = K_STATUS; status_reg = S_SKIP;  end
         A_PHASE:     begin kind = K_STATUS; status_reg = S_PHASE; end
-        A_NODE_ID:   value = 'h4800 + node;
+        A_NODE_ID:   value = node_id(node);
         default:     value = 0;
       endcase
     end
@@ -3682,6 +3689,205 @@
   endtask
 
   // ==========================================================================
+  //  Test: NODE_ID at every node
+  // ==========================================================================
+
+  // ring_out by the ring edge after which it leaves. A read that no node
+  // takes leaves the model nothing to compare, so the checks below read the
+  // port from here.
+  localparam int RING_OUT_DEPTH = 256;
+
+  // three reads a node around a core reset, three in mid-traffic and two
+  // after ring resets
+  localparam int NODE_ID_READS = 5 * 8;
+
+  logic [9:0] ring_out_history [RING_OUT_DEPTH];
+
+  always @(negedge ring_clk)
+    ring_out_history[ring_edge % RING_OUT_DEPTH] = {ring_out_valid, ring_out_start, ring_out_data};
+
+  typedef struct {
+    longint start_edge;
+    int     node;
+    bit     taken;
+    string  what;
+  } node_id_read_t;
+
+  node_id_read_t node_id_reads [$];
+  int            node_id_checks   = 0;
+  int            node_id_failures = 0;
+
+  // A NODE_ID read whose start byte is sampled at the next ring edge
+  task automatic put_node_id(int node, bit taken, string what);
+    node_id_read_t read;
+    read.start_edge = ring_edge + 1;
+    read.node       = node;
+    read.taken      = taken;
+    read.what       = what;
+    node_id_reads.push_back(read);
+    put_packet(packet(CMD_READ, node, A_NODE_ID, 'h5AC3));
+    if (packet_edge != read.start_edge)
+      fail($sformatf("bench: NODE_ID read of node %0d sampled at edge %0d, not %0d",
+                     node, packet_edge, read.start_edge));
+  endtask
+
+  function automatic void node_id_result(bit ok, string message);
+    node_id_checks++;
+    if (ok) begin
+      $display("NODE_ID PASS: %s", message);
+    end else begin
+      node_id_failures++;
+      errors++;
+      $display("NODE_ID FAIL: %s", message);
+    end
+  endfunction
+
+  // Compares the four bytes at ring_out of every NODE_ID read sent so far
+  task automatic check_node_id_reads();
+    node_id_read_t read;
+    logic [9:0]    out [4];
+    logic [31:0]   sent;
+    logic [7:0]    byte0;
+    logic [15:0]   value;
+    logic [3:0]    valid;
+    string         where;
+    bit            ok;
+
+    while (node_id_reads.size() > 0) begin
+      read = node_id_reads.pop_front();
+      while (ring_edge < read.start_edge + RING_LATENCY + 4)
+        rtick();
+      if (ring_edge - read.start_edge >= RING_OUT_DEPTH - 8)
+        fail($sformatf("bench: NODE_ID read of node %0d checked after its bytes left the history", read.node));
+
+      sent = packet(CMD_READ, read.node, A_NODE_ID, 'h5AC3);
+      for (int i = 0; i < 4; i++) begin
+        out[i]   = ring_out_history[(read.start_edge + RING_LATENCY + i) % RING_OUT_DEPTH];
+        valid[i] = out[i][9];
+      end
+      byte0 = out[0][7:0];
+      value = {out[2][7:0], out[3][7:0]};
+      where = $sformatf("node %0d, %s", read.node, read.what);
+
+      if (read.taken) begin
+        ok = valid === 4'b1111 && out[0][8] === 1'b1 && byte0 === (sent[31:24] | 8'h20) &&
+             out[1][7:0] === 8'(A_NODE_ID) && value === 16'(node_id(read.node));
+        if (ok)
+          node_id_result(1'b1, $sformatf("%s: read %h, byte 0 %h", where, value, byte0));
+        else
+          node_id_result(1'b0, $sformatf("%s: read %h, byte 0 %h, valid %b; expected %h, byte 0 %h, valid 1111",
+                                         where, value, byte0, valid, 16'(node_id(read.node)),
+                                         sent[31:24] | 8'h20));
+      end else begin
+        ok = valid === 4'b0000 && byte0 === sent[31:24] && out[1][7:0] === sent[23:16] &&
+             value === sent[15:0];
+        if (ok)
+          node_id_result(1'b1, $sformatf("%s: left unchanged with valid low, byte 0 %h, data %h",
+                                         where, byte0, value));
+        else
+          node_id_result(1'b0, $sformatf("%s: read %h, byte 0 %h, valid %b; expected it unchanged, data %h, byte 0 %h with done clear, valid 0000",
+                                         where, value, byte0, valid, sent[15:0], sent[31:24]));
+      end
+    end
+  endtask
+
+  task automatic test_node_id();
+    reset_all();
+    ring_idle();
+    ring_manual = 1'b1;
+
+    // core reset alone, with the ring running
+    for (int n = 0; n <= 4; n++) begin
+      tick();
+      core_rst_n = 1'b0;
+      rtick();
+      put_node_id(n, 1'b1, "in a core reset");
+      put_gap(2);
+
+      // release between two ring edges, so the read's start byte is
+      // sampled at the first edge after it
+      tick();
+      core_rst_n = 1'b1;
+      put_node_id(n, 1'b1, "after a core reset, start byte at the first ring edge after the release");
+      put_gap(8);
+      put_node_id(n, 1'b1, "after a core reset, start byte 12 ring edges after the first read's");
+      put_gap(1);
+      check_node_id_reads();
+    end
+    ring_manual = 1'b0;
+    ring_idle();
+    wait_sync();
+
+    // NODE_ID reads among staged writes, status reads and a commit while the
+    // core runs a frame
+    hits_uniform(128);
+    strobe(1'b0, 1'b1);
+    fork
+      shots(40, 20);
+      begin
+        ring_manual = 1'b1;
+        for (int n = 0; n <= 4; n++) begin
+          if (n == 0)
+            put_packet(packet(CMD_WRITE, 0, A_BG_HIGH, 'h2400));
+          else
+            put_packet(packet(CMD_WRITE, n, A_BG_FIRST, 'h0300 + 16 * n));
+          put_node_id(n, 1'b1, "mid-traffic, behind a staged write");
+          put_gap(random_range(0, 2));
+          put_packet(packet(CMD_READ, n, (n == 0) ? A_FRAMES_OUT : A_DISCARDED, 0));
+          if (n == 2)
+            put_packet(packet(CMD_COMMIT, 0, 0, 0));
+          put_node_id(n, 1'b1, (n == 2) ? "mid-traffic, directly behind a commit"
+                                        : "mid-traffic, behind a status read");
+          put_packet(packet(CMD_READ, 0, A_RING_FLAGS, 0));
+          put_gap(random_range(0, 2));
+        end
+        put_gap(1);
+        ring_manual = 1'b0;
+        ring_idle();
+        check_node_id_reads();
+      end
+    join
+
+    // the commit applies at the frame strobe, and the reads go on through
+    // correction and readout
+    strobe(1'b0, 1'b1);
+    tick(300);
+    ring_manual = 1'b1;
+    for (int n = 0; n <= 4; n++) begin
+      put_packet(packet(CMD_READ, n, (n == 0) ? A_BG_HIGH : A_PHASE, 0));
+      put_node_id(n, 1'b1, "mid-traffic, in correction after a commit applied");
+      put_packet(packet(CMD_READ, n, (n == 0) ? A_EXP_COUNT : A_DONE, 0));
+    end
+    put_gap(1);
+    ring_manual = 1'b0;
+    ring_idle();
+    check_node_id_reads();
+    wait_quiet();
+    hits_off();
+
+    // After a ring reset a read with its start byte at R + 1 is taken by no
+    // node, and one at R + 2 returns the tag
+    ring_manual = 1'b1;
+    for (int n = 0; n <= 4; n++) begin
+      for (int offset = 1; offset <= 2; offset++) begin
+        ring_reset_pulse();
+        put_gap(offset);
+        if (ring_edge + 1 != ring_release_edge + offset)
+          fail($sformatf("bench: NODE_ID read at edge %0d, not at R + %0d", ring_edge + 1, offset));
+        put_node_id(n, offset == 2, $sformatf("after a ring reset, start byte at R + %0d", offset));
+        put_gap(1);
+        check_node_id_reads();
+      end
+    end
+    ring_manual = 1'b0;
+    ring_idle();
+
+    $display("NODE_ID %0d checks, %0d failed", node_id_checks, node_id_failures);
+    if (node_id_checks != NODE_ID_READS)
+      fail($sformatf("bench: %0d NODE_ID checks, expected %0d", node_id_checks, NODE_ID_READS));
+  endtask
+
+  // ==========================================================================
   //  Main
   // ==========================================================================
 
@@ -3803,8 +4009,14 @@
     else if (test_name == "exposure")    test_exposure();
     else if (test_name == "random")      test_random();
     else if (test_name == "cut")         test_cut();
+    else if (test_name == "node_id")     test_node_id();
     else                                 fail($sformatf("unknown test %s", test_name));
 
+    // The ring run also carries the node_id checks, because sign-off takes
+    // no more than twelve bench runs
+    if (test_name == "ring")
+      test_node_id();
+
     // A run may add the cut test after its own one
     if (test_name != "cut" && $test$plusargs("cut"))
       test_cut();
