module ahe_verdict_port
  import ahe_pkg::*;
#(
  parameter int LANES = 8,
  parameter int ROWS = 2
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
  input logic [LANES*VERDICT_BITS-1:0] fill_data,

  // deferred hits of a disabled engine
  input logic defer_valid,
  input logic [23:0] defer_ray,
  output logic empty_next,

  output logic vrd_valid,
  input logic vrd_ready,
  output logic [VERDICT_BITS-1:0] vrd_data,

  output logic [31:0] verdict_count,
  output logic [31:0] defer_count,
  output logic busy
);

  logic unused_tag;
  logic [3:0] unused_lane;

  ahe_row_queue #(
    .ROWS(ROWS),
    .LANES(LANES),
    .WIDTH(VERDICT_BITS),
    .TAG(1)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .reserve_row(reserve_row),
    .room(room),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_mask(fill_mask),
    .fill_tag(1'b0),
    .fill_data(fill_data),
    .direct_valid(defer_valid),
    .direct_data({CODE_DEFER, defer_ray}),
    .out_valid(vrd_valid),
    .out_ready(vrd_ready),
    .out_data(vrd_data),
    .out_tag(unused_tag),
    .out_lane(unused_lane),
    .empty_next(empty_next),
    .busy(busy)
  );

  // status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_count <= '0;
      defer_count <= '0;
    end else if (vrd_valid & vrd_ready) begin
      verdict_count <= verdict_count + 1'b1;
      if (vrd_data[25:24] == CODE_DEFER)
        defer_count <= defer_count + 1'b1;
    end
  end

endmodule
