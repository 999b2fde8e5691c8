# ============================================================================
# hist_tb_commit_reset_lr.patch: ECO 4, resets swept across a commit's
# return, long range
# ============================================================================
--- a/tb/hist_tb.sv
+++ b/tb/hist_tb.sv
@@ -264,9 +264,14 @@
       $display("trace %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
   endfunction
 
+  // case under test, named in every error message while set
+  string fail_case = "";
+
   function automatic void fail(string message);
     errors++;
-    if (errors <= 40)
+    if (errors <= 40 && fail_case != "")
+      $display("ERROR %0.1f ns core cycle %0d: %s, in %s", $realtime, cycle, message, fail_case);
+    else if (errors <= 40)
       $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
   endfunction
 
@@ -393,6 +398,11 @@
   int      update_position    = 0;
   int      coincide_updates   = 0;
 
+  // last update of each channel, with its frame (-1 for a reset update)
+  int      seen_frame [16];
+  int      seen_shots [16];
+  int      seen_code  [16];
+
   // ==========================================================================
   //  Configuration defaults
   // ==========================================================================
@@ -462,7 +472,6 @@
     stream_hold     = 1'b0;
     beat_index      = 0;
     config_defaults_core();
-    commit_core_reset();
 
     for (int c = 0; c < 16; c++) begin
       update_t u;
@@ -599,6 +608,9 @@
     if (exp_pixel !== u.channel || exp_shots !== u.shots || exp_atten !== u.atten)
       fail($sformatf("exposure update: channel %0d shots %0d code %0d, expected channel %0d shots %0d code %0d (frame %0d)",
                      exp_pixel, exp_shots, exp_atten, u.channel, u.shots, u.atten, u.frame));
+    seen_frame[c] = u.frame;
+    seen_shots[c] = int'(exp_shots);
+    seen_code[c]  = int'(exp_atten);
     got     = 1'b1;
     channel = u.channel;
     shots   = u.shots;
@@ -926,6 +938,10 @@
   localparam realtime RING_PERIOD  = 50.0;
   localparam realtime SAME_TIME    = 0.002;
 
+  // A reset asserted this close to a commit's return edge or request edge
+  // meets a flop's window, which the model does not predict
+  localparam realtime EDGE_CLEAR   = 0.5;
+
   longint       ring_edge            = 0;
   realtime      ring_edge_time       = 0.0;
   longint       ring_release_edge    = -1;
@@ -977,6 +993,7 @@
   // commit
   bit           commit_in_flight     = 1'b0;
   bit           commit_cancelled     = 1'b0;
+  bit           commit_dropped       = 1'b0;
   longint       flight_first         = -1;
   longint       flight_last          = -1;
   longint       load_edge            = -1;
@@ -1065,8 +1082,9 @@
   //  Ring model: commit
   // ==========================================================================
 
-  // Decides at the top node whether a commit is taken, and copies the staged
-  // registers into the holding copies as the packet passes.
+  // Decides at the top node whether a commit is taken, and copies the
+  // partitions' staged registers into their holding copies as the packet
+  // passes. The top's own copy waits for edge M - 2 (top_holding_copy).
   // The top decides on byte 0, sampled at edge e, with the state just before
   // edge e + 1. It refuses the commit while an accepted one is on the ring
   // or loading, while PENDING is set, and for 16 ring cycles after the core
@@ -1092,45 +1110,87 @@
     flight_first      = e + 1;
     flight_last       = e + RING_LATENCY - 1;
     commit_cancelled  = 1'b0;
+    commit_dropped    = 1'b0;
     commit_entry_time = $realtime - (ring_edge - e) * 50.0;
     commit_return_due = commit_entry_time + RING_LATENCY * 50.0;
     for (int k = 0; k < 4; k++) begin
       holding_first[k] = staged_first[k];
       holding_last[k]  = staged_last[k];
     end
+    return 1'b1;
+  endfunction
+
+  // The top loads its holding copy at edge M with every write whose byte 3
+  // was sampled up to edge M - 2, so the copy is taken once that edge's
+  // packets are in.
+  function automatic void top_holding_copy();
     holding_bg_high = staged_bg_high;
     holding_bg_low  = staged_bg_low;
     for (int c = 0; c < 16; c++) begin
       holding_spads[c] = staged_spads[c];
       holding_shots[c] = staged_shots[c];
     end
-    return 1'b1;
   endfunction
 
+  // A commit dropped by a core reset after edge M still returns with done
+  // set, but raises no request.
   function automatic bit commit_return(longint m);
     bit done;
     done = commit_in_flight && !commit_cancelled;
-    if (done) begin
+    if (done && !commit_dropped) begin
       commit_request     = 1'b1;
       commit_return_time = $realtime;
       load_edge          = m;
       flag_event(F_PENDING, m + 2, 1, 0);
-    end else if (commit_in_flight) begin
+    end else if (commit_in_flight && !done) begin
       flag_event(F_CANCELLED, m + 1, 1, 0);
     end
     commit_in_flight = 1'b0;
     return done;
   endfunction
 
+  // Called at the fall of core_rst_n. A core reset before edge M cancels the
+  // commit, one after it drops the commit whole, and either clears a raised
+  // request.
   function automatic void commit_core_reset();
-    if (commit_in_flight && !commit_cancelled) begin
-      if ($realtime < commit_entry_time + 150.0 || $realtime > commit_return_due - 100.0)
-        fail("bench: core reset too close to a commit's entry or return");
-      commit_cancelled = 1'b1;
+    if (commit_in_flight && !commit_cancelled && !commit_dropped) begin
+      if ($realtime < commit_entry_time + 150.0)
+        fail("bench: core reset too close to a commit's entry");
+      if ($realtime > commit_return_due - EDGE_CLEAR && $realtime < commit_return_due + EDGE_CLEAR)
+        fail("bench: core reset inside the window of a commit's return edge");
+      if ($realtime < commit_return_due)
+        commit_cancelled = 1'b1;
+      else
+        commit_dropped = 1'b1;
     end
     commit_request = 1'b0;
   endfunction
 
+  // A ring reset drops a commit still on the ring, and one that has returned
+  // but whose request is not yet raised at edge M + 1. Holding copies and a
+  // raised request are kept.
+  function automatic void commit_ring_reset();
+    longint m;
+    if (commit_in_flight) begin
+      note("ring reset drops the commit on the ring");
+      commit_in_flight = 1'b0;
+      return;
+    end
+    if (!commit_request)
+      return;
+    m = load_edge;
+    if ((ring_edge == m && ring_edge_time + RING_PERIOD - $realtime < EDGE_CLEAR) ||
+        (ring_edge == m + 1 && $realtime - ring_edge_time < EDGE_CLEAR))
+      fail("bench: ring reset inside the window of a commit's request edge");
+    if (ring_edge == m) begin
+      note("ring reset drops the commit before its request");
+      commit_request = 1'b0;
+      for (int i = flag_events.size() - 1; i >= 0; i--)
+        if (flag_events[i].flag == F_PENDING && flag_events[i].at_edge == m + 2 && flag_events[i].value == 1)
+          flag_events.delete(i);
+    end
+  endfunction
+
   // The acknowledge toggles at the apply's core edge t and crosses two ring
   // stages, so PENDING reads clear from the read that captures at edge r + 2,
   // r being the first ring edge after t. An edge r at t itself may take the
@@ -1223,11 +1283,6 @@
 
   task automatic reg_write(int node, int address, int data, longint e);
     if (node == 0) begin
-      bit staged;
-      staged = (address == A_BG_HIGH || address == A_BG_LOW ||
-                (address >= A_SPADS && address < A_SHOTS + 16));
-      if (staged && commit_in_flight)
-        fail("bench: top register written while a commit is on the ring");
       if (address == A_BG_HIGH)                           staged_bg_high = data & 'hFFFF;
       else if (address == A_BG_LOW)                       staged_bg_low  = data & 'hFFFF;
       else if (address >= A_SPADS && address < A_SPADS + 16) staged_spads[address - A_SPADS] = data & 'h7F;
@@ -1425,6 +1480,7 @@
   always @(negedge core_rst_n) begin
     bit     same;
     longint r;
+    commit_core_reset();
     r              = ring_edge_now(same);
     core_fall_time = $realtime;
     release_known  = 1'b0;
@@ -1491,8 +1547,7 @@
 
   task automatic ring_reset_model();
     note("ring reset");
-    if (commit_in_flight)
-      fail("bench: ring reset while a commit is on the ring");
+    commit_ring_reset();
     ring_expect.delete();
     packet_open = 1'b0;
     config_defaults_staged();
@@ -1567,6 +1622,9 @@
     end
     if (packet_open && packet_count == 4)
       packet_close();
+
+    if (commit_in_flight && !commit_cancelled && ring_edge == flight_last - 1)
+      top_holding_copy();
   endtask
 
   // A packet that no node took sets nothing
@@ -2139,6 +2197,7 @@
     read_all_status();
     reset_edge_sweep();
     release_edge_sweep();
+    reset_sweep(1'b1);
   endtask
 
   // Status reads of one node back to back across the core reset's release,
@@ -3888,6 +3947,376 @@
   endtask
 
   // ==========================================================================
+  //  Test: resets in the ring cycle after a commit's return
+  // ==========================================================================
+
+  // Reset times in ns from edge M, each 1 ns or more clear of a ring edge
+  // and of the falling edge at 25 ns, at which ring_out is read. Edge M + 1
+  // comes 50 ns after edge M.
+  localparam int SWEEP_TRIALS = 9;
+
+  int     sweep_offsets    [SWEEP_TRIALS] = '{-30, -1, 1, 10, 24, 40, 49, 51, 160};
+  int     sweep_core_holds [SWEEP_TRIALS] = '{3, 40, 8, 20, 5, 12, 30, 4, 40};
+  longint sweep_release_edge = 0;
+
+  // The trial's window takes the hits of pixel 1 alone, the next commit's
+  // window those of pixels 0 and 1, and the reset window none
+  localparam int SWEEP_TRIAL_FIRST = 256;
+  localparam int SWEEP_NEXT_FIRST  = 0;
+
+  // Every failure of a trial is printed, since the model's own errors around
+  // it may already have used up the printed ones
+  function automatic void sweep_fail(string message);
+    errors++;
+    $display("ERROR %0.1f ns core cycle %0d: %s", $realtime, cycle, message);
+  endfunction
+
+  // Pixel 0 of each partition hits bins 0 to 63 and pixel 1 bins 256 to 319.
+  // Pixels 2 and 3 stay dark, so they keep code 0 and carry SHOTS[0].
+  task automatic sweep_hits();
+    hits_uniform(256, 0, 63);
+    for (int c = 0; c < 16; c++) begin
+      if (c % 4 == 1) begin
+        hit_low[c]  = 256;
+        hit_high[c] = 319;
+      end else if (c % 4 >= 2) begin
+        hit_chance[c] = 0;
+      end
+    end
+  endtask
+
+  function automatic string sweep_time(int offset);
+    if (offset < 0)
+      return $sformatf("%0d ns before edge M", -offset);
+    if (offset < 50)
+      return $sformatf("%0d ns after edge M", offset);
+    return $sformatf("%0d ns after edge M + 1", offset - 50);
+  endfunction
+
+  task automatic sweep_write(int node, int address, int data, string what);
+    logic [31:0] sent;
+    sent = packet(CMD_WRITE, node, address, data, 1'b1);
+    ring_write(node, address, data);
+    ring_idle();
+    if (ring_answer[31:16] !== sent[31:16])
+      sweep_fail($sformatf("%s: write of %h to node %0d address %h returned bytes 0 and 1 %h, expected %h (done set)",
+                           what, sent[15:0], node, address, ring_answer[31:16], sent[31:16]));
+  endtask
+
+  task automatic sweep_stage(int shot_count, int first, string what);
+    sweep_write(0, A_SHOTS, shot_count, what);
+    for (int k = 1; k <= 4; k++)
+      sweep_write(k, A_BG_FIRST, first, what);
+  endtask
+
+  task automatic sweep_flags(bit pending, bit cancelled, string what);
+    ring_read(0, A_RING_FLAGS);
+    ring_idle();
+    if (ring_answer[2:0] !== {cancelled, 1'b0, pending})
+      sweep_fail($sformatf("%s: RING_FLAGS reads PENDING %b REFUSED %b CANCELLED %b, expected %b 0 %b",
+                           what, ring_answer[0], ring_answer[1], ring_answer[2], pending, cancelled));
+  endtask
+
+  // Waits until offset ns after ring edge from_edge. The time must lie 1 ns
+  // or more after a ring edge, since rtick returns 1 ns after one.
+  task automatic ring_time(longint from_edge, int offset);
+    longint  base;
+    realtime at;
+    base = from_edge + longint'($floor(real'(offset) / RING_PERIOD));
+    while (ring_edge < base)
+      rtick();
+    at = ring_edge_time + real'(offset) - real'(base - from_edge) * RING_PERIOD;
+    if (ring_edge != base || at < $realtime - 0.01)
+      fail($sformatf("bench: %0d ns from ring edge %0d already past", offset, from_edge));
+    else if (at > $realtime)
+      #(at - $realtime);
+  endtask
+
+  // ring_out's valid and byte as they leave after edge m
+  task automatic sweep_return(longint m, output logic [8:0] returned);
+    while (ring_edge < m)
+      rtick();
+    @(negedge ring_clk);
+    returned = {ring_out_valid, ring_out_data};
+  endtask
+
+  // A commit sampled at the next ring edge C, and a reset asserted offset ns
+  // after edge M = C + 10 and held for at least hold ring cycles
+  task automatic commit_and_reset(bit core_kind, int offset, int hold, output logic [8:0] returned);
+    longint c;
+    longint m;
+    c = ring_edge + 1;
+    m = c + RING_LATENCY;
+    ring_manual = 1'b1;
+    fork
+      begin
+        put_packet(packet(CMD_COMMIT, 0, 0, 0));
+        put_byte(1'b0, 1'b0, 8'h00);
+        if (packet_edge != c)
+          fail($sformatf("bench: commit sampled at edge %0d, not %0d", packet_edge, c));
+      end
+      begin
+        ring_time(m, offset);
+        if (core_kind)
+          core_rst_n = 1'b0;
+        else
+          ring_rst_n = 1'b0;
+        #(hold * RING_PERIOD);
+        if (core_kind) begin
+          tick();
+          core_rst_n = 1'b1;
+        end else begin
+          rtick();
+          ring_rst_n = 1'b1;
+        end
+        sweep_release_edge = ring_edge;
+      end
+      sweep_return(m, returned);
+    join
+    ring_manual = 1'b0;
+  endtask
+
+  // Closes the frame and waits for its 16 updates
+  task automatic sweep_close(string what);
+    int closed;
+    int count;
+    int missing;
+    closed = frames_closed;
+    strobe(1'b0, 1'b1);
+    if (frames_closed != closed + 1)
+      fail($sformatf("bench: %s: the frame strobe closed no frame", what));
+    count = 0;
+    while (due_count != 0 && count < UPDATE_LIMIT + 100) begin
+      tick();
+      count++;
+    end
+    missing = 0;
+    for (int c = 0; c < 16; c++)
+      if (seen_frame[c] != closed)
+        missing++;
+    if (missing != 0)
+      sweep_fail($sformatf("%s: %0d channels sent no exposure update for frame %0d", what, missing, closed));
+  endtask
+
+  // Pixels 0, 2 and 3 keep code 0 under either window and carry the top's
+  // SHOTS[0]. Pixel 1 of a partition leaves code 0 only under the trial's
+  // window.
+  task automatic sweep_outcome(string what, bit applied, int new_shots, int old_shots);
+    int    top_new;
+    int    top_old;
+    int    top_other;
+    int    odd;
+    int    parts_new;
+    string windows;
+    string seen;
+
+    sweep_close(what);
+    top_new   = 0;
+    top_old   = 0;
+    top_other = 0;
+    odd       = -1;
+    parts_new = 0;
+    windows   = "";
+    for (int c = 0; c < 16; c++) begin
+      if (c % 4 == 1) begin
+        if (seen_code[c] != 0) begin
+          parts_new++;
+          windows = {windows, $sformatf(" %0d", c / 4)};
+        end
+      end else if (seen_code[c] == 0 && seen_shots[c] == new_shots) begin
+        top_new++;
+      end else if (seen_code[c] == 0 && seen_shots[c] == old_shots) begin
+        top_old++;
+      end else begin
+        top_other++;
+        if (odd < 0)
+          odd = c;
+      end
+    end
+
+    if (top_new == 12 && parts_new == 4)
+      seen = "applied whole";
+    else if (top_old == 12 && parts_new == 0)
+      seen = "dropped whole";
+    else
+      seen = "applied in part";
+    if (seen != (applied ? "applied whole" : "dropped whole"))
+      sweep_fail($sformatf("%s: commit %s, expected %s; of 12 channels at code 0, %0d carry the new SHOTS[0] %0d, %0d the previous %0d and %0d another%s; new BG_FIRST at partitions%s",
+                           what, seen, applied ? "applied whole" : "dropped whole", top_new, new_shots, top_old, old_shots, top_other,
+                           (odd < 0) ? "" : $sformatf(" (channel %0d shots %0d code %0d)", odd, seen_shots[odd], seen_code[odd]),
+                           (parts_new == 0) ? " none" : windows));
+  endtask
+
+  // The next commit, with new values and a SHOTS[0] write behind it whose
+  // byte 3 comes at edge M - 2 (taken) or at M - 1 (left for a later commit)
+  task automatic sweep_next_commit(string what, bit cancelled, int trial);
+    bit         late;
+    int         shots_before;
+    int         shots_behind;
+    int         shots_due;
+    int         shots_wrong;
+    int         wrong_shots;
+    int         other_shots;
+    int         kept_window;
+    longint     c;
+    longint     m;
+    logic [8:0] returned;
+    string      where;
+
+    late         = (trial % 2 == 1);
+    shots_before = 600 + 10 * trial;
+    shots_behind = 800 + 10 * trial;
+    shots_due    = late ? shots_before : shots_behind;
+    shots_wrong  = late ? shots_behind : shots_before;
+    where        = $sformatf("%s, next commit with a SHOTS[0] write at edge M - %0d", what, late ? 1 : 2);
+    fail_case    = where;
+
+    sweep_stage(shots_before, SWEEP_NEXT_FIRST, where);
+    while (ring_edge < sweep_release_edge + 60)
+      rtick();
+
+    c = ring_edge + 1;
+    m = c + RING_LATENCY;
+    ring_manual = 1'b1;
+    fork
+      begin
+        put_packet(packet(CMD_COMMIT, 0, 0, 0));
+        put_byte(1'b0, 1'b0, 8'h00);
+        if (late)
+          put_byte(1'b0, 1'b0, 8'h00);
+        put_packet(packet(CMD_WRITE, 0, A_SHOTS, shots_behind));
+        put_byte(1'b0, 1'b0, 8'h00);
+        if (packet_edge + 3 != m - (late ? 1 : 2))
+          fail($sformatf("bench: SHOTS[0] write's byte 3 at edge %0d, M is %0d", packet_edge + 3, m));
+      end
+      sweep_return(m, returned);
+    join
+    ring_manual = 1'b0;
+    ring_idle();
+    if (returned !== {1'b1, 8'hA0})
+      sweep_fail($sformatf("%s: byte 0 returned %h with valid %b, expected a0 with valid 1 (accepted)",
+                           where, returned[7:0], returned[8]));
+    if (ring_answer[31:16] !== 16'h6030)
+      sweep_fail($sformatf("%s: write behind the commit returned bytes 0 and 1 %h, expected 6030 (done set)",
+                           where, ring_answer[31:16]));
+    sweep_flags(1'b1, cancelled, where);
+
+    // applied at the next frame strobe
+    at_cycle(last_frame_cycle + LEAST_GAP);
+    shots(5, 10);
+    tick(400);
+    while ($realtime < commit_return_time + COMMIT_LATE_NS + 20.0)
+      tick();
+    sweep_close(where);
+    wrong_shots = 0;
+    other_shots = -1;
+    kept_window = 0;
+    for (int k = 0; k < 16; k++) begin
+      if (k % 4 == 0 && seen_code[k] == 0)
+        kept_window++;
+      if (k % 4 >= 2 && seen_shots[k] != shots_due) begin
+        if (seen_shots[k] == shots_wrong)
+          wrong_shots++;
+        else
+          other_shots = seen_shots[k];
+      end
+    end
+    if (kept_window != 0)
+      sweep_fail($sformatf("%s: %0d of 4 partitions kept their window, expected BG_FIRST %0d at every one",
+                           where, kept_window, SWEEP_NEXT_FIRST));
+    if (wrong_shots != 0)
+      sweep_fail($sformatf("%s: SHOTS[0] %0d on %0d of 8 dark channels, expected %0d, so the copy %s the write at edge M - %0d",
+                           where, shots_wrong, wrong_shots, shots_due, late ? "took" : "missed", late ? 1 : 2));
+    if (other_shots >= 0)
+      sweep_fail($sformatf("%s: SHOTS[0] %0d on a dark channel, expected %0d", where, other_shots, shots_due));
+  endtask
+
+  task automatic sweep_trial(bit core_kind, int trial);
+    int         offset;
+    int         hold;
+    int         new_shots;
+    int         old_shots;
+    bit         applied;
+    bit         cancelled;
+    logic [8:0] returned;
+    string      what;
+
+    offset    = sweep_offsets[trial];
+    hold      = core_kind ? sweep_core_holds[trial] : 1 + trial % 3;
+    new_shots = 400 + 10 * trial;
+    old_shots = core_kind ? SHOTS_DEFAULT : 200 + 10 * trial;
+    applied   = !core_kind && offset > 50;
+    cancelled = core_kind && offset < 0;
+    what      = $sformatf("%s %s, held %0d ring cycle%s", core_kind ? "core reset" : "ring reset",
+                          sweep_time(offset), hold, (hold == 1) ? "" : "s");
+    fail_case = what;
+    note(what);
+
+    // Before a ring reset, the frame opens with a commit of SHOTS[0] and the
+    // reset window, which the last trial's next commit had changed
+    if (!core_kind) begin
+      core_reset(4);
+      wait_sync();
+      sweep_stage(old_shots, BG_FIRST_DEFAULT, what);
+      ring_commit();
+      ring_idle();
+      wait_commit_return();
+      while ($realtime < commit_return_time + COMMIT_LATE_NS + 20.0)
+        tick();
+      sweep_hits();
+      strobe(1'b0, 1'b1);
+      shots(5, 10);
+    end
+    ring_write(0, A_FLAG_CLEAR, 6);
+    ring_idle();
+
+    sweep_stage(new_shots, SWEEP_TRIAL_FIRST, what);
+    commit_and_reset(core_kind, offset, hold, returned);
+
+    // byte 0 after edge M, which a ring reset low by then takes away
+    if (core_kind || offset > 25) begin
+      if (returned !== {1'b1, cancelled ? 8'h80 : 8'hA0})
+        sweep_fail($sformatf("%s: commit's byte 0 returned %h with valid %b, expected %h with valid 1",
+                             what, returned[7:0], returned[8], cancelled ? 8'h80 : 8'hA0));
+    end else if (returned[8] !== 1'b0) begin
+      sweep_fail($sformatf("%s: commit's byte 0 returned %h with valid %b in the ring reset, expected valid 0",
+                           what, returned[7:0], returned[8]));
+    end
+    rtick(4);
+    sweep_flags(applied, cancelled, {what, ", after the release"});
+
+    if (core_kind) begin
+      wait_sync();
+      sweep_hits();
+      strobe(1'b0, 1'b1);
+      shots(5, 10);
+    end
+    tick(400);
+    while ($realtime < commit_return_time + COMMIT_LATE_NS + 20.0)
+      tick();
+    sweep_outcome(what, applied, new_shots, old_shots);
+    sweep_next_commit(what, cancelled, trial);
+    hits_off();
+  endtask
+
+  // The sweep starts from reset values in every staged register, and its
+  // trials write SHOTS[0] and BG_FIRST alone
+  task automatic reset_sweep(bit core_kind);
+    ring_idle();
+    rtick();
+    ring_rst_n = 1'b0;
+    rtick(2);
+    ring_rst_n = 1'b1;
+    rtick(4);
+    core_reset(4);
+    wait_sync();
+    for (int trial = 0; trial < SWEEP_TRIALS; trial++)
+      sweep_trial(core_kind, trial);
+    wait_quiet();
+    fail_case = "";
+  endtask
+
+  // ==========================================================================
   //  Main
   // ==========================================================================
 
@@ -3899,6 +4328,9 @@
       pending_spads[c] = spads_default(0);
       filtered[c]      = 0;
       code[c]          = 0;
+      seen_frame[c]    = -2;
+      seen_shots[c]    = 0;
+      seen_code[c]     = 0;
       hit_chance[c]    = 0;
       hit_low[c]       = 0;
       hit_high[c]      = 0;
@@ -3989,6 +4421,8 @@
     else                                 limit_cycles = 100000;
     if ($test$plusargs("cut"))
       limit_cycles += 40000;
+    if (test_name == "core_reset" || test_name == "ring_reset")
+      limit_cycles += 80000;
     fork
       begin
         #(limit_cycles * core_period);
@@ -4020,6 +4454,8 @@
     // A run may add the cut test after its own one
     if (test_name != "cut" && $test$plusargs("cut"))
       test_cut();
+    if (test_name == "ring_reset")
+      reset_sweep(1'b0);
     finish_run();
   end
 
