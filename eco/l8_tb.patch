--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -231,6 +231,11 @@
   bit record_verdicts;
   longint verdict_at[bit [23:0]];
 
+  // fetch of its program that each request belongs to, while slots are checked
+  bit slot_check;
+  int request_fetch[bit [63:0]];
+  int fetch_requests[4][WARPS];
+
   // link monitors
   bit core_armed;
   bit core_reset_last;
@@ -684,6 +689,7 @@
       if (uncertain) entry.allowed[CODE_DEFER] = 1'b1;
       pending_hits[hit[23:0]] = entry;
       foreach (requests[i]) add_request(requests[i].data, uncertain);
+      if (slot_check) foreach (requests[i]) request_fetch[requests[i].data] = i;
     end
   endfunction
 
@@ -691,6 +697,7 @@
     pending_hits.delete();
     fetch_records.delete();
     request_ray.delete();
+    request_fetch.delete();
     expected_requests.delete();
     optional_requests.delete();
     expected_request_total = 0;
@@ -810,6 +817,14 @@
     check(int'(tag[3:0]) < lanes, $sformatf("texel request tag %02h names thread %0d of %0d", tag,
                                             tag[3:0], lanes));
     if (lanes == 10) check(!tag[7], $sformatf("texel request tag %02h uses slot 1 at 10 lanes", tag));
+    // fetch k of a warp uses slot k mod 2, since each warp starts at slot 0
+    if (request_fetch.exists(data)) begin
+      check(tag[7] == ((lanes == 10) ? 1'b0 : 1'(request_fetch[data] % 2)),
+            $sformatf("request %016h of fetch %0d of warp %0d has slot %0d in tag %02h", data,
+                      request_fetch[data], tag[6:4], tag[7], tag));
+      if (request_fetch[data] < 4) fetch_requests[request_fetch[data]][tag[6:4]]++;
+      request_fetch.delete(data);
+    end
     if (tag_owed[tag]) fail($sformatf("texel request with tag %02h while its return is owed", tag));
     if (blocked_warps[tag[6:4]])
       fail($sformatf("warp %0d sent request %016h before the returns owed to it arrived",
@@ -3292,6 +3307,228 @@
     check_counters("at the end");
   endtask
 
+  // texel slots, two a thread at 6 and 8 lanes
+  localparam int SLOT_LOOP_PC = 176;
+  localparam int SLOT_THREE_PC = 192;
+  localparam int SLOT_WAIT_PC = 200;
+  localparam int SLOT_BOTH_PC = 208;
+
+  function automatic int fetch_total(int fetch);
+    int total;
+    total = 0;
+    for (int warp = 0; warp < WARPS; warp++) total += fetch_requests[fetch][warp];
+    return total;
+  endfunction
+
+  function automatic void clear_fetch_counts();
+    for (int fetch = 0; fetch < 4; fetch++)
+      for (int warp = 0; warp < WARPS; warp++) fetch_requests[fetch][warp] = 0;
+  endfunction
+
+  // presents the held returns of some threads in one slot of a warp, one a cycle
+  function automatic void release_slot(int warp, bit slot, bit [15:0] threads = 16'hFFFF);
+    if (release_next <= cycle) release_next = cycle + 1;
+    foreach (l1_owed[i])
+      if (l1_owed[i].due == HELD && l1_owed[i].tag[6:4] == 3'(warp) && l1_owed[i].tag[7] == slot
+          && threads[l1_owed[i].tag[3:0]]) begin
+        l1_owed[i].due = release_next;
+        release_next++;
+      end
+  endfunction
+
+  task automatic wait_requests_from(int first, int count, int timeout);
+    for (int waited = 0; waited < timeout && total_requests < first + count; waited++) @(posedge core_clk);
+  endtask
+
+  task automatic slots_in_turn(string what);
+    phase(what);
+    clear_fetch_counts();
+    set_entry_pc(SLOT_LOOP_PC);
+    set_step_limit(10);
+    stream_hits = 3 * WARPS * lanes;
+    wait_quiet(6000, what);
+    for (int fetch = 0; fetch < 4; fetch++)
+      check(fetch_total(fetch) == 3 * WARPS * lanes,
+            $sformatf("%s: %0d requests of fetch %0d checked, expected %0d", what, fetch_total(fetch), fetch,
+                      3 * WARPS * lanes));
+  endtask
+
+  // The drain order of slot 1: with every slot-0 return written, the drain is
+  // held on the slot-1 group of one warp while the next six warps return all
+  // but one texel of it and one more warp returns all. Once the held group is
+  // written, the complete group must be drained before any partly returned one.
+  task automatic complete_first_in_slot_one(int first);
+    bit [15:0] all;
+    bit [15:0] last;
+    int complete;
+    int start;
+    phase($sformatf("slot 1: drain held on warp %0d, partly returned warps, then warp %0d complete", first,
+                    (first + WARPS - 1) % WARPS));
+    all = 16'((1 << lanes) - 1);
+    last = 16'(1 << (lanes - 1));
+    complete = (first + WARPS - 1) % WARPS;
+    set_entry_pc(SLOT_BOTH_PC);
+    l1_held = 1'b1;
+    verdict_at.delete();
+    start = total_requests;
+    stream_hits = WARPS * lanes;
+    wait_requests_from(start, 2 * WARPS * lanes, 2000);
+    for (int warp = 0; warp < WARPS; warp++) release_slot(warp, 1'b0);
+    wait_cycles(int'(release_next - cycle) + 100);
+    release_slot(first, 1'b1, all & ~last);
+    for (int step = 1; step < WARPS - 1; step++) release_slot((first + step) % WARPS, 1'b1, all & ~last);
+    release_slot(complete, 1'b1);
+    release_slot(first, 1'b1, last);
+    wait_cycles(int'(release_next - cycle) + 200);
+    check(warp_verdict(first, 1'b1) >= 0, $sformatf("warp %0d has no verdicts after its last return", first));
+    check(warp_verdict(complete, 1'b1) >= 0,
+          $sformatf("the complete slot-1 group of warp %0d waits behind a partly returned one", complete));
+    for (int step = 1; step < WARPS - 1; step++) release_slot((first + step) % WARPS, 1'b1, last);
+    l1_held = 1'b0;
+    wait_quiet(2000, "slot-1 returns after the complete warp");
+  endtask
+
+  task automatic test_slots();
+    bit [15:0] all;
+    bit [23:0] rays[MAX_LANES];
+    longint verdict_first;
+    longint latency[WARPS];
+    int first;
+    int accepted;
+    all = 16'((1 << lanes) - 1);
+
+    // two fetches a pass, so that a warp ends its five fetches on slot 0 and
+    // the warp's next hits must start again at slot 0
+    load_program(SLOT_LOOP_PC, {alu_imm(OP_ADD, 3'd5, 3'd0, 32'd0, 3'd7),
+                                tex_imm(3'd6, 3'd5, 32'h5800_0000, 1'b0, 3'd3, 1'b0),
+                                tex_imm(3'd7, 3'd5, 32'h5900_0000, 1'b0, 3'd3, 1'b1),
+                                alu_imm(OP_ADD, 3'd5, 3'd5, 32'h0100_0000, 3'd7),
+                                branch_reg(3'd0, 3'd0, 9'(SLOT_LOOP_PC + 1), 3'd3)});
+    load_program(SLOT_THREE_PC, {tex_imm(3'd5, 3'd0, 32'h5A00_0000, 1'b0, 3'd3, 1'b0),
+                                 tex_imm(3'd6, 3'd0, 32'h5B00_0000, 1'b0, 3'd3, 1'b0),
+                                 tex_imm(3'd7, 3'd0, 32'h5C00_0000, 1'b0, 3'd3, 1'b1),
+                                 verdict(3'd7, CODE_ACCEPT, CODE_IGNORE)});
+    load_program(SLOT_BOTH_PC, {tex_imm(3'd5, 3'd0, 32'h5E00_0000, 1'b0, 3'd3, 1'b0),
+                                tex_imm(3'd6, 3'd0, 32'h5F00_0000, 1'b0, 3'd3, 1'b1),
+                                alu_reg(OP_XOR, 3'd7, 3'd5, 3'd6, 3'd7),
+                                verdict(3'd7, CODE_ACCEPT, CODE_IGNORE)});
+    load_program(SLOT_WAIT_PC, {tex_imm(3'd5, 3'd0, 32'h5D00_0000, 1'b0, 3'd3, 1'b1),
+                                verdict(3'd5, CODE_TERMINATE, CODE_IGNORE)});
+    set_enable(1'b1);
+    slot_check = 1'b1;
+
+    slots_in_turn("fetches take the slots in turn in all eight warps");
+    ready_percent = 30;
+    tex_req_ready_mode = READY_RANDOM;
+    slots_in_turn("the same with tex_req_ready at random");
+    tex_req_ready_mode = READY_HIGH;
+
+    // the cases of two slots a thread, which a 10-lane block lacks
+    if (lanes != 10) begin
+      // with every return held, each warp sends its first two fetches, one in
+      // each slot, and its third waits for the returns of the first
+      phase("third fetch waits for the slot of the first");
+      clear_fetch_counts();
+      set_entry_pc(SLOT_THREE_PC);
+      set_step_limit(64);
+      l1_held = 1'b1;
+      first = total_requests;
+      stream_hits = WARPS * lanes;
+      wait_requests_from(first, 2 * WARPS * lanes, 2000);
+      wait_cycles(100);
+      for (int warp = 0; warp < WARPS; warp++)
+        check(fetch_requests[0][warp] == lanes && fetch_requests[1][warp] == lanes && fetch_requests[2][warp] == 0,
+              $sformatf("with every return held, warp %0d sent %0d, %0d and %0d requests of its three fetches, expected %0d, %0d and 0",
+                        warp, fetch_requests[0][warp], fetch_requests[1][warp], fetch_requests[2][warp], lanes, lanes));
+      for (int warp = 0; warp < WARPS; warp++) begin
+        release_slot(warp, 1'b1);
+        wait_cycles(80);
+        check(fetch_requests[2][warp] == 0,
+              $sformatf("warp %0d sent its third fetch after the returns of its second, with those of the first held",
+                        warp));
+        release_slot(warp, 1'b0);
+        for (int waited = 0; waited < 200 && fetch_requests[2][warp] < lanes; waited++) @(posedge core_clk);
+        check(fetch_requests[2][warp] == lanes,
+              $sformatf("warp %0d sent %0d requests of its third fetch after the returns of its first",
+                        warp, fetch_requests[2][warp]));
+      end
+      for (int warp = 0; warp < WARPS; warp++) release_slot(warp, 1'b0);
+      l1_held = 1'b0;
+      wait_quiet(2000, "third fetches");
+
+      // A lone return holds the drain on one warp while both slots of the next
+      // warp return everything, so that the two slots are staged at once.
+      phase("both slots of a warp staged at once");
+      set_entry_pc(SLOT_BOTH_PC);
+      l1_held = 1'b1;
+      first = total_requests;
+      stream_hits = WARPS * lanes;
+      wait_requests_from(first, 2 * WARPS * lanes, 2000);
+      check(total_requests == first + 2 * WARPS * lanes,
+            $sformatf("%0d requests with every return held, expected %0d", total_requests - first,
+                      2 * WARPS * lanes));
+      for (int couple = 0; couple < WARPS / 2; couple++) begin
+        release_slot(2 * couple, 1'b0, 16'd1);
+        wait_cycles(4);
+        release_slot(2 * couple + 1, 1'b0);
+        release_slot(2 * couple + 1, 1'b1);
+        wait_cycles(60);
+        release_slot(2 * couple, 1'b0);
+        release_slot(2 * couple, 1'b1);
+        wait_cycles(100);
+      end
+      l1_held = 1'b0;
+      wait_quiet(2000, "both slots staged");
+
+      record_verdicts = 1'b1;
+      complete_first_in_slot_one(0);
+      complete_first_in_slot_one(WARPS - 1);
+      record_verdicts = 1'b0;
+    end
+
+    // Every warp waits for a held return while a warp of hits waits at the
+    // link. The cycles from a released warp's first verdict to the next
+    // accepted hit must be the same for each warp.
+    phase("a warp is freed as quickly in every warp");
+    set_entry_pc(SLOT_WAIT_PC);
+    l1_held = 1'b1;
+    record_verdicts = 1'b1;
+    first = total_requests;
+    stream_hits = WARPS * lanes;
+    wait_requests_from(first, WARPS * lanes, 2000);
+    check(total_requests == first + WARPS * lanes,
+          $sformatf("%0d requests with every return held, expected %0d", total_requests - first, WARPS * lanes));
+    wait_cycles(50);
+    for (int warp = 0; warp < WARPS; warp++) begin
+      for (int t = 0; t < lanes; t++) rays[t] = tag_ray[{1'b0, 3'(warp), 4'(t)}];
+      accepted = hits_accepted;
+      for (int i = 0; i < lanes; i++) hit_queue.push_back(new_hit());
+      wait_cycles(20);
+      check(hits_accepted == accepted, $sformatf("a hit was accepted with warp %0d still waiting", warp));
+      release_slot(warp, 1'b0);
+      wait_accepted(accepted + 1, 400, "hit after a freed warp");
+      latency[warp] = last_accept_cycle;
+      wait_accepted(accepted + lanes, 400, "warp after a freed warp");
+      verdict_first = -1;
+      for (int t = 0; t < lanes; t++)
+        if (verdict_at.exists(rays[t]) && (verdict_first < 0 || verdict_at[rays[t]] < verdict_first))
+          verdict_first = verdict_at[rays[t]];
+      check(verdict_first >= 0, $sformatf("warp %0d has no verdicts after its returns", warp));
+      latency[warp] -= verdict_first;
+      $display("warp %0d: first hit accepted %0d cycles after the warp's first verdict", warp, latency[warp]);
+      check(latency[warp] == latency[0],
+            $sformatf("warp %0d takes its next hit %0d cycles after its first verdict, warp 0 after %0d",
+                      warp, latency[warp], latency[0]));
+    end
+    for (int warp = 0; warp < WARPS; warp++) release_slot(warp, 1'b0);
+    l1_held = 1'b0;
+    record_verdicts = 1'b0;
+    wait_quiet(2000, "freed warps");
+    slot_check = 1'b0;
+    set_entry_pc(0);
+    check_counters("at the end");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "full_load": test_full_load();
@@ -3308,6 +3545,7 @@
       "partial": test_partial();
       "hazards": test_hazards();
       "texdefer": test_texdefer();
+      "slots": test_slots();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
@@ -3409,6 +3647,7 @@
     release_next = 0;
     warps_requested = 8'd0;
     record_verdicts = 1'b0;
+    slot_check = 1'b0;
     core_armed = 1'b0;
     core_reset_last = 1'b0;
     core_reset_end_cycle = 0;
