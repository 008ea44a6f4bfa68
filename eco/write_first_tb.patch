--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -2403,6 +2403,312 @@
     set_step_limit(64);
   endtask
 
+  // pairs behind an earlier access
+  typedef enum int {EARLIER_NONE, EARLIER_WRITE, EARLIER_COMMIT, EARLIER_READ} earlier_t;
+
+  localparam int EARLIER_PC = 480;
+  localparam int PAIR_PC = 481;
+
+  function automatic string earlier_name(earlier_t earlier, bit at_response);
+    string access;
+    case (earlier)
+      EARLIER_WRITE: access = "a CTRL write";
+      EARLIER_COMMIT: access = "a UCODE_HI commit";
+      EARLIER_READ: access = "a CTRL read";
+      default: return "on an idle port";
+    endcase
+    if (at_response) return {"while the response of ", access, " waits"};
+    return {"while ", access, " is served"};
+  endfunction
+
+  // The pair starts at the edge that takes the earlier request, or at the edge
+  // that first sees its response. The read may return the old value only if it
+  // waited alone at a free port, because the order is free then.
+  task automatic write_first_case(earlier_t earlier, bit at_response, int hold, int aw_offset,
+                                  int w_offset, int ar_offset, bit [15:0] address,
+                                  bit [31:0] old_value, bit [31:0] new_value, bit [31:0] mask,
+                                  bit [31:0] earlier_data, string what);
+    bit earlier_write;
+    bit earlier_read;
+    bit [15:0] earlier_address;
+    int writes_expected;
+    int reads_expected;
+    int step;
+    int start;
+    int free_step;
+    int aw_seen;
+    int w_seen;
+    int ar_seen;
+    int write_complete;
+    bit aw_up;
+    bit w_up;
+    bit ar_up;
+    int aw_taken;
+    int w_taken;
+    int ar_taken;
+    int b_waited;
+    int r_waited;
+    bit b_transfer;
+    bit r_transfer;
+    bit strict;
+    bit [1:0] write_responses[$];
+    bit [1:0] read_responses[$];
+    bit [31:0] read_values[$];
+    bit [31:0] value;
+
+    earlier_write = earlier == EARLIER_WRITE || earlier == EARLIER_COMMIT;
+    earlier_read = earlier == EARLIER_READ;
+    earlier_address = (earlier == EARLIER_COMMIT) ? ucode_hi(EARLIER_PC) : ADDR_CTRL;
+    writes_expected = earlier_write ? 2 : 1;
+    reads_expected = earlier_read ? 2 : 1;
+    start = (earlier == EARLIER_NONE) ? 1 : -1;
+    free_step = -1;
+    aw_seen = -1;
+    w_seen = -1;
+    ar_seen = -1;
+    aw_taken = 0;
+    w_taken = 0;
+    ar_taken = 0;
+    b_waited = 0;
+    r_waited = 0;
+
+    // earlier request
+    @(posedge ctl_clk);
+    step = 0;
+    axi_write_active <= 1'b1;
+    axi_read_active <= 1'b1;
+    aw_up = earlier_write;
+    w_up = earlier_write;
+    ar_up = earlier_read;
+    axi_awvalid_drive = earlier_write;
+    axi_awaddr_drive = earlier_address;
+    axi_wvalid_drive = earlier_write;
+    axi_wdata_drive = earlier_data;
+    axi_wstrb_drive = 4'hF;
+    axi_arvalid_drive = earlier_read;
+    axi_araddr_drive = earlier_address;
+    axi_bready_drive = hold == 0;
+    axi_rready_drive = hold == 0;
+
+    while (write_responses.size() < writes_expected || read_responses.size() < reads_expected) begin
+      @(posedge ctl_clk);
+      step++;
+
+      // responses at this edge
+      b_transfer = axi_bvalid && axi_bready;
+      r_transfer = axi_rvalid && axi_rready;
+      if (b_transfer) begin
+        if (write_responses.size() >= ((aw_taken < w_taken) ? aw_taken : w_taken))
+          fail($sformatf("%s: write response before the address and data transfers", what));
+        write_responses.push_back(axi_bresp);
+        if (write_responses.size() == writes_expected) axi_write_active <= 1'b0;
+        if (earlier_write && write_responses.size() == 1) free_step = step;
+      end
+      if (r_transfer) begin
+        if (read_responses.size() >= ar_taken)
+          fail($sformatf("%s: read response before the address transfer", what));
+        read_responses.push_back(axi_rresp);
+        read_values.push_back(axi_rdata);
+        if (read_responses.size() == reads_expected) axi_read_active <= 1'b0;
+        if (earlier_read && read_responses.size() == 1) free_step = step;
+      end
+
+      // requests at this edge
+      if (aw_up && axi_awready) begin
+        aw_up = 1'b0;
+        aw_taken++;
+        axi_awvalid_drive = 1'b0;
+        axi_awaddr_drive = ~axi_awaddr_drive;
+      end
+      if (w_up && axi_wready) begin
+        w_up = 1'b0;
+        w_taken++;
+        axi_wvalid_drive = 1'b0;
+        axi_wdata_drive = ~axi_wdata_drive;
+      end
+      if (ar_up && axi_arready) begin
+        ar_up = 1'b0;
+        ar_taken++;
+        axi_arvalid_drive = 1'b0;
+        axi_araddr_drive = ~axi_araddr_drive;
+      end
+
+      // start of the pair
+      if (start < 0) begin
+        if (!at_response && earlier_write && aw_taken == 1 && w_taken == 1) start = step;
+        if (!at_response && earlier_read && ar_taken == 1) start = step;
+        if (at_response && earlier_write && axi_bvalid) start = step;
+        if (at_response && earlier_read && axi_rvalid) start = step;
+      end
+
+      // pair requests
+      if (start >= 0 && aw_seen < 0 && step >= start + aw_offset) begin
+        aw_up = 1'b1;
+        aw_seen = step + 1;
+        axi_awvalid_drive = 1'b1;
+        axi_awaddr_drive = address;
+      end
+      if (start >= 0 && w_seen < 0 && step >= start + w_offset) begin
+        w_up = 1'b1;
+        w_seen = step + 1;
+        axi_wvalid_drive = 1'b1;
+        axi_wdata_drive = new_value;
+      end
+      if (start >= 0 && ar_seen < 0 && step >= start + ar_offset) begin
+        ar_up = 1'b1;
+        ar_seen = step + 1;
+        axi_arvalid_drive = 1'b1;
+        axi_araddr_drive = address;
+      end
+
+      // response readies
+      if (b_transfer || !axi_bvalid) b_waited = 0;
+      else b_waited++;
+      axi_bready_drive = hold == 0 || b_waited >= hold;
+      if (r_transfer || !axi_rvalid) r_waited = 0;
+      else r_waited++;
+      axi_rready_drive = hold == 0 || r_waited >= hold;
+
+      if (step > 400) begin
+        fail($sformatf("%s: %0d of %0d write responses and %0d of %0d read responses in 400 cycles",
+                       what, write_responses.size(), writes_expected, read_responses.size(),
+                       reads_expected));
+        axi_drop();
+        finish_test();
+      end
+    end
+    axi_bready_drive = 1'b0;
+    axi_rready_drive = 1'b0;
+
+    // earlier access
+    if (earlier_write)
+      check(write_responses[0] == OKAY,
+            $sformatf("%s: earlier write of %04h answered %0d, expected OKAY", what,
+                      earlier_address, write_responses[0]));
+    if (earlier_read) begin
+      check(read_responses[0] == OKAY,
+            $sformatf("%s: earlier read of CTRL answered %0d, expected OKAY", what,
+                      read_responses[0]));
+      check((read_values[0] & 32'h3) == {30'd0, tex_defer_set, engine_enabled},
+            $sformatf("%s: earlier read of CTRL gave %08h", what, read_values[0]));
+    end
+
+    // the pair
+    check(write_responses[writes_expected - 1] == OKAY,
+          $sformatf("%s: write of %04h answered %0d, expected OKAY", what, address,
+                    write_responses[writes_expected - 1]));
+    check(read_responses[reads_expected - 1] == OKAY,
+          $sformatf("%s: read of %04h answered %0d, expected OKAY", what, address,
+                    read_responses[reads_expected - 1]));
+    value = read_values[reads_expected - 1];
+    write_complete = (aw_seen > w_seen) ? aw_seen : w_seen;
+    strict = write_complete <= ar_seen || (free_step >= 0 && write_complete < free_step);
+    if (strict)
+      check(((value ^ new_value) & mask) == 0,
+            $sformatf("%s: read of %04h returned %08h, expected the new value %08h under mask %08h",
+                      what, address, value & mask, new_value & mask, mask));
+    else
+      check(((value ^ new_value) & mask) == 0 || ((value ^ old_value) & mask) == 0,
+            $sformatf("%s: read of %04h returned %08h, neither the old %08h nor the new %08h",
+                      what, address, value & mask, old_value & mask, new_value & mask));
+  endtask
+
+  task automatic test_write_first();
+    earlier_t earlier;
+    bit [15:0] address;
+    bit [31:0] mask;
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    bit [31:0] holding;
+    bit [31:0] earlier_data;
+    string register_name;
+    string what;
+    int aw_offsets[6];
+    int w_offsets[6];
+    int ar_offsets[6];
+    string pattern_names[6];
+    aw_offsets = '{0, 0, 1, 0, 2, 1};
+    w_offsets = '{0, 0, 1, 2, 0, 1};
+    ar_offsets = '{0, 1, 0, 1, 1, 1};
+    pattern_names = '{"AW, W and AR together", "AR a cycle after AW and W",
+                      "AR a cycle before AW and W", "AW, then AR, then W", "W, then AR, then AW",
+                      "AW, W and AR together a cycle later"};
+
+    // microcode allowed
+    set_control(1'b0, 1'b0);
+    wait_not_busy("before the pairs");
+    load_instruction(PAIR_PC, {random_word(), random_word()});
+
+    for (int kind = 0; kind < 4; kind++) begin
+      earlier = earlier_t'(kind);
+      for (int at_response = 0; at_response < 2; at_response++) begin
+        if (earlier == EARLIER_NONE && at_response == 1) continue;
+        phase(earlier_name(earlier, at_response));
+
+        for (int hold = 0; hold <= 6; hold++) begin
+          for (int pattern = 0; pattern < 6; pattern++) begin
+            case ((hold + pattern) % 3)
+              0: begin
+                address = ADDR_ENTRY_PC;
+                mask = 32'h1FF;
+                old_value = 32'(entry_pc);
+                register_name = "ENTRY_PC";
+              end
+              1: begin
+                address = ADDR_STEP_LIMIT;
+                mask = 32'hFF;
+                old_value = 32'(step_limit);
+                register_name = "STEP_LIMIT";
+              end
+              default: begin
+                address = ucode_hi(PAIR_PC);
+                mask = 32'hFFFF_FFFF;
+                old_value = ucode[PAIR_PC][63:32];
+                register_name = "UCODE_HI";
+              end
+            endcase
+            new_value = random_word();
+            while (((new_value ^ old_value) & mask) == 0) new_value = random_word();
+            what = $sformatf("%s, %s pair, ready held %0d, %s", earlier_name(earlier, at_response),
+                             register_name, hold, pattern_names[pattern]);
+
+            // holding register for the commits
+            earlier_data = 32'd0;
+            if (earlier == EARLIER_COMMIT || address == ucode_hi(PAIR_PC)) begin
+              holding = random_word();
+              write_expect(ucode_lo(EARLIER_PC), holding, OKAY, {what, ", UCODE_LO"});
+            end
+            if (earlier == EARLIER_COMMIT) earlier_data = random_word();
+
+            write_first_case(earlier, at_response, hold, aw_offsets[pattern], w_offsets[pattern],
+                             ar_offsets[pattern], address, old_value, new_value, mask,
+                             earlier_data, what);
+
+            // registers after the pair
+            if (earlier == EARLIER_COMMIT) begin
+              ucode[EARLIER_PC] = {earlier_data, holding};
+              ucode_known[EARLIER_PC] = 1'b1;
+              verify_instruction(EARLIER_PC, {what, ", earlier commit"});
+            end
+            if (address == ADDR_ENTRY_PC) entry_pc = new_value[8:0];
+            if (address == ADDR_STEP_LIMIT) step_limit = new_value[7:0];
+            if (address == ucode_hi(PAIR_PC)) begin
+              ucode[PAIR_PC] = {new_value, holding};
+              verify_instruction(PAIR_PC, {what, ", pair commit"});
+            end else begin
+              read_expect(address, new_value, mask, OKAY, {what, ", read after the pair"});
+            end
+          end
+        end
+        check_control_kept({"after the pairs ", earlier_name(earlier, at_response)});
+      end
+    end
+
+    set_entry_pc(0);
+    set_step_limit(64);
+    check_counters("at the end");
+  endtask
+
   // programs: every operation, each cause of a defer, branches and the step limit
   task automatic run_case(string name, int pc, int limit, int count, bit [31:0] field,
                           int matching);
@@ -3303,6 +3609,7 @@
       "backpressure": test_backpressure();
       "axi": test_axi();
       "responses": test_responses();
+      "write_first": test_write_first();
       "programs": test_programs();
       "stray": test_stray();
       "partial": test_partial();
