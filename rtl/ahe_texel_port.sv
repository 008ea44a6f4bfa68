module ahe_texel_port
  import ahe_pkg::*;
#(
  parameter int LANES = 8,
  parameter int SLOTS = 2,
  parameter int ROWS = 2
) (
  input logic core_clk,
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // fetch issue
  input logic issue,
  input logic [2:0] issue_warp,
  input logic issue_slot,
  input logic [LANES-1:0] issue_mask,
  input logic [2:0] issue_rd,
  input logic issue_pair,
  output logic [WARPS-1:0] warp_owed,
  output logic [WARPS-1:0] warp_settled,
  output logic [2*WARPS-1:0] slot_busy,

  // request queue
  input logic reserve,
  output logic [$clog2(ROWS)-1:0] reserve_row,
  output logic room,
  input logic fill_valid,
  input logic [$clog2(ROWS)-1:0] fill_row,
  input logic [3:0] fill_tag,
  input logic [LANES-1:0] fill_mask,
  input logic [LANES*64-1:0] fill_data,

  // texel links
  output logic tex_req_valid,
  input logic tex_req_ready,
  output logic [63:0] tex_req_data,
  output logic [7:0] tex_req_tag,
  input logic tex_rsp_valid,
  output logic tex_rsp_ready,
  input logic [63:0] tex_rsp_data,
  input logic [7:0] tex_rsp_tag,

  // drain into the context stores
  input logic w1_writes,
  output logic stage_valid,
  output logic [3:0] stage_pair,
  output logic [1:0] stage_lanes,
  output logic [63:0] stage_even,
  output logic [63:0] stage_odd,
  output logic drain_write,
  output logic drain_last,
  output logic drain_word,
  output logic [2:0] drain_warp,
  output logic [2:0] drain_reg,

  output logic [31:0] stray_count,
  output logic busy
);

  localparam int PAIRS = LANES / 2;
  localparam int GROUPS = 2 * WARPS;

  logic port_clk;
  logic stage_clk;
  logic queue_busy;

  // return link ready, outside the gated clock
  always_ff @(posedge core_clk) begin
    tex_rsp_ready <= rst_n;
  end

  // request queue
  logic [3:0] request_tag;
  logic [3:0] request_lane;
  logic unused_empty;

  ahe_row_queue #(
    .ROWS(ROWS),
    .LANES(LANES),
    .WIDTH(64),
    .TAG(4)
  ) u_queue (
    .clk(port_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .reserve_row(reserve_row),
    .room(room),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_mask(fill_mask),
    .fill_tag(fill_tag),
    .fill_data(fill_data),
    .direct_valid(1'b0),
    .direct_data(64'b0),
    .out_valid(tex_req_valid),
    .out_ready(tex_req_ready),
    .out_data(tex_req_data),
    .out_tag(request_tag),
    .out_lane(request_lane),
    .empty_next(unused_empty),
    .busy(queue_busy)
  );

  assign tex_req_tag = {request_tag, request_lane};

  function automatic logic [5:0] stage_address(input logic slot, input logic [2:0] warp, input logic [2:0] pair);
    if (SLOTS == 2)
      stage_address = {slot, warp, pair[1:0]};
    else
      stage_address = {warp, pair};
  endfunction

  // return register
  logic rsp_valid;
  logic [63:0] rsp_data;
  logic [7:0] rsp_tag;

  always_ff @(posedge port_clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= tex_rsp_valid & tex_rsp_ready;
  end

  logic rsp_clk;

  ahe_clock_gate u_rsp_gate (
    .clk(port_clk),
    .enable((tex_rsp_valid & tex_rsp_ready) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= tex_rsp_data;
    rsp_tag <= tex_rsp_tag;
  end

  // pending and staged returns per slot, warp and thread
  logic [GROUPS-1:0][LANES-1:0] pending;
  logic [GROUPS-1:0][LANES-1:0] staged;
  logic [GROUPS-1:0][2:0] group_rd;
  logic [GROUPS-1:0] group_pair;
  logic [3:0] issue_group;
  logic [3:0] rsp_group;
  logic [3:0] rsp_thread;
  logic [LANES-1:0] rsp_bit;
  logic rsp_known;
  logic rsp_match;
  logic [GROUPS-1:0] complete;
  logic [GROUPS-1:0] owed_after;

  assign issue_group = {issue_slot, issue_warp};
  assign rsp_group = rsp_tag[7:4];
  assign rsp_thread = rsp_tag[3:0];
  assign rsp_bit = LANES'(1) << rsp_thread;
  assign rsp_known = (SLOTS == 2) | ~rsp_tag[7];
  assign rsp_match = rsp_valid & rsp_known & (|(pending[rsp_group] & rsp_bit));

  // drain engine, one group at a time
  logic drain_active;
  logic [3:0] drain_group;
  logic [3:0] last_group;
  logic [3:0] next_group;
  logic [GROUPS-1:0] returning;
  logic [GROUPS-1:0] waiting;
  logic finishing;
  logic attach;
  logic [PAIRS-1:0] pair_loaded;
  logic [PAIRS-1:0] pair_ready;
  logic [LANES-1:0] group_pending;
  logic [LANES-1:0] group_staged;
  logic [2:0] read_pair;
  logic read_issue;
  logic read_valid;
  logic [2:0] read_pair_done;
  logic loaded;

  // round-robin pick, complete groups ahead of partly returned ones
  always_comb begin
    next_group = last_group;
    for (int offset = GROUPS; offset >= 1; offset--) begin
      if (waiting[4'(last_group + 4'(offset))])
        next_group = 4'(last_group + 4'(offset));
    end
    for (int offset = GROUPS; offset >= 1; offset--) begin
      if (complete[4'(last_group + 4'(offset))] & waiting[4'(last_group + 4'(offset))])
        next_group = 4'(last_group + 4'(offset));
    end
  end

  // the next group attaches in the cycle of the last drain write, so its staging reads follow without a gap
  assign finishing = drain_write & drain_last;
  assign waiting = returning & ~(drain_active ? (GROUPS'(1) << drain_group) : '0);
  assign attach = (~drain_active | finishing) & (|waiting);
  assign group_pending = pending[drain_group];
  assign group_staged = staged[drain_group];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_ready
    assign pair_ready[pair] = ~(|group_pending[2*pair +: 2]) & (|group_staged[2*pair +: 2]) & ~pair_loaded[pair];
  end

  always_comb begin
    read_pair = '0;
    for (int pair = PAIRS - 1; pair >= 0; pair--) begin
      if (pair_ready[pair])
        read_pair = 3'(pair);
    end
  end

  // each pair is read from staging as soon as its threads have returned, so only the last pair waits for the last return
  assign read_issue = drain_active & (|pair_ready);
  // the last pair read can be drained in the cycle its word arrives, because the pair takes it straight from staging
  assign loaded = drain_active & (group_pending == '0) & ~(|pair_ready);
  assign drain_write = loaded & ~w1_writes;
  assign drain_last = ~group_pair[drain_group] | drain_word;
  assign drain_warp = drain_group[2:0];
  assign drain_reg = group_rd[drain_group] + 3'(drain_word);

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      last_group <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      if (attach) begin
        drain_active <= 1'b1;
        last_group <= next_group;
      end else if (finishing) begin
        drain_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (attach) begin
      drain_group <= next_group;
      pair_loaded <= '0;
      drain_word <= 1'b0;
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (read_issue & (read_pair == 3'(pair)))
          pair_loaded[pair] <= 1'b1;
      end
      if (drain_write)
        drain_word <= 1'b1;
    end
    if (read_issue)
      read_pair_done <= read_pair;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic issued;
    logic returned;
    logic drained;

    assign issued = issue & (issue_group == 4'(group));
    assign returned = rsp_match & (rsp_group == 4'(group));
    assign drained = finishing & (drain_group == 4'(group));
    assign complete[group] = (|staged[group]) & ~(|pending[group]);
    assign returning[group] = |staged[group];
    assign slot_busy[group] = (|staged[group]) | (|pending[group]);
    assign owed_after[group] = slot_busy[group] & ~drained;

    logic group_clk;

    ahe_clock_gate u_group_gate (
      .clk(port_clk),
      .enable(issued | returned | drained | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        pending[group] <= '0;
        staged[group] <= '0;
      end else if (issued) begin
        pending[group] <= issue_mask;
      end else begin
        if (returned) begin
          pending[group] <= pending[group] & ~rsp_bit;
          staged[group] <= staged[group] | rsp_bit;
        end
        if (drained)
          staged[group] <= '0;
      end
    end

    always_ff @(posedge group_clk) begin
      if (issued) begin
        group_rd[group] <= issue_rd;
        group_pair[group] <= issue_pair;
      end
    end
  end

  // a warp stops waiting at the edge that takes its last drained word
  for (genvar warp = 0; warp < WARPS; warp++) begin : g_owed
    assign warp_owed[warp] = slot_busy[warp] | slot_busy[WARPS + warp];
    assign warp_settled[warp] = ~owed_after[warp] & ~owed_after[WARPS + warp];
  end

  // staging stores, even and odd threads
  logic stage_write_even;
  logic stage_write_odd;
  logic [5:0] stage_waddr;
  logic [5:0] stage_raddr;
  logic stage_read;

  assign stage_write_even = rsp_match & ~rsp_thread[0];
  assign stage_write_odd = rsp_match & rsp_thread[0];
  assign stage_waddr = stage_address(rsp_tag[7], rsp_tag[6:4], rsp_thread[3:1]);
  assign stage_read = read_issue;
  assign stage_raddr = stage_address(drain_group[3], drain_group[2:0], read_pair);

  ahe_clock_gate u_stage_gate (
    .clk(clk),
    .enable(rsp_valid | stage_read | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  ahe_stage_ram u_stage_even (
    .clk(stage_clk),
    .read(stage_read),
    .raddr(stage_raddr),
    .rdata(stage_even),
    .write(stage_write_even),
    .waddr(stage_waddr),
    .wdata(rsp_data)
  );

  ahe_stage_ram u_stage_odd (
    .clk(stage_clk),
    .read(stage_read),
    .raddr(stage_raddr),
    .rdata(stage_odd),
    .write(stage_write_odd),
    .waddr(stage_waddr),
    .wdata(rsp_data)
  );

  assign stage_valid = read_valid;
  assign stage_pair = 4'(read_pair_done);

  always_comb begin
    stage_lanes = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (read_pair_done == 3'(pair))
        stage_lanes = staged[drain_group][2*pair +: 2];
    end
  end

  // discarded returns
  always_ff @(posedge port_clk) begin
    if (!rst_n)
      stray_count <= '0;
    else if (rsp_valid & ~rsp_match)
      stray_count <= stray_count + 1'b1;
  end

  // texel port clock gate
  assign busy = (|slot_busy) | queue_busy | rsp_valid | drain_active;

  ahe_clock_gate u_port_gate (
    .clk(clk),
    .enable(~rst_n | issue | reserve | fill_valid | queue_busy | tex_rsp_valid | rsp_valid | attach | drain_active),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

endmodule
