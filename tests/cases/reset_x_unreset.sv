// bad input for the reset check: hit_ready comes from a register that no reset clears
module ahe (
  input logic core_clk,
  input logic ctl_clk,
  input logic core_rst_n,
  input logic ctl_rst_n,
  input logic scan_en,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input logic hit_valid,
  output logic hit_ready,
  input logic [143:0] hit_data,
  output logic vrd_valid,
  input logic vrd_ready,
  output logic [25:0] vrd_data,
  output logic tex_req_valid,
  input logic tex_req_ready,
  output logic [63:0] tex_req_data,
  output logic [7:0] tex_req_tag,
  input logic tex_rsp_valid,
  output logic tex_rsp_ready,
  input logic [63:0] tex_rsp_data,
  input logic [7:0] tex_rsp_tag,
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

  logic held;

  always_ff @(posedge core_clk) begin
    held <= held | hit_valid;
  end

  assign hit_ready = ~held;
  assign scan_out = '0;
  assign vrd_valid = 1'b0;
  assign vrd_data = '0;
  assign tex_req_valid = 1'b0;
  assign tex_req_data = '0;
  assign tex_req_tag = '0;
  assign tex_rsp_ready = core_rst_n;
  assign axi_awready = ctl_rst_n;
  assign axi_wready = ctl_rst_n;
  assign axi_bvalid = 1'b0;
  assign axi_bresp = '0;
  assign axi_arready = ctl_rst_n;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;

endmodule
