--- a/tb/ahe_model.sv
+++ b/tb/ahe_model.sv
@@ -131,7 +131,7 @@
     return mixed ^ (mixed >> 31);
   endfunction
 
-  function automatic bit unsupported(instr_t word);
+  function automatic bit unsupported(instr_t word, bit tex_defer = 1'b0);
     /*verilator no_inline_task*/
     bit [3:0] op;
     op = word[7:4];
@@ -139,6 +139,7 @@
     if (word[31:28] != 4'd0) return 1'b1;
     if (op <= OP_TEX && word[10:8] == 3'd0) return 1'b1;
     if (op == OP_TEX && word[18] && word[10:8] == 3'd7) return 1'b1;
+    if (op == OP_TEX && tex_defer) return 1'b1;
     return 1'b0;
   endfunction
 
@@ -164,11 +165,14 @@
   // warp is modelled in lockstep and a divergent branch ends it with defers.
   // The issue times count stall counts only; waits for texels can only add
   // time, so a read that is late enough here is late enough in the engine.
+  // TEX_DEFER is seen set by the fetch numbered defer_from (from 0) and every
+  // later one, and by none with -1. A warp's first deferred fetch ends it, so
+  // this covers any history of the bit.
   function automatic void run_warp(input instr_t ucode[UCODE_DEPTH], input bit [8:0] entry_pc,
                                    input bit [7:0] step_limit, input int threads,
                                    input hit_t hits[MAX_LANES], output bit [1:0] codes[MAX_LANES],
                                    output request_t requests[$], output string hazard,
-                                   output int steps);
+                                   output int steps, input int defer_from = -1);
     /*verilator no_inline_task*/
     bit [31:0] registers[MAX_LANES][8];
     bit written[8];
@@ -194,8 +198,10 @@
     bit divergent;
     bit [2:0] sources[2];
     int source_count;
+    int fetches;
 
     requests = {};
+    fetches = 0;
     hazard = "";
     steps = 0;
     for (int t = 0; t < MAX_LANES; t++) begin
@@ -223,7 +229,7 @@
       end
 
       word = ucode[pc];
-      if (unsupported(word)) begin
+      if (unsupported(word, defer_from >= 0 && fetches >= defer_from)) begin
         for (int t = 0; t < threads; t++) codes[t] = CODE_DEFER;
         break;
       end
@@ -295,6 +301,7 @@
         ready_at[rd] = issue_time + RESULT_LATENCY;
       end
       if (op == OP_TEX) begin
+        fetches++;
         written[rd] = 1'b1;
         owed[rd] = 1'b1;
         if (pair) begin
@@ -317,13 +324,13 @@
   function automatic void run_thread(input instr_t ucode[UCODE_DEPTH], input bit [8:0] entry_pc,
                                      input bit [7:0] step_limit, input hit_t hit,
                                      output bit [1:0] code, output request_t requests[$],
-                                     output string hazard);
+                                     output string hazard, input int defer_from = -1);
     /*verilator no_inline_task*/
     hit_t hits[MAX_LANES];
     bit [1:0] codes[MAX_LANES];
     int steps;
     for (int t = 0; t < MAX_LANES; t++) hits[t] = hit;
-    run_warp(ucode, entry_pc, step_limit, 1, hits, codes, requests, hazard, steps);
+    run_warp(ucode, entry_pc, step_limit, 1, hits, codes, requests, hazard, steps, defer_from);
     code = codes[0];
   endfunction
 
--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -258,6 +258,47 @@
   bit idle_window;
   bit pair_window;
 
+  // TEX_DEFER as the bench knows it, and the edges at which it took each value
+  bit tex_defer_set;
+  longint defer_change_at[$];
+  bit defer_change_to[$];
+  longint write_response_edge;
+  bit bvalid_before;
+  longint axi_take_cycle;
+  longint last_ctl_edge;
+
+  // Each hit of the texdefer test keeps the outcomes of its program for every
+  // fetch that may be the first to see TEX_DEFER set. Which one it was is
+  // judged once the phase is over and every change of the bit is known.
+  localparam int MAX_FETCHES = 4;
+
+  typedef struct {
+    longint accepted_at;
+    longint verdict_at;
+    bit [1:0] verdict;
+    bit disabled;
+    bit may_disable;
+    int fetches;
+    bit [MAX_FETCHES-1:0][63:0] requests;
+    bit [MAX_FETCHES:0][1:0] codes;
+    bit [MAX_FETCHES-1:0] sent;
+    bit [MAX_FETCHES-1:0][31:0] sent_at;
+    int expected;
+  } fetch_record_t;
+
+  bit record_fetches;
+  fetch_record_t fetch_records[bit [23:0]];
+  bit [23:0] request_ray[bit [63:0]];
+  int settled_full;
+  int settled_first;
+  int settled_later;
+  int settled_none;
+  int settled_disabled;
+  int settled_open;
+  longint decode_offset;
+  int write_delay;
+  longint first_verdict_cycle;
+
   // clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
@@ -395,6 +436,218 @@
     group_count = 0;
   endfunction
 
+  // TEX_DEFER history, kept in edge order
+  function automatic void note_defer_change(longint at, bit value);
+    int place;
+    place = defer_change_at.size();
+    while (place > 0 && defer_change_at[place - 1] > at) place--;
+    defer_change_at.insert(place, at);
+    defer_change_to.insert(place, value);
+    tex_defer_set = defer_change_to[defer_change_to.size() - 1];
+  endfunction
+
+  // the value that a decode in core cycle t sees
+  function automatic bit defer_seen_at(longint t);
+    bit value;
+    value = 1'b0;
+    foreach (defer_change_at[i]) if (defer_change_at[i] <= t) value = defer_change_to[i];
+    return value;
+  endfunction
+
+  function automatic bit defer_clear_within(longint from, longint to);
+    if (!defer_seen_at(from)) return 1'b1;
+    foreach (defer_change_at[i])
+      if (defer_change_at[i] > from && defer_change_at[i] <= to && !defer_change_to[i]) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void add_fetch_record(hit_t hit, bit disabled, bit may_disable);
+    fetch_record_t entry;
+    bit [1:0] code;
+    request_t requests[$];
+    string hazard;
+    bit [23:0] ray;
+    ray = hit[23:0];
+    entry.accepted_at = cycle;
+    entry.verdict_at = -1;
+    entry.verdict = CODE_DEFER;
+    entry.disabled = disabled;
+    entry.may_disable = may_disable;
+    entry.fetches = 0;
+    entry.requests = '0;
+    entry.codes = '0;
+    entry.codes[0] = CODE_DEFER;
+    entry.sent = '0;
+    entry.sent_at = '0;
+    entry.expected = -1;
+    if (!disabled) begin
+      run_thread(ucode, entry_pc, step_limit, hit, code, requests, hazard);
+      note_hazard(hazard);
+      if (requests.size() > MAX_FETCHES)
+        fail($sformatf("the program fetches %0d times, more than the bench follows", requests.size()));
+      entry.fetches = (requests.size() > MAX_FETCHES) ? MAX_FETCHES : requests.size();
+      entry.codes[entry.fetches] = code;
+      for (int k = 0; k < entry.fetches; k++) begin
+        entry.requests[k] = requests[k].data;
+        if (request_ray.exists(requests[k].data) && request_ray[requests[k].data] != ray)
+          fail($sformatf("rays %06h and %06h both fetch %016h, so its request names no hit",
+                         request_ray[requests[k].data], ray, requests[k].data));
+        request_ray[requests[k].data] = ray;
+      end
+      for (int k = 0; k < entry.fetches; k++) begin
+        run_thread(ucode, entry_pc, step_limit, hit, code, requests, hazard, k);
+        entry.codes[k] = code;
+      end
+    end
+    fetch_records[ray] = entry;
+  endfunction
+
+  function automatic void note_record_verdict(bit [23:0] ray, bit [1:0] code);
+    fetch_record_t entry;
+    entry = fetch_records[ray];
+    entry.verdict_at = cycle;
+    entry.verdict = code;
+    fetch_records[ray] = entry;
+  endfunction
+
+  function automatic void note_record_request(bit [63:0] data, bit [7:0] tag);
+    fetch_record_t entry;
+    bit [23:0] ray;
+    int found;
+    ray = request_ray[data];
+    entry = fetch_records[ray];
+    found = -1;
+    for (int k = entry.fetches - 1; k >= 0; k--)
+      if (entry.requests[k] == data && !entry.sent[k]) found = k;
+    if (found < 0) begin
+      fail($sformatf("texel request %016h (tag %02h) of ray %06h is sent more often than its program fetches",
+                     data, tag, ray));
+      return;
+    end
+    entry.sent[found] = 1'b1;
+    entry.sent_at[found] = 32'(cycle);
+    fetch_records[ray] = entry;
+  endfunction
+
+  // Judges every hit of the phase: its requests must be the first k fetches of
+  // its program and its verdict the one after them, for a k that the history
+  // of TEX_DEFER allows between its acceptance and its verdict.
+  function automatic void settle_fetches(string what);
+    fetch_record_t entry;
+    bit [MAX_FETCHES:0] allowed;
+    bit first;
+    bit last;
+    int changes;
+    int sent;
+    int total;
+    bit impossible;
+    total = 0;
+    clear_settled();
+    foreach (fetch_records[ray]) begin
+      entry = fetch_records[ray];
+      total++;
+      checks++;
+      if (entry.verdict_at < 0) begin
+        fail($sformatf("%s: ray %06h accepted at cycle %0d has no verdict", what, ray, entry.accepted_at));
+        continue;
+      end
+      sent = $countones(entry.sent);
+      if (entry.sent != MAX_FETCHES'((1 << sent) - 1)) begin
+        fail($sformatf("%s: ray %06h sent fetches %b of its program, not the first ones", what, ray,
+                       entry.sent));
+        continue;
+      end
+
+      // a request taken at edge R comes from a decode in cycle R - 5 or earlier
+      impossible = 1'b0;
+      for (int k = 0; k < sent; k++) begin
+        if (!impossible && !defer_clear_within(entry.accepted_at + 1, longint'(entry.sent_at[k]) - 5)) begin
+          impossible = 1'b1;
+          fail($sformatf("%s: fetch %0d of ray %06h, taken at edge %0d, ran although TEX_DEFER was set from cycle %0d until its decode",
+                         what, k, ray, entry.sent_at[k], entry.accepted_at + 1));
+        end
+      end
+      if (impossible) continue;
+
+      first = defer_seen_at(entry.accepted_at + 1);
+      last = first;
+      changes = 0;
+      foreach (defer_change_at[i]) begin
+        if (defer_change_at[i] > entry.accepted_at + 1 && defer_change_at[i] < entry.verdict_at
+            && defer_change_to[i] != last) begin
+          changes++;
+          last = defer_change_to[i];
+        end
+      end
+      allowed = '0;
+      if (entry.disabled) allowed = '0;
+      else if (entry.expected >= 0) allowed[entry.expected] = 1'b1;
+      else if (changes == 0) allowed[first ? 0 : entry.fetches] = 1'b1;
+      else if (first && changes == 1) begin
+        allowed[0] = 1'b1;
+        allowed[entry.fetches] = 1'b1;
+      end else begin
+        for (int k = 0; k <= entry.fetches; k++) allowed[k] = 1'b1;
+      end
+      if ($countones(allowed) > 1) settled_open++;
+
+      if ((entry.disabled || entry.may_disable) && sent == 0 && entry.verdict == CODE_DEFER) begin
+        settled_disabled++;
+      end else if (entry.disabled) begin
+        fail($sformatf("%s: ray %06h accepted by the disabled engine sent %0d requests and got %s",
+                       what, ray, sent, code_name(entry.verdict)));
+      end else if (!allowed[sent] || entry.verdict != entry.codes[sent]) begin
+        fail($sformatf("%s: ray %06h accepted at cycle %0d got %s at cycle %0d after %0d of its %0d fetches; the model allows %s",
+                       what, ray, entry.accepted_at, code_name(entry.verdict), entry.verdict_at, sent,
+                       entry.fetches, outcome_names(entry, allowed)));
+      end else if (entry.fetches == 0) begin
+        settled_none++;
+      end else if (sent == entry.fetches) begin
+        settled_full++;
+      end else if (sent == 0) begin
+        settled_first++;
+      end else begin
+        settled_later++;
+      end
+    end
+    fetch_records.delete();
+    request_ray.delete();
+    $display("%s: %0d hits settled, %0d ran every fetch, %0d deferred at the first fetch, %0d at a later one, %0d fetch nothing, %0d deferred while disabled, %0d with more than one outcome allowed",
+             what, total, settled_full, settled_first, settled_later, settled_none, settled_disabled,
+             settled_open);
+  endfunction
+
+  function automatic string outcome_names(fetch_record_t entry, bit [MAX_FETCHES:0] allowed);
+    string names;
+    names = "";
+    for (int k = 0; k <= entry.fetches; k++) begin
+      if (!allowed[k]) continue;
+      if (names != "") names = {names, " or "};
+      names = {names, $sformatf("%s after %0d fetches", code_name(entry.codes[k]), k)};
+    end
+    if (names == "") names = "nothing";
+    return names;
+  endfunction
+
+  function automatic void clear_settled();
+    settled_full = 0;
+    settled_first = 0;
+    settled_later = 0;
+    settled_none = 0;
+    settled_disabled = 0;
+    settled_open = 0;
+  endfunction
+
+  // outcome that the phase knows
+  function automatic void expect_fetches(int count);
+    fetch_record_t entry;
+    foreach (fetch_records[ray]) begin
+      entry = fetch_records[ray];
+      entry.expected = (count > entry.fetches) ? entry.fetches : count;
+      fetch_records[ray] = entry;
+    end
+  endfunction
+
   function automatic void accept_hit(hit_t hit);
     pending_hit_t entry;
     bit uncertain;
@@ -412,7 +665,11 @@
     uncertain = enable_uncertain || (cycle <= uncertain_until);
     entry.accepted_at = cycle;
     entry.allowed = 4'b0000;
-    if (!engine_enabled && !uncertain) begin
+    if (record_fetches) begin
+      entry.allowed = 4'b1111;
+      pending_hits[hit[23:0]] = entry;
+      add_fetch_record(hit, !engine_enabled && !uncertain, uncertain);
+    end else if (!engine_enabled && !uncertain) begin
       entry.allowed = 4'b1000;
       pending_hits[hit[23:0]] = entry;
     end else if (group_mode && !uncertain) begin
@@ -432,6 +689,8 @@
 
   function automatic void clear_core_state();
     pending_hits.delete();
+    fetch_records.delete();
+    request_ray.delete();
     expected_requests.delete();
     optional_requests.delete();
     expected_request_total = 0;
@@ -522,7 +781,9 @@
     total_verdicts++;
     code_tally[code]++;
     if (code == CODE_DEFER) defers_seen++;
+    if (first_verdict_cycle < 0) first_verdict_cycle = cycle;
     if (record_verdicts) verdict_at[ray] = cycle;
+    if (fetch_records.exists(ray)) note_record_verdict(ray, code);
     if (!pending_hits.exists(ray)) begin
       fail($sformatf("%s verdict for ray %06h, which has no hit in the engine", code_name(code), ray));
     end else begin
@@ -562,6 +823,9 @@
       checks++;
       if (optional_requests[data] == 1) optional_requests.delete(data);
       else optional_requests[data]--;
+    end else if (request_ray.exists(data)) begin
+      checks++;
+      note_record_request(data, tag);
     end else begin
       fail($sformatf("texel request %016h (tag %02h) matches no expected request", data, tag));
     end
@@ -704,7 +968,16 @@
     last_rready = axi_rready;
     last_r = {axi_rresp, axi_rdata};
     if (!ctl_rst_n) ctl_armed = 1'b1;
+    if (!ctl_rst_n && !ctl_reset_last) note_defer_change(cycle, 1'b0);
     ctl_reset_last = !ctl_rst_n;
+    last_ctl_edge = cycle;
+  end
+
+  // A CTRL write takes effect at the edge that raises BVALID, which is seen
+  // here one core edge later.
+  always @(posedge core_clk) begin
+    if (axi_bvalid === 1'b1 && !bvalid_before) write_response_edge = cycle - 1;
+    bvalid_before = axi_bvalid === 1'b1;
   end
 
   // axi4-lite master, one access at a time. A task posts the access and waits;
@@ -895,6 +1168,7 @@
       axi_serve();
     end else if (axi_taken != axi_posted && cycle > axi_post_cycle) begin
       axi_taken = axi_posted;
+      axi_take_cycle = cycle;
       axi_busy = 1'b1;
       axi_aw_up = 1'b0;
       axi_w_up = 1'b0;
@@ -1061,10 +1335,24 @@
     enable_uncertain = 1'b1;
     write_expect(ADDR_CTRL, {31'd0, value}, OKAY, "CTRL", order);
     engine_enabled = value;
+    note_defer_change(write_response_edge, 1'b0);
     @(posedge core_clk);
     enable_uncertain = 1'b0;
   endtask
 
+  task automatic write_control(bit [31:0] word, write_order_t order = AW_WITH_W);
+    enable_uncertain = word[0] != engine_enabled;
+    write_expect(ADDR_CTRL, word, OKAY, $sformatf("CTRL write of %08h", word), order);
+    engine_enabled = word[0];
+    note_defer_change(write_response_edge, word[1]);
+    @(posedge core_clk);
+    enable_uncertain = 1'b0;
+  endtask
+
+  task automatic set_control(bit enable, bit defer);
+    write_control({30'd0, defer, enable});
+  endtask
+
   task automatic set_entry_pc(int pc, write_order_t order = AW_WITH_W);
     write_expect(ADDR_ENTRY_PC, 32'(pc), OKAY, "ENTRY_PC", order);
     entry_pc = 9'(pc);
@@ -1214,7 +1502,7 @@
   endtask
 
   task automatic check_reset_values(string what);
-    read_expect(ADDR_CTRL, 32'd0, 32'h1, OKAY, {what, " CTRL"});
+    read_expect(ADDR_CTRL, 32'd0, 32'h3, OKAY, {what, " CTRL"});
     read_expect(ADDR_ENTRY_PC, 32'd0, 32'h1FF, OKAY, {what, " ENTRY_PC"});
     read_expect(ADDR_STEP_LIMIT, 32'd64, 32'hFF, OKAY, {what, " STEP_LIMIT"});
   endtask
@@ -1859,7 +2147,7 @@
   endtask
 
   task automatic check_control_kept(string what);
-    read_expect(ADDR_CTRL, {31'd0, engine_enabled}, 32'h1, OKAY, {what, ", CTRL"});
+    read_expect(ADDR_CTRL, {30'd0, tex_defer_set, engine_enabled}, 32'h3, OKAY, {what, ", CTRL"});
     read_expect(ADDR_ENTRY_PC, 32'(entry_pc), 32'h1FF, OKAY, {what, ", ENTRY_PC"});
     read_expect(ADDR_STEP_LIMIT, 32'(step_limit), 32'hFF, OKAY, {what, ", STEP_LIMIT"});
   endtask
@@ -2543,6 +2831,467 @@
     check_counters("at the end");
   endtask
 
+  // texel deferral
+  localparam int NO_FETCH_PC = 200;
+  localparam int THREE_FETCH_PC = 416;
+  localparam int ONE_FETCH_PC = 432;
+  localparam int TWO_WAIT_PC = 440;
+  localparam int DEFER_SCRATCH_PC = 460;
+  localparam int OFFER_DELAY = 24;
+
+  task automatic load_deferral_programs();
+    load_alpha(0);
+    load_program(NO_FETCH_PC, {alu_imm(OP_ADD, 3'd5, 3'd1, 32'h0000_1234, 3'd7),
+                               alu_imm(OP_MAC, 3'd6, 3'd4, 32'd3, 3'd7),
+                               alu_reg(OP_SLTU, 3'd7, 3'd5, 3'd6, 3'd7),
+                               branch_reg(3'd0, 3'd0, 9'(NO_FETCH_PC + 5), 3'd7),
+                               verdict(3'd0, CODE_TERMINATE, CODE_TERMINATE),
+                               verdict(3'd7, CODE_ACCEPT, CODE_IGNORE)});
+    // each request carries the ray ID, so that it names its hit
+    load_program(THREE_FETCH_PC, {tex_imm(3'd5, 3'd0, 32'h5100_0000, 1'b0, 3'd3, 1'b0),
+                                  tex_imm(3'd6, 3'd0, 32'h5200_0000, 1'b0, 3'd3, 1'b0),
+                                  tex_imm(3'd7, 3'd0, 32'h5300_0000, 1'b0, 3'd3, 1'b1),
+                                  verdict(3'd5, CODE_ACCEPT, CODE_IGNORE)});
+    load_program(ONE_FETCH_PC, {tex_imm(3'd5, 3'd0, 32'h5400_0000, 1'b0, 3'd3, 1'b1),
+                                verdict(3'd5, CODE_ACCEPT, CODE_IGNORE)});
+    load_program(TWO_WAIT_PC, {tex_imm(3'd5, 3'd0, 32'h5500_0000, 1'b0, 3'd3, 1'b1),
+                               tex_imm(3'd6, 3'd0, 32'h5600_0000, 1'b0, 3'd3, 1'b1),
+                               verdict(3'd6, CODE_TERMINATE, CODE_ACCEPT)});
+  endtask
+
+  // Late requests may leave after the last verdict, so the engine must be idle
+  // before the hits are judged.
+  task automatic settle_phase(string what);
+    wait_quiet(4000, what);
+    wait_not_busy(what);
+    wait_quiet(2000, what);
+    settle_fetches(what);
+    check_counters(what);
+  endtask
+
+  task automatic wait_requests(int count, int timeout);
+    for (int waited = 0; waited < timeout && total_requests < count; waited++) @(posedge core_clk);
+  endtask
+
+  task automatic control_read_back();
+    bit [31:0] word;
+    phase("CTRL read-back");
+    for (int value = 0; value < 4; value++) begin
+      word = random_word();
+      word[1:0] = 2'(value);
+      write_control(word, write_order_t'(value % 3));
+      read_expect(ADDR_CTRL, 32'(value), 32'hFFFF_FFFF, OKAY, $sformatf("CTRL after a write of %08h", word));
+    end
+    word = random_word() | 32'h2;
+    word[0] = 1'b0;
+    enable_uncertain = 1'b1;
+    pair_expect(ADDR_CTRL, word, OKAY, ADDR_CTRL, 32'h2, 32'hFFFF_FFFF, OKAY, -1,
+                "CTRL read beside a write of TEX_DEFER");
+    engine_enabled = 1'b0;
+    note_defer_change(write_response_edge, 1'b1);
+    enable_uncertain = 1'b0;
+
+    phase("other registers with TEX_DEFER set");
+    set_entry_pc(9'h100);
+    read_expect(ADDR_ENTRY_PC, 32'h100, 32'hFFFF_FFFF, OKAY, "ENTRY_PC with TEX_DEFER set");
+    set_step_limit(8'h40);
+    read_expect(ADDR_STEP_LIMIT, 32'h40, 32'hFFFF_FFFF, OKAY, "STEP_LIMIT with TEX_DEFER set");
+    read_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, OKAY, "STATUS with TEX_DEFER set");
+    read_expect(ADDR_LANES, 32'(lanes), 32'hFFFF_FFFF, OKAY, "LANES with TEX_DEFER set");
+    check_counters("with TEX_DEFER set");
+    load_instruction(DEFER_SCRATCH_PC, {random_word(), random_word()});
+    verify_instruction(DEFER_SCRATCH_PC, "microcode written with TEX_DEFER set and ENABLE clear");
+    write_expect(ADDR_STATUS, 32'd0, SLVERR, "STATUS write of 0");
+    write_expect(16'h0024, 32'd0, DECERR, "unmapped write of 0");
+    write_expect(16'h0002, 32'd0, DECERR, "unaligned write of 0 beside CTRL");
+    write_expect(ucode_lo(DEFER_SCRATCH_PC), 32'd0, OKAY, "UCODE_LO write of 0");
+    read_expect(ADDR_CTRL, 32'h2, 32'hFFFF_FFFF, OKAY, "CTRL after writes of bit 1 clear elsewhere");
+
+    phase("other registers with TEX_DEFER clear");
+    set_control(1'b0, 1'b0);
+    set_entry_pc(9'h0FF);
+    set_step_limit(8'hFF);
+    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, "STATUS write of ones");
+    write_expect(ADDR_DEFER_COUNT, 32'hFFFF_FFFF, SLVERR, "DEFER_COUNT write of ones");
+    write_expect(16'h0024, 32'hFFFF_FFFF, DECERR, "unmapped write of ones");
+    write_expect(16'h0002, 32'hFFFF_FFFF, DECERR, "unaligned write of ones beside CTRL");
+    write_expect(16'h0001, 32'hFFFF_FFFF, DECERR, "unaligned write of ones beside CTRL");
+    write_expect(ucode_lo(DEFER_SCRATCH_PC), 32'hFFFF_FFFF, OKAY, "UCODE_LO write of ones");
+    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, OKAY, "CTRL after writes of bit 1 set elsewhere");
+    read_expect(ADDR_ENTRY_PC, 32'h0FF, 32'hFFFF_FFFF, OKAY, "ENTRY_PC with TEX_DEFER clear");
+    read_expect(ADDR_STEP_LIMIT, 32'hFF, 32'hFFFF_FFFF, OKAY, "STEP_LIMIT with TEX_DEFER clear");
+    set_entry_pc(0);
+    set_step_limit(64);
+  endtask
+
+  // bit held over whole runs
+  task automatic defer_held(bit value);
+    int programs[3];
+    int requests_before;
+    string what;
+    programs = '{0, NO_FETCH_PC, THREE_FETCH_PC};
+    set_control(1'b1, value);
+    foreach (programs[i]) begin
+      if (value) what = $sformatf("TEX_DEFER held set, program at %0d", programs[i]);
+      else what = $sformatf("TEX_DEFER held clear, program at %0d", programs[i]);
+      phase(what);
+      set_entry_pc(programs[i]);
+      requests_before = total_requests;
+      stream_hits = 2 * lanes;
+      settle_phase(what);
+      if (value)
+        check(total_requests == requests_before,
+              $sformatf("%0d texel requests while TEX_DEFER is set", total_requests - requests_before));
+    end
+  endtask
+
+  // resident warps with ENABLE clear
+  task automatic defer_while_disabled();
+    int requests_before;
+    phase("TEX_DEFER set with ENABLE clear, while warps wait for their first texels");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(TWO_WAIT_PC);
+    l1_latency = 300;
+    requests_before = total_requests;
+    send_warp(2 * lanes, "two warps");
+    wait_requests(requests_before + 2 * lanes, 400);
+    wait_cycles(20);
+    check(total_requests == requests_before + 2 * lanes, "the first fetch of both warps is sent");
+    set_control(1'b0, 1'b1);
+    expect_fetches(1);
+    l1_latency = 24;
+    stream_hits = lanes;
+    settle_phase("TEX_DEFER with ENABLE clear");
+    check(total_requests == requests_before + 2 * lanes,
+          "the second fetch sends nothing once TEX_DEFER is set, with ENABLE clear");
+    set_control(1'b1, 1'b0);
+  endtask
+
+  task automatic fresh_core(output longint released);
+    @(posedge ctl_clk);
+    core_reset_pulse(4);
+    released = cycle;
+  endtask
+
+  function automatic bit is_ctl_edge(longint at);
+    return ((at - last_ctl_edge) & 64'd1) == 0;
+  endfunction
+
+  task automatic offer_warp(longint at);
+    hit_interval = 1;
+    hit_spacing = 0.0;
+    for (int i = 0; i < lanes; i++) hit_queue.push_back(new_hit());
+    next_offer_cycle = at;
+  endtask
+
+  // The decode itself is not visible. With the request queue empty and
+  // tex_req_ready high, a fetch decoded in cycle D is presented from edge D + 4
+  // and taken at edge D + 5, so the first request of a lone warp gives D.
+  task automatic calibrate_decode();
+    longint released;
+    longint offer;
+    phase("one fetch after a core reset, for the decode cycle");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(ONE_FETCH_PC);
+    fresh_core(released);
+    offer = released + OFFER_DELAY;
+    first_request_cycle = -1;
+    offer_warp(offer);
+    for (int waited = 0; waited < 400 && first_request_cycle < 0; waited++) @(posedge core_clk);
+    decode_offset = first_request_cycle - 5 - offer;
+    // write delay, from a write of the value held
+    set_control(1'b1, 1'b0);
+    write_delay = int'(write_response_edge - axi_take_cycle);
+    $display("calibration: the fetch is decoded %0d cycles after the first offer, a write raises BVALID %0d cycles after the master starts it",
+             decode_offset, write_delay);
+    check(first_request_cycle >= 0 && write_delay > 0 && write_delay % 2 == 0,
+          "calibration of the decode cycle and of the write");
+    settle_phase("calibration");
+  endtask
+
+  // change on the decode cycle or the one after
+  task automatic defer_timed(bit old_value, bit by_reset, bit early);
+    string what;
+    longint released;
+    longint offer;
+    longint decode;
+    longint change;
+    bit new_value;
+    bit seen;
+    new_value = by_reset ? 1'b0 : !old_value;
+    seen = early ? old_value : new_value;
+    if (by_reset) what = "control reset with TEX_DEFER set";
+    else if (new_value) what = "TEX_DEFER set";
+    else what = "TEX_DEFER cleared";
+    if (early) what = {what, ", the fetch decoded in the cycle before the change"};
+    else what = {what, ", the fetch decoded in the first cycle of the new value"};
+    phase(what);
+    if (!engine_enabled || tex_defer_set != old_value) set_control(1'b1, old_value);
+    if (entry_pc != 9'(ONE_FETCH_PC)) set_entry_pc(ONE_FETCH_PC);
+    fresh_core(released);
+    offer = released + OFFER_DELAY;
+    decode = offer + decode_offset;
+    if (!is_ctl_edge(decode + (early ? 1 : 0))) begin
+      offer++;
+      decode++;
+    end
+    change = decode + (early ? 1 : 0);
+    first_request_cycle = -1;
+    first_verdict_cycle = -1;
+    offer_warp(offer);
+
+    if (by_reset) begin
+      // control reset from the change, two control cycles
+      while (cycle < change) @(negedge core_clk);
+      check(cycle == change, "the control reset starts before its edge");
+      ctl_rst_n = 1'b0;
+      repeat (2) @(posedge ctl_clk);
+      @(negedge core_clk);
+      ctl_rst_n = 1'b1;
+      read_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "CTRL read in the first control cycle after a control reset");
+      check(defer_change_at[defer_change_at.size() - 1] == change,
+            $sformatf("the control reset was first sampled at edge %0d, not at %0d",
+                      defer_change_at[defer_change_at.size() - 1], change));
+    end else begin
+      // the master starts at the first control edge after the posting cycle
+      while (cycle < change - write_delay - 1) @(negedge core_clk);
+      check(cycle == change - write_delay - 1, "the write is posted before its cycle");
+      set_control(1'b1, new_value);
+      check(write_response_edge == change,
+            $sformatf("the write raised BVALID at edge %0d, not at %0d", write_response_edge, change));
+    end
+
+    wait_quiet(1000, what);
+    // a deferred instruction presents its first verdict in cycle D + 4 as well
+    if (seen) begin
+      check(first_request_cycle < 0,
+            $sformatf("%s: a fetch that sees TEX_DEFER set sent a request at edge %0d", what,
+                      first_request_cycle));
+      check(first_verdict_cycle == decode + 5,
+            $sformatf("%s: the first defer was taken at edge %0d, not at %0d", what,
+                      first_verdict_cycle, decode + 5));
+      expect_fetches(0);
+    end else begin
+      check(first_request_cycle == decode + 5,
+            $sformatf("%s: the first request was taken at edge %0d, not at %0d", what,
+                      first_request_cycle, decode + 5));
+      expect_fetches(1);
+    end
+    settle_phase(what);
+  endtask
+
+  // changes at random times in a stream
+  task automatic defer_toggles(int pc, int count, int longest_gap, string what);
+    phase(what);
+    if (entry_pc != 9'(pc)) set_entry_pc(pc);
+    stream_hits = count;
+    while (stream_hits > 0) begin
+      wait_cycles(16 + random_below(longest_gap - 15));
+      set_control(1'b1, !tex_defer_set);
+    end
+    settle_phase(what);
+  endtask
+
+  // The third fetch finds its slot held by a return, so the warp issues it
+  // again until TEX_DEFER is set. The verdicts then leave while the warps
+  // still owe returns, and those warps take no new hits until the returns are in.
+  task automatic defer_after_slot_wait();
+    int slots;
+    int requests_before;
+    slots = (lanes == 10) ? 1 : 2;
+    phase("fetch issued again for lack of a slot, TEX_DEFER set meanwhile");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(THREE_FETCH_PC);
+    l1_held = 1'b1;
+    requests_before = total_requests;
+    send_warp(2 * lanes, "two warps");
+    wait_requests(requests_before + 2 * lanes * slots, 600);
+    wait_cycles(60);
+    check(total_requests == requests_before + 2 * lanes * slots,
+          $sformatf("%0d requests while the slots are held, expected %0d", total_requests - requests_before,
+                    2 * lanes * slots));
+    set_control(1'b1, 1'b1);
+    expect_fetches(slots);
+    for (int waited = 0; waited < 400 && pending_hits.size() > 0; waited++) @(posedge core_clk);
+    check(pending_hits.size() == 0, "the waiting fetch ends with defers once TEX_DEFER is set");
+    check(l1_owed.size() == 2 * lanes * slots,
+          $sformatf("%0d returns owed after the defers, expected %0d", l1_owed.size(), 2 * lanes * slots));
+    foreach (l1_owed[i]) blocked_warps[l1_owed[i].tag[6:4]] = 1'b1;
+
+    phase("new hits while deferred warps still owe returns");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(ONE_FETCH_PC);
+    l1_held = 1'b0;
+    stream_hits = WARPS * lanes;
+    wait_cycles(300);
+    for (int warp = 0; warp < WARPS; warp++) void'(release_returns(warp, 16'hFFFF));
+    settle_phase("returns owed by deferred warps");
+    check(settled_later == 2 * lanes, "the deferred warps ran the fetches before the one that waited");
+    check(blocked_warps == 8'd0, "the owed returns arrive");
+  endtask
+
+  // fetches waiting for queue room
+  task automatic defer_after_queue_wait();
+    int requests_before;
+    int defers_before;
+    phase("fetches issued again for lack of queue room, TEX_DEFER set meanwhile");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(ONE_FETCH_PC);
+    tex_req_ready_mode = READY_LOW;
+    requests_before = total_requests;
+    send_warp(WARPS * lanes, "every warp");
+    wait_cycles(150);
+    defers_before = defers_seen;
+    set_control(1'b1, 1'b1);
+    wait_cycles(150);
+    check(defers_seen > defers_before, "a fetch that waited for queue room ends with the defer once TEX_DEFER is set");
+    check(total_requests == requests_before, "no request leaves while tex_req_ready is low");
+    tex_req_ready_mode = READY_HIGH;
+    settle_phase("fetches that waited for queue room");
+    check(settled_first > 0 && settled_full > 0, "both the queued and the deferred fetches are seen");
+  endtask
+
+  // defers waiting for verdict room
+  task automatic defer_after_verdict_wait();
+    int requests_before;
+    phase("deferring fetches issued again for lack of verdict room, TEX_DEFER cleared meanwhile");
+    set_control(1'b1, 1'b1);
+    set_entry_pc(ONE_FETCH_PC);
+    vrd_ready_mode = READY_LOW;
+    requests_before = total_requests;
+    send_warp(WARPS * lanes, "every warp");
+    wait_cycles(150);
+    check(total_requests == requests_before, "no request while TEX_DEFER is set");
+    set_control(1'b1, 1'b0);
+    wait_cycles(150);
+    check(total_requests > requests_before,
+          "a deferring fetch that waited for verdict room runs as a fetch once TEX_DEFER is cleared");
+    vrd_ready_mode = READY_HIGH;
+    settle_phase("deferring fetches that waited for verdict room");
+    check(settled_first > 0 && settled_full > 0, "both the deferred and the fetching warps are seen");
+  endtask
+
+  // The texture L1 can be taken away once BUSY reads 0 after TEX_DEFER is set
+  // and ENABLE cleared, so no request may follow that read.
+  task automatic defer_quiet_link();
+    int requests_after;
+    phase("TEX_DEFER set and ENABLE cleared in traffic, then BUSY awaited");
+    set_control(1'b1, 1'b0);
+    set_entry_pc(0);
+    hit_interval = 1;
+    stream_hits = 100000;
+    wait_cycles(200 + random_below(100));
+    set_control(1'b0, 1'b1);
+    hit_interval = 16;
+    wait_not_busy("after TEX_DEFER was set and ENABLE cleared");
+    requests_after = total_requests;
+    wait_cycles(300);
+    stream_hits = 0;
+    hit_interval = 1;
+    settle_phase("texture L1 given up");
+    check(total_requests == requests_after,
+          $sformatf("%0d texel requests after BUSY read 0 with TEX_DEFER set", total_requests - requests_after));
+  endtask
+
+  // control resets in traffic
+  task automatic defer_control_reset();
+    phase("control reset in traffic with TEX_DEFER set");
+    set_control(1'b1, 1'b1);
+    set_entry_pc(0);
+    hit_interval = 1;
+    stream_hits = 100000;
+    wait_cycles(200 + random_below(100));
+    fork
+      begin
+        @(posedge ctl_clk);
+        ctl_reset_pulse(2);
+      end
+      begin
+        @(posedge ctl_rst_n);
+        read_expect(ADDR_CTRL, 32'd0, 32'hFFFF_FFFF, OKAY, "CTRL in the first control cycle after a control reset");
+      end
+    join
+    check(!tex_defer_set, "the control reset clears TEX_DEFER");
+    check_reset_values("after a control reset in traffic");
+    wait_cycles(150);
+
+    phase("CTRL written in the first control cycle after a control reset");
+    fork
+      begin
+        @(posedge ctl_clk);
+        ctl_reset_pulse(2);
+      end
+      begin
+        @(posedge ctl_rst_n);
+        enable_uncertain = 1'b1;
+        pair_expect(ADDR_CTRL, 32'h3, OKAY, ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, OKAY, -1,
+                    "CTRL written and read in the first control cycle after a control reset");
+        engine_enabled = 1'b1;
+        note_defer_change(write_response_edge, 1'b1);
+        @(posedge core_clk);
+        enable_uncertain = 1'b0;
+      end
+    join
+    wait_cycles(300);
+    stream_hits = 0;
+    settle_phase("control resets with TEX_DEFER set");
+    check(settled_first > 0 && settled_disabled > 0, "hits were deferred by TEX_DEFER and by the disabled engine");
+  endtask
+
+  task automatic test_texdefer();
+    set_control(1'b0, 1'b0);
+    wait_not_busy("before the deferral programs");
+    load_deferral_programs();
+    hit_interval = 1;
+    hit_spacing = 0.0;
+    vrd_ready_mode = READY_HIGH;
+    tex_req_ready_mode = READY_HIGH;
+    l1_latency = 24;
+    l1_jitter = 0;
+    l1_reorder = 1'b0;
+    l1_held = 1'b0;
+    group_mode = 1'b0;
+    record_fetches = 1'b1;
+
+    control_read_back();
+    defer_held(1'b1);
+    defer_held(1'b0);
+    defer_while_disabled();
+
+    calibrate_decode();
+    for (int change = 0; change < 3; change++) begin
+      for (int early = 0; early < 2; early++) defer_timed(change == 1 || change == 2, change == 2, early == 1);
+    end
+
+    set_control(1'b1, 1'b0);
+    l1_jitter = 40;
+    l1_reorder = 1'b1;
+    ready_percent = 70;
+    vrd_ready_mode = READY_RANDOM;
+    tex_req_ready_mode = READY_RANDOM;
+    defer_toggles(0, 60 * lanes, 256, "TEX_DEFER toggled in traffic, alpha test, links at random");
+    check(settled_first > 0 && settled_full > 0, "the alpha test both fetched and deferred");
+    vrd_ready_mode = READY_HIGH;
+    tex_req_ready_mode = READY_HIGH;
+    l1_jitter = 0;
+    l1_reorder = 1'b0;
+    defer_toggles(THREE_FETCH_PC, 60 * lanes, 400, "TEX_DEFER toggled in traffic, three fetches");
+    check(settled_first > 0 && settled_later + settled_full > 0, "the three fetches both ran and deferred");
+    defer_toggles(NO_FETCH_PC, 30 * lanes, 256, "TEX_DEFER toggled in traffic, no fetch");
+    check(settled_none == 30 * lanes && settled_open == 0, "the program without fetches is never deferred");
+
+    defer_after_slot_wait();
+    defer_after_queue_wait();
+    defer_after_verdict_wait();
+    defer_quiet_link();
+    defer_control_reset();
+
+    record_fetches = 1'b0;
+    set_control(1'b0, 1'b0);
+    set_entry_pc(0);
+    check_counters("at the end");
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "full_load": test_full_load();
@@ -2558,6 +3307,7 @@
       "stray": test_stray();
       "partial": test_partial();
       "hazards": test_hazards();
+      "texdefer": test_texdefer();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask
@@ -2683,6 +3433,15 @@
     axi_busy = 1'b0;
     idle_window = 1'b0;
     pair_window = 1'b0;
+    tex_defer_set = 1'b0;
+    write_response_edge = -1;
+    bvalid_before = 1'b0;
+    axi_take_cycle = -1;
+    last_ctl_edge = 0;
+    record_fetches = 1'b0;
+    decode_offset = -1;
+    write_delay = -1;
+    first_verdict_cycle = -1;
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
