module ahe_ctl
  import ahe_pkg::*;
#(
  parameter int LANES = 8
) (
  input logic ctl_clk,
  input logic ctl_rst_n,
  input logic scan_en,

  // axi4-lite slave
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
  output logic [1:0] axi_rresp,

  // control registers
  output logic enable,
  output logic [PC_BITS-1:0] entry_pc,
  output logic [7:0] step_limit,

  // microcode access into the core domain
  output logic ucode_req,
  output logic ucode_write,
  output logic [PC_BITS-1:0] ucode_pc,
  output logic [63:0] ucode_wdata,
  input logic ucode_ack,
  input logic [63:0] ucode_rdata,

  // core status
  input logic core_busy,
  input logic core_in_reset,
  input logic [31:0] hit_count,
  input logic [31:0] verdict_count,
  input logic [31:0] defer_count,
  input logic [31:0] stray_count
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [3:0] {
    REG_CTRL,
    REG_STATUS,
    REG_ENTRY_PC,
    REG_STEP_LIMIT,
    REG_HIT_COUNT,
    REG_VERDICT_COUNT,
    REG_DEFER_COUNT,
    REG_STRAY_COUNT,
    REG_LANES,
    REG_UCODE_LO,
    REG_UCODE_HI,
    REG_NONE
  } register_t;

  function automatic register_t decode(input logic [15:0] addr);
    if (addr[15:12] == 4'h1 && addr[1:0] == 2'b00)
      decode = addr[2] ? REG_UCODE_HI : REG_UCODE_LO;
    else begin
      case (addr)
        16'h0000: decode = REG_CTRL;
        16'h0004: decode = REG_STATUS;
        16'h0008: decode = REG_ENTRY_PC;
        16'h000C: decode = REG_STEP_LIMIT;
        16'h0010: decode = REG_HIT_COUNT;
        16'h0014: decode = REG_VERDICT_COUNT;
        16'h0018: decode = REG_DEFER_COUNT;
        16'h001C: decode = REG_STRAY_COUNT;
        16'h0020: decode = REG_LANES;
        default: decode = REG_NONE;
      endcase
    end
  endfunction

  logic gated_clk;
  logic [3:0] unused_strobes;

  assign unused_strobes = axi_wstrb;

  // address and data holding
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic [15:0] aw_addr;
  logic [31:0] w_data;
  logic [15:0] ar_addr;
  logic write_done;
  logic read_done;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_held_next = (aw_held & ~write_done) | (axi_awvalid & axi_awready);
  assign w_held_next = (w_held & ~write_done) | (axi_wvalid & axi_wready);
  assign ar_held_next = (ar_held & ~read_done) | (axi_arvalid & axi_arready);

  always_ff @(posedge gated_clk) begin
    if (!ctl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      axi_awready <= ~aw_held_next;
      axi_wready <= ~w_held_next;
      axi_arready <= ~ar_held_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (axi_awvalid & axi_awready)
      aw_addr <= axi_awaddr;
    if (axi_wvalid & axi_wready)
      w_data <= axi_wdata;
    if (axi_arvalid & axi_arready)
      ar_addr <= axi_araddr;
  end

  // access service, writes first
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_UCODE,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t state;
  register_t write_register;
  register_t read_register;
  logic serve_write;
  logic serve_read;
  logic ucode_allowed;
  logic [31:0] holding;
  logic [31:0] read_value;

  assign write_register = decode(aw_addr);
  assign read_register = decode(ar_addr);
  assign ucode_allowed = ~enable & ~core_busy;
  assign serve_write = (state == STATE_IDLE) & aw_held & w_held
                     & ~((write_register == REG_UCODE_HI) & ucode_allowed & ucode_ack);
  assign serve_read = (state == STATE_IDLE) & ~(aw_held & w_held) & ar_held
                    & ~((read_register inside {REG_UCODE_LO, REG_UCODE_HI}) & ucode_allowed & ucode_ack);
  assign write_done = (state == STATE_WRITE_RESPONSE) & axi_bready;
  assign read_done = (state == STATE_READ_RESPONSE) & axi_rready;
  assign ucode_pc = ucode_write ? aw_addr[11:3] : ar_addr[11:3];
  assign ucode_wdata = {w_data, holding};

  always_comb begin
    case (read_register)
      REG_CTRL: read_value = {31'b0, enable};
      REG_STATUS: read_value = {30'b0, core_in_reset, core_busy};
      REG_ENTRY_PC: read_value = {23'b0, entry_pc};
      REG_STEP_LIMIT: read_value = {24'b0, step_limit};
      REG_HIT_COUNT: read_value = hit_count;
      REG_VERDICT_COUNT: read_value = verdict_count;
      REG_DEFER_COUNT: read_value = defer_count;
      REG_STRAY_COUNT: read_value = stray_count;
      REG_LANES: read_value = 32'(LANES);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!ctl_rst_n) begin
      state <= STATE_IDLE;
      enable <= 1'b0;
      entry_pc <= '0;
      step_limit <= 8'd64;
      holding <= '0;
      ucode_req <= 1'b0;
      ucode_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (serve_write) begin
            case (write_register)
              REG_CTRL: enable <= w_data[0];
              REG_ENTRY_PC: entry_pc <= w_data[PC_BITS-1:0];
              REG_STEP_LIMIT: step_limit <= w_data[7:0];
              REG_UCODE_LO: holding <= w_data;
              default: ;
            endcase
            if ((write_register == REG_UCODE_HI) & ucode_allowed) begin
              ucode_req <= 1'b1;
              ucode_write <= 1'b1;
              state <= STATE_UCODE;
            end else begin
              axi_bvalid <= 1'b1;
              axi_bresp <= (write_register inside {REG_CTRL, REG_ENTRY_PC, REG_STEP_LIMIT, REG_UCODE_LO})
                         ? RESP_OKAY : RESP_SLVERR;
              state <= STATE_WRITE_RESPONSE;
            end
          end else if (serve_read) begin
            if ((read_register inside {REG_UCODE_LO, REG_UCODE_HI}) & ucode_allowed) begin
              ucode_req <= 1'b1;
              ucode_write <= 1'b0;
              state <= STATE_UCODE;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata <= read_value;
              axi_rresp <= (read_register inside {REG_NONE, REG_UCODE_LO, REG_UCODE_HI}) ? RESP_SLVERR : RESP_OKAY;
              state <= STATE_READ_RESPONSE;
            end
          end
        end
        STATE_UCODE: begin
          if (ucode_ack) begin
            ucode_req <= 1'b0;
            if (ucode_write) begin
              axi_bvalid <= 1'b1;
              axi_bresp <= RESP_OKAY;
              state <= STATE_WRITE_RESPONSE;
            end else begin
              axi_rvalid <= 1'b1;
              axi_rdata <= ar_addr[2] ? ucode_rdata[63:32] : ucode_rdata[31:0];
              axi_rresp <= RESP_OKAY;
              state <= STATE_READ_RESPONSE;
            end
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // control clock gate
  ahe_clock_gate u_gate (
    .clk(ctl_clk),
    .enable(~ctl_rst_n | axi_awvalid | axi_wvalid | axi_arvalid | aw_held | w_held | ar_held
            | (state != STATE_IDLE) | ~(axi_awready & axi_wready & axi_arready)),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
