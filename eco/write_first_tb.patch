--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -2403,6 +2403,517 @@
     set_step_limit(64);
   endtask
 
+  // pairs behind an earlier access
+  typedef enum int {EARLIER_NONE, EARLIER_WRITE, EARLIER_COMMIT, EARLIER_READ} earlier_t;
+  typedef enum int {WITHHOLD_NONE, WITHHOLD_DATA, WITHHOLD_ADDRESS} withhold_t;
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
+  // expected state of the AXI4-Lite port during a pair
+  typedef enum int {PORT_IDLE, PORT_WRITE, PORT_READ, PORT_READ_OPEN, PORT_EITHER} port_state_t;
+  typedef enum int {ORDER_OPEN, ORDER_WRITE_FIRST, ORDER_READ_FIRST} pair_order_t;
+
+  port_state_t port_state;
+  bit port_aw_held;
+  bit port_w_held;
+  bit port_ar_held;
+  bit [15:0] port_write_address;
+  bit [15:0] port_read_address;
+  bit [15:0] port_pair_address;
+  bit port_lost;
+  pair_order_t port_order;
+  bit port_order_free;
+  int pairs_run;
+  int pairs_free;
+
+  // Microcode is allowed throughout the pairs, so these accesses go to the core
+  // domain and their responses rise after a delay that is not fixed.
+  function automatic bit microcode_transfer(bit [15:0] address, bit write);
+    return address[15:12] == 4'h1 && address[1:0] == 2'b00 && (address[2] || !write);
+  endfunction
+
+  function automatic void port_start(bit [15:0] pair_address);
+    port_state = PORT_IDLE;
+    port_aw_held = 1'b0;
+    port_w_held = 1'b0;
+    port_ar_held = 1'b0;
+    port_write_address = 16'd0;
+    port_read_address = 16'd0;
+    port_pair_address = pair_address;
+    port_lost = 1'b0;
+    port_order = ORDER_OPEN;
+    port_order_free = 1'b0;
+  endfunction
+
+  // After the first mismatch the expected state is no longer known.
+  function automatic void port_expect(bit condition, string what, int step, string message);
+    checks++;
+    if (condition || port_lost) return;
+    port_lost = 1'b1;
+    fail($sformatf("%s: control cycle %0d of the pair, %s", what, step - 1, message));
+  endfunction
+
+  function automatic void note_served(bit write, bit [15:0] address);
+    if (address != port_pair_address || port_order != ORDER_OPEN) return;
+    port_order = write ? ORDER_WRITE_FIRST : ORDER_READ_FIRST;
+  endfunction
+
+  // Called at each control edge with the port's signals of the cycle that the
+  // edge ends.
+  function automatic void port_edge(string what, int step);
+    bit write_held;
+    bit write_waiting;
+
+    if (port_lost) return;
+
+    // readies
+    port_expect(axi_awready == !port_aw_held && axi_wready == !port_w_held
+                && axi_arready == !port_ar_held, what, step,
+                $sformatf("AWREADY %b WREADY %b ARREADY %b, expected %b %b %b", axi_awready,
+                          axi_wready, axi_arready, !port_aw_held, !port_w_held, !port_ar_held));
+
+    // responses of the access in service
+    case (port_state)
+      PORT_IDLE:
+        port_expect(!axi_bvalid && !axi_rvalid, what, step,
+                    $sformatf("BVALID %b RVALID %b with no access served", axi_bvalid,
+                              axi_rvalid));
+      PORT_WRITE: begin
+        port_expect(!axi_rvalid, what, step,
+                    $sformatf("RVALID while the write of %04h is served", port_write_address));
+        if (!microcode_transfer(port_write_address, 1'b1))
+          port_expect(axi_bvalid, what, step,
+                      $sformatf("BVALID low after the write of %04h was served",
+                                port_write_address));
+      end
+      PORT_READ: begin
+        port_expect(!axi_bvalid, what, step,
+                    $sformatf("BVALID while the read of %04h is served", port_read_address));
+        if (!microcode_transfer(port_read_address, 1'b0))
+          port_expect(axi_rvalid, what, step,
+                      $sformatf("RVALID low after the read of %04h was served",
+                                port_read_address));
+      end
+      PORT_READ_OPEN: begin
+        port_expect(!axi_bvalid, what, step, "BVALID with only a microcode read held");
+        if (axi_rvalid) begin
+          port_state = PORT_READ;
+          note_served(1'b0, port_read_address);
+        end
+      end
+      default: begin
+        port_expect(!(axi_bvalid && axi_rvalid), what, step, "BVALID and RVALID together");
+        if (axi_bvalid) begin
+          port_state = PORT_WRITE;
+          note_served(1'b1, port_write_address);
+        end
+        if (axi_rvalid) begin
+          port_state = PORT_READ;
+          note_served(1'b0, port_read_address);
+        end
+      end
+    endcase
+
+    // completion or service in this cycle
+    write_held = port_aw_held && port_w_held;
+    write_waiting = (port_aw_held || axi_awvalid) && (port_w_held || axi_wvalid);
+    if (port_state == PORT_WRITE && axi_bvalid && axi_bready) begin
+      port_state = PORT_IDLE;
+      port_aw_held = 1'b0;
+      port_w_held = 1'b0;
+    end else if (port_state == PORT_READ && axi_rvalid && axi_rready) begin
+      port_state = PORT_IDLE;
+      port_ar_held = 1'b0;
+    end else if (port_state == PORT_IDLE && write_held) begin
+      port_state = PORT_WRITE;
+      note_served(1'b1, port_write_address);
+    end else if (port_state == PORT_IDLE && port_ar_held && !write_waiting) begin
+      if (microcode_transfer(port_read_address, 1'b0)) begin
+        port_state = PORT_READ_OPEN;
+      end else begin
+        port_state = PORT_READ;
+        note_served(1'b0, port_read_address);
+      end
+    end else if (port_state == PORT_READ_OPEN && write_held) begin
+      // The microcode read may still be held back for the core handshake of the
+      // previous transfer, whose length is not given, so either access may go
+      // first. The first response to rise tells which.
+      port_state = PORT_EITHER;
+      if (port_read_address == port_pair_address) port_order_free = 1'b1;
+    end
+
+    // transfers at this edge
+    if (axi_awvalid && axi_awready) begin
+      port_aw_held = 1'b1;
+      port_write_address = axi_awaddr;
+    end
+    if (axi_wvalid && axi_wready) port_w_held = 1'b1;
+    if (axi_arvalid && axi_arready) begin
+      port_ar_held = 1'b1;
+      port_read_address = axi_araddr;
+    end
+  endfunction
+
+  // The pair starts at the edge that takes the earlier request, or at the edge
+  // that first sees its response. A withheld half is offered only once the
+  // pair's read has its response.
+  task automatic write_first_case(earlier_t earlier, bit at_response, int hold,
+                                  withhold_t withhold, int late, int aw_offset, int w_offset,
+                                  int ar_offset, bit [15:0] address, bit [31:0] old_value,
+                                  bit [31:0] new_value, bit [31:0] mask, bit [31:0] earlier_data,
+                                  string what);
+    bit earlier_write;
+    bit earlier_read;
+    bit [15:0] earlier_address;
+    int writes_expected;
+    int reads_expected;
+    int step;
+    int start;
+    int read_done;
+    int write_done;
+    int aw_due;
+    int w_due;
+    int ar_due;
+    bit aw_sent;
+    bit w_sent;
+    bit ar_sent;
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
+    bit read_first;
+    bit [1:0] write_responses[$];
+    bit [1:0] read_responses[$];
+    bit [31:0] read_values[$];
+    bit [31:0] value;
+    bit [31:0] expected;
+
+    earlier_write = earlier == EARLIER_WRITE || earlier == EARLIER_COMMIT;
+    earlier_read = earlier == EARLIER_READ;
+    earlier_address = (earlier == EARLIER_COMMIT) ? ucode_hi(EARLIER_PC) : ADDR_CTRL;
+    writes_expected = earlier_write ? 2 : 1;
+    reads_expected = earlier_read ? 2 : 1;
+    start = (earlier == EARLIER_NONE) ? 1 : -1;
+    read_done = -1;
+    write_done = -1;
+    aw_sent = 1'b0;
+    w_sent = 1'b0;
+    ar_sent = 1'b0;
+    aw_taken = 0;
+    w_taken = 0;
+    ar_taken = 0;
+    b_waited = 0;
+    r_waited = 0;
+    port_start(address);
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
+      port_edge(what, step);
+
+      // responses at this edge
+      b_transfer = axi_bvalid && axi_bready;
+      r_transfer = axi_rvalid && axi_rready;
+      if (b_transfer) begin
+        if (write_responses.size() >= ((aw_taken < w_taken) ? aw_taken : w_taken))
+          fail($sformatf("%s: write response before the address and data transfers", what));
+        write_responses.push_back(axi_bresp);
+        if (write_responses.size() == writes_expected) begin
+          axi_write_active <= 1'b0;
+          write_done = step;
+        end
+      end
+      if (r_transfer) begin
+        if (read_responses.size() >= ar_taken)
+          fail($sformatf("%s: read response before the address transfer", what));
+        read_responses.push_back(axi_rresp);
+        read_values.push_back(axi_rdata);
+        if (read_responses.size() == reads_expected) begin
+          axi_read_active <= 1'b0;
+          read_done = step;
+        end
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
+      aw_due = (start < 0) ? -1 : start + aw_offset;
+      w_due = (start < 0) ? -1 : start + w_offset;
+      ar_due = (start < 0) ? -1 : start + ar_offset;
+      if (withhold == WITHHOLD_ADDRESS) aw_due = (read_done < 0) ? -1 : read_done + late;
+      if (withhold == WITHHOLD_DATA) w_due = (read_done < 0) ? -1 : read_done + late;
+      if (!aw_sent && aw_due >= 0 && step >= aw_due) begin
+        aw_up = 1'b1;
+        aw_sent = 1'b1;
+        axi_awvalid_drive = 1'b1;
+        axi_awaddr_drive = address;
+      end
+      if (!w_sent && w_due >= 0 && step >= w_due) begin
+        w_up = 1'b1;
+        w_sent = 1'b1;
+        axi_wvalid_drive = 1'b1;
+        axi_wdata_drive = new_value;
+      end
+      if (!ar_sent && ar_due >= 0 && step >= ar_due) begin
+        ar_up = 1'b1;
+        ar_sent = 1'b1;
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
+    check(port_lost || port_order != ORDER_OPEN,
+          $sformatf("%s: the order of the pair was never decided", what));
+    read_first = (port_order == ORDER_OPEN) ? read_done < write_done
+                                            : port_order == ORDER_READ_FIRST;
+    value = read_values[reads_expected - 1];
+    expected = read_first ? old_value : new_value;
+    check(((value ^ expected) & mask) == 0,
+          $sformatf("%s: read of %04h returned %08h, expected the %s value %08h under mask %08h",
+                    what, address, value & mask, read_first ? "old" : "new", expected & mask,
+                    mask));
+    pairs_run++;
+    if (port_order_free) pairs_free++;
+  endtask
+
+  // one pair on ENTRY_PC, STEP_LIMIT or UCODE_HI, and the registers after it
+  task automatic write_first_pair(earlier_t earlier, bit at_response, int hold, withhold_t withhold,
+                                  int late, int aw_offset, int w_offset, int ar_offset,
+                                  int register_index, string order);
+    bit [15:0] address;
+    bit [31:0] mask;
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+    bit [31:0] holding;
+    bit [31:0] earlier_data;
+    string register_name;
+    string what;
+
+    case (register_index % 3)
+      0: begin
+        address = ADDR_ENTRY_PC;
+        mask = 32'h1FF;
+        old_value = 32'(entry_pc);
+        register_name = "ENTRY_PC";
+      end
+      1: begin
+        address = ADDR_STEP_LIMIT;
+        mask = 32'hFF;
+        old_value = 32'(step_limit);
+        register_name = "STEP_LIMIT";
+      end
+      default: begin
+        address = ucode_hi(PAIR_PC);
+        mask = 32'hFFFF_FFFF;
+        old_value = ucode[PAIR_PC][63:32];
+        register_name = "UCODE_HI";
+      end
+    endcase
+    new_value = random_word();
+    while (((new_value ^ old_value) & mask) == 0) new_value = random_word();
+    what = $sformatf("%s, %s pair, ready held %0d, %s", earlier_name(earlier, at_response),
+                     register_name, hold, order);
+
+    // holding register for the commits
+    earlier_data = 32'd0;
+    if (earlier == EARLIER_COMMIT || address == ucode_hi(PAIR_PC)) begin
+      holding = random_word();
+      write_expect(ucode_lo(EARLIER_PC), holding, OKAY, {what, ", UCODE_LO"});
+    end
+    if (earlier == EARLIER_COMMIT) earlier_data = random_word();
+
+    write_first_case(earlier, at_response, hold, withhold, late, aw_offset, w_offset, ar_offset,
+                     address, old_value, new_value, mask, earlier_data, what);
+
+    // registers after the pair
+    if (earlier == EARLIER_COMMIT) begin
+      ucode[EARLIER_PC] = {earlier_data, holding};
+      ucode_known[EARLIER_PC] = 1'b1;
+      verify_instruction(EARLIER_PC, {what, ", earlier commit"});
+    end
+    if (address == ADDR_ENTRY_PC) entry_pc = new_value[8:0];
+    if (address == ADDR_STEP_LIMIT) step_limit = new_value[7:0];
+    if (address == ucode_hi(PAIR_PC)) begin
+      ucode[PAIR_PC] = {new_value, holding};
+      verify_instruction(PAIR_PC, {what, ", pair commit"});
+    end else begin
+      read_expect(address, new_value, mask, OKAY, {what, ", read after the pair"});
+    end
+  endtask
+
+  task automatic test_write_first();
+    earlier_t earlier;
+    withhold_t withhold;
+    int aw_offsets[7];
+    int w_offsets[7];
+    int ar_offsets[7];
+    string pattern_names[7];
+    int half_offsets[3];
+    int alone_ar_offsets[3];
+    string alone_names[3];
+    string half_name;
+    string other_name;
+    int hold;
+    int late;
+    aw_offsets = '{0, 0, 1, 0, 2, 1, 2};
+    w_offsets = '{0, 0, 1, 2, 0, 1, 2};
+    ar_offsets = '{0, 1, 0, 1, 1, 1, 0};
+    pattern_names = '{"AW, W and AR together", "AR a cycle after AW and W",
+                      "AR a cycle before AW and W", "AW, then AR, then W", "W, then AR, then AW",
+                      "AW, W and AR together a cycle later", "AR two cycles before AW and W"};
+    half_offsets = '{0, 0, 1};
+    alone_ar_offsets = '{0, 1, 0};
+    alone_names = '{"with AR", "a cycle before AR", "a cycle after AR"};
+    pairs_run = 0;
+    pairs_free = 0;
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
+        // complete writes
+        for (hold = 0; hold <= 6; hold++)
+          for (int pattern = 0; pattern < 7; pattern++)
+            write_first_pair(earlier, at_response, hold, WITHHOLD_NONE, 0, aw_offsets[pattern],
+                             w_offsets[pattern], ar_offsets[pattern], hold + pattern,
+                             pattern_names[pattern]);
+
+        // one half of the write offered alone until the read has its response
+        for (int half = 0; half < 2; half++) begin
+          withhold = half == 0 ? WITHHOLD_DATA : WITHHOLD_ADDRESS;
+          half_name = half == 0 ? "AW" : "W";
+          other_name = half == 0 ? "W" : "AW";
+          for (int variant = 0; variant < 2; variant++) begin
+            hold = 3 * variant;
+            late = variant;
+            for (int offer = 0; offer < 3; offer++)
+              write_first_pair(earlier, at_response, hold, withhold, late, half_offsets[offer],
+                               half_offsets[offer], alone_ar_offsets[offer],
+                               offer + variant + 2 * half,
+                               $sformatf("%s alone %s, %s %s", half_name, alone_names[offer],
+                                         other_name, (late == 0) ? "right after the read response"
+                                                                 : "a cycle later"));
+          end
+        end
+        check_control_kept({"after the pairs ", earlier_name(earlier, at_response)});
+      end
+    end
+
+    $display("%0d write and read pairs, %0d in an order left free by the microcode handshake",
+             pairs_run, pairs_free);
+    set_entry_pc(0);
+    set_step_limit(64);
+    check_counters("at the end");
+  endtask
+
   // programs: every operation, each cause of a defer, branches and the step limit
   task automatic run_case(string name, int pc, int limit, int count, bit [31:0] field,
                           int matching);
@@ -3303,6 +3814,7 @@
       "backpressure": test_backpressure();
       "axi": test_axi();
       "responses": test_responses();
+      "write_first": test_write_first();
       "programs": test_programs();
       "stray": test_stray();
       "partial": test_partial();
