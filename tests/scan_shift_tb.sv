`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int MAX_CHAINS = 8;
  localparam int CHECKED_BITS = 64;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // functional inputs held idle
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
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

  // both clock pins carry the scan clock in shift mode
  ahe dut (
    .core_clk(scan_clk),
    .ctl_clk(scan_clk),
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

  // pattern bit n of a chain, from a 32-bit xorshift seeded by the chain number
  function automatic bit pattern_bit(int chain, int n);
    bit [31:0] state;
    state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B) ^ (32'(n) * 32'hC2B2_AE35);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[16];
  endfunction

  int chains;
  int length [MAX_CHAINS];
  bit inverted [MAX_CHAINS];
  int longest;
  int shortest;
  int checked;
  int mismatches;

  initial begin
    string name;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("CHECK scan_shift FAIL no chain table given (limit every chain shifts)");
      $fatal(1, "scan shift: +chains missing or out of range");
    end
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < chains; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) $fatal(1, "scan shift: no length for chain %0d", chain);
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) $fatal(1, "scan shift: no polarity for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] < shortest) shortest = length[chain];
    end

    // shift: data changes after the falling edge, scan_out is sampled before the rising one
    scan_en = 1'b1;
    checked = 0;
    mismatches = 0;
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 4.0);
      for (int chain = 0; chain < chains; chain++) begin
        int n;
        bit expected;
        n = cycle + 1 - length[chain];
        if (n < 0 || n >= CHECKED_BITS) continue;
        expected = pattern_bit(chain, n) ^ inverted[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          mismatches++;
          if (mismatches <= 10)
            $display("scan shift: chain %0d bit %0d: scan_out %b, expected %b", chain, n, scan_out[chain], expected);
        end
      end
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1'b0;
    end

    if (mismatches == 0 && checked == chains * CHECKED_BITS) begin
      $display("CHECK scan_shift PASS %0d chains of %0d to %0d flops, %0d bits each (limit every chain shifts)",
               chains, shortest, longest, CHECKED_BITS);
    end else begin
      $display("CHECK scan_shift FAIL %0d of %0d bits wrong (limit every chain shifts)", mismatches, checked);
      $error("scan shift: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
