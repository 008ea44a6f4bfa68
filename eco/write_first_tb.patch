--- a/tb/ahe_tb.sv
+++ b/tb/ahe_tb.sv
@@ -2403,6 +2403,585 @@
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
+  typedef struct {
+    earlier_t earlier;
+    bit at_response;
+    int hold;
+    withhold_t withhold;
+    int late;
+    int aw_offset;
+    int w_offset;
+    int ar_offset;
+    bit [15:0] address;
+    bit [31:0] new_value;
+    bit [31:0] earlier_data;
+    string what;
+  } pair_job_t;
+
+  pair_job_t pair_job;
+  int pair_posted;
+  int pair_taken;
+  int pair_finished;
+  longint pair_post_cycle;
+  bit pair_busy;
+  bit pair_earlier_write;
+  bit pair_earlier_read;
+  bit [15:0] pair_earlier_address;
+  int pair_writes_expected;
+  int pair_reads_expected;
+  int pair_step;
+  int pair_start;
+  int pair_read_done;
+  int pair_write_done;
+  bit pair_aw_sent;
+  bit pair_w_sent;
+  bit pair_ar_sent;
+  bit pair_aw_up;
+  bit pair_w_up;
+  bit pair_ar_up;
+  int pair_aw_taken;
+  int pair_w_taken;
+  int pair_ar_taken;
+  int pair_b_waited;
+  int pair_r_waited;
+  bit [1:0] pair_write_responses[$];
+  bit [1:0] pair_read_responses[$];
+  bit [31:0] pair_read_values[$];
+
+  function automatic void pair_begin();
+    pair_earlier_write = pair_job.earlier == EARLIER_WRITE || pair_job.earlier == EARLIER_COMMIT;
+    pair_earlier_read = pair_job.earlier == EARLIER_READ;
+    pair_earlier_address = (pair_job.earlier == EARLIER_COMMIT) ? ucode_hi(EARLIER_PC) : ADDR_CTRL;
+    pair_writes_expected = pair_earlier_write ? 2 : 1;
+    pair_reads_expected = pair_earlier_read ? 2 : 1;
+    pair_step = 0;
+    pair_start = (pair_job.earlier == EARLIER_NONE) ? 1 : -1;
+    pair_read_done = -1;
+    pair_write_done = -1;
+    pair_aw_sent = 1'b0;
+    pair_w_sent = 1'b0;
+    pair_ar_sent = 1'b0;
+    pair_aw_taken = 0;
+    pair_w_taken = 0;
+    pair_ar_taken = 0;
+    pair_b_waited = 0;
+    pair_r_waited = 0;
+    pair_write_responses.delete();
+    pair_read_responses.delete();
+    pair_read_values.delete();
+    port_start(pair_job.address);
+
+    // earlier request
+    axi_write_active <= 1'b1;
+    axi_read_active <= 1'b1;
+    pair_aw_up = pair_earlier_write;
+    pair_w_up = pair_earlier_write;
+    pair_ar_up = pair_earlier_read;
+    axi_awvalid_drive = pair_earlier_write;
+    axi_awaddr_drive = pair_earlier_address;
+    axi_wvalid_drive = pair_earlier_write;
+    axi_wdata_drive = pair_job.earlier_data;
+    axi_wstrb_drive = 4'hF;
+    axi_arvalid_drive = pair_earlier_read;
+    axi_araddr_drive = pair_earlier_address;
+    axi_bready_drive = pair_job.hold == 0;
+    axi_rready_drive = pair_job.hold == 0;
+  endfunction
+
+  function automatic void pair_serve();
+    int aw_due;
+    int w_due;
+    int ar_due;
+    bit b_transfer;
+    bit r_transfer;
+
+    pair_step++;
+    port_edge(pair_job.what, pair_step);
+
+    // responses at this edge
+    b_transfer = axi_bvalid && axi_bready;
+    r_transfer = axi_rvalid && axi_rready;
+    if (b_transfer) begin
+      if (pair_write_responses.size() >= ((pair_aw_taken < pair_w_taken) ? pair_aw_taken
+                                                                         : pair_w_taken))
+        fail($sformatf("%s: write response before the address and data transfers",
+                       pair_job.what));
+      pair_write_responses.push_back(axi_bresp);
+      if (pair_write_responses.size() == pair_writes_expected) begin
+        axi_write_active <= 1'b0;
+        pair_write_done = pair_step;
+      end
+    end
+    if (r_transfer) begin
+      if (pair_read_responses.size() >= pair_ar_taken)
+        fail($sformatf("%s: read response before the address transfer", pair_job.what));
+      pair_read_responses.push_back(axi_rresp);
+      pair_read_values.push_back(axi_rdata);
+      if (pair_read_responses.size() == pair_reads_expected) begin
+        axi_read_active <= 1'b0;
+        pair_read_done = pair_step;
+      end
+    end
+
+    // requests at this edge
+    if (pair_aw_up && axi_awready) begin
+      pair_aw_up = 1'b0;
+      pair_aw_taken++;
+      axi_awvalid_drive = 1'b0;
+      axi_awaddr_drive = ~axi_awaddr_drive;
+    end
+    if (pair_w_up && axi_wready) begin
+      pair_w_up = 1'b0;
+      pair_w_taken++;
+      axi_wvalid_drive = 1'b0;
+      axi_wdata_drive = ~axi_wdata_drive;
+    end
+    if (pair_ar_up && axi_arready) begin
+      pair_ar_up = 1'b0;
+      pair_ar_taken++;
+      axi_arvalid_drive = 1'b0;
+      axi_araddr_drive = ~axi_araddr_drive;
+    end
+
+    // start of the pair
+    if (pair_start < 0) begin
+      if (!pair_job.at_response && pair_earlier_write && pair_aw_taken == 1 && pair_w_taken == 1)
+        pair_start = pair_step;
+      if (!pair_job.at_response && pair_earlier_read && pair_ar_taken == 1)
+        pair_start = pair_step;
+      if (pair_job.at_response && pair_earlier_write && axi_bvalid) pair_start = pair_step;
+      if (pair_job.at_response && pair_earlier_read && axi_rvalid) pair_start = pair_step;
+    end
+
+    // pair requests
+    aw_due = (pair_start < 0) ? -1 : pair_start + pair_job.aw_offset;
+    w_due = (pair_start < 0) ? -1 : pair_start + pair_job.w_offset;
+    ar_due = (pair_start < 0) ? -1 : pair_start + pair_job.ar_offset;
+    if (pair_job.withhold == WITHHOLD_ADDRESS)
+      aw_due = (pair_read_done < 0) ? -1 : pair_read_done + pair_job.late;
+    if (pair_job.withhold == WITHHOLD_DATA)
+      w_due = (pair_read_done < 0) ? -1 : pair_read_done + pair_job.late;
+    if (!pair_aw_sent && aw_due >= 0 && pair_step >= aw_due) begin
+      pair_aw_up = 1'b1;
+      pair_aw_sent = 1'b1;
+      axi_awvalid_drive = 1'b1;
+      axi_awaddr_drive = pair_job.address;
+    end
+    if (!pair_w_sent && w_due >= 0 && pair_step >= w_due) begin
+      pair_w_up = 1'b1;
+      pair_w_sent = 1'b1;
+      axi_wvalid_drive = 1'b1;
+      axi_wdata_drive = pair_job.new_value;
+    end
+    if (!pair_ar_sent && ar_due >= 0 && pair_step >= ar_due) begin
+      pair_ar_up = 1'b1;
+      pair_ar_sent = 1'b1;
+      axi_arvalid_drive = 1'b1;
+      axi_araddr_drive = pair_job.address;
+    end
+
+    // response readies
+    if (b_transfer || !axi_bvalid) pair_b_waited = 0;
+    else pair_b_waited++;
+    axi_bready_drive = pair_job.hold == 0 || pair_b_waited >= pair_job.hold;
+    if (r_transfer || !axi_rvalid) pair_r_waited = 0;
+    else pair_r_waited++;
+    axi_rready_drive = pair_job.hold == 0 || pair_r_waited >= pair_job.hold;
+
+    if (pair_step > 400) begin
+      fail($sformatf("%s: %0d of %0d write responses and %0d of %0d read responses in 400 cycles",
+                     pair_job.what, pair_write_responses.size(), pair_writes_expected,
+                     pair_read_responses.size(), pair_reads_expected));
+      axi_drop();
+      finish_test();
+    end
+
+    // end of the pair
+    if (pair_write_responses.size() < pair_writes_expected
+        || pair_read_responses.size() < pair_reads_expected)
+      return;
+    axi_bready_drive = 1'b0;
+    axi_rready_drive = 1'b0;
+    pair_busy = 1'b0;
+    pair_finished <= pair_taken;
+  endfunction
+
+  // Each edge of a pair is served from this block, like the master's accesses. A
+  // task resumed at the edge could clear the active flags before the control
+  // monitor has checked that edge.
+  always @(posedge ctl_clk) begin
+    if (pair_busy) begin
+      pair_serve();
+    end else if (pair_taken != pair_posted && cycle > pair_post_cycle) begin
+      pair_taken = pair_posted;
+      pair_busy = 1'b1;
+      pair_begin();
+    end
+  end
+
+  task automatic write_first_case(earlier_t earlier, bit at_response, int hold,
+                                  withhold_t withhold, int late, int aw_offset, int w_offset,
+                                  int ar_offset, bit [15:0] address, bit [31:0] old_value,
+                                  bit [31:0] new_value, bit [31:0] mask, bit [31:0] earlier_data,
+                                  string what);
+    bit read_first;
+    bit [31:0] value;
+    bit [31:0] expected;
+
+    pair_job.earlier = earlier;
+    pair_job.at_response = at_response;
+    pair_job.hold = hold;
+    pair_job.withhold = withhold;
+    pair_job.late = late;
+    pair_job.aw_offset = aw_offset;
+    pair_job.w_offset = w_offset;
+    pair_job.ar_offset = ar_offset;
+    pair_job.address = address;
+    pair_job.new_value = new_value;
+    pair_job.earlier_data = earlier_data;
+    pair_job.what = what;
+    pair_post_cycle = cycle;
+    pair_posted++;
+    while (pair_finished != pair_posted) @(pair_finished);
+
+    // earlier access
+    if (pair_earlier_write)
+      check(pair_write_responses[0] == OKAY,
+            $sformatf("%s: earlier write of %04h answered %0d, expected OKAY", what,
+                      pair_earlier_address, pair_write_responses[0]));
+    if (pair_earlier_read) begin
+      check(pair_read_responses[0] == OKAY,
+            $sformatf("%s: earlier read of CTRL answered %0d, expected OKAY", what,
+                      pair_read_responses[0]));
+      check((pair_read_values[0] & 32'h3) == {30'd0, tex_defer_set, engine_enabled},
+            $sformatf("%s: earlier read of CTRL gave %08h", what, pair_read_values[0]));
+    end
+
+    // the pair
+    check(pair_write_responses[pair_writes_expected - 1] == OKAY,
+          $sformatf("%s: write of %04h answered %0d, expected OKAY", what, address,
+                    pair_write_responses[pair_writes_expected - 1]));
+    check(pair_read_responses[pair_reads_expected - 1] == OKAY,
+          $sformatf("%s: read of %04h answered %0d, expected OKAY", what, address,
+                    pair_read_responses[pair_reads_expected - 1]));
+    check(port_lost || port_order != ORDER_OPEN,
+          $sformatf("%s: the order of the pair was never decided", what));
+    read_first = (port_order == ORDER_OPEN) ? pair_read_done < pair_write_done
+                                            : port_order == ORDER_READ_FIRST;
+    value = pair_read_values[pair_reads_expected - 1];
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
@@ -3303,6 +3882,7 @@
       "backpressure": test_backpressure();
       "axi": test_axi();
       "responses": test_responses();
+      "write_first": test_write_first();
       "programs": test_programs();
       "stray": test_stray();
       "partial": test_partial();
