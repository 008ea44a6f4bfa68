module ahe_ucode_ram (
  input logic clk,
  input logic select,
  input logic write,
  input logic [7:0] addr,
  input logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(select),
    .we_in(select & write),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
