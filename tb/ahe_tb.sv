`timescale 1ns/1ps

module ahe_tb;
  import ahe_model_pkg::*;

  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_ENTRY_PC = 16'h0008;
  localparam bit [15:0] ADDR_STEP_LIMIT = 16'h000C;
  localparam bit [15:0] ADDR_HIT_COUNT = 16'h0010;
  localparam bit [15:0] ADDR_VERDICT_COUNT = 16'h0014;
  localparam bit [15:0] ADDR_DEFER_COUNT = 16'h0018;
  localparam bit [15:0] ADDR_STRAY_COUNT = 16'h001C;
  localparam bit [15:0] ADDR_LANES = 16'h0020;
  localparam bit [15:0] ADDR_UCODE = 16'h1000;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int WARPS = 8;
  localparam int START_DELAY = 96;
  localparam bit [31:0] ALPHA_MASK = 32'h0000_0007;
  localparam bit [31:0] ALPHA_THRESHOLD = 32'd100;

  // clocks and resets
  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  real period_ns;

  // engine ports
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic hit_valid;
  logic hit_ready;
  logic [143:0] hit_data;
  logic vrd_valid;
  logic vrd_ready;
  logic [25:0] vrd_data;
  logic tex_req_valid;
  logic tex_req_ready;
  logic [63:0] tex_req_data;
  logic [7:0] tex_req_tag;
  logic tex_rsp_valid;
  logic tex_rsp_ready;
  logic [63:0] tex_rsp_data;
  logic [7:0] tex_rsp_tag;
  logic [15:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [15:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;

  // values for the engine inputs, applied at the falling edge of the core clock
  logic hit_valid_drive;
  logic [143:0] hit_data_drive;
  logic vrd_ready_drive;
  logic tex_req_ready_drive;
  logic tex_rsp_valid_drive;
  logic [63:0] tex_rsp_data_drive;
  logic [7:0] tex_rsp_tag_drive;
  logic [15:0] axi_awaddr_drive;
  logic axi_awvalid_drive;
  logic [31:0] axi_wdata_drive;
  logic [3:0] axi_wstrb_drive;
  logic axi_wvalid_drive;
  logic axi_bready_drive;
  logic [15:0] axi_araddr_drive;
  logic axi_arvalid_drive;
  logic axi_rready_drive;

`ifdef AHE_LANES
  ahe #(.LANES(`AHE_LANES)) dut (
`else
  ahe dut (
`endif
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .vrd_valid(vrd_valid),
    .vrd_ready(vrd_ready),
    .vrd_data(vrd_data),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req_data(tex_req_data),
    .tex_req_tag(tex_req_tag),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp_ready(tex_rsp_ready),
    .tex_rsp_data(tex_rsp_data),
    .tex_rsp_tag(tex_rsp_tag),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // run state
  string test_name;
  bit [63:0] random_state;
  longint cycle;
  longint watchdog_limit;
  int errors;
  int checks;
  int lanes;

  // engine state as the bench knows it
  instr_t ucode[UCODE_DEPTH];
  bit ucode_known[UCODE_DEPTH];
  bit engine_enabled;
  bit enable_uncertain;
  longint uncertain_until;
  bit [8:0] entry_pc;
  bit [7:0] step_limit;
  bit hazard_reported;

  // scoreboard
  typedef struct {
    bit [3:0] allowed;
    longint accepted_at;
  } pending_hit_t;

  pending_hit_t pending_hits[bit [23:0]];
  int unsigned expected_requests[bit [63:0]];
  int unsigned optional_requests[bit [63:0]];
  int expected_request_total;
  int code_tally[4];

  // counts since the last core reset, compared with the engine counters
  int unsigned hits_accepted;
  int unsigned verdicts_seen;
  int unsigned defers_seen;
  int unsigned strays_returned;

  int total_hits;
  int total_verdicts;
  int total_requests;
  int total_returns;
  int total_strays;
  int dropped_transfers;

  // warps assembled by the bench, for programs that branch on hit data
  bit group_mode;
  hit_t group_hits[MAX_LANES];
  int group_count;
  bit group_close_request;

  // deadlines of the waits in the test sequence
  longint quiet_deadline;
  longint accept_deadline;
  int accept_target;
  string wait_what;

  // hit source
  hit_t hit_queue[$];
  int stream_hits;
  int hit_interval;
  real hit_spacing;
  real offer_phase;
  longint next_offer_cycle;
  bit [23:0] next_ray;
  bit record_accepts;
  longint accept_log[$];
  longint last_accept_cycle;

  // verdict and request sinks
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t vrd_ready_mode;
  ready_mode_t tex_req_ready_mode;
  int ready_percent;
  longint first_request_cycle;
  bit [7:0] blocked_warps;

  // texture l1
  typedef struct {
    bit [7:0] tag;
    bit [63:0] data;
    longint due;
  } l1_entry_t;

  l1_entry_t l1_owed[$];
  bit tag_owed[256];
  int l1_latency;
  int l1_jitter;
  bit l1_reorder;
  bit l1_presenting;
  bit l1_presenting_stray;
  bit [7:0] stray_tags[$];

  // returns held until the test releases them, and the rays behind their tags
  localparam longint HELD = 64'd1 << 40;
  bit l1_held;
  longint release_next;
  bit [23:0] tag_ray[256];
  bit [7:0] warps_requested;
  bit record_verdicts;
  longint verdict_at[bit [23:0]];

  // link monitors
  bit core_armed;
  bit core_reset_last;
  longint core_reset_end_cycle;
  bit last_vrd_valid;
  bit last_vrd_ready;
  logic [25:0] last_vrd_data;
  bit last_req_valid;
  bit last_req_ready;
  logic [71:0] last_req;
  bit ctl_armed;
  bit ctl_reset_last;
  bit last_bvalid;
  bit last_bready;
  logic [1:0] last_bresp;
  bit last_rvalid;
  bit last_rready;
  logic [33:0] last_r;
  bit axi_write_active;
  bit axi_read_active;
  longint axi_b_cycle;
  longint axi_r_cycle;

  // windows watched by the select monitor
  bit idle_window;
  bit pair_window;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      // both edges in one step, so that no process sees one clock without the other
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Inputs change half a cycle away from the rising edge. Changed on that edge
  // they would race the engine's gated clocks, which rise a step later in a
  // simulation without delays.
  always @(negedge core_clk) begin
    hit_valid = hit_valid_drive;
    hit_data = hit_data_drive;
    vrd_ready = vrd_ready_drive;
    tex_req_ready = tex_req_ready_drive;
    tex_rsp_valid = tex_rsp_valid_drive;
    tex_rsp_data = tex_rsp_data_drive;
    tex_rsp_tag = tex_rsp_tag_drive;
    axi_awaddr = axi_awaddr_drive;
    axi_awvalid = axi_awvalid_drive;
    axi_wdata = axi_wdata_drive;
    axi_wstrb = axi_wstrb_drive;
    axi_wvalid = axi_wvalid_drive;
    axi_bready = axi_bready_drive;
    axi_araddr = axi_araddr_drive;
    axi_arvalid = axi_arvalid_drive;
    axi_rready = axi_rready_drive;
  end

  // utilities
  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors == 40) $display("FAIL %s: further failures are counted only", test_name);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic string code_name(bit [1:0] code);
    case (code)
      CODE_ACCEPT: return "accept";
      CODE_IGNORE: return "ignore";
      CODE_TERMINATE: return "terminate";
      default: return "defer";
    endcase
  endfunction

  function automatic string allowed_names(bit [3:0] allowed);
    string names;
    names = "";
    for (int code = 0; code < 4; code++)
      if (allowed[code]) names = {names, (names == "") ? "" : " or ", code_name(2'(code))};
    return (names == "") ? "none" : names;
  endfunction

  function automatic void finish_test();
    $display("SUMMARY %s: %0d checks, %0d hits, %0d verdicts (%0d accept, %0d ignore, %0d terminate, %0d defer), %0d texel requests, %0d returns, %0d stray returns, %0d transfers dropped by resets, %0d failures",
             test_name, checks, total_hits, total_verdicts, code_tally[0], code_tally[1],
             code_tally[2], code_tally[3], total_requests, total_returns, total_strays,
             dropped_transfers, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic hit_t new_hit();
    hit_t hit;
    hit[23:0] = next_ray;
    next_ray = next_ray + 24'h5B_D1E9;
    hit[55:24] = random_word();
    hit[79:56] = 24'(random_word());
    hit[111:80] = random_word();
    hit[143:112] = random_word();
    return hit;
  endfunction

  // scoreboard
  function automatic void add_request(bit [63:0] data, bit optional);
    if (optional) begin
      if (optional_requests.exists(data)) optional_requests[data]++;
      else optional_requests[data] = 1;
    end else begin
      if (expected_requests.exists(data)) expected_requests[data]++;
      else expected_requests[data] = 1;
      expected_request_total++;
    end
  endfunction

  function automatic void note_hazard(string hazard);
    if (hazard != "" && !hazard_reported) begin
      hazard_reported = 1'b1;
      fail({"the reference model rejects the program: ", hazard});
    end
  endfunction

  function automatic void close_group();
    bit [1:0] codes[MAX_LANES];
    request_t requests[$];
    string hazard;
    int steps;
    pending_hit_t entry;
    if (group_count == 0) return;
    run_warp(ucode, entry_pc, step_limit, group_count, group_hits, codes, requests, hazard, steps);
    note_hazard(hazard);
    for (int t = 0; t < group_count; t++) begin
      if (pending_hits.exists(group_hits[t][23:0])) begin
        entry = pending_hits[group_hits[t][23:0]];
        entry.allowed = 4'(1 << codes[t]);
        pending_hits[group_hits[t][23:0]] = entry;
      end
    end
    foreach (requests[i]) add_request(requests[i].data, 1'b0);
    group_count = 0;
  endfunction

  function automatic void accept_hit(hit_t hit);
    pending_hit_t entry;
    bit uncertain;
    bit [1:0] code;
    request_t requests[$];
    string hazard;

    hits_accepted++;
    total_hits++;
    last_accept_cycle = cycle;
    if (record_accepts) accept_log.push_back(cycle);
    if (pending_hits.exists(hit[23:0]))
      fail($sformatf("ray %06h offered twice while in the engine", hit[23:0]));

    uncertain = enable_uncertain || (cycle <= uncertain_until);
    entry.accepted_at = cycle;
    entry.allowed = 4'b0000;
    if (!engine_enabled && !uncertain) begin
      entry.allowed = 4'b1000;
      pending_hits[hit[23:0]] = entry;
    end else if (group_mode && !uncertain) begin
      pending_hits[hit[23:0]] = entry;
      group_hits[group_count] = hit;
      group_count++;
      if (group_count == lanes) close_group();
    end else begin
      run_thread(ucode, entry_pc, step_limit, hit, code, requests, hazard);
      note_hazard(hazard);
      entry.allowed = 4'(1 << code);
      if (uncertain) entry.allowed[CODE_DEFER] = 1'b1;
      pending_hits[hit[23:0]] = entry;
      foreach (requests[i]) add_request(requests[i].data, uncertain);
    end
  endfunction

  function automatic void clear_core_state();
    pending_hits.delete();
    expected_requests.delete();
    optional_requests.delete();
    expected_request_total = 0;
    group_count = 0;
    l1_owed.delete();
    stray_tags.delete();
    for (int tag = 0; tag < 256; tag++) tag_owed[tag] = 1'b0;
    l1_presenting = 1'b0;
    blocked_warps = 8'd0;
    hits_accepted = 0;
    verdicts_seen = 0;
    defers_seen = 0;
    strays_returned = 0;
  endfunction

  // core domain output checks
  function automatic void check_core_outputs();
    if (core_armed) begin
      if ($isunknown({hit_ready, vrd_valid, tex_req_valid, tex_rsp_ready})) begin
        fail("unknown handshake output in the core domain");
      end else begin
        if (vrd_valid && $isunknown(vrd_data)) fail("unknown verdict data");
        if (tex_req_valid && $isunknown({tex_req_tag, tex_req_data}))
          fail("unknown texel request data or tag");
        if (core_reset_last) begin
          if (hit_ready || vrd_valid || tex_req_valid || tex_rsp_ready)
            fail("a ready or valid output of the core domain is high in core reset");
        end else begin
          if (!tex_rsp_ready) fail("tex_rsp_ready is low out of core reset");
          if (last_vrd_valid && !last_vrd_ready && (!vrd_valid || vrd_data != last_vrd_data))
            fail("verdict withdrawn or changed before its transfer");
          if (last_req_valid && !last_req_ready
              && (!tex_req_valid || {tex_req_tag, tex_req_data} != last_req))
            fail("texel request withdrawn or changed before its transfer");
        end
        checks++;
      end
    end
    last_vrd_valid = vrd_valid;
    last_vrd_ready = vrd_ready;
    last_vrd_data = vrd_data;
    last_req_valid = tex_req_valid;
    last_req_ready = tex_req_ready;
    last_req = {tex_req_tag, tex_req_data};
    if (!core_rst_n) core_armed = 1'b1;
    if (core_rst_n && core_reset_last) core_reset_end_cycle = cycle;
    core_reset_last = !core_rst_n;
  endfunction

  // hit source, which goes on offering through a core reset as traversal would
  function automatic void hit_link();
    hit_t next;
    bit transferred;
    transferred = hit_valid && hit_ready;
    if (transferred) begin
      if (core_rst_n) accept_hit(hit_data);
      else dropped_transfers++;
    end
    if (transferred || !hit_valid) begin
      if (cycle >= next_offer_cycle && (hit_queue.size() > 0 || stream_hits > 0)) begin
        if (hit_queue.size() > 0) begin
          next = hit_queue.pop_front();
        end else begin
          next = new_hit();
          stream_hits--;
        end
        hit_valid_drive = 1'b1;
        hit_data_drive = next;
        next_offer_cycle = cycle + hit_interval;
        // a mean spacing that is not whole becomes a pattern of the two nearest gaps
        if (hit_spacing > 0.0) begin
          next_offer_cycle = cycle + longint'($floor(offer_phase + hit_spacing) - $floor(offer_phase));
          offer_phase += hit_spacing;
        end
      end else begin
        hit_valid_drive = 1'b0;
      end
    end
  endfunction

  function automatic void verdict_link();
    bit [23:0] ray;
    bit [1:0] code;
    if (!(vrd_valid && vrd_ready)) return;
    ray = vrd_data[23:0];
    code = vrd_data[25:24];
    verdicts_seen++;
    total_verdicts++;
    code_tally[code]++;
    if (code == CODE_DEFER) defers_seen++;
    if (record_verdicts) verdict_at[ray] = cycle;
    if (!pending_hits.exists(ray)) begin
      fail($sformatf("%s verdict for ray %06h, which has no hit in the engine", code_name(code), ray));
    end else begin
      if (pending_hits[ray].allowed == 4'b0000)
        fail($sformatf("verdict for ray %06h before its warp could start", ray));
      else
        check(pending_hits[ray].allowed[code],
              $sformatf("ray %06h accepted at cycle %0d got %s, the model expects %s", ray,
                        pending_hits[ray].accepted_at, code_name(code),
                        allowed_names(pending_hits[ray].allowed)));
      pending_hits.delete(ray);
    end
  endfunction

  function automatic void request_link();
    bit [7:0] tag;
    bit [63:0] data;
    int latency;
    if (!(tex_req_valid && tex_req_ready)) return;
    tag = tex_req_tag;
    data = tex_req_data;
    total_requests++;
    if (first_request_cycle < 0) first_request_cycle = cycle;
    check(int'(tag[3:0]) < lanes, $sformatf("texel request tag %02h names thread %0d of %0d", tag,
                                            tag[3:0], lanes));
    if (lanes == 10) check(!tag[7], $sformatf("texel request tag %02h uses slot 1 at 10 lanes", tag));
    if (tag_owed[tag]) fail($sformatf("texel request with tag %02h while its return is owed", tag));
    if (blocked_warps[tag[6:4]])
      fail($sformatf("warp %0d sent request %016h before the returns owed to it arrived",
                     tag[6:4], data));
    if (expected_requests.exists(data)) begin
      checks++;
      expected_request_total--;
      if (expected_requests[data] == 1) expected_requests.delete(data);
      else expected_requests[data]--;
    end else if (optional_requests.exists(data)) begin
      checks++;
      if (optional_requests[data] == 1) optional_requests.delete(data);
      else optional_requests[data]--;
    end else begin
      fail($sformatf("texel request %016h (tag %02h) matches no expected request", data, tag));
    end
    tag_owed[tag] = 1'b1;
    tag_ray[tag] = data[23:0];
    warps_requested[tag[6:4]] = 1'b1;
    latency = l1_latency;
    if (l1_jitter > 0) latency += random_below(l1_jitter + 1);
    l1_owed.push_back('{tag: tag, data: texel_data(data), due: l1_held ? HELD : cycle + latency});
  endfunction

  // texture l1 returns: in order of due time, or in random order
  function automatic void return_link();
    int pick;
    int eligible;
    bit still_owed;
    if (l1_presenting && tex_rsp_ready) begin
      if (l1_presenting_stray) begin
        strays_returned++;
        total_strays++;
      end else begin
        tag_owed[tex_rsp_tag] = 1'b0;
        total_returns++;
        if (blocked_warps[tex_rsp_tag[6:4]]) begin
          still_owed = 1'b0;
          foreach (l1_owed[i]) if (l1_owed[i].tag[6:4] == tex_rsp_tag[6:4]) still_owed = 1'b1;
          if (!still_owed) blocked_warps[tex_rsp_tag[6:4]] = 1'b0;
        end
      end
      l1_presenting = 1'b0;
    end
    if (l1_presenting) return;

    if (stray_tags.size() > 0) begin
      tex_rsp_valid_drive = 1'b1;
      tex_rsp_tag_drive = stray_tags.pop_front();
      tex_rsp_data_drive = {random_word(), random_word()};
      l1_presenting = 1'b1;
      l1_presenting_stray = 1'b1;
      return;
    end

    pick = -1;
    eligible = 0;
    foreach (l1_owed[i]) begin
      if (l1_owed[i].due <= cycle + 1) begin
        eligible++;
        if (l1_reorder) begin
          if (random_below(eligible) == 0) pick = i;
        end else if (pick < 0 || l1_owed[i].due < l1_owed[pick].due) begin
          pick = i;
        end
      end
    end
    if (pick < 0) begin
      tex_rsp_valid_drive = 1'b0;
      return;
    end
    tex_rsp_valid_drive = 1'b1;
    tex_rsp_tag_drive = l1_owed[pick].tag;
    tex_rsp_data_drive = l1_owed[pick].data;
    l1_presenting = 1'b1;
    l1_presenting_stray = 1'b0;
    l1_owed.delete(pick);
  endfunction

  function automatic bit ready_value(ready_mode_t mode);
    case (mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      default: return random_below(100) < ready_percent;
    endcase
  endfunction

  // core domain agents
  always @(posedge core_clk) begin
    check_core_outputs();
    // ENABLE falls with a control reset, and a hit taken near its first edge may see either value
    if (!ctl_rst_n) begin
      if (engine_enabled) uncertain_until = cycle + 4;
      engine_enabled = 1'b0;
      entry_pc = 9'd0;
      step_limit = 8'd64;
    end
    if (!core_rst_n) begin
      clear_core_state();
      tex_rsp_valid_drive = 1'b0;
    end
    hit_link();
    if (core_rst_n) begin
      verdict_link();
      request_link();
      return_link();
    end
    vrd_ready_drive = ready_value(vrd_ready_mode);
    tex_req_ready_drive = ready_value(tex_req_ready_mode);
    if (group_close_request) begin
      close_group();
      group_close_request = 1'b0;
    end
    if (quiet_deadline >= 0 && cycle > quiet_deadline) report_stuck();
    if (accept_deadline >= 0 && cycle > accept_deadline) begin
      fail($sformatf("%s: only %0d of %0d hits accepted in time", wait_what, hits_accepted,
                     accept_target));
      finish_test();
    end
    cycle <= cycle + 1;
    if (cycle == watchdog_limit) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_limit));
      finish_test();
    end
  end

  // control domain checks
  always @(posedge ctl_clk) begin
    if (ctl_armed) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
        fail("unknown handshake output on AXI4-Lite");
      end else begin
        if (axi_bvalid && $isunknown(axi_bresp)) fail("unknown write response");
        if (axi_rvalid && $isunknown({axi_rdata, axi_rresp})) fail("unknown read data or response");
        if (ctl_reset_last) begin
          if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)
            fail($sformatf("AXI4-Lite outputs in control reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                           axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
        end else begin
          if (last_bvalid && !last_bready && (!axi_bvalid || axi_bresp != last_bresp))
            fail("write response withdrawn or changed before its transfer");
          if (last_rvalid && !last_rready && (!axi_rvalid || {axi_rresp, axi_rdata} != last_r))
            fail("read response withdrawn or changed before its transfer");
          if (axi_bvalid && !axi_write_active) fail("write response with no write outstanding");
          if (axi_rvalid && !axi_read_active) fail("read response with no read outstanding");
        end
      end
    end
    last_bvalid = axi_bvalid;
    last_bready = axi_bready;
    last_bresp = axi_bresp;
    last_rvalid = axi_rvalid;
    last_rready = axi_rready;
    last_r = {axi_rresp, axi_rdata};
    if (!ctl_rst_n) ctl_armed = 1'b1;
    ctl_reset_last = !ctl_rst_n;
  end

  // axi4-lite master, one access at a time. A task posts the access and waits;
  // the master takes it at the first control edge after the posting cycle.
  typedef struct {
    bit do_write;
    bit [15:0] write_address;
    bit [31:0] write_data;
    bit [3:0] strobe;
    int aw_delay;
    int w_delay;
    bit do_read;
    bit [15:0] read_address;
    int ar_delay;
    int response_delay;
    bit checked;
    bit [1:0] expected_write;
    bit [1:0] expected_read;
    bit [31:0] expected_data;
    bit [31:0] data_mask;
    string what;
  } axi_job_t;

  axi_job_t axi_job;
  int axi_posted;
  int axi_taken;
  int axi_finished;
  longint axi_post_cycle;
  bit axi_busy;
  bit [1:0] axi_write_response;
  bit [31:0] axi_read_data;
  bit [1:0] axi_read_response;
  bit axi_completed;
  bit axi_aw_up;
  bit axi_w_up;
  bit axi_ar_up;
  bit axi_aw_done;
  bit axi_w_done;
  bit axi_ar_done;
  bit axi_b_done;
  bit axi_r_done;
  int axi_aw_count;
  int axi_w_count;
  int axi_ar_count;
  int axi_b_count;
  int axi_r_count;
  int axi_elapsed;

  function automatic void axi_drop();
    axi_awvalid_drive = 1'b0;
    axi_wvalid_drive = 1'b0;
    axi_arvalid_drive = 1'b0;
    axi_bready_drive = 1'b0;
    axi_rready_drive = 1'b0;
    axi_write_active <= 1'b0;
    axi_read_active <= 1'b0;
  endfunction

  function automatic void axi_end(bit completed);
    axi_completed = completed;
    axi_busy = 1'b0;
    axi_finished <= axi_taken;
    if (!axi_job.checked) return;
    if (!completed) begin
      fail($sformatf("%s: access to %04h got no response", axi_job.what,
                     axi_job.do_write ? axi_job.write_address : axi_job.read_address));
      return;
    end
    if (axi_job.do_write)
      check(axi_write_response == axi_job.expected_write,
            $sformatf("%s: write of %04h answered %0d, expected %0d", axi_job.what,
                      axi_job.write_address, axi_write_response, axi_job.expected_write));
    if (axi_job.do_read) begin
      check(axi_read_response == axi_job.expected_read,
            $sformatf("%s: read of %04h answered %0d, expected %0d", axi_job.what,
                      axi_job.read_address, axi_read_response, axi_job.expected_read));
      check((axi_read_data & axi_job.data_mask) == (axi_job.expected_data & axi_job.data_mask),
            $sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", axi_job.what,
                      axi_job.read_address, axi_read_data, axi_job.expected_data,
                      axi_job.data_mask));
    end
  endfunction

  function automatic void axi_serve();
    // a control reset drops the access, and no response may follow
    if (!ctl_rst_n) begin
      axi_drop();
      axi_end(1'b0);
      return;
    end

    // transfers at this edge
    if (axi_aw_up && axi_awready) begin
      axi_aw_up = 1'b0;
      axi_aw_done = 1'b1;
      axi_awvalid_drive = 1'b0;
    end
    if (axi_w_up && axi_wready) begin
      axi_w_up = 1'b0;
      axi_w_done = 1'b1;
      axi_wvalid_drive = 1'b0;
    end
    if (axi_ar_up && axi_arready) begin
      axi_ar_up = 1'b0;
      axi_ar_done = 1'b1;
      axi_arvalid_drive = 1'b0;
    end
    if (!axi_b_done && axi_bvalid && axi_bready) begin
      if (!(axi_aw_done && axi_w_done)) fail("write response before the address and data transfers");
      axi_b_done = 1'b1;
      axi_write_response = axi_bresp;
      axi_bready_drive = 1'b0;
      axi_write_active <= 1'b0;
      axi_b_cycle = cycle;
    end
    if (!axi_r_done && axi_rvalid && axi_rready) begin
      if (!axi_ar_done) fail("read response before the address transfer");
      axi_r_done = 1'b1;
      axi_read_data = axi_rdata;
      axi_read_response = axi_rresp;
      axi_rready_drive = 1'b0;
      axi_read_active <= 1'b0;
      axi_r_cycle = cycle;
    end
    if (axi_b_done && axi_r_done) begin
      axi_end(1'b1);
      return;
    end

    // next values
    if (!axi_aw_done && !axi_aw_up) begin
      if (axi_aw_count <= 0) begin
        axi_awvalid_drive = 1'b1;
        axi_awaddr_drive = axi_job.write_address;
        axi_aw_up = 1'b1;
      end else axi_aw_count--;
    end
    if (!axi_w_done && !axi_w_up) begin
      if (axi_w_count <= 0) begin
        axi_wvalid_drive = 1'b1;
        axi_wdata_drive = axi_job.write_data;
        axi_wstrb_drive = axi_job.strobe;
        axi_w_up = 1'b1;
      end else axi_w_count--;
    end
    if (!axi_ar_done && !axi_ar_up) begin
      if (axi_ar_count <= 0) begin
        axi_arvalid_drive = 1'b1;
        axi_araddr_drive = axi_job.read_address;
        axi_ar_up = 1'b1;
      end else axi_ar_count--;
    end
    if (!axi_b_done) begin
      if (axi_job.response_delay < 0) axi_bready_drive = 1'b1;
      else if (axi_bvalid) begin
        if (axi_b_count <= 0) axi_bready_drive = 1'b1;
        else axi_b_count--;
      end
    end
    if (!axi_r_done) begin
      if (axi_job.response_delay < 0) axi_rready_drive = 1'b1;
      else if (axi_rvalid) begin
        if (axi_r_count <= 0) axi_rready_drive = 1'b1;
        else axi_r_count--;
      end
    end

    axi_elapsed++;
    if (axi_elapsed > 600) begin
      fail($sformatf("AXI4-Lite access (write %04h, read %04h) got no response",
                     axi_job.do_write ? axi_job.write_address : 16'hFFFF,
                     axi_job.do_read ? axi_job.read_address : 16'hFFFF));
      axi_drop();
      axi_end(1'b0);
    end
  endfunction

  always @(posedge ctl_clk) begin
    if (axi_busy) begin
      axi_serve();
    end else if (axi_taken != axi_posted && cycle > axi_post_cycle) begin
      axi_taken = axi_posted;
      axi_busy = 1'b1;
      axi_aw_up = 1'b0;
      axi_w_up = 1'b0;
      axi_ar_up = 1'b0;
      axi_aw_done = !axi_job.do_write;
      axi_w_done = !axi_job.do_write;
      axi_b_done = !axi_job.do_write;
      axi_ar_done = !axi_job.do_read;
      axi_r_done = !axi_job.do_read;
      axi_aw_count = axi_job.aw_delay;
      axi_w_count = axi_job.w_delay;
      axi_ar_count = axi_job.ar_delay;
      axi_b_count = axi_job.response_delay;
      axi_r_count = axi_job.response_delay;
      axi_write_response = OKAY;
      axi_read_data = 32'd0;
      axi_read_response = OKAY;
      axi_elapsed = 0;
      axi_write_active <= axi_job.do_write;
      axi_read_active <= axi_job.do_read;
      axi_serve();
    end
  end

  function automatic axi_job_t access_job(bit do_write, bit [15:0] write_address,
                                          bit [31:0] write_data, bit [3:0] strobe, int aw_delay,
                                          int w_delay, bit do_read, bit [15:0] read_address,
                                          int ar_delay, int response_delay);
    axi_job_t job;
    job.do_write = do_write;
    job.write_address = write_address;
    job.write_data = write_data;
    job.strobe = strobe;
    job.aw_delay = aw_delay;
    job.w_delay = w_delay;
    job.do_read = do_read;
    job.read_address = read_address;
    job.ar_delay = ar_delay;
    job.response_delay = response_delay;
    job.checked = 1'b0;
    job.expected_write = 2'b00;
    job.expected_read = 2'b00;
    job.expected_data = 32'd0;
    job.data_mask = 32'd0;
    job.what = "";
    return job;
  endfunction

  function automatic axi_job_t write_job(bit [15:0] address, bit [31:0] data, bit [1:0] expected,
                                         string what);
    axi_job_t job;
    job = access_job(1'b1, address, data, 4'hF, 0, 0, 1'b0, 16'd0, 0, -1);
    job.checked = 1'b1;
    job.expected_write = expected;
    job.what = what;
    return job;
  endfunction

  function automatic axi_job_t read_job(bit [15:0] address, bit [31:0] expected, bit [31:0] mask,
                                        bit [1:0] expected_response, string what);
    axi_job_t job;
    job = access_job(1'b0, 16'd0, 32'd0, 4'hF, 0, 0, 1'b1, address, 0, -1);
    job.checked = 1'b1;
    job.expected_read = expected_response;
    job.expected_data = expected;
    job.data_mask = mask;
    job.what = what;
    return job;
  endfunction

  // The wait resumes after the edge's nonblocking updates, so that an access
  // posted next is taken at the following control edge.
  task automatic axi_run();
    axi_post_cycle = cycle;
    axi_posted++;
    while (axi_finished != axi_posted) @(axi_finished);
  endtask

  task automatic axi_access(input bit do_write, input bit [15:0] write_address,
                            input bit [31:0] write_data, input bit [3:0] strobe,
                            input int aw_delay, input int w_delay, input bit do_read,
                            input bit [15:0] read_address, input int ar_delay,
                            input int response_delay, output bit [1:0] write_response,
                            output bit [31:0] read_data, output bit [1:0] read_response,
                            output bit completed);
    axi_job = access_job(do_write, write_address, write_data, strobe, aw_delay, w_delay, do_read,
                         read_address, ar_delay, response_delay);
    axi_run();
    write_response = axi_write_response;
    read_data = axi_read_data;
    read_response = axi_read_response;
    completed = axi_completed;
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data,
                           output bit [1:0] response, output bit completed);
    axi_job = access_job(1'b1, address, data, 4'hF, 0, 0, 1'b0, 16'd0, 0, -1);
    axi_run();
    response = axi_write_response;
    completed = axi_completed;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data,
                          output bit [1:0] response, output bit completed);
    axi_job = access_job(1'b0, 16'd0, 32'd0, 4'hF, 0, 0, 1'b1, address, 0, -1);
    axi_run();
    data = axi_read_data;
    response = axi_read_response;
    completed = axi_completed;
  endtask

  task automatic write_expect(input bit [15:0] address, input bit [31:0] data,
                              input bit [1:0] expected, input string what);
    axi_job = write_job(address, data, expected, what);
    axi_run();
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [31:0] expected,
                             input bit [31:0] mask, input bit [1:0] expected_response,
                             input string what);
    axi_job = read_job(address, expected, mask, expected_response, what);
    axi_run();
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] data);
    axi_job = read_job(address, 32'd0, 32'd0, OKAY, "register read");
    axi_run();
    data = axi_read_data;
  endtask

  // engine configuration
  function automatic bit [15:0] ucode_lo(int pc);
    return ADDR_UCODE + 16'(8 * pc);
  endfunction

  function automatic bit [15:0] ucode_hi(int pc);
    return ADDR_UCODE + 16'(8 * pc + 4);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_enable(bit value);
    enable_uncertain = 1'b1;
    write_expect(ADDR_CTRL, {31'd0, value}, OKAY, "CTRL");
    engine_enabled = value;
    @(posedge core_clk);
    enable_uncertain = 1'b0;
  endtask

  task automatic set_entry_pc(int pc);
    write_expect(ADDR_ENTRY_PC, 32'(pc), OKAY, "ENTRY_PC");
    entry_pc = 9'(pc);
  endtask

  task automatic set_step_limit(int limit);
    write_expect(ADDR_STEP_LIMIT, 32'(limit), OKAY, "STEP_LIMIT");
    step_limit = 8'(limit);
  endtask

  task automatic load_instruction(int pc, instr_t word);
    write_expect(ucode_lo(pc), word[31:0], OKAY, $sformatf("UCODE_LO %0d", pc));
    write_expect(ucode_hi(pc), word[63:32], OKAY, $sformatf("UCODE_HI %0d", pc));
    ucode[pc] = word;
    ucode_known[pc] = 1'b1;
  endtask

  task automatic load_program(int base, instr_t words[$]);
    foreach (words[i]) load_instruction((base + i) % UCODE_DEPTH, words[i]);
  endtask

  task automatic load_alpha(int base);
    instr_t alpha[16];
    instr_t words[$];
    alpha_program(alpha, ALPHA_MASK, ALPHA_THRESHOLD);
    words = {};
    foreach (alpha[i]) words.push_back(alpha[i]);
    load_program(base, words);
  endtask

  task automatic verify_instruction(int pc, string what);
    bit [31:0] low;
    bit [31:0] high;
    // an instruction never written holds unknown bits
    if (!ucode_known[pc]) return;
    read_register(ucode_lo(pc), low);
    read_register(ucode_hi(pc), high);
    check({high, low} == ucode[pc], $sformatf("%s: instruction %0d reads %016h, expected %016h",
                                                what, pc, {high, low}, ucode[pc]));
  endtask

  task automatic verify_ucode(int first, int count, string what);
    for (int pc = first; pc < first + count; pc++) verify_instruction(pc, what);
  endtask

  // waits
  function automatic bit bench_quiet();
    return hit_queue.size() == 0 && stream_hits == 0 && !hit_valid && pending_hits.size() == 0
           && l1_owed.size() == 0 && !l1_presenting && expected_request_total == 0
           && stray_tags.size() == 0;
  endfunction

  function automatic void report_stuck();
    fail($sformatf("%s: %0d hits still lack a verdict, %0d requests are still expected, %0d texels are owed",
                   wait_what, pending_hits.size(), expected_request_total, l1_owed.size()));
    foreach (pending_hits[ray])
      $display("  ray %06h accepted at cycle %0d, allowed %s", ray, pending_hits[ray].accepted_at,
               allowed_names(pending_hits[ray].allowed));
    finish_test();
  endfunction

  task automatic wait_quiet(int timeout, string what);
    wait_what = what;
    quiet_deadline = cycle + timeout;
    while (!bench_quiet()) @(posedge core_clk);
    quiet_deadline = -1;
    wait_cycles(8);
  endtask

  task automatic wait_accepted(int count, int timeout, string what);
    wait_what = what;
    accept_target = count;
    accept_deadline = cycle + timeout;
    while (hits_accepted < count) @(posedge core_clk);
    accept_deadline = -1;
  endtask

  task automatic wait_not_busy(string what);
    bit [31:0] status;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: BUSY stays set with nothing in the engine", what));
  endtask

  task automatic check_counters(string what);
    read_expect(ADDR_HIT_COUNT, hits_accepted, 32'hFFFF_FFFF, OKAY, {what, " HIT_COUNT"});
    read_expect(ADDR_VERDICT_COUNT, verdicts_seen, 32'hFFFF_FFFF, OKAY, {what, " VERDICT_COUNT"});
    read_expect(ADDR_DEFER_COUNT, defers_seen, 32'hFFFF_FFFF, OKAY, {what, " DEFER_COUNT"});
    read_expect(ADDR_STRAY_COUNT, strays_returned, 32'hFFFF_FFFF, OKAY, {what, " STRAY_COUNT"});
  endtask

  task automatic send_warp(int count, string what);
    int start_count;
    start_count = hits_accepted;
    for (int i = 0; i < count; i++) hit_queue.push_back(new_hit());
    wait_accepted(start_count + count, 2000, what);
  endtask

  // Resets change at falling edges too. core_reset_pulse and ctl_reset_pulse
  // start just after a rising edge of their clock, and the reset is sampled
  // low at the next cycles edges of that clock.
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse(int cycles);
    @(negedge core_clk);
    ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    @(negedge core_clk);
    ctl_rst_n = 1'b1;
  endtask

  // waits at falling edges for a transfer that completes at the next rising edge
  task automatic wait_transfer(string kind, bit need_ctl_edge, int timeout);
    bit found;
    for (int waited = 0; waited < timeout; waited++) begin
      @(negedge core_clk);
      case (kind)
        "hit": found = hit_valid_drive && hit_ready;
        "verdict": found = vrd_valid && vrd_ready_drive;
        "request": found = tex_req_valid && tex_req_ready_drive;
        default: found = tex_rsp_valid_drive && tex_rsp_ready;
      endcase
      if (need_ctl_edge && ctl_clk) found = 1'b0;
      if (found) return;
    end
    fail($sformatf("no %s transfer came to put a reset on", kind));
  endtask

  // both resets from a falling edge before a control clock edge, at the minimum length
  task automatic both_reset_now();
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    ctl_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic check_reset_values(string what);
    read_expect(ADDR_CTRL, 32'd0, 32'h1, OKAY, {what, " CTRL"});
    read_expect(ADDR_ENTRY_PC, 32'd0, 32'h1FF, OKAY, {what, " ENTRY_PC"});
    read_expect(ADDR_STEP_LIMIT, 32'd64, 32'hFF, OKAY, {what, " STEP_LIMIT"});
  endtask

  task automatic power_on();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    ctl_rst_n = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(2);
    read_register(ADDR_LANES, lanes);
    if (lanes != 6 && lanes != 8 && lanes != 10) begin
      fail($sformatf("LANES reads %0d", lanes));
      finish_test();
    end
    check_reset_values("after power-on reset");
    read_expect(ADDR_STATUS, 32'd0, 32'h3, OKAY, "STATUS after power-on reset");
    check_counters("after power-on reset");
  endtask

  task automatic phase(string name);
    $display("PHASE %s: %s at cycle %0d", test_name, name, cycle);
  endtask

  // sustained load, the throughput figure and the power workload
  task automatic sustain_full_load(output real cycles_per_hit, output longint window_start,
                                   output longint window_end);
    localparam int WARMUP = 128;
    localparam int WINDOW = 384;
    localparam int TAIL = 64;
    int first;

    phase("sustained alpha test");
    record_accepts = 1'b1;
    accept_log.delete();
    hit_interval = 1;
    first = hits_accepted;
    stream_hits = WARMUP + WINDOW + TAIL;
    wait_accepted(first + WARMUP + WINDOW + 1, 20 * (WARMUP + WINDOW), "full load");
    window_start = accept_log[WARMUP];
    window_end = accept_log[WARMUP + WINDOW];
    cycles_per_hit = real'(window_end - window_start) / real'(WINDOW);
    wait_quiet(4000, "full load drain");
    check_counters("after full load");
    wait_not_busy("after full load");
    record_accepts = 1'b0;
    $display("window of hits %0d to %0d, core cycles %0d to %0d", WARMUP, WARMUP + WINDOW,
             window_start, window_end);
  endtask

  task automatic test_full_load();
    real cycles_per_hit;
    longint window_start;
    longint window_end;

    load_alpha(0);
    set_enable(1'b1);
    sustain_full_load(cycles_per_hit, window_start, window_end);
    check(code_tally[CODE_ACCEPT] > 0 && code_tally[CODE_IGNORE] > 0,
          "the alpha test gives both accept and ignore verdicts");
    $display("FIGURE cycles_per_hit %.3f", cycles_per_hit);
    $display("FIGURE lanes %0d", lanes);

    // one hit every 3 cycles at 8 lanes, scaled by the lane count
    check(cycles_per_hit * real'(lanes) / 8.0 <= 3.0,
          $sformatf("full load sustains %.3f cycles a hit, more than 3.0 x 8 / %0d", cycles_per_hit, lanes));
    $display("FIGURE window_start_ns %.3f", (real'(window_start) + 0.5) * period_ns);
    $display("FIGURE window_end_ns %.3f", (real'(window_end) + 0.5) * period_ns);
  endtask

  // The full rate is measured first in the same run, so that the offered rate
  // follows the design rather than a figure typed in from an older run.
  task automatic test_quarter_load();
    localparam int WARMUP_WARPS = 3;
    localparam int WINDOW_WARPS = 13;
    localparam int TAIL_WARPS = 2;
    real full_cycles_per_hit;
    real spacing;
    real window_rate;
    real target_rate;
    longint full_start;
    longint full_end;
    longint window_start;
    longint window_end;
    longint fill_span;
    longint longest_fill;
    int first;
    int stream;

    load_alpha(0);
    set_enable(1'b1);
    sustain_full_load(full_cycles_per_hit, full_start, full_end);
    $display("FIGURE full_cycles_per_hit %.3f", full_cycles_per_hit);

    spacing = 4.0 * full_cycles_per_hit;
    phase($sformatf("alpha test at one hit every %.3f cycles", spacing));
    record_accepts = 1'b1;
    accept_log.delete();
    hit_spacing = spacing;
    offer_phase = 0.0;
    first = hits_accepted;
    stream = (WARMUP_WARPS + WINDOW_WARPS + TAIL_WARPS) * lanes;
    stream_hits = stream;
    wait_accepted(first + stream, 40 * stream, "quarter load");
    hit_spacing = 0.0;
    record_accepts = 1'b0;

    // The stream starts with no hit in an open fill, so hit w x lanes opens warp w.
    // A warp whose last hit arrives before its start delay runs out starts full, so
    // no warp of the window is started by the timeout.
    longest_fill = 0;
    for (int warp = 0; warp < stream / lanes; warp++) begin
      fill_span = accept_log[(warp + 1) * lanes - 1] - accept_log[warp * lanes];
      if (fill_span > longest_fill) longest_fill = fill_span;
      check(fill_span < START_DELAY,
            $sformatf("warp %0d of the quarter load took %0d cycles to fill, so its start delay of %0d ran out",
                      warp, fill_span, START_DELAY));
    end

    window_start = accept_log[WARMUP_WARPS * lanes];
    window_end = accept_log[(WARMUP_WARPS + WINDOW_WARPS) * lanes];
    window_rate = real'(WINDOW_WARPS * lanes) / real'(window_end - window_start);
    target_rate = 1.0 / (4.0 * full_cycles_per_hit);
    $display("quarter load: %0d hits in %0d cycles, %.3f cycles a hit against %.3f, longest fill %0d cycles",
             WINDOW_WARPS * lanes, window_end - window_start, 1.0 / window_rate, 1.0 / target_rate,
             longest_fill);
    check(window_rate >= 0.98 * target_rate && window_rate <= 1.02 * target_rate,
          $sformatf("the window takes a hit every %.3f cycles, not within 2%% of a quarter of the full rate (%.3f)",
                    1.0 / window_rate, 1.0 / target_rate));
    wait_quiet(4000, "quarter load drain");
    check_counters("after quarter load");
    $display("FIGURE quarter_cycles_per_hit %.3f", 1.0 / window_rate);
    $display("FIGURE window_start_ns %.3f", (real'(window_start) + 0.5) * period_ns);
    $display("FIGURE window_end_ns %.3f", (real'(window_end) + 0.5) * period_ns);
  endtask

  task automatic test_idle();
    longint window_start;
    load_alpha(0);
    load_program(32, {alu_imm(OP_AND, 3'd5, 3'd2, 32'd1, 3'd7),
                      verdict(3'd5, CODE_TERMINATE, CODE_ACCEPT)});
    set_enable(1'b1);
    wait_cycles(64);
    phase("idle window");
    idle_window = 1'b1;
    window_start = cycle;
    wait_cycles(1000);
`ifdef IDLE_POKE
    // fault for the select monitor: one microcode read inside the window
    set_enable(1'b0);
    verify_instruction(3, "microcode read in the idle window");
    set_enable(1'b1);
`endif
    wait_cycles(1000);
    idle_window = 1'b0;
    $display("FIGURE window_start_ns %.3f", (real'(window_start) + 0.5) * period_ns);
    $display("FIGURE window_end_ns %.3f", (real'(cycle) + 0.5) * period_ns);
    check(total_verdicts == 0 && total_requests == 0, "the idle engine stays silent");
    read_expect(ADDR_STATUS, 32'd0, 32'h3, OKAY, "STATUS when idle");
    check_counters("after the idle window");

    // one hit runs in one lane pair only
    phase("one hit without texels");
    set_entry_pc(32);
    pair_window = 1'b1;
`ifdef PAIR_POKE
    send_warp(3, "three hits in the lane pair window");
`else
    send_warp(1, "one hit in the lane pair window");
`endif
    wait_quiet(400, "one hit");
`ifdef BANK_POKE
    // fault for the select monitor: a microcode write to the other bank inside the window
    set_enable(1'b0);
    load_instruction(300, verdict(3'd5, CODE_TERMINATE, CODE_ACCEPT));
    set_enable(1'b1);
`endif
    pair_window = 1'b0;
    check_counters("after one hit");
  endtask

  // core reset alone
  task automatic test_reset_core();
    string kinds[4];
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    longint release_cycle;
    kinds = '{"hit", "verdict", "request", "return"};

    // a copy in each microcode bank, both kept through every core reset
    load_alpha(0);
    load_alpha(256);
    set_enable(1'b1);
    hit_interval = 1;
    stream_hits = 100000;
    foreach (kinds[k]) begin
      wait_cycles(150 + random_below(150));
      phase({"core reset on the edge of a ", kinds[k], " transfer"});
      wait_transfer(kinds[k], 1'b0, 400);
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      release_cycle = cycle + 1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      // the source holds a hit through the reset, so it may transfer in the first cycle after
      wait_accepted(1, 200, "first hit after a core reset");
      $display("first hit after the reset accepted %0d cycles after the release",
               last_accept_cycle - release_cycle);
      check(last_accept_cycle > release_cycle, "no hit is accepted in core reset");
      wait_cycles(200);
    end
    stream_hits = 0;
    wait_quiet(3000, "traffic after core resets");
    check_counters("after core resets in traffic");

    phase("microcode access across a long core reset");
    set_enable(1'b0);
    wait_not_busy("before the long core reset");
    stray_tags.push_back(8'hF0);
    stray_tags.push_back(8'hF1);
    wait_quiet(100, "strays before the core reset");
    check_counters("with two strays");
    write_expect(ucode_lo(7), 32'h5A5A_0001, OKAY, "UCODE_LO before the core reset");
    fork
      begin
        @(posedge core_clk);
        core_reset_pulse(40);
        release_cycle = cycle;
      end
      begin
        wait_cycles(6);
        read_expect(ADDR_STATUS, 32'h2, 32'h2, OKAY, "STATUS in core reset");
        read_expect(ADDR_CTRL, 32'h0, 32'h1, OKAY, "CTRL in core reset");
        axi_write(ucode_hi(7), 32'h0000_0003, response, completed);
        check(completed && response == OKAY, "microcode write across a core reset completes");
        check(axi_b_cycle > release_cycle, "microcode write waits for the core reset to end");
        axi_read(ucode_lo(3), data, response, completed);
        check(completed && response == OKAY && data == ucode[3][31:0],
              "microcode read after a core reset");
      end
    join
    ucode[7] = {32'h0000_0003, 32'h5A5A_0001};
    ucode_known[7] = 1'b1;
    verify_instruction(7, "instruction written across a core reset");
    verify_ucode(0, 16, "alpha test after a core reset");
    verify_ucode(256, 16, "alpha test in the second bank after a core reset");

    phase("minimum core reset from idle, with a hit and a read in the first cycle after");
    @(posedge ctl_clk);
    hit_queue.push_back(new_hit());
    core_reset_pulse(4);
    read_expect(ADDR_STRAY_COUNT, 32'd0, 32'hFFFF_FFFF, OKAY, "STRAY_COUNT after a core reset");
    wait_quiet(200, "hit after a minimum core reset");
    check_counters("after a minimum core reset");

    phase("traffic after the resets, from the second bank");
    set_entry_pc(256);
    set_enable(1'b1);
    stream_hits = 4 * lanes;
    wait_quiet(2000, "traffic after the resets");
    check_counters("at the end");
  endtask

  // control reset alone, in traffic and across microcode commits
  task automatic test_reset_ctl();
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    bit [1:0] unused_response;
    instr_t old_word;
    instr_t new_word;
    bit [31:0] low;
    bit [31:0] high;
    int commit_cycles;
    int pc;
    longint presented;

    load_alpha(0);
    for (int i = 0; i < 12; i++)
      load_instruction(100 + i, {random_word(), random_word()});
    set_enable(1'b1);
    hit_interval = 1;
    stream_hits = 100000;
    wait_cycles(300);

    phase("control reset on the edge of a read");
    fork
      axi_read(ADDR_HIT_COUNT, data, response, completed);
      begin
        @(posedge ctl_clk);
        ctl_reset_pulse(2);
      end
    join
    check(!completed, "a read cut by a control reset gets no response");
    check_reset_values("in the first cycle after a control reset");
    wait_cycles(300);
    set_enable(1'b1);
    wait_cycles(300);

    phase("control reset while a write waits for its response");
    fork
      axi_write(ADDR_STEP_LIMIT, 32'd64, response, completed);
      begin
        @(posedge ctl_clk);
        @(posedge ctl_clk);
        ctl_reset_pulse(2);
      end
    join
    check(!completed, "a write cut by a control reset gets no response");
    check_reset_values("after a control reset");
    wait_cycles(200);
    stream_hits = 0;
    wait_quiet(3000, "traffic across control resets");
    check_counters("after control resets in traffic");
    wait_not_busy("before the microcode commits");

    phase("commit time");
    write_expect(ucode_lo(100), ucode[100][31:0], OKAY, "UCODE_LO");
    @(posedge ctl_clk);
    presented = cycle;
    write_expect(ucode_hi(100), ucode[100][63:32], OKAY, "UCODE_HI");
    commit_cycles = int'((axi_b_cycle - presented) / 2);
    $display("a commit takes %0d control cycles from its presentation to the response",
             commit_cycles);

    for (int offset = 0; offset <= commit_cycles + 3; offset++) begin
      pc = 100 + (offset % 12);
      old_word = ucode[pc];
      new_word = {random_word(), random_word()};
      phase($sformatf("control reset %0d control cycles into a commit to %0d", offset, pc));
      write_expect(ucode_lo(pc), new_word[31:0], OKAY, "UCODE_LO");
      fork
        axi_access(1'b1, ucode_hi(pc), new_word[63:32], 4'hF, 0, 0, 1'b0, 16'd0, 0, -1,
                   response, data, unused_response, completed);
        begin
          @(posedge ctl_clk);
          repeat (offset) @(posedge ctl_clk);
          ctl_reset_pulse(2);
        end
      join
      wait_cycles(4);
      read_register(ucode_lo(pc), low);
      read_register(ucode_hi(pc), high);
      check({high, low} == old_word || {high, low} == new_word,
            $sformatf("instruction %0d reads %016h, neither %016h before nor %016h after", pc,
                      {high, low}, old_word, new_word));
      if (completed) check({high, low} == new_word, "a commit with a response is made");
      ucode[pc] = {high, low};
      verify_ucode(100, 12, "commit region after a control reset");
      verify_ucode(0, 3, "program after a control reset");
    end

    phase("control reset after one commit, then after two");
    load_instruction(105, {random_word(), random_word()});
    @(posedge ctl_clk);
    ctl_reset_pulse(2);
    wait_cycles(4);
    verify_ucode(100, 12, "after one commit and a control reset");
    verify_ucode(0, 16, "alpha test after one commit and a control reset");
    load_instruction(106, {random_word(), random_word()});
    load_instruction(107, {random_word(), random_word()});
    @(posedge ctl_clk);
    ctl_reset_pulse(2);
    wait_cycles(4);
    verify_ucode(100, 12, "after two commits and a control reset");

    phase("a write and its commit on the first edge of a control reset");
    write_expect(ucode_lo(108), 32'h1234_5678, OKAY, "UCODE_LO");
    old_word = ucode[108];
    fork
      axi_access(1'b1, ucode_hi(108), 32'h9ABC_DEF0, 4'hF, 0, 0, 1'b0, 16'd0, 0, -1, response,
                 data, unused_response, completed);
      begin
        @(posedge ctl_clk);
        ctl_reset_pulse(2);
      end
    join
    wait_cycles(4);
    read_register(ucode_lo(108), low);
    read_register(ucode_hi(108), high);
    check({high, low} == old_word || {high, low} == 64'h9ABC_DEF0_1234_5678,
          $sformatf("instruction 108 reads %016h after a write on the reset edge", {high, low}));
    ucode[108] = {high, low};

    phase("traffic after the commits");
    set_enable(1'b1);
    stream_hits = 6 * lanes;
    wait_quiet(2000, "traffic after control resets");
    check_counters("at the end");
  endtask

  // both resets together
  task automatic test_reset_both();
    bit [31:0] data;
    bit [1:0] response;
    bit completed;

    load_alpha(0);
    set_enable(1'b1);
    hit_interval = 1;
    stream_hits = 100000;
    wait_cycles(300);

    phase("both resets on the edge of a hit transfer, with a read in progress");
    fork
      axi_read(ADDR_VERDICT_COUNT, data, response, completed);
      begin
        wait_transfer("hit", 1'b1, 400);
        both_reset_now();
      end
    join
    check_reset_values("in the first cycle after both resets");
    wait_cycles(200);
    stream_hits = 0;
    wait_quiet(2000, "deferred hits after both resets");
    check_counters("after both resets");
    verify_ucode(0, 16, "alpha test after both resets");

    phase("both resets on the edge of a texel return");
    set_enable(1'b1);
    stream_hits = 100000;
    wait_cycles(250);
    wait_transfer("return", 1'b1, 400);
    both_reset_now();
    wait_cycles(100);
    stream_hits = 0;
    wait_quiet(2000, "deferred hits after both resets");
    check_counters("after the second pair of resets");

    phase("both resets from idle");
    @(negedge core_clk);
    if (ctl_clk) @(negedge core_clk);
    both_reset_now();
    check_reset_values("after both resets from idle");
    check_counters("after both resets from idle");
    read_expect(ADDR_STATUS, 32'd0, 32'h3, OKAY, "STATUS after both resets");

    phase("traffic after the resets");
    set_enable(1'b1);
    stream_hits = 6 * lanes;
    wait_quiet(2000, "traffic after both resets");
    check_counters("at the end");
  endtask

  // ready held low on each output link under full load
  task automatic test_backpressure();
    bit [31:0] status;
    load_alpha(0);
    set_enable(1'b1);
    hit_interval = 1;
    stream_hits = 100000;
    wait_cycles(300);

    phase("vrd_ready low for 400 cycles");
    vrd_ready_mode = READY_LOW;
    wait_cycles(400);
    vrd_ready_mode = READY_HIGH;
    wait_cycles(200);

    phase("tex_req_ready low for 400 cycles");
    tex_req_ready_mode = READY_LOW;
    wait_cycles(400);
    tex_req_ready_mode = READY_HIGH;
    wait_cycles(200);

    phase("both low for 300 cycles");
    vrd_ready_mode = READY_LOW;
    tex_req_ready_mode = READY_LOW;
    wait_cycles(300);
    vrd_ready_mode = READY_HIGH;
    tex_req_ready_mode = READY_HIGH;
    wait_cycles(200);

    phase("both at random");
    ready_percent = 40;
    vrd_ready_mode = READY_RANDOM;
    tex_req_ready_mode = READY_RANDOM;
    wait_cycles(600);
    vrd_ready_mode = READY_HIGH;
    tex_req_ready_mode = READY_HIGH;

    phase("vrd_ready low after the last hit");
    stream_hits = 0;
    vrd_ready_mode = READY_LOW;
    wait_cycles(400);
    read_register(ADDR_STATUS, status);
    check(status[0], "BUSY is set while verdicts wait");
    check(pending_hits.size() > 0, "verdicts are held by vrd_ready");
    vrd_ready_mode = READY_HIGH;
    wait_quiet(3000, "verdicts after backpressure");
    check_counters("after backpressure");
    wait_not_busy("after backpressure");
  endtask

  // axi4-lite port
  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] second;
    bit [1:0] response;
    bit [1:0] read_response;
    bit completed;
    bit [15:0] unmapped[6];
    bit [15:0] read_only[6];
    unmapped = '{16'h0024, 16'h0100, 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    read_only = '{ADDR_STATUS, ADDR_HIT_COUNT, ADDR_VERDICT_COUNT, ADDR_DEFER_COUNT,
                  ADDR_STRAY_COUNT, ADDR_LANES};

    phase("control registers");
    write_expect(ADDR_ENTRY_PC, 32'h1FF, OKAY, "ENTRY_PC");
    read_expect(ADDR_ENTRY_PC, 32'h1FF, 32'h1FF, OKAY, "ENTRY_PC");
    write_expect(ADDR_STEP_LIMIT, 32'hA5, OKAY, "STEP_LIMIT");
    read_expect(ADDR_STEP_LIMIT, 32'hA5, 32'hFF, OKAY, "STEP_LIMIT");
    axi_access(1'b1, ADDR_STEP_LIMIT, 32'h3C, 4'h0, 0, 0, 1'b0, 16'd0, 0, -1, response, data,
               read_response, completed);
    check(completed && response == OKAY, "write with WSTRB clear");
    read_expect(ADDR_STEP_LIMIT, 32'h3C, 32'hFF, OKAY, "STEP_LIMIT after a write with WSTRB clear");
    axi_access(1'b1, ADDR_ENTRY_PC, 32'h0AB, 4'hF, 0, 3, 1'b0, 16'd0, 0, 2, response, data,
               read_response, completed);
    check(completed && response == OKAY, "write with the address first");
    axi_access(1'b1, ADDR_ENTRY_PC, 32'h155, 4'hF, 4, 0, 1'b0, 16'd0, 0, 3, response, data,
               read_response, completed);
    check(completed && response == OKAY, "write with the data first");
    axi_access(1'b0, 16'd0, 32'd0, 4'hF, 0, 0, 1'b1, ADDR_ENTRY_PC, 0, 4, response, data,
               read_response, completed);
    check(completed && read_response == OKAY && data[8:0] == 9'h155, "read with rready late");

    phase("a read and a write of one register in the same cycle");
    axi_access(1'b1, ADDR_ENTRY_PC, 32'h0C3, 4'hF, 0, 0, 1'b1, ADDR_ENTRY_PC, 0, -1, response,
               data, read_response, completed);
    check(completed && response == OKAY && read_response == OKAY && data[8:0] == 9'h0C3,
          $sformatf("read beside a write of ENTRY_PC returns %03h, expected the new 0c3",
                    data[8:0]));
    axi_access(1'b1, ADDR_STEP_LIMIT, 32'h11, 4'hF, 0, 0, 1'b1, ADDR_STEP_LIMIT, 0, -1, response,
               data, read_response, completed);
    check(completed && data[7:0] == 8'h11, "read beside a write of STEP_LIMIT returns the new value");
    axi_access(1'b1, ADDR_STEP_LIMIT, 32'h12, 4'hF, 0, 0, 1'b1, ADDR_STEP_LIMIT, 1, -1, response,
               data, read_response, completed);
    check(completed && data[7:0] == 8'h12, "read a cycle after a write returns the new value");
    set_entry_pc(0);
    set_step_limit(64);

    phase("errors");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, 32'hFFFF_FFFF, SLVERR, "unmapped read");
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR, "unmapped write");
    end
    foreach (read_only[i]) begin
      read_register(read_only[i], data);
      write_expect(read_only[i], ~data, SLVERR, "write to a read-only register");
      read_expect(read_only[i], data, 32'hFFFF_FFFF, OKAY, "read-only register after a write");
    end
    check_reset_values("after refused writes");

    phase("program load from idle and read back");
    load_alpha(0);
    load_instruction(511, verdict(3'd1, CODE_TERMINATE, CODE_ACCEPT));
    verify_ucode(0, 16, "alpha test");
    verify_instruction(511, "last instruction");
    write_expect(ucode_lo(40), 32'hCAFE_0001, OKAY, "UCODE_LO of 40");
    write_expect(ucode_hi(41), 32'h0000_0077, OKAY, "UCODE_HI of 41");
    ucode[41] = 64'h0000_0077_CAFE_0001;
    ucode_known[41] = 1'b1;
    verify_instruction(41, "commit from a holding register written at another address");
    axi_access(1'b1, ucode_hi(41), 32'h0000_0099, 4'hF, 0, 0, 1'b1, ucode_hi(41), 0, -1, response,
               data, read_response, completed);
    check(completed && response == OKAY && data == 32'h0000_0099,
          $sformatf("read beside a commit of the same instruction returns %08h", data));
    ucode[41][63:32] = 32'h0000_0099;
    verify_instruction(41, "commit beside a read");

    phase("microcode refused while enabled");
    set_enable(1'b1);
    write_expect(ucode_lo(41), 32'h1111_1111, OKAY, "UCODE_LO while enabled");
    write_expect(ucode_hi(41), 32'h2222_2222, SLVERR, "UCODE_HI while enabled");
    read_expect(ucode_lo(0), 32'd0, 32'd0, SLVERR, "UCODE_LO read while enabled");
    read_expect(ucode_hi(0), 32'd0, 32'd0, SLVERR, "UCODE_HI read while enabled");
    stream_hits = 2 * lanes;
    wait_quiet(1000, "alpha test after the load");

    phase("microcode refused while busy");
    set_enable(1'b0);
    vrd_ready_mode = READY_LOW;
    send_warp(1, "deferred hit held by vrd_ready");
    wait_cycles(10);
    read_expect(ADDR_STATUS, 32'h1, 32'h3, OKAY, "STATUS with a verdict waiting");
    write_expect(ucode_lo(42), 32'h3333_3333, OKAY, "UCODE_LO while busy");
    write_expect(ucode_hi(42), 32'h4444_4444, SLVERR, "UCODE_HI while busy");
    read_expect(ucode_lo(0), 32'd0, 32'd0, SLVERR, "UCODE_LO read while busy");
    vrd_ready_mode = READY_HIGH;
    wait_quiet(200, "deferred hit");
    wait_not_busy("after the deferred hit");
    verify_ucode(40, 3, "after refused microcode writes");
    verify_ucode(0, 16, "alpha test after refused microcode writes");
    check_counters("at the end");
  endtask

  // programs: every operation, each cause of a defer, branches and the step limit
  task automatic run_case(string name, int pc, int limit, int count, bit [31:0] field,
                          int matching);
    hit_t hit;
    phase(name);
    if (entry_pc != 9'(pc)) set_entry_pc(pc);
    if (step_limit != 8'(limit)) set_step_limit(limit);
    group_mode = 1'b1;
    for (int i = 0; i < count; i++) begin
      hit = new_hit();
      // the first threads of the warp get the branch operand, the others differ from it
      if (i < matching) hit[55:24] = field;
      else if (hit[55:24] == field) hit[55:24] = ~field;
      hit_queue.push_back(hit);
    end
    wait_accepted(hits_accepted + count, 2000, name);
    group_close_request = 1'b1;
    wait_quiet(3000, name);
    group_mode = 1'b0;
  endtask

  task automatic test_programs();
    instr_t ops[$];
    string case_names[25];
    int case_entries[25];
    int case_limits[25];
    int case_counts[25];
    int case_keyed[25];
    localparam bit [31:0] KEY = 32'h0BAD_CAFE;

    ops = {alu_reg(OP_ADD, 3'd5, 3'd1, 3'd3, 3'd7),
           alu_reg(OP_SUB, 3'd6, 3'd1, 3'd3, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd0, 1'b1),
           alu_reg(OP_AND, 3'd5, 3'd1, 3'd2, 3'd1),
           alu_imm(OP_OR, 3'd6, 3'd3, 32'h00F0_F00F, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd2, 1'b1),
           alu_reg(OP_XOR, 3'd5, 3'd4, 3'd1, 3'd3),
           alu_reg(OP_SHL, 3'd6, 3'd1, 3'd3, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd3, 1'b1),
           alu_reg(OP_SHR, 3'd5, 3'd3, 3'd4, 3'd3),
           alu_reg(OP_SLTU, 3'd6, 3'd1, 3'd3, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd3, 1'b1),
           alu_reg(OP_PKLO, 3'd5, 3'd1, 3'd3, 3'd3),
           alu_reg(OP_PKHI, 3'd6, 3'd2, 3'd4, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd3, 1'b1),
           alu_reg(OP_MAC, 3'd5, 3'd4, 3'd1, 3'd3),
           alu_imm(OP_MAC, 3'd6, 3'd1, 32'hFFFF_0000, 3'd7),
           tex_reg(3'd7, 3'd5, 3'd6, 1'b0, 3'd3, 1'b1),
           alu_imm(OP_SLTU, 3'd5, 3'd2, 32'h0080_0000, 3'd3),
           alu_imm(OP_SHL, 3'd6, 3'd7, 32'd37, 3'd7),
           tex_reg(3'd3, 3'd5, 3'd6, 1'b1, 3'd3, 1'b1),
           alu_reg(OP_SUB, 3'd6, 3'd0, 3'd4, 3'd7),
           tex_reg(3'd7, 3'd6, 3'd3, 1'b0, 3'd3, 1'b0),
           verdict(3'd5, CODE_TERMINATE, CODE_ACCEPT)};
    load_program(32, ops);
    load_alpha(128);
    load_program(64, {tex_imm(3'd5, 3'd1, 32'd3, 1'b0, 3'd3, 1'b0),
                      alu_imm(OP_ADD, 3'd0, 3'd1, 32'd1, 3'd3),
                      encode(4'd14, 3'd5, 3'd1, 3'd2, 1'b0, 32'd0, 3'd3, 1'b0, 1'b0, 9'd0),
                      encode(4'd15, 3'd5, 3'd1, 3'd2, 1'b0, 32'd0, 3'd3, 1'b0, 1'b0, 9'd0),
                      verdict(3'd1, CODE_TERMINATE, CODE_TERMINATE) | (64'd1 << 28),
                      tex_imm(3'd7, 3'd1, 32'd0, 1'b1, 3'd3, 1'b1),
                      tex_imm(3'd0, 3'd1, 32'd0, 1'b0, 3'd3, 1'b1),
                      alu_imm(OP_MAC, 3'd0, 3'd4, 32'd0, 3'd3),
                      encode(OP_VRD, 3'd5, 3'd1, 3'd6, 1'b1, 32'hFFFF_FFF9, 3'd0, 1'b0, 1'b0,
                             9'h1FF),
                      verdict(3'd1, CODE_TERMINATE, CODE_TERMINATE) | (64'd1 << 31)});
    load_program(80, {alu_imm(OP_ADD, 3'd5, 3'd1, 32'd0, 3'd7),
                      branch_reg(3'd0, 3'd0, 9'd81, 3'd3)});
    // the fetch names the warp in its tag
    load_program(84, {tex_imm(3'd6, 3'd0, 32'h0000_5100, 1'b0, 3'd3, 1'b1),
                      alu_imm(OP_ADD, 3'd5, 3'd6, 32'd1, 3'd7),
                      branch_reg(3'd0, 3'd0, 9'd86, 3'd3)});
    load_program(96, {branch_imm(3'd1, KEY, 9'd99, 3'd7),
                      alu_imm(OP_ADD, 3'd5, 3'd2, 32'd5, 3'd7),
                      verdict(3'd5, CODE_IGNORE, CODE_ACCEPT),
                      tex_reg(3'd6, 3'd1, 3'd3, 1'b0, 3'd3, 1'b1),
                      verdict(3'd6, CODE_TERMINATE, CODE_ACCEPT)});
    // a short stall before the branch is covered by the branch's own hold of seven cycles
    load_program(112, {alu_imm(OP_ADD, 3'd5, 3'd1, 32'd1, 3'd3),
                       branch_imm(3'd0, 32'hFFFF_FFFF, 9'd120, 3'd3),
                       verdict(3'd5, CODE_IGNORE, CODE_TERMINATE)});
    load_program(510, {alu_imm(OP_ADD, 3'd5, 3'd1, 32'd1, 3'd7),
                       tex_reg(3'd6, 3'd5, 3'd0, 1'b0, 3'd3, 1'b1),
                       verdict(3'd6, CODE_TERMINATE, CODE_ACCEPT)});
    set_enable(1'b1);

    // name, entry, step limit, hits (-1 a full warp), threads given the branch key (-1 all, -2 half)
    case_names = '{
                  "every operation",
                  "every operation, second warp",
                  "alpha test at 128",
                  "defer after a fetch: r0 as destination",
                  "defer: operation 14",
                  "defer: operation 15",
                  "defer: reserved bit 28",
                  "defer: paired fetch into r7",
                  "defer: fetch into r0",
                  "defer: multiply-accumulate into r0",
                  "verdict with ignored fields",
                  "defer: reserved bit 31",
                  "step limit 16 on the alpha test",
                  "step limit 15 on the alpha test",
                  "step limit 0",
                  "step limit 255 on the alpha test",
                  "step limit 20 on a loop",
                  "step limit 255 on a loop",
                  "branch taken by every thread",
                  "branch taken by no thread",
                  "divergent branch",
                  "divergent branch in a partial warp",
                  "branch taken by a partial warp",
                  "short stall before a branch",
                  "program counter wraps from 511 to 0"};
    case_entries = '{32, 32, 128, 64, 66, 67, 68, 69, 70, 71, 72, 73, 128, 128, 128, 128, 80, 80,
                     96, 96, 96, 96, 96, 112, 510};
    case_limits = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 16, 15, 0, 255, 20, 255, 64, 64,
                    64, 64, 64, 64, 64};
    case_counts = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, 3, -1, -1, -1, -1, -1, -1, -1, 2, -1, -1,
                    -1, 3, 3, -1, -1};
    case_keyed = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -1, 0, -2, 1, 3, 0, 0};
    foreach (case_names[i])
      run_case(case_names[i], case_entries[i], case_limits[i],
               (case_counts[i] < 0) ? lanes : case_counts[i], KEY,
               (case_keyed[i] == -1) ? lanes : (case_keyed[i] == -2) ? lanes / 2 : case_keyed[i]);

    // Each warp runs the loop for about 300 cycles, longer than eight warps take
    // to fill, so that every warp is in use at once.
    phase("step limit 40 on a loop in each of the eight warps");
    set_entry_pc(84);
    set_step_limit(40);
    warps_requested = 8'd0;
    stream_hits = WARPS * lanes;
    wait_quiet(4000, "step limit in every warp");
    check(warps_requested == 8'hFF,
          $sformatf("the loop ran in warps %08b, not in all eight", warps_requested));

    phase("disabled engine");
    set_enable(1'b0);
    hit_interval = 2;
    stream_hits = 3 * lanes;
    wait_quiet(2000, "disabled engine");
    hit_interval = 1;
    check_counters("at the end");
  endtask

  // drain order, with every return held until the test releases it
  task automatic hold_eight_warps();
    int first;
    int waited;
    l1_held = 1'b1;
    warps_requested = 8'd0;
    verdict_at.delete();
    first = total_requests;
    stream_hits = WARPS * lanes;
    waited = 0;
    while (total_requests < first + WARPS * lanes && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    check(total_requests == first + WARPS * lanes && warps_requested == 8'hFF,
          $sformatf("%0d requests from warps %08b, expected one from every thread of every warp",
                    total_requests - first, warps_requested));
  endtask

  // Presents the held returns of some threads of a warp, one a cycle after those
  // already released, and gives the cycle of the first.
  function automatic longint release_returns(int warp, bit [15:0] threads);
    longint first_due;
    if (release_next <= cycle) release_next = cycle + 1;
    first_due = release_next;
    foreach (l1_owed[i])
      if (l1_owed[i].due == HELD && l1_owed[i].tag[6:4] == 3'(warp) && threads[l1_owed[i].tag[3:0]]) begin
        l1_owed[i].due = release_next;
        release_next++;
      end
    return first_due;
  endfunction

  // cycle of the first or last verdict of a warp whose hits fetched with r0, -1 while one is missing
  function automatic longint warp_verdict(int warp, bit last);
    longint found;
    bit [23:0] ray;
    found = -1;
    for (int t = 0; t < lanes; t++) begin
      ray = tag_ray[{1'b0, 3'(warp), 4'(t)}];
      if (!verdict_at.exists(ray)) return -1;
      if (found < 0 || (last ? verdict_at[ray] > found : verdict_at[ray] < found)) found = verdict_at[ray];
    end
    return found;
  endfunction

  task automatic wait_warp_verdicts(int warp, int timeout);
    for (int waited = 0; waited < timeout && warp_verdict(warp, 1'b1) < 0; waited++) @(posedge core_clk);
  endtask

  // The drain is held on one warp while the others return all but one texel
  // each, and one more warp returns all of them. Once the held warp is written,
  // the complete warp must be drained before any partly returned one.
  task automatic complete_ahead_of_partial(int first);
    bit [15:0] all;
    bit [15:0] last;
    int complete;
    longint last_due;
    phase($sformatf("drain held on warp %0d, partly returned warps, then warp %0d complete", first,
                    (first + WARPS - 1) % WARPS));
    all = 16'((1 << lanes) - 1);
    last = 16'(1 << (lanes - 1));
    complete = (first + WARPS - 1) % WARPS;
    hold_eight_warps();
    void'(release_returns(first, all & ~last));
    for (int step = 1; step < WARPS - 1; step++) void'(release_returns((first + step) % WARPS, all & ~last));
    void'(release_returns(complete, all));
    last_due = release_returns(first, last);
    wait_cycles(int'(last_due - cycle) + 200);
    check(warp_verdict(first, 1'b1) >= 0, $sformatf("warp %0d has no verdicts after its last return", first));
    check(warp_verdict(complete, 1'b1) >= 0,
          $sformatf("complete warp %0d waits behind a partly returned one", complete));
    for (int step = 1; step < WARPS - 1; step++) void'(release_returns((first + step) % WARPS, last));
    l1_held = 1'b0;
    wait_quiet(2000, "returns after the complete warp");
  endtask

  // A lone return attaches the idle drain to its warp, which holds the drain
  // until the rest of its returns are in, so a warp that returns everything in
  // the meantime gets its verdicts only after that.
  task automatic lone_return_holds_drain(int thread, int parity);
    bit [15:0] all;
    bit [15:0] lone;
    int held;
    int other;
    longint rest_due;
    phase($sformatf("lone return of thread %0d in warps of parity %0d", thread, parity));
    all = 16'((1 << lanes) - 1);
    lone = 16'(1 << thread);
    hold_eight_warps();
    for (int couple = 0; couple < WARPS / 2; couple++) begin
      held = 2 * couple + parity;
      other = 2 * couple + 1 - parity;
      void'(release_returns(held, lone));
      wait_cycles(4);
      void'(release_returns(other, all));
      wait_cycles(60);
      rest_due = release_returns(held, all & ~lone);
      wait_warp_verdicts(held, 400);
      wait_warp_verdicts(other, 400);
      check(warp_verdict(other, 1'b0) > rest_due,
            $sformatf("warp %0d was drained while the drain held warp %0d for thread %0d (verdict at %0d, rest released at %0d)",
                      other, held, thread, warp_verdict(other, 1'b0), rest_due));
    end
    l1_held = 1'b0;
    wait_quiet(2000, "lone returns");
  endtask

  // stray and reordered texel returns
  task automatic test_stray();
    int injected;
    load_alpha(0);
    load_program(160, {tex_imm(3'd5, 3'd0, 32'h00D1_2A00, 1'b0, 3'd3, 1'b1),
                       verdict(3'd5, CODE_ACCEPT, CODE_IGNORE)});
    set_enable(1'b1);

    phase("strays into an idle engine");
    stray_tags.push_back(8'h00);
    stray_tags.push_back(8'hD3);
    stray_tags.push_back(8'h7F);
    wait_quiet(100, "strays");
    check_counters("after three strays");

    phase("returns in random order, with strays");
    l1_reorder = 1'b1;
    l1_latency = 8;
    l1_jitter = 60;
    hit_interval = 1;
    stream_hits = 40 * lanes;
    injected = 0;
    while (stream_hits > 0) begin
      wait_cycles(40);
      // no thread has this number, so the tag can never be pending
      stray_tags.push_back({1'(random_below(2)), 3'(random_below(8)),
                            4'(lanes + random_below(16 - lanes))});
      injected++;
    end
    wait_quiet(4000, "reordered returns");
    check_counters("after reordered returns and strays");
    $display("%0d strays injected in traffic", injected);

    // one fetch of r0 per hit, so that each tag gives its ray
    l1_reorder = 1'b0;
    l1_latency = 24;
    l1_jitter = 0;
    set_entry_pc(160);
    record_verdicts = 1'b1;
    complete_ahead_of_partial(0);
    complete_ahead_of_partial(WARPS - 1);
    for (int thread = 0; thread < lanes; thread++)
      for (int parity = 0; parity < 2; parity++) lone_return_holds_drain(thread, parity);
    record_verdicts = 1'b0;
    check_counters("after the drain order cases");
  endtask

  // warps that start before they are full
  task automatic start_delay(int count, int spacing, int low, int high, string what);
    longint first_accept;
    int waited;
    phase(what);
    first_request_cycle = -1;
    hit_queue.push_back(new_hit());
    wait_accepted(hits_accepted + 1, 200, what);
    first_accept = last_accept_cycle;
    for (int i = 1; i < count; i++) begin
      wait_cycles(spacing);
      hit_queue.push_back(new_hit());
    end
    waited = 0;
    while (first_request_cycle < 0 && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    $display("%s: first texel request %0d cycles after the first hit", what,
             first_request_cycle - first_accept);
    check(first_request_cycle - first_accept >= low && first_request_cycle - first_accept <= high,
          $sformatf("%s: first request %0d cycles after the first hit, expected %0d to %0d", what,
                    first_request_cycle - first_accept, low, high));
    wait_quiet(1000, what);
  endtask

  task automatic test_partial();
    load_alpha(0);
    set_enable(1'b1);
    start_delay(1, 0, START_DELAY, START_DELAY + 48, "one hit alone");
    start_delay(lanes - 1, 0, START_DELAY, START_DELAY + 48, "one hit short of a warp");
    start_delay(3, 40, START_DELAY, START_DELAY + 48, "three hits 40 cycles apart");
    start_delay(lanes, 0, 0, START_DELAY - 1, "a full warp starts at once");

    phase("three warps and a part, then silence");
    stream_hits = 3 * lanes + lanes / 2 + 1;
    wait_quiet(1500, "three warps and a part");
    phase("hits after a partial warp");
    send_warp(2, "two hits");
    wait_cycles(120);
    stream_hits = 2 * lanes;
    wait_quiet(1500, "hits after a partial warp");
    check_counters("at the end");
  endtask

  // review cases: a late return after an early verdict, and a disabled engine with a
  // warp that waits for verdict room
  task automatic test_hazards();
    bit [23:0] watched[$];
    hit_t hit;
    int requests_before;
    int waited;
    int blocked_count;
    longint released;

    load_alpha(0);
    load_program(64, {tex_imm(3'd5, 3'd1, 32'h0002_0000, 1'b1, 3'd3, 1'b0),
                      branch_reg(3'd0, 3'd0, 9'd67, 3'd7),
                      verdict(3'd0, CODE_TERMINATE, CODE_TERMINATE),
                      verdict(3'd2, CODE_IGNORE, CODE_ACCEPT)});
    set_entry_pc(64);
    set_enable(1'b1);

    // every warp in turn, since a warp that owes returns is not reused
    phase("verdicts before a late texel return");
    l1_latency = 1200;
    for (int round = 0; round < WARPS; round++) begin
      requests_before = total_requests;
      send_warp(lanes, "warp with late returns");
      waited = 0;
      while (total_requests < requests_before + lanes && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      waited = 0;
      while (pending_hits.size() > 0 && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      check(pending_hits.size() == 0, "verdicts come before the late returns");
      check(l1_owed.size() == lanes * (round + 1),
            $sformatf("%0d returns owed after the verdicts, expected %0d", l1_owed.size(),
                      lanes * (round + 1)));
    end
    l1_latency = 24;
    foreach (l1_owed[i]) blocked_warps[l1_owed[i].tag[6:4]] = 1'b1;
    blocked_count = $countones(blocked_warps);
    check(blocked_count == WARPS, $sformatf("the late returns belong to %0d warps", blocked_count));
    set_entry_pc(0);
    phase("every warp wanted while one still owes returns");
    stream_hits = WARPS * lanes;
    wait_quiet(4000, "hits after the late returns");
    check(blocked_warps == 8'd0, "late returns arrive");
    check_counters("after the late returns");

    phase("disabled engine with a warp waiting for verdict room");
    set_enable(1'b1);
    vrd_ready_mode = READY_LOW;
    watched = {};
    for (int i = 0; i < 2 * lanes; i++) begin
      hit = new_hit();
      watched.push_back(hit[23:0]);
      hit_queue.push_back(hit);
    end
    wait_accepted(hits_accepted + 2 * lanes, 1000, "two warps");
    wait_cycles(200);
    set_enable(1'b0);
    hit_interval = 1;
    stream_hits = 100000;
    wait_cycles(200);
    vrd_ready_mode = READY_HIGH;
    released = cycle;
    waited = 0;
    foreach (watched[i]) begin
      while (pending_hits.exists(watched[i]) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
    end
    check(waited < 400, "both warps finish within 400 cycles of vrd_ready rising");
    $display("the waiting warps finished %0d cycles after vrd_ready rose", cycle - released);
    wait_cycles(300);
    stream_hits = 0;
    wait_quiet(2000, "deferred hits");
    check_counters("at the end");
  endtask

  // main
  initial begin
    int seed;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    hit_valid = 1'b0;
    hit_data = '0;
    vrd_ready = 1'b0;
    tex_req_ready = 1'b0;
    tex_rsp_valid = 1'b0;
    tex_rsp_data = '0;
    tex_rsp_tag = '0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    hit_valid_drive = 1'b0;
    hit_data_drive = '0;
    vrd_ready_drive = 1'b0;
    tex_req_ready_drive = 1'b0;
    tex_rsp_valid_drive = 1'b0;
    tex_rsp_data_drive = '0;
    tex_rsp_tag_drive = '0;
    axi_awaddr_drive = '0;
    axi_awvalid_drive = 1'b0;
    axi_wdata_drive = '0;
    axi_wstrb_drive = '0;
    axi_wvalid_drive = 1'b0;
    axi_bready_drive = 1'b0;
    axi_araddr_drive = '0;
    axi_arvalid_drive = 1'b0;
    axi_rready_drive = 1'b0;

    cycle = 0;
    watchdog_limit = 60000;
    errors = 0;
    checks = 0;
    lanes = 8;
    for (int pc = 0; pc < UCODE_DEPTH; pc++) begin
      ucode[pc] = '0;
      ucode_known[pc] = 1'b0;
    end
    engine_enabled = 1'b0;
    enable_uncertain = 1'b0;
    uncertain_until = -1;
    entry_pc = 9'd0;
    step_limit = 8'd64;
    hazard_reported = 1'b0;
    expected_request_total = 0;
    for (int code = 0; code < 4; code++) code_tally[code] = 0;
    hits_accepted = 0;
    verdicts_seen = 0;
    defers_seen = 0;
    strays_returned = 0;
    total_hits = 0;
    total_verdicts = 0;
    total_requests = 0;
    total_returns = 0;
    total_strays = 0;
    dropped_transfers = 0;
    group_mode = 1'b0;
    group_count = 0;
    group_close_request = 1'b0;
    quiet_deadline = -1;
    accept_deadline = -1;
    accept_target = 0;
    wait_what = "";
    stream_hits = 0;
    hit_interval = 1;
    hit_spacing = 0.0;
    offer_phase = 0.0;
    next_offer_cycle = 0;
    record_accepts = 1'b0;
    last_accept_cycle = -1;
    vrd_ready_mode = READY_HIGH;
    tex_req_ready_mode = READY_HIGH;
    ready_percent = 50;
    first_request_cycle = -1;
    blocked_warps = 8'd0;
    for (int tag = 0; tag < 256; tag++) tag_owed[tag] = 1'b0;
    l1_latency = 24;
    l1_jitter = 0;
    l1_reorder = 1'b0;
    l1_presenting = 1'b0;
    l1_presenting_stray = 1'b0;
    l1_held = 1'b0;
    release_next = 0;
    warps_requested = 8'd0;
    record_verdicts = 1'b0;
    core_armed = 1'b0;
    core_reset_last = 1'b0;
    core_reset_end_cycle = 0;
    last_vrd_valid = 1'b0;
    last_vrd_ready = 1'b0;
    last_req_valid = 1'b0;
    last_req_ready = 1'b0;
    ctl_armed = 1'b0;
    ctl_reset_last = 1'b0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    axi_write_active = 1'b0;
    axi_read_active = 1'b0;
    axi_b_cycle = 0;
    axi_r_cycle = 0;
    axi_posted = 0;
    axi_taken = 0;
    axi_finished = 0;
    axi_post_cycle = 0;
    axi_busy = 1'b0;
    idle_window = 1'b0;
    pair_window = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    if (random_state == 0) random_state = 1;
    next_ray = 24'(random_word());
    $display("TEST %s seed %0d period %.3f ns", test_name, seed, period_ns);

    power_on();
    case (test_name)
      "full_load": test_full_load();
      "quarter_load": test_quarter_load();
      "idle": test_idle();
      "reset_core": test_reset_core();
      "reset_ctl": test_reset_ctl();
      "reset_both": test_reset_both();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "programs": test_programs();
      "stray": test_stray();
      "partial": test_partial();
      "hazards": test_hazards();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
