module ahe_lane_pair
  import ahe_pkg::*;
#(
  parameter int PAIR = 0
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  // decode broadcast
  input logic [1:0] d_lanes,
  input logic d_read_a,
  input logic d_read_b,
  input logic [5:0] d_addr_a,
  input logic [5:0] d_addr_b,
  input logic d_go,
  input logic d_writes,
  input logic d_defer,
  input logic d_use_imm,
  input logic [3:0] d_op,
  input logic [2:0] d_rd,
  input logic [2:0] d_warp,
  input logic [31:0] d_imm,

  // hit records
  input logic in_valid,
  input logic [3:0] in_thread,
  input logic [2:0] in_warp,
  input logic [HIT_BITS-1:0] in_data,
  input logic fill_open,
  input logic [2:0] fill_warp,
  input logic [2:0] fill_pair,
  output logic load_busy,
  output logic [2:0] load_warp,

  // texel drain
  input logic stage_valid,
  input logic [3:0] stage_pair,
  input logic [1:0] stage_lanes,
  input logic [63:0] stage_even,
  input logic [63:0] stage_odd,
  input logic drain_write,
  input logic drain_last,
  input logic drain_word,
  input logic [2:0] drain_warp,
  input logic [2:0] drain_reg,

  // lane results
  output logic [127:0] texel_requests,
  output logic [2*VERDICT_BITS-1:0] verdicts,
  output logic [1:0] equal
);

  logic pair_clk;
  logic [1:0] active;
  logic [1:0] load_lanes;
  logic [1:0] drain_lanes;
  logic load_open;
  logic load_write;
  logic drain_select;
  logic record_in;
  logic stage_in;

  assign active = d_lanes;
  assign record_in = in_valid & (in_thread[3:1] == 3'(PAIR));
  assign stage_in = stage_valid & (stage_pair == 4'(PAIR));

  // control pipeline
  logic r_valid;
  logic r_writes;
  logic r_defer;
  logic r_use_imm;
  logic [3:0] r_op;
  logic [2:0] r_rd;
  logic [2:0] r_warp;
  logic [1:0] r_lanes;
  logic [31:0] r_imm;
  logic e1_valid;
  logic e1_writes;
  logic e1_defer;
  logic [3:0] e1_op;
  logic [3:0] e1_codes;
  logic [2:0] e1_rd;
  logic [2:0] e1_warp;
  logic [1:0] e1_lanes;
  logic e2_writes;
  logic e2_mac;
  logic [2:0] e2_rd;
  logic [2:0] e2_warp;
  logic [1:0] e2_lanes;
  logic e3_writes;
  logic [2:0] e3_rd;
  logic [2:0] e3_warp;
  logic [1:0] e3_lanes;
  logic w1_writes;
  logic [2:0] w1_rd;
  logic [2:0] w1_warp;
  logic [1:0] w1_lanes;

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_writes <= 1'b0;
      e1_valid <= 1'b0;
      e1_writes <= 1'b0;
      e2_writes <= 1'b0;
      e3_writes <= 1'b0;
      w1_writes <= 1'b0;
    end else begin
      r_valid <= d_go & (|active);
      r_writes <= d_go & d_writes & (|active);
      e1_valid <= r_valid;
      e1_writes <= r_writes;
      e2_writes <= e1_writes;
      e3_writes <= e2_writes;
      w1_writes <= e3_writes;
    end
  end

  // stage banks, each clocked only when an instruction moves into it
  logic r_clk;
  logic e1_clk;
  logic e2_clk;
  logic e3_clk;
  logic w1_clk;

  ahe_clock_gate u_r_gate (
    .clk(pair_clk),
    .enable((d_go & (|active)) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(r_clk)
  );

  ahe_clock_gate u_e1_gate (
    .clk(pair_clk),
    .enable(r_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e1_clk)
  );

  ahe_clock_gate u_e2_gate (
    .clk(pair_clk),
    .enable(e1_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e2_clk)
  );

  ahe_clock_gate u_e3_gate (
    .clk(pair_clk),
    .enable(e2_writes | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(e3_clk)
  );

  ahe_clock_gate u_w1_gate (
    .clk(pair_clk),
    .enable(e3_writes | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(w1_clk)
  );

  always_ff @(posedge r_clk) begin
    r_defer <= d_defer;
    r_use_imm <= d_use_imm;
    r_op <= d_op;
    r_rd <= d_rd;
    r_warp <= d_warp;
    r_lanes <= active;
    r_imm <= d_imm;
  end

  always_ff @(posedge e1_clk) begin
    e1_defer <= r_defer;
    e1_op <= r_op;
    e1_codes <= r_imm[3:0];
    e1_rd <= r_rd;
    e1_warp <= r_warp;
    e1_lanes <= r_lanes;
  end

  always_ff @(posedge e2_clk) begin
    e2_mac <= e1_op == OP_MAC;
    e2_rd <= e1_rd;
    e2_warp <= e1_warp;
    e2_lanes <= e1_lanes;
  end

  always_ff @(posedge e3_clk) begin
    e3_rd <= e2_rd;
    e3_warp <= e2_warp;
    e3_lanes <= e2_lanes;
  end

  always_ff @(posedge w1_clk) begin
    w1_rd <= e3_rd;
    w1_warp <= e3_warp;
    w1_lanes <= e3_lanes;
  end

  // context store, two copies with identical writes
  logic [63:0] read_a;
  logic [63:0] read_b;
  logic w_valid;
  logic [5:0] w_addr;
  logic [63:0] w_data;
  logic [1:0] w_lanes;
  logic context_clk;
  logic context_read_a;
  logic context_read_b;

  assign context_read_a = d_read_a & (|active);
  assign context_read_b = d_read_b & (|active);

  // the macros get a gate of their own on the root clock, which clocks them only for an access and ahead of the registers that drive them
  ahe_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_read_a | context_read_b | w_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  ahe_ctx_ram u_context_a (
    .clk(context_clk),
    .read(context_read_a),
    .raddr(d_addr_a),
    .rdata(read_a),
    .write(w_valid),
    .waddr(w_addr),
    .wdata(w_data),
    .wlanes(w_lanes)
  );

  ahe_ctx_ram u_context_b (
    .clk(context_clk),
    .read(context_read_b),
    .raddr(d_addr_b),
    .rdata(read_b),
    .write(w_valid),
    .waddr(w_addr),
    .wdata(w_data),
    .wlanes(w_lanes)
  );

  // lanes
  logic [1:0][31:0] result;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ahe_lane u_lane (
      .e1_clk(e1_clk),
      .e2_clk(e2_clk),
      .e3_clk(e3_clk),
      .w1_clk(w1_clk),
      .read_a(read_a[32*lane +: 32]),
      .read_b(read_b[32*lane +: 32]),
      .r_use_imm(r_use_imm),
      .r_imm(r_imm),
      .e1_op(e1_op),
      .e1_codes(e1_codes),
      .e1_defer(e1_defer),
      .e2_mac(e2_mac),
      .texel_request(texel_requests[64*lane +: 64]),
      .verdict(verdicts[VERDICT_BITS*lane +: VERDICT_BITS]),
      .equal(equal[lane]),
      .result(result[lane])
    );
  end

  // hit load buffer, threads 2p and 2p+1 of one warp
  logic [1:0] record_valid;
  logic [2:0] load_step;
  logic [1:0][HIT_BITS-1:0] record;

  assign load_busy = |record_valid;
  assign load_open = record_in | (fill_open & (fill_warp == load_warp) & (fill_pair == 3'(PAIR)));
  assign load_lanes = record_valid;
  assign load_write = load_busy & ~load_open & ~w1_writes & ~drain_select;

  always_ff @(posedge pair_clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      load_step <= '0;
      load_warp <= '0;
    end else if (record_in) begin
      record_valid[in_thread[0]] <= 1'b1;
      load_warp <= in_warp;
    end else if (load_write) begin
      load_step <= (load_step == 3'd4) ? 3'd0 : load_step + 3'd1;
      if (load_step == 3'd4)
        record_valid <= '0;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_record
    logic record_clk;
    logic [HIT_BITS-1:0] stored;

    ahe_clock_gate u_gate (
      .clk(pair_clk),
      .enable((record_in & (in_thread[0] == 1'(slot))) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= in_data;
    end

    assign record[slot] = stored;
  end

  function automatic logic [31:0] hit_register(input logic [HIT_BITS-1:0] hit, input logic [2:0] index);
    case (index)
      3'd0: hit_register = {8'b0, hit[23:0]};
      3'd1: hit_register = hit[55:24];
      3'd2: hit_register = {8'b0, hit[79:56]};
      3'd3: hit_register = hit[111:80];
      default: hit_register = hit[143:112];
    endcase
  endfunction

  // texel drain buffer
  logic [1:0][63:0] stage_word;
  logic stage_clk;

  always_ff @(posedge pair_clk) begin
    if (!rst_n)
      drain_lanes <= '0;
    else if (drain_write & drain_last)
      drain_lanes <= '0;
    else if (stage_in)
      drain_lanes <= stage_lanes;
  end

  ahe_clock_gate u_stage_gate (
    .clk(pair_clk),
    .enable(stage_in | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word[0] <= stage_even;
    stage_word[1] <= stage_odd;
  end

  // a word read from staging in this cycle is written straight through
  logic [1:0] drain_mask;
  logic [63:0] drain_data;

  assign drain_mask = stage_in ? stage_lanes : drain_lanes;
  assign drain_select = drain_write & (|drain_mask);

  always_comb begin
    if (stage_in)
      drain_data = {stage_odd[31:0], stage_even[31:0]};
    else if (drain_word)
      drain_data = {stage_word[1][63:32], stage_word[0][63:32]};
    else
      drain_data = {stage_word[1][31:0], stage_word[0][31:0]};
  end

  // write port: write-back, then texel drain, then hit load
  always_ff @(posedge pair_clk) begin
    if (!rst_n)
      w_valid <= 1'b0;
    else
      w_valid <= w1_writes | drain_select | load_write;
  end

  // write register bank, opened for any source that may be selected
  logic write_clk;
  logic load_ready;

  assign load_ready = load_busy & ~load_open;

  ahe_clock_gate u_write_gate (
    .clk(pair_clk),
    .enable(w1_writes | (|drain_lanes) | stage_in | load_ready | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (w1_writes) begin
      w_addr <= {w1_warp, w1_rd};
      w_data <= {result[1], result[0]};
      w_lanes <= w1_lanes;
    end else if (drain_select) begin
      w_addr <= {drain_warp, drain_reg};
      w_data <= drain_data;
      w_lanes <= drain_mask;
    end else if (load_write) begin
      w_addr <= {load_warp, load_step};
      w_data <= {hit_register(record[1], load_step), hit_register(record[0], load_step)};
      w_lanes <= load_lanes;
    end
  end

  // lane pair clock gate
  logic pair_enable;

  assign pair_enable = ~rst_n | (d_go & (|active)) | r_valid | e1_valid
                     | e2_writes | e3_writes | w1_writes | w_valid | record_in | load_ready | stage_in
                     | (|drain_lanes);

  ahe_clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_enable),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

endmodule
