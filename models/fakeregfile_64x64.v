module fakeregfile_64x64 (
  input rclk,
  input ren_in,
  input [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the address written in the same cycle returns an unknown word
  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= {64{1'bx}};
    else if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
