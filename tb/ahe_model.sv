`timescale 1ns/1ps

package ahe_model_pkg;

  localparam int MAX_LANES = 10;
  localparam int UCODE_DEPTH = 512;

  localparam bit [3:0] OP_ADD = 4'd0;
  localparam bit [3:0] OP_SUB = 4'd1;
  localparam bit [3:0] OP_AND = 4'd2;
  localparam bit [3:0] OP_OR = 4'd3;
  localparam bit [3:0] OP_XOR = 4'd4;
  localparam bit [3:0] OP_SHL = 4'd5;
  localparam bit [3:0] OP_SHR = 4'd6;
  localparam bit [3:0] OP_SLTU = 4'd7;
  localparam bit [3:0] OP_PKLO = 4'd8;
  localparam bit [3:0] OP_PKHI = 4'd9;
  localparam bit [3:0] OP_MAC = 4'd10;
  localparam bit [3:0] OP_TEX = 4'd11;
  localparam bit [3:0] OP_VRD = 4'd12;
  localparam bit [3:0] OP_BEQ = 4'd13;

  localparam bit [1:0] CODE_ACCEPT = 2'd0;
  localparam bit [1:0] CODE_IGNORE = 2'd1;
  localparam bit [1:0] CODE_TERMINATE = 2'd2;
  localparam bit [1:0] CODE_DEFER = 2'd3;

  // result latency of every register write, in issue cycles
  localparam int RESULT_LATENCY = 7;
  localparam int BRANCH_HOLD = 7;

  typedef bit [63:0] instr_t;
  typedef bit [143:0] hit_t;

  typedef struct packed {
    bit [3:0] thread;
    bit [63:0] data;
  } request_t;

  // instruction encoding
  function automatic instr_t encode(bit [3:0] op, bit [2:0] rd, bit [2:0] ra, bit [2:0] rb,
                                    bit bimm, bit [31:0] imm, bit [2:0] stall, bit wait_texels,
                                    bit pair, bit [8:0] target);
    /*verilator no_inline_task*/
    instr_t word;
    word = '0;
    word[2:0] = stall;
    word[3] = wait_texels;
    word[7:4] = op;
    word[10:8] = rd;
    word[13:11] = ra;
    word[16:14] = rb;
    word[17] = bimm;
    word[18] = pair;
    word[27:19] = target;
    word[63:32] = imm;
    return word;
  endfunction

  function automatic instr_t alu_reg(bit [3:0] op, bit [2:0] rd, bit [2:0] ra, bit [2:0] rb,
                                     bit [2:0] stall, bit wait_texels = 1'b0);
    /*verilator no_inline_task*/
    return encode(op, rd, ra, rb, 1'b0, 32'd0, stall, wait_texels, 1'b0, 9'd0);
  endfunction

  function automatic instr_t alu_imm(bit [3:0] op, bit [2:0] rd, bit [2:0] ra, bit [31:0] imm,
                                     bit [2:0] stall, bit wait_texels = 1'b0);
    /*verilator no_inline_task*/
    return encode(op, rd, ra, 3'd0, 1'b1, imm, stall, wait_texels, 1'b0, 9'd0);
  endfunction

  function automatic instr_t tex_reg(bit [2:0] rd, bit [2:0] ra, bit [2:0] rb, bit pair,
                                     bit [2:0] stall, bit wait_texels);
    /*verilator no_inline_task*/
    return encode(OP_TEX, rd, ra, rb, 1'b0, 32'd0, stall, wait_texels, pair, 9'd0);
  endfunction

  function automatic instr_t tex_imm(bit [2:0] rd, bit [2:0] ra, bit [31:0] imm, bit pair,
                                     bit [2:0] stall, bit wait_texels);
    /*verilator no_inline_task*/
    return encode(OP_TEX, rd, ra, 3'd0, 1'b1, imm, stall, wait_texels, pair, 9'd0);
  endfunction

  function automatic instr_t verdict(bit [2:0] ra, bit [1:0] code_nonzero, bit [1:0] code_zero);
    /*verilator no_inline_task*/
    return encode(OP_VRD, 3'd0, ra, 3'd0, 1'b0, {28'd0, code_zero, code_nonzero}, 3'd3, 1'b0,
                  1'b0, 9'd0);
  endfunction

  function automatic instr_t branch_reg(bit [2:0] ra, bit [2:0] rb, bit [8:0] target,
                                        bit [2:0] stall);
    /*verilator no_inline_task*/
    return encode(OP_BEQ, 3'd0, ra, rb, 1'b0, 32'd0, stall, 1'b0, 1'b0, target);
  endfunction

  function automatic instr_t branch_imm(bit [2:0] ra, bit [31:0] imm, bit [8:0] target,
                                        bit [2:0] stall);
    /*verilator no_inline_task*/
    return encode(OP_BEQ, 3'd0, ra, 3'd0, 1'b1, imm, stall, 1'b0, 1'b0, target);
  endfunction

  // planned alpha test, 16 instructions
  function automatic void alpha_program(output instr_t listing[16], input bit [31:0] mask,
                                        input bit [31:0] threshold);
    /*verilator no_inline_task*/
    listing[0] = tex_imm(3'd5, 3'd1, 32'h0001_0000, 1'b1, 3'd3, 1'b0);
    listing[1] = alu_imm(OP_AND, 3'd2, 3'd2, mask, 3'd7);
    listing[2] = alu_imm(OP_SLTU, 3'd2, 3'd2, 32'd1, 3'd3, 1'b1);
    listing[3] = alu_reg(OP_PKLO, 3'd7, 3'd4, 3'd5, 3'd3);
    listing[4] = alu_reg(OP_PKHI, 3'd3, 3'd4, 3'd5, 3'd3);
    listing[5] = alu_reg(OP_PKLO, 3'd5, 3'd4, 3'd6, 3'd3);
    listing[6] = alu_reg(OP_PKHI, 3'd6, 3'd4, 3'd6, 3'd3);
    listing[7] = alu_imm(OP_MAC, 3'd7, 3'd7, 32'd0, 3'd3);
    listing[8] = alu_imm(OP_MAC, 3'd5, 3'd5, 32'd0, 3'd4);
    listing[9] = alu_reg(OP_MAC, 3'd7, 3'd3, 3'd7, 3'd3);
    listing[10] = alu_reg(OP_MAC, 3'd5, 3'd6, 3'd5, 3'd7);
    listing[11] = tex_reg(3'd6, 3'd7, 3'd5, 1'b0, 3'd3, 1'b1);
    listing[12] = alu_imm(OP_SHR, 3'd6, 3'd6, 32'd24, 3'd7);
    listing[13] = alu_imm(OP_SLTU, 3'd6, 3'd6, threshold, 3'd7);
    listing[14] = alu_reg(OP_OR, 3'd6, 3'd6, 3'd2, 3'd7);
    listing[15] = verdict(3'd6, CODE_IGNORE, CODE_ACCEPT);
  endfunction

  // data of the texture l1: a fixed mix of the request, so that every copy agrees
  function automatic bit [63:0] texel_data(bit [63:0] request);
    /*verilator no_inline_task*/
    bit [63:0] mixed;
    mixed = request ^ 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic bit unsupported(instr_t word);
    /*verilator no_inline_task*/
    bit [3:0] op;
    op = word[7:4];
    if (op >= 4'd14) return 1'b1;
    if (word[31:28] != 4'd0) return 1'b1;
    if (op <= OP_TEX && word[10:8] == 3'd0) return 1'b1;
    if (op == OP_TEX && word[18] && word[10:8] == 3'd7) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [31:0] alu_result(bit [3:0] op, bit [31:0] a, bit [31:0] b);
    /*verilator no_inline_task*/
    case (op)
      OP_ADD: return a + b;
      OP_SUB: return a - b;
      OP_AND: return a & b;
      OP_OR: return a | b;
      OP_XOR: return a ^ b;
      OP_SHL: return a << b[4:0];
      OP_SHR: return a >> b[4:0];
      OP_SLTU: return {31'd0, a < b};
      OP_PKLO: return {b[15:0], a[15:0]};
      OP_PKHI: return {b[31:16], a[31:16]};
      OP_MAC: return ({16'd0, a[15:0]} * {16'd0, a[31:16]}) + b;
      default: return 32'd0;
    endcase
  endfunction

  // One warp run. All active threads follow one instruction stream, so the
  // warp is modelled in lockstep and a divergent branch ends it with defers.
  // The issue times count stall counts only; waits for texels can only add
  // time, so a read that is late enough here is late enough in the engine.
  function automatic void run_warp(input instr_t ucode[UCODE_DEPTH], input bit [8:0] entry_pc,
                                   input bit [7:0] step_limit, input int threads,
                                   input hit_t hits[MAX_LANES], output bit [1:0] codes[MAX_LANES],
                                   output request_t requests[$], output string hazard,
                                   output int steps);
    /*verilator no_inline_task*/
    bit [31:0] registers[MAX_LANES][8];
    bit written[8];
    bit owed[8];
    int ready_at[8];
    int issue_time;
    bit [8:0] pc;
    bit done;
    instr_t word;
    bit [3:0] op;
    bit [2:0] rd;
    bit [2:0] ra;
    bit [2:0] rb;
    bit bimm;
    bit pair;
    bit [31:0] imm;
    int stall;
    bit [31:0] a;
    bit [31:0] b;
    bit [63:0] texel;
    bit first_taken;
    bit taken;
    bit divergent;
    bit [2:0] sources[2];
    int source_count;

    requests = {};
    hazard = "";
    steps = 0;
    for (int t = 0; t < MAX_LANES; t++) begin
      codes[t] = CODE_DEFER;
      for (int r = 0; r < 8; r++) registers[t][r] = 32'd0;
      registers[t][0] = {8'd0, hits[t][23:0]};
      registers[t][1] = hits[t][55:24];
      registers[t][2] = {8'd0, hits[t][79:56]};
      registers[t][3] = hits[t][111:80];
      registers[t][4] = hits[t][143:112];
    end
    for (int r = 0; r < 8; r++) begin
      written[r] = (r <= 4);
      owed[r] = 1'b0;
      ready_at[r] = 0;
    end

    issue_time = 0;
    pc = entry_pc;
    done = 1'b0;
    while (!done) begin
      if (steps == int'(step_limit)) begin
        for (int t = 0; t < threads; t++) codes[t] = CODE_DEFER;
        break;
      end

      word = ucode[pc];
      if (unsupported(word)) begin
        for (int t = 0; t < threads; t++) codes[t] = CODE_DEFER;
        break;
      end
      op = word[7:4];
      rd = word[10:8];
      ra = word[13:11];
      rb = word[16:14];
      bimm = word[17];
      pair = word[18];
      imm = word[63:32];
      stall = (word[2:0] < 3) ? 3 : int'(word[2:0]);
      if (op == OP_BEQ && stall < BRANCH_HOLD) stall = BRANCH_HOLD;

      // operand hazards
      sources[0] = ra;
      source_count = 1;
      if (!bimm && op != OP_VRD) begin
        sources[1] = rb;
        source_count = 2;
      end
      for (int s = 0; s < source_count; s++) begin
        if (hazard != "") break;
        if (!written[sources[s]])
          hazard = $sformatf("pc %0d reads r%0d before it is written", pc, sources[s]);
        else if (owed[sources[s]])
          hazard = $sformatf("pc %0d reads texel data in r%0d without a WAIT", pc, sources[s]);
        else if (issue_time < ready_at[sources[s]])
          hazard = $sformatf("pc %0d reads r%0d %0d cycles after its producer", pc, sources[s],
                             RESULT_LATENCY - (ready_at[sources[s]] - issue_time));
      end
      if (hazard == "" && op <= OP_MAC && owed[rd])
        hazard = $sformatf("pc %0d writes r%0d while a texel for it is owed", pc, rd);
      if (hazard == "" && op == OP_TEX && (owed[rd] || (pair && owed[rd+1])))
        hazard = $sformatf("pc %0d fetches into r%0d while a texel for it is owed", pc, rd);

      // branch condition must agree across the warp
      divergent = 1'b0;
      first_taken = 1'b0;
      if (op == OP_BEQ) begin
        for (int t = 0; t < threads; t++) begin
          taken = registers[t][ra] == (bimm ? imm : registers[t][rb]);
          if (t == 0) first_taken = taken;
          else if (taken != first_taken) divergent = 1'b1;
        end
        if (divergent) begin
          for (int t = 0; t < threads; t++) codes[t] = CODE_DEFER;
          break;
        end
      end

      for (int t = 0; t < threads; t++) begin
        a = registers[t][ra];
        b = bimm ? imm : registers[t][rb];
        case (op)
          OP_TEX: begin
            requests.push_back('{thread: 4'(t), data: {b, a}});
            texel = texel_data({b, a});
            registers[t][rd] = texel[31:0];
            if (pair) registers[t][rd+1] = texel[63:32];
          end
          OP_VRD: codes[t] = (a != 32'd0) ? imm[1:0] : imm[3:2];
          OP_BEQ: ;
          default: registers[t][rd] = alu_result(op, a, b);
        endcase
      end

      if (op <= OP_MAC) begin
        written[rd] = 1'b1;
        ready_at[rd] = issue_time + RESULT_LATENCY;
      end
      if (op == OP_TEX) begin
        written[rd] = 1'b1;
        owed[rd] = 1'b1;
        if (pair) begin
          written[rd+1] = 1'b1;
          owed[rd+1] = 1'b1;
        end
      end
      if (word[3])
        for (int r = 0; r < 8; r++) owed[r] = 1'b0;

      steps++;
      issue_time += stall;
      if (op == OP_VRD) done = 1'b1;
      else if (op == OP_BEQ && first_taken) pc = word[27:19];
      else pc = pc + 9'd1;
    end
  endfunction

  // one thread alone, for programs without branches on hit data
  function automatic void run_thread(input instr_t ucode[UCODE_DEPTH], input bit [8:0] entry_pc,
                                     input bit [7:0] step_limit, input hit_t hit,
                                     output bit [1:0] code, output request_t requests[$],
                                     output string hazard);
    /*verilator no_inline_task*/
    hit_t hits[MAX_LANES];
    bit [1:0] codes[MAX_LANES];
    int steps;
    for (int t = 0; t < MAX_LANES; t++) hits[t] = hit;
    run_warp(ucode, entry_pc, step_limit, 1, hits, codes, requests, hazard, steps);
    code = codes[0];
  endfunction

endpackage
