`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CONTROL_RESET_CYCLES = 2;
  localparam int WATCHED_CYCLES = 40;

  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n;
  logic ctl_rst_n;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // idle inputs, every response link ready
  logic hit_valid = 1'b0;
  logic [143:0] hit_data = '0;
  logic vrd_ready = 1'b1;
  logic tex_req_ready = 1'b1;
  logic tex_rsp_valid = 1'b0;
  logic [63:0] tex_rsp_data = '0;
  logic [7:0] tex_rsp_tag = '0;
  logic axi_awvalid = 1'b0;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_rready = 1'b1;

  wire hit_ready;
  wire vrd_valid;
  wire [25:0] vrd_data;
  wire tex_req_valid;
  wire [63:0] tex_req_data;
  wire [7:0] tex_req_tag;
  wire tex_rsp_ready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  ahe dut (
    .core_clk(core_clk),
    .ctl_clk(ctl_clk),
    .core_rst_n(core_rst_n),
    .ctl_rst_n(ctl_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .vrd_valid(vrd_valid),
    .vrd_ready(vrd_ready),
    .vrd_data(vrd_data),
    .tex_req_valid(tex_req_valid),
    .tex_req_ready(tex_req_ready),
    .tex_req_data(tex_req_data),
    .tex_req_tag(tex_req_tag),
    .tex_rsp_valid(tex_rsp_valid),
    .tex_rsp_ready(tex_rsp_ready),
    .tex_rsp_data(tex_rsp_data),
    .tex_rsp_tag(tex_rsp_tag),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // ctl_clk rises with every other core_clk edge
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // control outputs, one bit each
  wire [17:0] controls = {hit_ready, vrd_valid, tex_req_valid, tex_rsp_ready, axi_awready,
                          axi_wready, axi_bvalid, axi_arready, axi_rvalid, scan_out, 1'b0};
  localparam string CONTROL_NAMES [18] = '{
    "hit_ready", "vrd_valid", "tex_req_valid", "tex_rsp_ready", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_arready", "axi_rvalid", "scan_out[7]", "scan_out[6]", "scan_out[5]",
    "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]", "-"};

  bit watching = 1'b0;
  int watched = 0;
  int unknowns = 0;

  // sampled at each rising core_clk edge, before it takes effect
  always @(posedge core_clk) begin
    if (watching) begin
      watched++;
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        if ($isunknown(controls[17 - bit_index])) begin
          unknowns++;
          if (unknowns <= 10) $display("reset x: %s unknown in watched cycle %0d", CONTROL_NAMES[bit_index], watched);
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // waits for the falling core_clk edge that follows a rising ctl_clk edge
  task automatic control_cycles(int count);
    repeat (count) begin
      @(posedge ctl_clk);
      @(negedge core_clk);
    end
  endtask

  initial begin
    // both resets from the unknown power-up state
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    watching = 1'b1;
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_cycles(WATCHED_CYCLES);

    // each reset alone
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    core_cycles(WATCHED_CYCLES);
    control_cycles(1);
    ctl_rst_n = 1'b0;
    control_cycles(CONTROL_RESET_CYCLES);
    ctl_rst_n = 1'b1;
    core_cycles(WATCHED_CYCLES);

    if (unknowns == 0 && watched > 0) begin
      $display("CHECK reset_x PASS 0 unknown control outputs in %0d cycles (limit 0)", watched);
    end else begin
      $display("CHECK reset_x FAIL %0d unknown control outputs in %0d cycles (limit 0)", unknowns, watched);
      $error("reset x: unknown control outputs after reset");
    end
    $finish;
  end

endmodule
