module ahe_sequencer
  import ahe_pkg::*;
#(
  parameter int LANES = 8,
  parameter int SLOTS = 2,
  parameter int VERDICT_ROWS = 2,
  parameter int TEXEL_ROWS = 2
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // warp start
  input logic start_valid,
  input logic [2:0] start_warp,
  input logic [LANES-1:0] start_mask,
  input logic [PC_BITS-1:0] entry_pc,
  input logic [7:0] step_limit,
  output logic [WARPS-1:0] resident,
  output logic [WARPS-1:0] freeing,

  // microcode access
  input logic ctl_rst_n,
  input logic ucode_req,
  input logic ucode_write,
  input logic [PC_BITS-1:0] ucode_pc,
  input logic [63:0] ucode_wdata,
  output logic ucode_ack,
  output logic [63:0] ucode_rdata,

  // decode broadcast
  output logic [LANES-1:0] d_mask,
  output logic d_read_a,
  output logic d_read_b,
  output logic [5:0] d_addr_a,
  output logic [5:0] d_addr_b,
  output logic d_go,
  output logic d_writes,
  output logic d_defer,
  output logic d_use_imm,
  output logic [3:0] d_op,
  output logic [2:0] d_rd,
  output logic [2:0] d_warp,
  output logic [31:0] d_imm,

  // verdict and texel queues
  input logic verdict_room,
  input logic [$clog2(VERDICT_ROWS)-1:0] verdict_row,
  output logic verdict_reserve,
  output logic verdict_fill,
  output logic [$clog2(VERDICT_ROWS)-1:0] verdict_fill_row,
  input logic texel_room,
  input logic [$clog2(TEXEL_ROWS)-1:0] texel_row,
  output logic texel_reserve,
  output logic texel_fill,
  output logic [$clog2(TEXEL_ROWS)-1:0] texel_fill_row,
  output logic [3:0] texel_fill_tag,
  output logic [LANES-1:0] fill_mask,

  // texel port
  input logic [WARPS-1:0] warp_owed,
  input logic [WARPS-1:0] warp_settled,
  input logic [2*WARPS-1:0] slot_busy,
  output logic texel_issue,
  output logic [2:0] texel_warp,
  output logic texel_slot,
  output logic [LANES-1:0] texel_mask,
  output logic [2:0] texel_rd,
  output logic texel_pair,

  // lane results
  input logic [LANES-1:0] equal,
  output logic w1_writes,
  output logic busy
);

  // warp state
  logic [WARPS-1:0] running;
  logic [WARPS-1:0] ready;
  logic [WARPS-1:0] waiting;
  logic [WARPS-1:0] defer_pending;
  logic [WARPS-1:0] slot;
  logic [WARPS-1:0][2:0] hold;
  logic [WARPS-1:0][PC_BITS-1:0] pc;
  logic [WARPS-1:0][7:0] remaining;
  logic [WARPS-1:0][LANES-1:0] mask;

  // s: round-robin pick of a ready warp
  logic [2:0] round_robin;
  logic [2:0] pick;
  logic issue;
  logic [PC_BITS-1:0] fetch_pc;

  always_comb begin
    pick = round_robin;
    for (int offset = WARPS - 1; offset >= 0; offset--) begin
      if (ready[3'(round_robin + 3'(offset))])
        pick = 3'(round_robin + 3'(offset));
    end
  end

  assign issue = |ready;
  assign fetch_pc = pc[pick];

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_robin <= '0;
    else if (issue)
      round_robin <= pick + 3'd1;
  end

  // microcode store and control access
  logic access_start;
  logic access_busy;
  logic access_write;
  logic access_bank;
  logic [1:0] bank_select;
  logic [1:0] bank_clk;
  logic [1:0] bank_ready;
  logic [1:0][63:0] bank_data;
  logic [7:0] ucode_addr;

  assign access_start = ucode_req & ~ucode_ack & ~access_busy & ctl_rst_n & rst_n & ~issue;
  assign ucode_addr = issue ? fetch_pc[7:0] : ucode_pc[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [WARPS-1:0] in_bank;

    for (genvar warp = 0; warp < WARPS; warp++) begin : g_warp
      assign in_bank[warp] = pc[warp][8] == 1'(bank);
    end

    assign bank_ready[bank] = |(ready & in_bank);
    assign bank_select[bank] = (issue & (fetch_pc[8] == 1'(bank))) | (access_start & (ucode_pc[8] == 1'(bank)));

    ahe_clock_gate u_gate (
      .clk(clk),
      .enable(bank_ready[bank] | (ucode_req & (ucode_pc[8] == 1'(bank))) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(bank_clk[bank])
    );

    ahe_ucode_ram u_ucode (
      .clk(bank_clk[bank]),
      .select(bank_select[bank]),
      .write(~issue & ucode_write),
      .addr(ucode_addr),
      .wdata(ucode_wdata),
      .rdata(bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      ucode_ack <= 1'b0;
    end else if (!ctl_rst_n) begin
      access_busy <= 1'b0;
      ucode_ack <= 1'b0;
    end else begin
      access_busy <= access_start;
      if (access_busy)
        ucode_ack <= 1'b1;
      else if (!ucode_req)
        ucode_ack <= 1'b0;
    end
  end

  // access and read data banks
  logic access_clk;
  logic rdata_clk;

  ahe_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_start | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  ahe_clock_gate u_rdata_gate (
    .clk(clk),
    .enable((access_busy & ~access_write) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= ucode_write;
    access_bank <= ucode_pc[8];
  end

  always_ff @(posedge rdata_clk) begin
    ucode_rdata <= bank_data[access_bank];
  end

  // f: instruction register
  logic f_valid;
  logic [2:0] f_warp;
  logic f_bank;
  instr_t fetched;
  logic [2:0] f_hold;
  logic d_valid;
  instr_t instr;
  logic [2:0] unused_stall;

  assign fetched = bank_data[f_bank];
  assign unused_stall = instr.stall;

  // the count runs from issue, two cycles before the instruction is seen here
  always_comb begin
    if (fetched.op == OP_BEQ)
      f_hold = 3'd5;
    else if (fetched.stall < 3'd3)
      f_hold = 3'd1;
    else
      f_hold = fetched.stall - 3'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      f_valid <= issue;
      d_valid <= f_valid;
    end
  end

  // fetch and decode banks
  logic f_clk;
  logic d_clk;

  ahe_clock_gate u_f_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(f_clk)
  );

  ahe_clock_gate u_d_gate (
    .clk(clk),
    .enable(f_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(d_clk)
  );

  always_ff @(posedge f_clk) begin
    f_warp <= pick;
    f_bank <= fetch_pc[8];
  end

  always_ff @(posedge d_clk) begin
    d_warp <= f_warp;
    instr <= fetched;
  end

  // d: decode, defer checks and queue reservation
  logic unsupported;
  logic forced;
  logic is_texel;
  logic is_verdict;
  logic is_branch;
  logic slot_free;
  logic d_slot;
  logic finish;

  assign unsupported = (instr.op > OP_BEQ) | (instr.reserved != '0) | ((instr.op <= OP_TEX) & (instr.rd == '0))
                     | ((instr.op == OP_TEX) & instr.pair & (instr.rd == 3'd7));
  assign forced = defer_pending[d_warp] | (remaining[d_warp] == '0) | unsupported;
  assign is_texel = ~forced & (instr.op == OP_TEX);
  assign is_verdict = forced | (instr.op == OP_VRD);
  assign is_branch = ~forced & (instr.op == OP_BEQ);
  assign d_slot = (SLOTS == 2) ? slot[d_warp] : 1'b0;
  assign slot_free = ~slot_busy[{d_slot, d_warp}];

  always_comb begin
    if (is_verdict)
      d_go = d_valid & verdict_room;
    else if (is_texel)
      d_go = d_valid & texel_room & slot_free;
    else
      d_go = d_valid;
  end

  assign finish = d_go & is_verdict;
  assign d_mask = mask[d_warp];
  assign d_read_a = d_valid & ~forced;
  assign d_read_b = d_valid & ~d_use_imm;
  assign d_use_imm = instr.bimm & ~is_verdict;
  assign d_addr_a = {d_warp, instr.ra};
  assign d_addr_b = {d_warp, is_verdict ? 3'd0 : instr.rb};
  assign d_writes = ~forced & (instr.op <= OP_MAC);
  assign d_defer = forced;
  assign d_op = instr.op;
  assign d_rd = instr.rd;
  assign d_imm = instr.imm;

  assign verdict_reserve = finish;
  assign texel_reserve = d_go & is_texel;
  assign texel_issue = d_go & is_texel;
  assign texel_warp = d_warp;
  assign texel_slot = d_slot;
  assign texel_mask = d_mask;
  assign texel_rd = instr.rd;
  assign texel_pair = instr.pair;

  // execution control
  logic r_valid;
  logic r_texel;
  logic r_verdict;
  logic r_branch;
  logic r_writes;
  logic [2:0] r_warp;
  logic r_slot;
  logic [LANES-1:0] r_mask;
  logic [$clog2(VERDICT_ROWS)-1:0] r_verdict_row;
  logic [$clog2(TEXEL_ROWS)-1:0] r_texel_row;
  logic [PC_BITS-1:0] r_target;
  logic e1_valid;
  logic e1_texel;
  logic e1_verdict;
  logic e1_branch;
  logic e1_writes;
  logic [2:0] e1_warp;
  logic e1_slot;
  logic [LANES-1:0] e1_mask;
  logic [$clog2(VERDICT_ROWS)-1:0] e1_verdict_row;
  logic [$clog2(TEXEL_ROWS)-1:0] e1_texel_row;
  logic [PC_BITS-1:0] e1_target;
  logic e2_branch;
  logic e2_writes;
  logic [2:0] e2_warp;
  logic [LANES-1:0] e2_mask;
  logic [PC_BITS-1:0] e2_target;
  logic e3_writes;
  logic w2_writes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_texel <= 1'b0;
      r_verdict <= 1'b0;
      r_branch <= 1'b0;
      r_writes <= 1'b0;
      e1_valid <= 1'b0;
      e1_texel <= 1'b0;
      e1_verdict <= 1'b0;
      e1_branch <= 1'b0;
      e1_writes <= 1'b0;
      e2_branch <= 1'b0;
      e2_writes <= 1'b0;
      e3_writes <= 1'b0;
      w1_writes <= 1'b0;
      w2_writes <= 1'b0;
    end else begin
      r_valid <= d_go;
      r_texel <= d_go & is_texel;
      r_verdict <= finish;
      r_branch <= d_go & is_branch;
      r_writes <= d_go & d_writes;
      e1_valid <= r_valid;
      e1_texel <= r_texel;
      e1_verdict <= r_verdict;
      e1_branch <= r_branch;
      e1_writes <= r_writes;
      e2_branch <= e1_branch;
      e2_writes <= e1_writes;
      e3_writes <= e2_writes;
      w1_writes <= e3_writes;
      w2_writes <= w1_writes;
    end
  end

  // execution banks
  logic r_clk;
  logic e1_clk;
  logic e2_clk;

  ahe_clock_gate u_r_gate (
    .clk(clk),
    .enable(d_go | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  ahe_clock_gate u_e1_gate (
    .clk(clk),
    .enable(r_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e1_clk)
  );

  ahe_clock_gate u_e2_gate (
    .clk(clk),
    .enable(e1_branch | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e2_clk)
  );

  always_ff @(posedge r_clk) begin
    r_warp <= d_warp;
    r_slot <= d_slot;
    r_mask <= d_mask;
    r_verdict_row <= verdict_row;
    r_texel_row <= texel_row;
    r_target <= instr.target;
  end

  always_ff @(posedge e1_clk) begin
    e1_warp <= r_warp;
    e1_slot <= r_slot;
    e1_mask <= r_mask;
    e1_verdict_row <= r_verdict_row;
    e1_texel_row <= r_texel_row;
    e1_target <= r_target;
  end

  always_ff @(posedge e2_clk) begin
    e2_warp <= e1_warp;
    e2_mask <= e1_mask;
    e2_target <= e1_target;
  end

  assign verdict_fill = e1_verdict;
  assign verdict_fill_row = e1_verdict_row;
  assign texel_fill = e1_texel;
  assign texel_fill_row = e1_texel_row;
  assign texel_fill_tag = {e1_slot, e1_warp};
  assign fill_mask = e1_mask;

  // e2: branch resolution
  logic all_equal;
  logic any_equal;
  logic divergent;

  assign all_equal = &(equal | ~e2_mask);
  assign any_equal = |(equal & e2_mask);
  assign divergent = any_equal & ~all_equal;

  // per-warp state update
  for (genvar warp = 0; warp < WARPS; warp++) begin : g_warp
    logic started;
    logic issued;
    logic fetched_here;
    logic decoded;
    logic resolved;
    logic freed;
    logic [2:0] hold_next;
    logic running_next;
    logic waiting_next;

    assign started = start_valid & (start_warp == 3'(warp));
    assign issued = issue & (pick == 3'(warp));
    assign fetched_here = f_valid & (f_warp == 3'(warp));
    assign decoded = d_go & (d_warp == 3'(warp));
    assign resolved = e2_branch & (e2_warp == 3'(warp));
    assign freed = resident[warp] & ~running[warp] & (hold[warp] == '0) & ~warp_owed[warp];
    assign freeing[warp] = freed;

    always_comb begin
      if (started)
        hold_next = '0;
      else if (issued)
        hold_next = 3'd7;
      // a finished warp is freed at the next edge. Its last write-back reaches W1 within four cycles of the verdict's issue, ahead of any load word of the next warp.
      else if (decoded & is_verdict)
        hold_next = '0;
      else if (fetched_here)
        hold_next = f_hold;
      else if (hold[warp] != '0)
        hold_next = hold[warp] - 3'd1;
      else
        hold_next = '0;
    end

    assign running_next = started | (running[warp] & ~(decoded & is_verdict));
    assign waiting_next = ~started & ((decoded & ~forced & instr.wait_texel) | (waiting[warp] & ~warp_settled[warp]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resident[warp] <= 1'b0;
        running[warp] <= 1'b0;
        ready[warp] <= 1'b0;
        waiting[warp] <= 1'b0;
        defer_pending[warp] <= 1'b0;
        hold[warp] <= '0;
      end else begin
        resident[warp] <= started | (resident[warp] & ~freed);
        running[warp] <= running_next;
        ready[warp] <= running_next & (hold_next == '0) & ~waiting_next;
        waiting[warp] <= waiting_next;
        defer_pending[warp] <= ~started & (defer_pending[warp] | (resolved & divergent));
        hold[warp] <= hold_next;
      end
    end

    // program state bank of the warp
    logic state_clk;

    ahe_clock_gate u_state_gate (
      .clk(clk),
      .enable(started | decoded | resolved | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (started) begin
        pc[warp] <= entry_pc;
        remaining[warp] <= step_limit;
        mask[warp] <= start_mask;
        slot[warp] <= 1'b0;
      end else begin
        if (decoded & ~forced & ~is_branch)
          pc[warp] <= pc[warp] + 1'b1;
        else if (resolved & ~divergent)
          pc[warp] <= all_equal ? e2_target : pc[warp] + 1'b1;
        if (decoded & ~forced)
          remaining[warp] <= remaining[warp] - 1'b1;
        if (decoded & is_texel)
          slot[warp] <= ~slot[warp];
      end
    end
  end

  assign busy = (|resident) | f_valid | d_valid | r_valid | e1_valid | e2_branch | e2_writes | e3_writes
              | w1_writes | w2_writes | access_busy;

endmodule
