module ahe_intake
  import ahe_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic core_clk,
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic enable,

  // hit link
  input logic hit_valid,
  output logic hit_ready,
  input logic [HIT_BITS-1:0] hit_data,

  // disabled engine
  output logic defer_valid,
  input logic verdict_empty_next,

  // records to the lane pairs
  output logic in_valid,
  output logic [3:0] in_thread,
  output logic [2:0] in_warp,
  output logic [HIT_BITS-1:0] in_data,
  output logic fill_open,
  output logic [2:0] fill_warp,
  output logic [2:0] fill_pair,
  input logic [LANES/2-1:0] load_busy,
  input logic [3*(LANES/2)-1:0] load_warp,

  // warp start
  input logic [WARPS-1:0] resident,
  input logic [WARPS-1:0] freeing,
  output logic start_valid,
  output logic [2:0] start_warp,
  output logic [LANES-1:0] start_mask,

  output logic [31:0] hit_count,
  output logic busy
);

  localparam int PAIRS = LANES / 2;
  localparam logic [6:0] FILL_TIMEOUT = 7'd96;

  logic run_mode;
  logic accept;
  logic accept_run;

  assign accept = hit_valid & hit_ready;
  assign accept_run = accept & run_mode;
  assign defer_valid = accept & ~run_mode;

  // warp being filled
  logic [3:0] fill_thread;
  logic [6:0] fill_timer;
  logic [WARPS-1:0] loading;
  logic [WARPS-1:0][3:0] load_count;
  logic [WARPS-1:0] free;
  logic [2:0] free_warp;
  logic close;
  logic allocate;

  assign close = fill_open & ((accept_run & (fill_thread == 4'(LANES - 1))) | ((fill_thread != '0) & (fill_timer == FILL_TIMEOUT)));
  assign allocate = ~fill_open & (|free);
  assign fill_pair = fill_thread[3:1];

  for (genvar warp = 0; warp < WARPS; warp++) begin : g_free
    assign free[warp] = (~resident[warp] | freeing[warp]) & ~loading[warp];
  end

  always_comb begin
    free_warp = '0;
    for (int warp = WARPS - 1; warp >= 0; warp--) begin
      if (free[warp])
        free_warp = 3'(warp);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open <= 1'b1;
      fill_warp <= '0;
      fill_thread <= '0;
      fill_timer <= '0;
    end else if (allocate) begin
      fill_open <= 1'b1;
      fill_warp <= free_warp;
      fill_thread <= '0;
      fill_timer <= '0;
    end else begin
      fill_open <= fill_open & ~close;
      fill_thread <= fill_thread + 4'(accept_run);
      if (accept_run & (fill_thread == '0))
        fill_timer <= 7'd1;
      else if (fill_open & (fill_thread != '0))
        fill_timer <= fill_timer + 7'd1;
    end
  end

  // record stage
  logic record_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept_run;
  end

  always_ff @(posedge clk) begin
    if (accept_run) begin
      in_thread <= fill_thread;
      in_warp <= fill_warp;
    end
  end

  ahe_clock_gate u_record_gate (
    .clk(clk),
    .enable(accept_run | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    in_data <= hit_data;
  end

  // closed warps wait for their load buffers, then start
  logic [WARPS-1:0] loaded;

  for (genvar warp = 0; warp < WARPS; warp++) begin : g_loaded
    logic [PAIRS-1:0] held;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign held[pair] = load_busy[pair] & (load_warp[3*pair +: 3] == 3'(warp));
    end

    assign loaded[warp] = loading[warp] & ~(|held) & ~(in_valid & (in_warp == 3'(warp)));
  end

  always_comb begin
    start_warp = '0;
    for (int warp = WARPS - 1; warp >= 0; warp--) begin
      if (loaded[warp])
        start_warp = 3'(warp);
    end
  end

  assign start_valid = |loaded;
  assign start_mask = LANES'((1 << load_count[start_warp]) - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
    end else begin
      for (int warp = 0; warp < WARPS; warp++) begin
        if (close & (fill_warp == 3'(warp)))
          loading[warp] <= 1'b1;
        else if (start_valid & (start_warp == 3'(warp)))
          loading[warp] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close)
      load_count[fill_warp] <= fill_thread + 4'(accept_run);
  end

  // hit_ready for the next cycle, from the state after this edge
  logic next_open;
  logic [2:0] next_warp;
  logic [3:0] next_thread;
  logic pair_room;

  assign next_open = allocate | (fill_open & ~close);
  assign next_warp = allocate ? free_warp : fill_warp;
  assign next_thread = allocate ? 4'd0 : fill_thread + 4'(accept_run);

  always_comb begin
    pair_room = 1'b0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if ((next_thread >> 1) == 4'(pair))
        pair_room = ~(load_busy[pair] & (load_warp[3*pair +: 3] != next_warp))
                  & ~(in_valid & (in_thread[3:1] == 3'(pair)) & (in_warp != next_warp));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      run_mode <= 1'b0;
    end else begin
      hit_ready <= enable ? (next_open & pair_room) : verdict_empty_next;
      run_mode <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hit_count <= '0;
    else if (accept)
      hit_count <= hit_count + 1'b1;
  end

  assign busy = (fill_open & (fill_thread != '0)) | in_valid | (|loading);

endmodule
