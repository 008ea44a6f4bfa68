module ahe
  import ahe_pkg::*;
#(
  parameter int LANES = 10
) (
  input logic core_clk,
  input logic ctl_clk,
  input logic core_rst_n,
  input logic ctl_rst_n,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // hits from traversal
  input logic hit_valid,
  output logic hit_ready,
  input logic [HIT_BITS-1:0] hit_data,

  // verdicts to traversal
  output logic vrd_valid,
  input logic vrd_ready,
  output logic [VERDICT_BITS-1:0] vrd_data,

  // texel requests and returns
  output logic tex_req_valid,
  input logic tex_req_ready,
  output logic [63:0] tex_req_data,
  output logic [7:0] tex_req_tag,
  input logic tex_rsp_valid,
  output logic tex_rsp_ready,
  input logic [63:0] tex_rsp_data,
  input logic [7:0] tex_rsp_tag,

  // axi4-lite slave on the control clock
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [15:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  localparam int PAIRS = LANES / 2;
  localparam int SLOTS = (LANES == 10) ? 1 : 2;
  localparam int VERDICT_ROWS = 2;
  localparam int TEXEL_ROWS = 2;
  localparam int VRB = $clog2(VERDICT_ROWS);
  localparam int TRB = $clog2(TEXEL_ROWS);

  // scan chains are stitched after synthesis
  logic [7:0] unused_scan;

  assign unused_scan = scan_in;
  assign scan_out = '0;

  // core reset status, outside the gated clock
  logic core_in_reset;

  always_ff @(posedge core_clk) begin
    core_in_reset <= ~core_rst_n;
  end

  // control domain
  logic enable;
  logic [PC_BITS-1:0] entry_pc;
  logic [7:0] step_limit;
  logic ucode_req;
  logic ucode_write;
  logic [PC_BITS-1:0] ucode_pc;
  logic [63:0] ucode_wdata;
  logic ucode_ack;
  logic [63:0] ucode_rdata;
  logic core_busy;
  logic [31:0] hit_count;
  logic [31:0] verdict_count;
  logic [31:0] defer_count;
  logic [31:0] stray_count;

  ahe_ctl #(
    .LANES(LANES)
  ) u_ctl (
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .enable(enable),
    .entry_pc(entry_pc),
    .step_limit(step_limit),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_pc(ucode_pc),
    .ucode_wdata(ucode_wdata),
    .ucode_ack(ucode_ack),
    .ucode_rdata(ucode_rdata),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .hit_count(hit_count),
    .verdict_count(verdict_count),
    .defer_count(defer_count),
    .stray_count(stray_count)
  );

  // core root clock gate
  logic core_gclk;
  logic intake_busy;
  logic sequencer_busy;
  logic texel_busy;
  logic verdict_busy;
  logic fill_open;

  assign core_busy = intake_busy | sequencer_busy | texel_busy | verdict_busy;

  ahe_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(~core_rst_n | hit_valid | tex_rsp_valid | core_busy | ~fill_open | ucode_req | ucode_ack),
    .scan_en(scan_en),
    .gated_clk(core_gclk)
  );

  // hit intake
  logic run_enable;
  logic defer_valid;
  logic verdict_empty_next;
  logic in_valid;
  logic [3:0] in_thread;
  logic [2:0] in_warp;
  logic [HIT_BITS-1:0] in_data;
  logic [2:0] fill_warp;
  logic [2:0] fill_pair;
  logic [PAIRS-1:0] load_busy;
  logic [3*PAIRS-1:0] load_warp;
  logic [WARPS-1:0] resident;
  logic [WARPS-1:0] freeing;
  logic start_valid;
  logic [2:0] start_warp;
  logic [LANES-1:0] start_mask;

  // hits are deferred from the first core edge that samples the control reset, so no hit runs under a clearing ENABLE
  assign run_enable = enable & ctl_rst_n;

  ahe_intake #(
    .LANES(LANES)
  ) u_intake (
    .core_clk(core_clk),
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(run_enable),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .defer_valid(defer_valid),
    .verdict_empty_next(verdict_empty_next),
    .in_valid(in_valid),
    .in_thread(in_thread),
    .in_warp(in_warp),
    .in_data(in_data),
    .fill_open(fill_open),
    .fill_warp(fill_warp),
    .fill_pair(fill_pair),
    .load_busy(load_busy),
    .load_warp(load_warp),
    .resident(resident),
    .freeing(freeing),
    .start_valid(start_valid),
    .start_warp(start_warp),
    .start_mask(start_mask),
    .hit_count(hit_count),
    .busy(intake_busy)
  );

  // warp sequencer
  logic [LANES-1:0] d_mask;
  logic d_read_a;
  logic d_read_b;
  logic [5:0] d_addr_a;
  logic [5:0] d_addr_b;
  logic d_go;
  logic d_writes;
  logic d_defer;
  logic d_use_imm;
  logic [3:0] d_op;
  logic [2:0] d_rd;
  logic [2:0] d_warp;
  logic [31:0] d_imm;
  logic verdict_room;
  logic [VRB-1:0] verdict_row;
  logic verdict_reserve;
  logic verdict_fill;
  logic [VRB-1:0] verdict_fill_row;
  logic texel_room;
  logic [TRB-1:0] texel_row;
  logic texel_reserve;
  logic texel_fill;
  logic [TRB-1:0] texel_fill_row;
  logic [3:0] texel_fill_tag;
  logic [LANES-1:0] fill_mask;
  logic [WARPS-1:0] warp_owed;
  logic [WARPS-1:0] warp_settled;
  logic [2*WARPS-1:0] slot_busy;
  logic texel_issue;
  logic [2:0] texel_warp;
  logic texel_slot;
  logic [LANES-1:0] texel_mask;
  logic [2:0] texel_rd;
  logic texel_pair;
  logic [LANES-1:0] equal;
  logic w1_writes;

  ahe_sequencer #(
    .LANES(LANES),
    .SLOTS(SLOTS),
    .VERDICT_ROWS(VERDICT_ROWS),
    .TEXEL_ROWS(TEXEL_ROWS)
  ) u_sequencer (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_warp(start_warp),
    .start_mask(start_mask),
    .entry_pc(entry_pc),
    .step_limit(step_limit),
    .resident(resident),
    .freeing(freeing),
    .ctl_rst_n(ctl_rst_n),
    .ucode_req(ucode_req),
    .ucode_write(ucode_write),
    .ucode_pc(ucode_pc),
    .ucode_wdata(ucode_wdata),
    .ucode_ack(ucode_ack),
    .ucode_rdata(ucode_rdata),
    .d_mask(d_mask),
    .d_read_a(d_read_a),
    .d_read_b(d_read_b),
    .d_addr_a(d_addr_a),
    .d_addr_b(d_addr_b),
    .d_go(d_go),
    .d_writes(d_writes),
    .d_defer(d_defer),
    .d_use_imm(d_use_imm),
    .d_op(d_op),
    .d_rd(d_rd),
    .d_warp(d_warp),
    .d_imm(d_imm),
    .verdict_room(verdict_room),
    .verdict_row(verdict_row),
    .verdict_reserve(verdict_reserve),
    .verdict_fill(verdict_fill),
    .verdict_fill_row(verdict_fill_row),
    .texel_room(texel_room),
    .texel_row(texel_row),
    .texel_reserve(texel_reserve),
    .texel_fill(texel_fill),
    .texel_fill_row(texel_fill_row),
    .texel_fill_tag(texel_fill_tag),
    .fill_mask(fill_mask),
    .warp_owed(warp_owed),
    .warp_settled(warp_settled),
    .slot_busy(slot_busy),
    .texel_issue(texel_issue),
    .texel_warp(texel_warp),
    .texel_slot(texel_slot),
    .texel_mask(texel_mask),
    .texel_rd(texel_rd),
    .texel_pair(texel_pair),
    .equal(equal),
    .w1_writes(w1_writes),
    .busy(sequencer_busy)
  );

  // lane pairs
  logic stage_valid;
  logic [3:0] stage_pair;
  logic [1:0] stage_lanes;
  logic [63:0] stage_even;
  logic [63:0] stage_odd;
  logic drain_write;
  logic drain_last;
  logic drain_word;
  logic [2:0] drain_warp;
  logic [2:0] drain_reg;
  logic [LANES*64-1:0] texel_requests;
  logic [LANES*VERDICT_BITS-1:0] verdicts;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    ahe_lane_pair #(
      .PAIR(pair)
    ) u_pair (
      .clk(core_gclk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .d_lanes(d_mask[2*pair +: 2]),
      .d_read_a(d_read_a),
      .d_read_b(d_read_b),
      .d_addr_a(d_addr_a),
      .d_addr_b(d_addr_b),
      .d_go(d_go),
      .d_writes(d_writes),
      .d_defer(d_defer),
      .d_use_imm(d_use_imm),
      .d_op(d_op),
      .d_rd(d_rd),
      .d_warp(d_warp),
      .d_imm(d_imm),
      .in_valid(in_valid),
      .in_thread(in_thread),
      .in_warp(in_warp),
      .in_data(in_data),
      .fill_open(fill_open),
      .fill_warp(fill_warp),
      .fill_pair(fill_pair),
      .load_busy(load_busy[pair]),
      .load_warp(load_warp[3*pair +: 3]),
      .stage_valid(stage_valid),
      .stage_pair(stage_pair),
      .stage_lanes(stage_lanes),
      .stage_even(stage_even),
      .stage_odd(stage_odd),
      .drain_write(drain_write),
      .drain_last(drain_last),
      .drain_word(drain_word),
      .drain_warp(drain_warp),
      .drain_reg(drain_reg),
      .texel_requests(texel_requests[128*pair +: 128]),
      .verdicts(verdicts[2*VERDICT_BITS*pair +: 2*VERDICT_BITS]),
      .equal(equal[2*pair +: 2])
    );
  end

  // texel port
  ahe_texel_port #(
    .LANES(LANES),
    .SLOTS(SLOTS),
    .ROWS(TEXEL_ROWS)
  ) u_texel (
    .core_clk(core_clk),
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue(texel_issue),
    .issue_warp(texel_warp),
    .issue_slot(texel_slot),
    .issue_mask(texel_mask),
    .issue_rd(texel_rd),
    .issue_pair(texel_pair),
    .warp_owed(warp_owed),
    .warp_settled(warp_settled),
    .slot_busy(slot_busy),
    .reserve(texel_reserve),
    .reserve_row(texel_row),
    .room(texel_room),
    .fill_valid(texel_fill),
    .fill_row(texel_fill_row),
    .fill_tag(texel_fill_tag),
    .fill_mask(fill_mask),
    .fill_data(texel_requests),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req_data(tex_req_data),
    .tex_req_tag(tex_req_tag),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp_ready(tex_rsp_ready),
    .tex_rsp_data(tex_rsp_data),
    .tex_rsp_tag(tex_rsp_tag),
    .w1_writes(w1_writes),
    .stage_valid(stage_valid),
    .stage_pair(stage_pair),
    .stage_lanes(stage_lanes),
    .stage_even(stage_even),
    .stage_odd(stage_odd),
    .drain_write(drain_write),
    .drain_last(drain_last),
    .drain_word(drain_word),
    .drain_warp(drain_warp),
    .drain_reg(drain_reg),
    .stray_count(stray_count),
    .busy(texel_busy)
  );

  // verdict port
  ahe_verdict_port #(
    .LANES(LANES),
    .ROWS(VERDICT_ROWS)
  ) u_verdict (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .reserve(verdict_reserve),
    .reserve_row(verdict_row),
    .room(verdict_room),
    .fill_valid(verdict_fill),
    .fill_row(verdict_fill_row),
    .fill_mask(fill_mask),
    .fill_data(verdicts),
    .defer_valid(defer_valid),
    .defer_ray(hit_data[23:0]),
    .empty_next(verdict_empty_next),
    .vrd_valid(vrd_valid),
    .vrd_ready(vrd_ready),
    .vrd_data(vrd_data),
    .verdict_count(verdict_count),
    .defer_count(defer_count),
    .busy(verdict_busy)
  );

endmodule
