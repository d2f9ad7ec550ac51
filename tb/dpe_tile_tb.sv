// Southerly-DPE tile testbench
module dpe_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpe_check_pkg::*;

  localparam int ROWS = 4;

  // Edges from a block's multiply to its pass result in the result register (I+2 to I+9).
  localparam int CAPTURE_EDGES = 7;

  // clock

  real clk_period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // design

  logic reset = 1'b1;
  logic stall = 1'b0;
  logic tile_en = 1'b0;
  logic act_valid = 1'b0;
  logic [3:0] act_tag = '0;
  logic [143:0] act_data = '0;
  logic [1:0] wgt_valid = '0;
  logic wgt_bank = 1'b0;
  logic [143:0] wgt_data = '0;
  logic tok_in_valid = 1'b0;
  logic [1:0] tok_in_hops = '0;
  logic [4:0] tok_in_col = '0;
  logic [127:0] res_in_data = '0;
  logic tok_out_valid;
  logic [1:0] tok_out_hops;
  logic [4:0] tok_out_col;
  logic [127:0] res_out_data;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  dpe_tile dut (
    .clk(clk),
    .reset(reset),
    .stall(stall),
    .tile_en(tile_en),
    .act_valid(act_valid),
    .act_tag(act_tag),
    .act_data(act_data),
    .wgt_valid(wgt_valid),
    .wgt_bank(wgt_bank),
    .wgt_data(wgt_data),
    .tok_in_valid(tok_in_valid),
    .tok_in_hops(tok_in_hops),
    .tok_in_col(tok_in_col),
    .res_in_data(res_in_data),
    .tok_out_valid(tok_out_valid),
    .tok_out_hops(tok_out_hops),
    .tok_out_col(tok_out_col),
    .res_out_data(res_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping

  string test_name = "basic";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 60000;
  int error_count = 0;
  longint reads_checked = 0;
  longint passes_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic logic [143:0] random_bits144();
    return {16'($urandom), $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] random_bits128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // stimulus plans, issued by the bench acting as the top

  typedef struct packed {
    logic [15:0] gap;
    logic [1:0] row;
    logic pass_last;
    logic bank;
    logic [143:0] data;
  } block_plan_t;

  typedef struct packed {
    logic [15:0] gap;
    logic [1:0] columns;
    logic bank;
    logic [143:0] data;
  } weight_plan_t;

  typedef struct packed {
    logic [15:0] gap;
    logic [1:0] hops;
    logic [4:0] column;
    logic [127:0] chain;
  } token_plan_t;

  block_plan_t block_plans[$];
  weight_plan_t weight_plans[$];
  token_plan_t token_plans[$];

  // tile model, registers as the tile holds them

  logic model_reset_q = 1'b0;
  logic model_enable_q = 1'b0;
  logic model_stall_q = 1'b0;
  bit judged = 1'b0;

  logic model_act_valid = 1'b0;
  logic [3:0] model_act_tag;
  logic [143:0] model_act_data;
  logic [1:0] model_wgt_valid = '0;
  logic model_wgt_bank;
  logic [143:0] model_wgt_data;
  logic model_tok_valid = 1'b0;
  logic [1:0] model_tok_hops;
  logic [4:0] model_tok_col;
  logic [127:0] model_chain;

  logic model_out_valid = 1'b0;
  logic [1:0] model_out_hops;
  logic [4:0] model_out_col;
  logic [127:0] model_out_data;
  bit model_out_known = 1'b0;

  logic [143:0] model_banks[2][2];
  bit model_bank_known[2][2];
  logic [31:0] model_sums[2][ROWS];
  bit model_sums_known[2];
  logic [127:0] model_results[2];
  bit model_results_known[2];

  typedef struct packed {
    logic [7:0] countdown;
    logic known0;
    logic known1;
    logic [127:0] result0;
    logic [127:0] result1;
  } capture_t;

  capture_t model_captures[$];

  function automatic void model_clear();
    model_act_valid = 1'b0;
    model_wgt_valid = '0;
    model_tok_valid = 1'b0;
    model_out_valid = 1'b0;
    model_captures.delete();
    /* verilator unroll_disable */
    for (int column = 0; column < 2; column++) begin
      model_sums_known[column] = 1'b1;
      model_results_known[column] = 1'b0;
      model_bank_known[column][0] = 1'b0;
      model_bank_known[column][1] = 1'b0;
      /* verilator unroll_disable */
      for (int row = 0; row < ROWS; row++) model_sums[column][row] = FP32_ZERO;
    end
  endfunction

  // one advance edge of every tile register below the root gate
  function automatic void model_advance();
    capture_t capture;
    int bank;
    int row;
    logic [31:0] value;

    // token: reads the result register as it stood before this edge
    model_out_valid = model_tok_valid;
    if (model_tok_valid) begin
      model_out_hops = model_tok_hops - 2'd1;
      model_out_col = model_tok_col;
      if (model_tok_hops == 0) begin
        model_out_data = model_results[model_tok_col[0]];
        model_out_known = model_results_known[model_tok_col[0]];
      end else begin
        model_out_data = model_chain;
        model_out_known = 1'b1;
      end
    end

    // result register
    /* verilator unroll_disable */
    for (int index = 0; index < model_captures.size(); index++) begin
      capture = model_captures[index];
      capture.countdown = capture.countdown - 8'd1;
      model_captures[index] = capture;
    end
    if (model_captures.size() > 0 && model_captures[0].countdown == 0) begin
      capture = model_captures.pop_front();
      model_results[0] = capture.result0;
      model_results[1] = capture.result1;
      model_results_known[0] = capture.known0;
      model_results_known[1] = capture.known1;
    end

    // multiply: the banks as they stood before this edge's write
    if (model_act_valid) begin
      bank = int'(model_act_tag[3]);
      row = int'(model_act_tag[1:0]);
      /* verilator unroll_disable */
      for (int column = 0; column < 2; column++) begin
        if (!model_bank_known[column][bank]) model_sums_known[column] = 1'b0;
        value = block_dot(model_act_data, model_banks[column][bank]);
        model_sums[column][row] = fp32_add(model_sums[column][row], value);
      end
      if (model_act_tag[2]) begin
        capture.countdown = 8'(CAPTURE_EDGES);
        capture.known0 = model_sums_known[0];
        capture.known1 = model_sums_known[1];
        capture.result0 = {model_sums[0][3], model_sums[0][2], model_sums[0][1], model_sums[0][0]};
        capture.result1 = {model_sums[1][3], model_sums[1][2], model_sums[1][1], model_sums[1][0]};
        model_captures.push_back(capture);
        /* verilator unroll_disable */
        for (int column = 0; column < 2; column++) begin
          model_sums_known[column] = 1'b1;
          /* verilator unroll_disable */
          for (int sum_row = 0; sum_row < ROWS; sum_row++) model_sums[column][sum_row] = FP32_ZERO;
        end
        passes_seen++;
      end
    end

    // bank write
    /* verilator unroll_disable */
    for (int column = 0; column < 2; column++) begin
      if (model_wgt_valid[column]) begin
        model_banks[column][model_wgt_bank] = model_wgt_data;
        model_bank_known[column][model_wgt_bank] = 1'b1;
      end
    end

    // input registers
    model_act_valid = act_valid;
    model_act_tag = act_tag;
    model_act_data = act_data;
    model_wgt_valid = wgt_valid;
    model_wgt_bank = wgt_bank;
    model_wgt_data = wgt_data;
    model_tok_valid = tok_in_valid;
    model_tok_hops = tok_in_hops;
    model_tok_col = tok_in_col;
    model_chain = res_in_data;
  endfunction

  // the bench as the top: issues at advance edges only

  longint advance_index = 0;
  longint last_row_issue[ROWS] = '{-100, -100, -100, -100};
  longint awake_since = -1;
  longint last_activity = 0;
  bit random_stall = 1'b0;
  int stall_percent = 0;

  // Idle pins keep their last value when set, as the top's gated row and token registers do.
  bit hold_idle = 1'b0;

  function automatic bit tile_awake();
    return tile_en && awake_since >= 0 && cycle - awake_since >= 3;
  endfunction

  function automatic void top_issue();
    block_plan_t block;
    weight_plan_t weight;
    token_plan_t token;

    act_valid <= 1'b0;
    if (!hold_idle) begin
      act_tag <= 4'($urandom);
      act_data <= random_bits144();
    end
    if (block_plans.size() > 0 && tile_awake()) begin
      block = block_plans.pop_front();
      if (block.gap != 0) begin
        block.gap = block.gap - 16'd1;
        block_plans.push_front(block);
      end else if (advance_index - last_row_issue[block.row] < 4) begin
        block_plans.push_front(block);
      end else begin
        act_valid <= 1'b1;
        act_tag <= {block.bank, block.pass_last, block.row};
        act_data <= block.data;
        last_row_issue[block.row] = advance_index;
        last_activity = cycle;
      end
    end

    wgt_valid <= '0;
    if (!hold_idle) begin
      wgt_bank <= 1'($urandom);
      wgt_data <= random_bits144();
    end
    if (weight_plans.size() > 0 && tile_awake()) begin
      weight = weight_plans.pop_front();
      if (weight.gap != 0) begin
        weight.gap = weight.gap - 16'd1;
        weight_plans.push_front(weight);
      end else begin
        wgt_valid <= weight.columns;
        wgt_bank <= weight.bank;
        wgt_data <= weight.data;
        last_activity = cycle;
      end
    end

    tok_in_valid <= 1'b0;
    if (!hold_idle) begin
      tok_in_hops <= 2'($urandom);
      tok_in_col <= 5'($urandom);
      res_in_data <= random_bits128();
    end
    if (token_plans.size() > 0 && tile_awake()) begin
      token = token_plans.pop_front();
      if (token.gap != 0) begin
        token.gap = token.gap - 16'd1;
        token_plans.push_front(token);
      end else begin
        tok_in_valid <= 1'b1;
        tok_in_hops <= token.hops;
        tok_in_col <= token.column;
        res_in_data <= token.chain;
        last_activity = cycle;
      end
    end
    advance_index++;
  endfunction

  // every edge: check the outputs, step the model, then drive the next inputs

  real block_times[$];

  always @(posedge clk) begin
    if (judged) begin
      if (tok_out_valid !== model_out_valid) begin
        fail($sformatf("tok_out_valid %b, expected %b", tok_out_valid, model_out_valid));
      end else if (model_out_valid) begin
        if (tok_out_hops !== model_out_hops || tok_out_col !== model_out_col) begin
          fail($sformatf("token out hops %0d column %0d, expected hops %0d column %0d", tok_out_hops, tok_out_col, model_out_hops, model_out_col));
        end
        if (model_out_known) begin
          reads_checked++;
          if (res_out_data !== model_out_data) begin
            fail($sformatf("res_out_data %h, expected %h (token column %0d)", res_out_data, model_out_data, model_out_col));
          end
        end
      end
    end

    if (model_reset_q) begin
      model_clear();
      judged = 1'b1;
    end else if (model_enable_q && !model_stall_q) begin
      if (act_valid) block_times.push_back($realtime);
      model_advance();
    end

    if (!model_stall_q && !reset) top_issue();
    if (reset) begin
      act_valid <= 1'b0;
      wgt_valid <= '0;
      tok_in_valid <= 1'b0;
    end

    model_reset_q = reset;
    model_enable_q = tile_en;
    model_stall_q = stall;

    if (random_stall) stall <= $urandom_range(99) < stall_percent;
  end

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR: watchdog expired after %0d edges in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // plans

  function automatic void plan_block(input int row, input bit pass_last, input bit bank, input logic [143:0] data, input int gap);
    block_plan_t block;
    block.row = 2'(row);
    block.pass_last = pass_last;
    block.bank = bank;
    block.data = data;
    block.gap = 16'(gap);
    block_plans.push_back(block);
  endfunction

  function automatic void plan_weight(input logic [1:0] columns, input bit bank, input logic [143:0] data, input int gap);
    weight_plan_t weight;
    weight.columns = columns;
    weight.bank = bank;
    weight.data = data;
    weight.gap = 16'(gap);
    weight_plans.push_back(weight);
  endfunction

  function automatic void plan_token(input int hops, input int column, input int gap);
    token_plan_t token;
    token.hops = 2'(hops);
    token.column = 5'(column);
    token.chain = random_bits128();
    token.gap = 16'(gap);
    token_plans.push_back(token);
  endfunction

  function automatic void plan_chain(input int hops, input int column, input logic [127:0] chain, input int gap);
    token_plan_t token;
    token.hops = 2'(hops);
    token.column = 5'(column);
    token.chain = chain;
    token.gap = 16'(gap);
    token_plans.push_back(token);
  endfunction

  function automatic logic [143:0] random_block(input int exponent_low, input int exponent_high);
    logic [143:0] block;
    block = random_bits144();
    block[143:136] = 8'($urandom_range(exponent_high, exponent_low));
    return block;
  endfunction

  function automatic logic [143:0] edgy_block();
    logic [143:0] block;
    int choice;
    block = random_block(118, 136);
    choice = $urandom_range(99);
    if (choice < 4) block[143:136] = 8'd255;
    else if (choice < 10) block[143:136] = 8'($urandom_range(254, 240));
    else if (choice < 16) block[143:136] = 8'($urandom_range(12, 0));
    else if (choice < 22) block[127:0] = '0;
    return block;
  endfunction

  // both columns' results, read at the end of a pass
  function automatic void plan_reads(input int gap);
    plan_token(0, 0, gap);
    plan_token(0, 1, 0);
    plan_token($urandom_range(3, 1), $urandom_range(31), 0);
    plan_token(0, 1, $urandom_range(2));
    plan_token(0, 0, 0);
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (block_plans.size() != 0 || weight_plans.size() != 0 || token_plans.size() != 0 || model_act_valid ||
           model_wgt_valid != 0 || model_tok_valid || model_out_valid || model_captures.size() != 0 || cycle - last_activity < 16) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tile did not go quiet: %0d blocks, %0d weights, %0d tokens left", block_plans.size(), weight_plans.size(), token_plans.size()));
        return;
      end
    end
  endtask

  task automatic wake();
    @(negedge clk);
    tile_en = 1'b1;
    awake_since = cycle;
  endtask

  task automatic sleep();
    wait_quiet(4000);
    @(negedge clk);
    tile_en = 1'b0;
    awake_since = -1;
  endtask

  task automatic reset_tile(input int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic load_banks();
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++) begin
      plan_weight(2'b01, 1'(bank), random_block(118, 136), 0);
      plan_weight(2'b10, 1'(bank), random_block(118, 136), 0);
    end
  endtask

  // a pass of the given length over interleaved rows
  function automatic void plan_pass(input int blocks, input bit bank, input int gap);
    for (int index = 0; index < blocks; index++) begin
      plan_block(index % ROWS, index == blocks - 1, bank, random_block(118, 136), index == 0 ? gap : 0);
    end
  endfunction

  // directed sums
  //
  // The weight scales elements 0 to 7 by -512, elements 8 to 11 by 4 and element 14 by 1 (pair 7
  // shifted on both sides), so a block gives S = -4096 * high + 16 * middle + low and the sums
  // below are exact choices.

  function automatic logic [143:0] pass_weight(input int exponent);
    logic [143:0] block;
    block = '0;
    for (int element = 0; element < 8; element++) block[8*element +: 8] = 8'h80;
    for (int element = 8; element < 12; element++) block[8*element +: 8] = 8'd1;
    block[8*14 +: 8] = 8'd1;
    block[8*15 +: 8] = 8'd1;
    block[135] = 1'b1;
    block[143:136] = 8'(exponent);
    return block;
  endfunction

  function automatic logic [143:0] sum_block(input int high, input int middle, input int low, input int exponent);
    logic [143:0] block;
    block = '0;
    for (int element = 0; element < 8; element++) block[8*element +: 8] = 8'(high);
    for (int element = 8; element < 12; element++) block[8*element +: 8] = 8'(middle);
    block[8*14 +: 8] = 8'(low);
    block[135] = 1'b1;
    block[143:136] = 8'(exponent);
    return block;
  endfunction

  task automatic test_directed();
    reset_tile(3);
    wake();
    plan_weight(2'b11, 1'b0, pass_weight(127), 0);

    // Rows 0 and 1 build 1 + 2^-6 - 2^-23 and 1 + 31/64 - 2^-23 and then add 0.75 ulp, so the
    // rounding carry runs through fraction bits 16 to 0 and 21 to 0 apart from bit 17. Row 2
    // adds -1.98 * 2^127 to +inf, which must stay +inf. Row 3 adds to 1.0 a value 7 exponents
    // down whose only bit below the guard and round bits must still round the sum up.
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, 65, 135), 4);
    plan_block(1, 1'b0, 1'b0, sum_block(0, 0, 95, 135), 0);
    plan_block(2, 1'b0, 1'b0, sum_block(-128, 0, 0, 254), 0);
    plan_block(3, 1'b0, 1'b0, sum_block(-128, 0, 0, 122), 0);
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, -1, 118), 0);
    plan_block(1, 1'b0, 1'b0, sum_block(0, 0, -1, 118), 0);
    plan_block(2, 1'b0, 1'b0, sum_block(127, 0, 0, 250), 0);
    plan_block(3, 1'b0, 1'b0, sum_block(-128, 0, 5, 115), 0);
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, 3, 116), 0);
    plan_block(1, 1'b1, 1'b0, sum_block(0, 0, 3, 116), 0);
    plan_reads(12);

    // Then rows 0 and 1 carry negative sums through 22 and 18 fraction bits, infinity arrives
    // second in row 2, and the value in row 3 sits 15 exponents down.
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, -3, 140), 0);
    plan_block(1, 1'b0, 1'b0, sum_block(0, 0, -33, 136), 0);
    plan_block(2, 1'b0, 1'b0, sum_block(127, 0, 0, 250), 0);
    plan_block(3, 1'b0, 1'b0, sum_block(-128, 0, 0, 130), 0);
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, 1, 118), 0);
    plan_block(1, 1'b0, 1'b0, sum_block(0, 0, 1, 118), 0);
    plan_block(2, 1'b0, 1'b0, sum_block(-128, 0, 0, 254), 0);
    plan_block(3, 1'b0, 1'b0, sum_block(-128, 80, 0, 115), 0);
    plan_block(0, 1'b0, 1'b0, sum_block(0, 0, -3, 116), 0);
    plan_block(1, 1'b1, 1'b0, sum_block(0, 0, -3, 116), 0);
    plan_reads(12);
    wait_quiet(1000);
  endtask

  // tests

  task automatic test_basic();
    logic [143:0] ones;
    ones = {8'd127, 8'h00, {16{8'h40}}};
    reset_tile(4);
    wake();

    // 1.0 times 1.0 over 16 elements, then a second set twice as large
    plan_weight(2'b11, 1'b0, ones, 0);
    plan_weight(2'b11, 1'b1, {8'd128, 8'h00, {16{8'h40}}}, 0);
    /* verilator unroll_disable */
    for (int row = 0; row < ROWS; row++) plan_block(row, 1'b0, 1'b0, ones, row == 0 ? 3 : 0);
    /* verilator unroll_disable */
    for (int row = 0; row < ROWS; row++) plan_block(row, row == ROWS - 1, 1'b1, ones, 0);
    plan_reads(12);
    wait_quiet(400);

    // bank write on the same edge as a block that uses the bank, and one edge before
    load_banks();
    wait_quiet(400);
    plan_block(0, 1'b0, 1'b0, random_block(120, 132), 0);
    plan_weight(2'b11, 1'b0, random_block(120, 132), 0);
    plan_block(1, 1'b0, 1'b0, random_block(120, 132), 0);
    plan_block(2, 1'b0, 1'b0, random_block(120, 132), 0);
    plan_weight(2'b01, 1'b0, random_block(120, 132), 1);
    plan_block(3, 1'b1, 1'b0, random_block(120, 132), 1);
    plan_reads(10);
    wait_quiet(400);

    // one-row and two-row passes at the row spacing limit
    for (int index = 0; index < 5; index++) plan_block(2, index == 4, 1'b1, random_block(120, 132), 0);
    plan_reads(12);
    for (int index = 0; index < 6; index++) plan_block(index % 2, index == 5, 1'b0, random_block(120, 132), 0);
    plan_reads(12);

    // reads right on the capture edge, before and after it
    plan_pass(8, 1'b1, 0);
    for (int gap = 0; gap < 12; gap++) plan_token(0, gap % 2, 0);
    plan_pass(4, 1'b0, 0);
    plan_token(0, 0, 4);
    plan_token(0, 1, 0);
    plan_token(0, 0, 0);
    plan_token(0, 1, 0);

    // tokens for other tiles pass the chain through
    for (int index = 0; index < 12; index++) plan_token(1 + index % 3, $urandom_range(31), $urandom_range(1));

    // isolated blocks
    for (int index = 0; index < 5; index++) plan_block(index % ROWS, index == 4, 1'b1, random_block(120, 132), 20);
    plan_reads(12);
    wait_quiet(2000);
  endtask

  task automatic random_traffic(input int passes, input bit edgy);
    int blocks;
    for (int pass = 0; pass < passes; pass++) begin
      blocks = $urandom_range(3) == 0 ? $urandom_range(3, 1) : $urandom_range(16, 4);
      for (int index = 0; index < blocks; index++) begin
        plan_block($urandom_range(3), index == blocks - 1, 1'($urandom), edgy ? edgy_block() : random_block(116, 138),
                   $urandom_range(4) == 0 ? $urandom_range(6) : 0);
      end
      repeat ($urandom_range(3)) plan_weight(2'($urandom_range(3, 1)), 1'($urandom), random_block(116, 138), $urandom_range(8));
      repeat ($urandom_range(6, 1)) plan_token($urandom_range(3), $urandom_range(31), $urandom_range(10));
    end
  endtask

  task automatic test_random(input int stall_chance, input int passes, input bit edgy);
    reset_tile(3);
    wake();
    load_banks();
    wait_quiet(400);
    random_stall = stall_chance > 0;
    stall_percent = stall_chance;
    for (int round = 0; round < 4; round++) begin
      random_traffic(passes, edgy);
      wait_quiet(20000);

      // the tile sleeps between rounds, with the stall still moving
      sleep();
      repeat ($urandom_range(30, 5)) @(negedge clk);
      wake();
    end
    random_stall = 1'b0;
    @(negedge clk);
    stall = 1'b0;
    wait_quiet(100);
  endtask

  task automatic test_reset_enable();
    reset_tile(2);
    wake();
    load_banks();
    plan_pass(8, 1'b0, 5);
    plan_reads(12);
    wait_quiet(400);

    // half a pass, asleep for a while, then the rest of it
    for (int index = 0; index < 6; index++) plan_block(index % ROWS, 1'b0, 1'b1, random_block(120, 132), 0);
    sleep();
    random_stall = 1'b1;
    stall_percent = 30;
    repeat (40) @(negedge clk);
    random_stall = 1'b0;
    @(negedge clk);
    stall = 1'b0;
    repeat (3) @(negedge clk);
    wake();
    for (int index = 0; index < 6; index++) plan_block(index % ROWS, index == 5, 1'b1, random_block(120, 132), 0);
    plan_reads(12);
    wait_quiet(400);

    // a result read after a long sleep
    sleep();
    repeat (50) @(negedge clk);
    wake();
    plan_reads(0);
    wait_quiet(400);

    // reset while asleep clears a half-done pass
    for (int index = 0; index < 5; index++) plan_block(index % ROWS, 1'b0, 1'b0, random_block(120, 132), 0);
    sleep();
    reset_tile(2);
    wake();
    load_banks();
    plan_pass(8, 1'b1, 5);
    plan_reads(12);
    wait_quiet(400);

    // reset in mid-traffic, with stalls running
    random_stall = 1'b1;
    stall_percent = 25;
    for (int trial = 0; trial < 6; trial++) begin
      load_banks();
      random_traffic(4, 1'b0);
      repeat ($urandom_range(60, 5)) @(negedge clk);
      @(negedge clk);
      reset = 1'b1;
      block_plans.delete();
      weight_plans.delete();
      token_plans.delete();
      repeat (1 + trial % 3) @(negedge clk);
      reset = 1'b0;
      repeat (2) @(negedge clk);
      load_banks();
      plan_pass(6, 1'b0, 5);
      plan_reads(14);
      wait_quiet(2000);
    end
    random_stall = 1'b0;
    @(negedge clk);
    stall = 1'b0;

    // stall held high across a sleep and a wake
    plan_pass(8, 1'b1, 0);
    plan_reads(12);
    wait_quiet(400);
    sleep();
    @(negedge clk);
    stall = 1'b1;
    repeat (10) @(negedge clk);
    wake();
    plan_pass(4, 1'b0, 0);
    plan_reads(12);
    repeat (20) @(negedge clk);
    stall = 1'b0;
    wait_quiet(400);
  endtask

  // sustained workload
  //
  // The tile gets what u_tile_x1y1 gets in the top's sustained workload. Slot n is the nth
  // issue after the tile wakes. The weight port takes one block per cycle, set s column c in
  // slot 32s + c, so the tile's row register changes on its row's 8 columns and writes the
  // tile's own 2. Passes of 32 interleaved blocks follow without a gap from slot 32, and token
  // i of a pass reaches tile x at 2 + i + 2x slots after the pass_last block, carrying the
  // result of a tile further west or else the zeros from the chain's start.

  localparam int WORKLOAD_X = 1;
  localparam int WORKLOAD_Y = 1;

  task automatic test_workload();
    int passes;
    int slot;
    int next_weight;
    int next_token;
    int pass_end;
    int index;
    int target;
    int first;
    int last;
    logic [1:0] columns;
    real rate;

    passes = 24;
    reset_tile(3);
    hold_idle = 1'b1;
    wake();

    // weight sets, bank s % 2
    next_weight = 0;
    for (int set = 0; set < passes; set++) begin
      for (int column = 0; column < 8; column++) begin
        slot = 32 * set + 8 * WORKLOAD_Y + column;
        columns = 2'b00;
        if (column == 2 * WORKLOAD_X) columns = 2'b01;
        if (column == 2 * WORKLOAD_X + 1) columns = 2'b10;
        plan_weight(columns, 1'(set), random_block(118, 136), slot - next_weight);
        next_weight = slot + 1;
      end
    end

    // passes and their read tokens, east tiles first
    next_token = 0;
    for (int pass = 0; pass < passes; pass++) begin
      plan_pass(32, 1'(pass), pass == 0 ? 32 : 0);
      pass_end = 32 + 32 * pass + 31;
      for (int group = 0; group < 4; group++) begin
        target = 3 - group;
        for (int k = 0; k < 2; k++) begin
          index = 8 * group + 2 * WORKLOAD_Y + k;
          slot = pass_end + 2 + index + 2 * WORKLOAD_X;
          plan_chain((target - WORKLOAD_X) & 3, 8 * WORKLOAD_Y + 2 * target + k, target < WORKLOAD_X ? random_bits128() : '0,
                     slot - next_token);
          next_token = slot + 1;
        end
      end
    end
    wait_quiet(4000);
    hold_idle = 1'b0;

    // one block per cycle from the third pass on
    first = 64;
    last = passes * 32 - 1;
    if (block_times.size() == passes * 32) begin
      rate = 100.0 * real'(last - first) / ((block_times[last] - block_times[first]) / clk_period_ns);
      $display("FIGURE sustained_start_ns %0.3f", block_times[first]);
      $display("FIGURE sustained_end_ns %0.3f", block_times[last]);
      if (rate < 99.99) fail($sformatf("tile took %0.2f blocks per 100 cycles, not one per cycle", rate));
    end else begin
      fail($sformatf("tile took %0d blocks, expected %0d", block_times.size(), passes * 32));
    end
    if (passes_seen != passes) fail($sformatf("%0d passes ended, expected %0d", passes_seen, passes));
  endtask

  // top

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_clear();

    case (test_name)
      "basic": test_basic();
      "random": test_random(0, 120, 1'b0);
      "stall": test_random(35, 120, 1'b0);
      "edges": begin
        test_directed();
        test_random(20, 80, 1'b1);
      end
      "reset_enable": test_reset_enable();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (10) @(negedge clk);
    if (reads_checked == 0) fail("no result was read");
    $display("test %s: %0d passes, %0d chain reads checked, %0d errors", test_name, passes_seen, reads_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
