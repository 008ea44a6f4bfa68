diff --git a/tb/ahe_tb.sv b/tb/ahe_tb.sv
index feccb67..466b762 100644
--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -16,6 +16,7 @@ module ahe_tb;
 
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
+  localparam bit [1:0] DECERR = 2'b11;
 
   localparam int WARPS = 8;
   localparam int START_DELAY = 96;
@@ -708,6 +709,10 @@ module ahe_tb;
 
   // axi4-lite master, one access at a time. A task posts the access and waits;
   // the master takes it at the first control edge after the posting cycle.
+  typedef enum int {AW_WITH_W, AW_FIRST, W_FIRST} write_order_t;
+
+  localparam int ORDER_DELAY = 3;
+
   typedef struct {
     bit do_write;
     bit [15:0] write_address;
@@ -795,21 +800,25 @@ module ahe_tb;
       return;
     end
 
-    // transfers at this edge
+    // Transfers at this edge. Each payload is inverted after its transfer, so
+    // that a register which samples it again later takes a wrong value.
     if (axi_aw_up && axi_awready) begin
       axi_aw_up = 1'b0;
       axi_aw_done = 1'b1;
       axi_awvalid_drive = 1'b0;
+      axi_awaddr_drive = ~axi_job.write_address;
     end
     if (axi_w_up && axi_wready) begin
       axi_w_up = 1'b0;
       axi_w_done = 1'b1;
       axi_wvalid_drive = 1'b0;
+      axi_wdata_drive = ~axi_job.write_data;
     end
     if (axi_ar_up && axi_arready) begin
       axi_ar_up = 1'b0;
       axi_ar_done = 1'b1;
       axi_arvalid_drive = 1'b0;
+      axi_araddr_drive = ~axi_job.read_address;
     end
     if (!axi_b_done && axi_bvalid && axi_bready) begin
       if (!(axi_aw_done && axi_w_done)) fail("write response before the address and data transfers");
@@ -935,9 +944,10 @@ module ahe_tb;
   endfunction
 
   function automatic axi_job_t write_job(bit [15:0] address, bit [31:0] data, bit [1:0] expected,
-                                         string what);
+                                         string what, write_order_t order = AW_WITH_W);
     axi_job_t job;
-    job = access_job(1'b1, address, data, 4'hF, 0, 0, 1'b0, 16'd0, 0, -1);
+    job = access_job(1'b1, address, data, 4'hF, (order == W_FIRST) ? ORDER_DELAY : 0,
+                     (order == AW_FIRST) ? ORDER_DELAY : 0, 1'b0, 16'd0, 0, -1);
     job.checked = 1'b1;
     job.expected_write = expected;
     job.what = what;
@@ -998,8 +1008,9 @@ module ahe_tb;
   endtask
 
   task automatic write_expect(input bit [15:0] address, input bit [31:0] data,
-                              input bit [1:0] expected, input string what);
-    axi_job = write_job(address, data, expected, what);
+                              input bit [1:0] expected, input string what,
+                              input write_order_t order = AW_WITH_W);
+    axi_job = write_job(address, data, expected, what, order);
     axi_run();
   endtask
 
@@ -1010,6 +1021,23 @@ module ahe_tb;
     axi_run();
   endtask
 
+  // a write and a read presented together, the write served first
+  task automatic pair_expect(input bit [15:0] write_address, input bit [31:0] write_data,
+                             input bit [1:0] expected_write, input bit [15:0] read_address,
+                             input bit [31:0] expected, input bit [31:0] mask,
+                             input bit [1:0] expected_read, input int response_delay,
+                             input string what);
+    axi_job = access_job(1'b1, write_address, write_data, 4'hF, 0, 0, 1'b1, read_address, 0,
+                         response_delay);
+    axi_job.checked = 1'b1;
+    axi_job.expected_write = expected_write;
+    axi_job.expected_read = expected_read;
+    axi_job.expected_data = expected;
+    axi_job.data_mask = mask;
+    axi_job.what = what;
+    axi_run();
+  endtask
+
   task automatic read_register(input bit [15:0] address, output bit [31:0] data);
     axi_job = read_job(address, 32'd0, 32'd0, OKAY, "register read");
     axi_run();
@@ -1029,21 +1057,21 @@ module ahe_tb;
     repeat (count) @(posedge core_clk);
   endtask
 
-  task automatic set_enable(bit value);
+  task automatic set_enable(bit value, write_order_t order = AW_WITH_W);
     enable_uncertain = 1'b1;
-    write_expect(ADDR_CTRL, {31'd0, value}, OKAY, "CTRL");
+    write_expect(ADDR_CTRL, {31'd0, value}, OKAY, "CTRL", order);
     engine_enabled = value;
     @(posedge core_clk);
     enable_uncertain = 1'b0;
   endtask
 
-  task automatic set_entry_pc(int pc);
-    write_expect(ADDR_ENTRY_PC, 32'(pc), OKAY, "ENTRY_PC");
+  task automatic set_entry_pc(int pc, write_order_t order = AW_WITH_W);
+    write_expect(ADDR_ENTRY_PC, 32'(pc), OKAY, "ENTRY_PC", order);
     entry_pc = 9'(pc);
   endtask
 
-  task automatic set_step_limit(int limit);
-    write_expect(ADDR_STEP_LIMIT, 32'(limit), OKAY, "STEP_LIMIT");
+  task automatic set_step_limit(int limit, write_order_t order = AW_WITH_W);
+    write_expect(ADDR_STEP_LIMIT, 32'(limit), OKAY, "STEP_LIMIT", order);
     step_limit = 8'(limit);
   endtask
 
@@ -1733,8 +1761,8 @@ module ahe_tb;
 
     phase("errors");
     foreach (unmapped[i]) begin
-      read_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
-      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "unmapped write");
+      read_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, DECERR, "unmapped read");
+      write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR, "unmapped write");
     end
     foreach (read_only[i]) begin
       read_register(read_only[i], data);
@@ -1786,6 +1814,307 @@ module ahe_tb;
     check_counters("at the end");
   endtask
 
+  // every response of the AXI4-Lite port, by address kind, order and state
+  localparam int HOLDING_PC = 300;
+  localparam int REFUSED_PC = 400;
+  localparam int SCRATCH_PC = 401;
+
+  function automatic bit mapped_address(bit [15:0] address);
+    return address[1:0] == 2'b00 && (address <= ADDR_LANES || address[15:12] == 4'h1);
+  endfunction
+
+  function automatic string address_kind(bit [15:0] address);
+    if (address[1:0] != 2'b00) begin
+      if (address[15:12] == 4'h1) return "unaligned in the microcode window";
+      if (address <= ADDR_LANES + 16'd3) return "unaligned in the register block";
+      return "unaligned outside the registers";
+    end
+    if (address[15:12] == 4'h1) return "microcode";
+    if (address <= ADDR_LANES) return "register";
+    if (address < ADDR_UCODE) return "between LANES and the microcode window";
+    return "above the microcode window";
+  endfunction
+
+  function automatic string order_name(write_order_t order);
+    case (order)
+      AW_FIRST: return "AW before W";
+      W_FIRST: return "W before AW";
+      default: return "AW with W";
+    endcase
+  endfunction
+
+  // Each write carries the given word, or with fresh set a new random word.
+  task automatic unmapped_accesses(bit [15:0] addresses[$], bit [31:0] data, write_order_t order,
+                                   string what, bit fresh = 1'b0);
+    bit [31:0] word;
+    foreach (addresses[i]) begin
+      word = fresh ? random_word() : data;
+      write_expect(addresses[i], word, DECERR,
+                   $sformatf("%s, %s, write of %08h %s", what, order_name(order), word,
+                             address_kind(addresses[i])),
+                   order);
+      read_expect(addresses[i], 32'd0, 32'hFFFF_FFFF, DECERR,
+                  $sformatf("%s, read %s", what, address_kind(addresses[i])));
+    end
+  endtask
+
+  task automatic check_control_kept(string what);
+    read_expect(ADDR_CTRL, {31'd0, engine_enabled}, 32'h1, OKAY, {what, ", CTRL"});
+    read_expect(ADDR_ENTRY_PC, 32'(entry_pc), 32'h1FF, OKAY, {what, ", ENTRY_PC"});
+    read_expect(ADDR_STEP_LIMIT, 32'(step_limit), 32'hFF, OKAY, {what, ", STEP_LIMIT"});
+  endtask
+
+  // A write of all ones and one of all zeros, each checked before the other,
+  // together change some bit of any register that an address reaches.
+  function automatic bit [31:0] pattern(int index, bit [31:0] first);
+    return index == 0 ? first : ~first;
+  endfunction
+
+  // the holding register shows only through a commit
+  task automatic check_holding(bit [31:0] expected, string what);
+    bit [31:0] high;
+    high = random_word();
+    write_expect(ucode_hi(HOLDING_PC), high, OKAY, {what, ", commit of the holding register"});
+    ucode[HOLDING_PC] = {high, expected};
+    ucode_known[HOLDING_PC] = 1'b1;
+    verify_instruction(HOLDING_PC, {what, ", holding register"});
+  endtask
+
+  // Microcode is refused, and unaligned microcode addresses must still decode as
+  // unmapped, so they answer DECERR and not SLVERR.
+  task automatic refused_accesses(bit [15:0] unmapped[$], bit [31:0] data, string why,
+                                  output bit [31:0] holding);
+    write_order_t order;
+    for (int o = 0; o < 3; o++) begin
+      order = write_order_t'(o);
+      holding = random_word();
+      write_expect(ucode_lo(REFUSED_PC), holding, OKAY,
+                   $sformatf("UCODE_LO %s, %s", why, order_name(order)), order);
+      write_expect(ucode_hi(REFUSED_PC), random_word(), SLVERR,
+                   $sformatf("UCODE_HI %s, %s", why, order_name(order)), order);
+      read_expect(ucode_lo(REFUSED_PC), 32'd0, 32'hFFFF_FFFF, SLVERR, {"UCODE_LO read ", why});
+      read_expect(ucode_hi(REFUSED_PC), 32'd0, 32'hFFFF_FFFF, SLVERR, {"UCODE_HI read ", why});
+      unmapped_accesses(unmapped, pattern(o, data), order, why, o == 2);
+      check_control_kept($sformatf("after unmapped writes %s, %s", why, order_name(order)));
+    end
+  endtask
+
+  // A write and a read are posted when the reset is released, so the master
+  // presents both in the first control cycle after the reset ends.
+  task automatic reset_with_pair(string kind, bit [15:0] write_address, bit [31:0] write_data,
+                                 bit [1:0] expected_write, bit [15:0] read_address,
+                                 bit [31:0] expected, bit [31:0] mask, bit [1:0] expected_read);
+    string what;
+    what = $sformatf("first cycle after the %s, write of %04h and read of %04h", kind,
+                     write_address, read_address);
+    phase(what);
+    fork
+      begin
+        if (kind == "control reset") begin
+          @(posedge ctl_clk);
+          ctl_reset_pulse(2);
+        end else if (kind == "core reset") begin
+          @(posedge ctl_clk);
+          core_reset_pulse(4);
+        end else begin
+          @(negedge core_clk);
+          if (ctl_clk) @(negedge core_clk);
+          both_reset_now();
+        end
+      end
+      begin
+        if (kind == "core reset") @(posedge core_rst_n);
+        else @(posedge ctl_rst_n);
+        pair_expect(write_address, write_data, expected_write, read_address, expected, mask,
+                    expected_read, -1, what);
+      end
+    join
+  endtask
+
+  task automatic test_responses();
+    bit [15:0] unmapped[$];
+    bit [15:0] neighbours[$];
+    bit [15:0] registers[11];
+    bit [15:0] read_only[6];
+    bit [15:0] address;
+    bit touched[UCODE_DEPTH];
+    write_order_t order;
+    string kinds[3];
+    bit [31:0] data;
+    bit [31:0] holding;
+    instr_t word;
+    int pc;
+
+    // unmapped addresses of every kind, and every address one bit away from a register
+    unmapped = {16'h0024, 16'h0028, 16'h0100, 16'h0208, 16'h0804, 16'h0FFC, 16'h2000, 16'h3000,
+                16'h5004, 16'h8000, 16'h9008, 16'hFFFC, 16'h0001, 16'h0002, 16'h0003, 16'h0006,
+                16'h000D, 16'h0023, 16'h0025, 16'h1001, 16'h1002, 16'h1003, 16'h1005, 16'h180E,
+                16'h1FFF};
+    registers = '{ADDR_CTRL, ADDR_STATUS, ADDR_ENTRY_PC, ADDR_STEP_LIMIT, ADDR_HIT_COUNT,
+                  ADDR_VERDICT_COUNT, ADDR_DEFER_COUNT, ADDR_STRAY_COUNT, ADDR_LANES,
+                  ucode_lo(0), ucode_hi(0)};
+    read_only = '{ADDR_STATUS, ADDR_HIT_COUNT, ADDR_VERDICT_COUNT, ADDR_DEFER_COUNT,
+                  ADDR_STRAY_COUNT, ADDR_LANES};
+    neighbours = {};
+    foreach (registers[r]) begin
+      for (int b = 0; b < 16; b++) begin
+        address = registers[r] ^ 16'(1 << b);
+        if (!mapped_address(address)) neighbours.push_back(address);
+      end
+    end
+
+    // known instructions wherever an unmapped address would land if taken as microcode
+    for (int i = 0; i < UCODE_DEPTH; i++) touched[i] = 1'b0;
+    foreach (unmapped[i]) touched[unmapped[i][11:3]] = 1'b1;
+    foreach (neighbours[i]) touched[neighbours[i][11:3]] = 1'b1;
+    touched[REFUSED_PC] = 1'b1;
+    touched[SCRATCH_PC] = 1'b1;
+    set_enable(1'b0);
+    for (int i = 0; i < UCODE_DEPTH; i++)
+      if (touched[i]) load_instruction(i, {random_word(), random_word()});
+
+    foreach (unmapped[i])
+      if (mapped_address(unmapped[i])) fail($sformatf("%04h is in the register map", unmapped[i]));
+
+    for (int o = 0; o < 3; o++) begin
+      order = write_order_t'(o);
+      phase({"every register, microcode allowed and unmapped addresses, ", order_name(order)});
+
+      // read-write registers
+      set_enable(1'b1, order);
+      read_expect(ADDR_CTRL, 32'h1, 32'h1, OKAY, "CTRL after a write of 1");
+      set_enable(1'b0, order);
+      read_expect(ADDR_CTRL, 32'h0, 32'h1, OKAY, "CTRL after a write of 0");
+      set_entry_pc(random_below(510), order);
+      read_expect(ADDR_ENTRY_PC, 32'(entry_pc), 32'h1FF, OKAY, "ENTRY_PC");
+      set_step_limit(1 + random_below(253), order);
+      read_expect(ADDR_STEP_LIMIT, 32'(step_limit), 32'hFF, OKAY, "STEP_LIMIT");
+
+      // read-only registers
+      foreach (read_only[i]) begin
+        read_register(read_only[i], data);
+        write_expect(read_only[i], ~data, SLVERR,
+                     $sformatf("write to read-only %04h, %s", read_only[i], order_name(order)),
+                     order);
+        read_expect(read_only[i], data, 32'hFFFF_FFFF, OKAY, "read-only register after a write");
+      end
+
+      // microcode while allowed
+      pc = 402 + o;
+      word = {random_word(), random_word()};
+      write_expect(ucode_lo(pc), word[31:0], OKAY,
+                   $sformatf("UCODE_LO while allowed, %s", order_name(order)), order);
+      write_expect(ucode_hi(pc), word[63:32], OKAY,
+                   $sformatf("UCODE_HI while allowed, %s", order_name(order)), order);
+      holding = word[31:0];
+      ucode[pc] = word;
+      ucode_known[pc] = 1'b1;
+      read_expect(ucode_lo(pc), word[31:0], 32'hFFFF_FFFF, OKAY, "UCODE_LO read while allowed");
+      read_expect(ucode_hi(pc), word[63:32], 32'hFFFF_FFFF, OKAY, "UCODE_HI read while allowed");
+
+      // unmapped addresses change nothing, with all ones, all zeros and random words
+      unmapped_accesses(unmapped, pattern(o, 32'hFFFF_FFFF), order, "unmapped", o == 2);
+      check_control_kept({"after unmapped writes, ", order_name(order)});
+      check_holding(holding, {"after unmapped writes, ", order_name(order)});
+      for (int i = 0; i < UCODE_DEPTH; i++)
+        if (touched[i]) verify_instruction(i, {"after unmapped writes, ", order_name(order)});
+    end
+
+    phase("microcode refused while enabled");
+    set_enable(1'b1);
+    read_expect(ADDR_STATUS, 32'h0, 32'h3, OKAY, "STATUS while enabled with no hits");
+    refused_accesses(unmapped, 32'hFFFF_FFFE, "while enabled", holding);
+    check_control_kept("after unmapped writes while enabled");
+    set_enable(1'b0);
+    check_holding(holding, "UCODE_LO written while enabled");
+    verify_instruction(REFUSED_PC, "after UCODE_HI refused while enabled");
+
+    phase("microcode refused while busy");
+    vrd_ready_mode = READY_LOW;
+    send_warp(1, "deferred hit held by vrd_ready");
+    wait_cycles(10);
+    read_expect(ADDR_STATUS, 32'h1, 32'h3, OKAY, "STATUS with a verdict waiting");
+    refused_accesses(unmapped, 32'hFFFF_FFFF, "while busy", holding);
+    read_expect(ADDR_STATUS, 32'h1, 32'h3, OKAY, "STATUS after the refused accesses");
+    check_control_kept("after unmapped writes while busy");
+    vrd_ready_mode = READY_HIGH;
+    wait_quiet(200, "deferred hit");
+    wait_not_busy("after the deferred hit");
+    check_holding(holding, "UCODE_LO written while busy");
+    for (int i = 0; i < UCODE_DEPTH; i++)
+      if (touched[i]) verify_instruction(i, "after refused microcode accesses");
+
+    for (int o = 0; o < 3; o++) begin
+      order = write_order_t'((o + 2) % 3);
+      phase({"every address one bit away from a register, ", order_name(order)});
+      unmapped_accesses(neighbours, pattern(o, 32'hFFFF_FFFF), order, "one bit away from a register",
+                        o == 2);
+      check_control_kept({"after writes one bit away from a register, ", order_name(order)});
+      check_holding(holding, {"after writes one bit away from a register, ", order_name(order)});
+      for (int i = 0; i < UCODE_DEPTH; i++)
+        if (touched[i])
+          verify_instruction(i, {"after writes one bit away from a register, ", order_name(order)});
+    end
+
+    phase("responses held until ready");
+    pair_expect(16'h0804, 32'hFFFF_FFFF, DECERR, 16'h1003, 32'd0, 32'hFFFF_FFFF, DECERR, 3,
+                "unmapped write and read with late ready");
+    pair_expect(ADDR_LANES, 32'd0, SLVERR, 16'h0101, 32'd0, 32'hFFFF_FFFF, DECERR, 2,
+                "read-only write and unmapped read with late ready");
+    pair_expect(16'h4000, 32'hFFFF_FFFF, DECERR, ADDR_LANES, 32'(lanes), 32'hFFFF_FFFF, OKAY, 1,
+                "unmapped write and LANES read with late ready");
+
+    // Each reset gets the four pairs of mapped and unmapped accesses. The control
+    // domain resets use STEP_LIMIT, the core reset a microcode instruction, which
+    // must wait for the core to leave reset.
+    kinds = '{"control reset", "core reset", "both resets"};
+    foreach (kinds[k]) begin
+      if (kinds[k] == "core reset") begin
+        write_expect(ucode_lo(SCRATCH_PC), 32'h0BAD_F00D, OKAY, "UCODE_LO before a core reset");
+        holding = 32'h0BAD_F00D;
+        reset_with_pair(kinds[k], 16'h1005, 32'hFFFF_FFFF, DECERR, 16'h2000, 32'd0, 32'hFFFF_FFFF,
+                        DECERR);
+        reset_with_pair(kinds[k], 16'h0001, random_word(), DECERR, ucode_hi(SCRATCH_PC),
+                        ucode[SCRATCH_PC][63:32], 32'hFFFF_FFFF, OKAY);
+        data = random_word();
+        reset_with_pair(kinds[k], ucode_hi(SCRATCH_PC), data, OKAY, 16'h1001, 32'd0,
+                        32'hFFFF_FFFF, DECERR);
+        ucode[SCRATCH_PC] = {data, holding};
+        data = random_word();
+        reset_with_pair(kinds[k], ucode_hi(SCRATCH_PC), data, OKAY, ucode_hi(SCRATCH_PC), data,
+                        32'hFFFF_FFFF, OKAY);
+        ucode[SCRATCH_PC] = {data, holding};
+        verify_instruction(SCRATCH_PC, "commits in the first cycle after core resets");
+        check_control_kept("after core resets");
+      end else begin
+        set_step_limit(200);
+        set_enable(1'b1);
+        reset_with_pair(kinds[k], 16'h0001, 32'hFFFF_FFFF, DECERR, 16'h1FFF, 32'd0, 32'hFFFF_FFFF,
+                        DECERR);
+        check_reset_values({"after an unmapped write in the first cycle after the ", kinds[k]});
+        set_step_limit(200);
+        reset_with_pair(kinds[k], 16'h0100, 32'd0, DECERR, ADDR_STEP_LIMIT, 32'd64, 32'hFF,
+                        OKAY);
+        check_reset_values({"after an unmapped write in the first cycle after the ", kinds[k]});
+        reset_with_pair(kinds[k], ADDR_STEP_LIMIT, 32'h2A, OKAY, 16'h0009, 32'd0, 32'hFFFF_FFFF,
+                        DECERR);
+        step_limit = 8'h2A;
+        check_control_kept({"after a write in the first cycle after the ", kinds[k]});
+        reset_with_pair(kinds[k], ADDR_STEP_LIMIT, 32'h55, OKAY, ADDR_STEP_LIMIT, 32'h55, 32'hFF,
+                        OKAY);
+        step_limit = 8'h55;
+        check_control_kept({"after a write in the first cycle after the ", kinds[k]});
+        // the control reset clears the holding register
+        holding = 32'd0;
+      end
+      check_counters({"after accesses following the ", kinds[k]});
+    end
+    check_holding(holding, "after the resets");
+    for (int i = 0; i < UCODE_DEPTH; i++)
+      if (touched[i]) verify_instruction(i, "after the resets");
+    set_step_limit(64);
+  endtask
+
   // programs: every operation, each cause of a defer, branches and the step limit
   task automatic run_case(string name, int pc, int limit, int count, bit [31:0] field,
                           int matching);
@@ -2214,9 +2543,29 @@ module ahe_tb;
     check_counters("at the end");
   endtask
 
+  task automatic run_test(string name);
+    case (name)
+      "full_load": test_full_load();
+      "quarter_load": test_quarter_load();
+      "idle": test_idle();
+      "reset_core": test_reset_core();
+      "reset_ctl": test_reset_ctl();
+      "reset_both": test_reset_both();
+      "backpressure": test_backpressure();
+      "axi": test_axi();
+      "responses": test_responses();
+      "programs": test_programs();
+      "stray": test_stray();
+      "partial": test_partial();
+      "hazards": test_hazards();
+      default: fail($sformatf("unknown test '%s'", name));
+    endcase
+  endtask
+
   // main
   initial begin
     int seed;
+    int first;
     core_rst_n = 1'b0;
     ctl_rst_n = 1'b0;
     scan_en = 1'b0;
@@ -2343,21 +2692,15 @@ module ahe_tb;
     $display("TEST %s seed %0d period %.3f ns", test_name, seed, period_ns);
 
     power_on();
-    case (test_name)
-      "full_load": test_full_load();
-      "quarter_load": test_quarter_load();
-      "idle": test_idle();
-      "reset_core": test_reset_core();
-      "reset_ctl": test_reset_ctl();
-      "reset_both": test_reset_both();
-      "backpressure": test_backpressure();
-      "axi": test_axi();
-      "programs": test_programs();
-      "stray": test_stray();
-      "partial": test_partial();
-      "hazards": test_hazards();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+
+    // names separated by commas run one after another, after one power-on reset
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        run_test(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
     finish_test();
   end
 
