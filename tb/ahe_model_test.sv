`timescale 1ns/1ps

module ahe_model_test;
  import ahe_model_pkg::*;

  instr_t ucode[UCODE_DEPTH];
  instr_t alpha[16];
  int errors;
  int checks;
  bit [63:0] seed;

  function automatic bit [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL model: %s", what);
    end
  endtask

  function automatic hit_t random_hit();
    hit_t hit;
    hit[23:0] = 24'(random_word());
    hit[55:24] = random_word();
    hit[79:56] = 24'(random_word());
    hit[111:80] = random_word();
    hit[143:112] = random_word();
    return hit;
  endfunction

  // alpha test worked out by hand
  task automatic check_alpha(hit_t hit, bit [31:0] mask, bit [31:0] threshold);
    bit [63:0] coordinates;
    bit [63:0] texel;
    bit [31:0] s;
    bit [31:0] t;
    bit [15:0] u;
    bit [15:0] v;
    bit [1:0] expected;
    bit [1:0] code;
    request_t requests[$];
    string hazard;

    u = hit[127:112];
    v = hit[143:128];
    coordinates = texel_data({32'h0001_0000, hit[55:24]});
    s = {16'd0, u} * {16'd0, coordinates[15:0]} + {16'd0, v} * {16'd0, coordinates[31:16]};
    t = {16'd0, u} * {16'd0, coordinates[47:32]} + {16'd0, v} * {16'd0, coordinates[63:48]};
    texel = texel_data({t, s});
    expected = ({24'd0, texel[31:24]} < threshold || ({8'd0, hit[79:56]} & mask) == 0) ? CODE_IGNORE
                                                                                : CODE_ACCEPT;

    run_thread(ucode, 9'd0, 8'd64, hit, code, requests, hazard);
    expect_true(hazard == "", $sformatf("alpha hazard %s", hazard));
    expect_true(code == expected, $sformatf("alpha code %0d, by hand %0d", code, expected));
    expect_true(requests.size() == 2, "alpha request count");
    if (requests.size() == 2) begin
      expect_true(requests[0].data == {32'h0001_0000, hit[55:24]}, "coordinate request");
      expect_true(requests[1].data == {t, s}, "texel request");
    end
  endtask

  task automatic expect_hazard(instr_t listing[$], string what);
    bit [1:0] code;
    request_t requests[$];
    string hazard;
    for (int i = 0; i < listing.size(); i++) ucode[100+i] = listing[i];
    run_thread(ucode, 9'd100, 8'd64, random_hit(), code, requests, hazard);
    expect_true(hazard != "", $sformatf("no hazard reported for %s", what));
    if (hazard != "") $display("model flags %s: %s", what, hazard);
  endtask

  initial begin
    instr_t listing[$];
    hit_t hits[MAX_LANES];
    bit [1:0] codes[MAX_LANES];
    bit [1:0] code;
    request_t requests[$];
    string hazard;
    int steps;
    int accepted;

    errors = 0;
    checks = 0;
    seed = 64'h0123_4567_89AB_CDEF;
    for (int pc = 0; pc < UCODE_DEPTH; pc++) ucode[pc] = verdict(3'd0, CODE_TERMINATE, CODE_TERMINATE);

    // alpha test against the hand calculation
    alpha_program(alpha, 32'h7, 32'd128);
    for (int i = 0; i < 16; i++) ucode[i] = alpha[i];
    accepted = 0;
    for (int n = 0; n < 200; n++) begin
      hit_t hit;
      hit = random_hit();
      check_alpha(hit, 32'h7, 32'd128);
      run_thread(ucode, 9'd0, 8'd64, hit, code, requests, hazard);
      if (code == CODE_ACCEPT) accepted++;
    end
    $display("model alpha test: %0d of 200 accepted", accepted);
    expect_true(accepted > 40 && accepted < 160, "alpha verdicts are a mix");

    // step limit
    run_thread(ucode, 9'd0, 8'd16, random_hit(), code, requests, hazard);
    expect_true(code != CODE_DEFER, "step limit 16 runs the alpha test");
    run_thread(ucode, 9'd0, 8'd15, random_hit(), code, requests, hazard);
    expect_true(code == CODE_DEFER && requests.size() == 2, "step limit 15 defers at the verdict");
    run_thread(ucode, 9'd0, 8'd0, random_hit(), code, requests, hazard);
    expect_true(code == CODE_DEFER && requests.size() == 0, "step limit 0 defers at once");

    // branches
    for (int t = 0; t < MAX_LANES; t++) begin
      hits[t] = random_hit();
      hits[t][55:24] = (t < 3) ? 32'd17 : 32'd42;
    end
    ucode[200] = branch_imm(3'd1, 32'd17, 9'd203, 3'd7);
    ucode[201] = verdict(3'd1, CODE_IGNORE, CODE_ACCEPT);
    ucode[203] = verdict(3'd1, CODE_TERMINATE, CODE_ACCEPT);
    run_warp(ucode, 9'd200, 8'd64, 8, hits, codes, requests, hazard, steps);
    expect_true(codes[0] == CODE_DEFER && codes[7] == CODE_DEFER, "divergent branch defers");
    run_warp(ucode, 9'd200, 8'd64, 3, hits, codes, requests, hazard, steps);
    expect_true(codes[0] == CODE_TERMINATE && codes[2] == CODE_TERMINATE, "uniform branch taken");
    for (int t = 0; t < MAX_LANES; t++) hits[t][55:24] = 32'd42;
    run_warp(ucode, 9'd200, 8'd64, 8, hits, codes, requests, hazard, steps);
    expect_true(codes[0] == CODE_IGNORE && codes[7] == CODE_IGNORE && steps == 2,
                "uniform branch not taken");

    // unsupported instructions
    ucode[300] = alu_imm(OP_ADD, 3'd0, 3'd1, 32'd1, 3'd3);
    run_thread(ucode, 9'd300, 8'd64, random_hit(), code, requests, hazard);
    expect_true(code == CODE_DEFER, "write of r0 defers");
    ucode[300] = tex_imm(3'd7, 3'd1, 32'd0, 1'b1, 3'd3, 1'b1);
    run_thread(ucode, 9'd300, 8'd64, random_hit(), code, requests, hazard);
    expect_true(code == CODE_DEFER && requests.size() == 0, "paired fetch into r7 defers unsent");
    ucode[300] = verdict(3'd1, CODE_TERMINATE, CODE_TERMINATE) | (64'd1 << 29);
    run_thread(ucode, 9'd300, 8'd64, random_hit(), code, requests, hazard);
    expect_true(code == CODE_DEFER, "reserved bit defers");

    // hazards that the model must report
    listing = {};
    for (int i = 0; i < 16; i++) listing.push_back(alpha[i]);
    listing[1][2:0] = 3'd3;
    expect_hazard(listing, "a short stall after AND");
    listing[1][2:0] = 3'd7;
    listing[2][3] = 1'b0;
    expect_hazard(listing, "coordinates read without a WAIT");
    listing = {alu_reg(OP_ADD, 3'd5, 3'd6, 3'd1, 3'd7), verdict(3'd5, 2'd0, 2'd1)};
    expect_hazard(listing, "r6 read before written");
    listing = {branch_reg(3'd1, 3'd1, 9'd101, 3'd3), alu_imm(OP_ADD, 3'd5, 3'd1, 32'd1, 3'd3),
               alu_imm(OP_ADD, 3'd5, 3'd5, 32'd1, 3'd3), verdict(3'd5, 2'd0, 2'd1)};
    expect_hazard(listing, "a dependent add three cycles on");

    $display("model self-test: %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
