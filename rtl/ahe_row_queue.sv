module ahe_row_queue #(
  parameter int ROWS = 2,
  parameter int LANES = 8,
  parameter int WIDTH = 26,
  parameter int TAG = 4
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic reserve,
  output logic [$clog2(ROWS)-1:0] reserve_row,
  output logic room,

  input logic fill_valid,
  input logic [$clog2(ROWS)-1:0] fill_row,
  input logic [LANES-1:0] fill_mask,
  input logic [TAG-1:0] fill_tag,
  input logic [LANES*WIDTH-1:0] fill_data,

  input logic direct_valid,
  input logic [WIDTH-1:0] direct_data,

  output logic out_valid,
  input logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [TAG-1:0] out_tag,
  output logic [3:0] out_lane,

  output logic empty_next,
  output logic busy
);

  localparam int RB = $clog2(ROWS);

  logic [RB-1:0] alloc_ptr;
  logic [RB-1:0] drain_ptr;
  logic [RB:0] count;
  logic [ROWS-1:0] row_full;
  logic [ROWS-1:0][LANES-1:0] row_mask;
  logic [ROWS-1:0][TAG-1:0] row_tag;
  logic [ROWS-1:0][LANES*WIDTH-1:0] row_data;

  function automatic logic [RB-1:0] next_row(input logic [RB-1:0] row);
    next_row = (row == RB'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  logic [RB-1:0] direct_row;
  logic [RB:0] count_next;
  logic [LANES-1:0] drain_mask;
  logic [3:0] drain_lane;
  logic [WIDTH-1:0] drain_entry;
  logic take;
  logic release_row;

  // ring allocation

  assign room = count < (RB+1)'(ROWS);
  assign reserve_row = alloc_ptr;
  assign direct_row = reserve ? next_row(alloc_ptr) : alloc_ptr;
  assign count_next = count + (RB+1)'(reserve) + (RB+1)'(direct_valid) - (RB+1)'(release_row);
  assign empty_next = (count_next == '0) & ~(out_valid & ~out_ready) & ~take;
  assign busy = (count != '0) | out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (reserve & direct_valid)
        alloc_ptr <= next_row(next_row(alloc_ptr));
      else if (reserve | direct_valid)
        alloc_ptr <= next_row(alloc_ptr);
    end
  end

  // drain selection
  assign drain_mask = row_mask[drain_ptr];

  always_comb begin
    drain_lane = '0;
    drain_entry = row_data[drain_ptr][WIDTH-1:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (drain_mask[lane]) begin
        drain_lane = 4'(lane);
        drain_entry = row_data[drain_ptr][lane*WIDTH +: WIDTH];
      end
    end
  end

  assign take = row_full[drain_ptr] & (~out_valid | out_ready);
  assign release_row = take & (drain_mask == (LANES'(1) << drain_lane));

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_ptr <= '0;
    else if (release_row)
      drain_ptr <= next_row(drain_ptr);
  end

  // rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic filled;
    logic direct;
    logic row_clk;
    logic [TAG-1:0] tag;
    logic [LANES*WIDTH-1:0] data;

    assign filled = fill_valid & (fill_row == RB'(row));
    assign direct = direct_valid & (direct_row == RB'(row));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_full[row] <= 1'b0;
        row_mask[row] <= '0;
      end else if (filled) begin
        row_full[row] <= 1'b1;
        row_mask[row] <= fill_mask;
      end else if (direct) begin
        row_full[row] <= 1'b1;
        row_mask[row] <= LANES'(1);
      end else if (take & (drain_ptr == RB'(row))) begin
        row_full[row] <= ~release_row;
        row_mask[row] <= row_mask[row] & ~(LANES'(1) << drain_lane);
      end
    end

    // row data bank
    ahe_clock_gate u_gate (
      .clk(clk),
      .enable(filled | direct | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (filled) begin
        tag <= fill_tag;
        data <= fill_data;
      end else if (direct) begin
        tag <= '0;
        data <= (LANES*WIDTH)'(direct_data);
      end
    end

    assign row_tag[row] = tag;
    assign row_data[row] = data;
  end

  // link register, its data bank clocked only for an entry taken
  logic link_clk;

  ahe_clock_gate u_link_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (~out_valid | out_ready)
      out_valid <= row_full[drain_ptr];
  end

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      out_data <= '0;
      out_tag <= '0;
      out_lane <= '0;
    end else begin
      out_data <= drain_entry;
      out_tag <= row_tag[drain_ptr];
      out_lane <= drain_lane;
    end
  end

endmodule
