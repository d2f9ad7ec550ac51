// Southerly-DPE top-level testbench
module dpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dpe_check_pkg::*;

  localparam int COLUMNS = 32;
  localparam int ROWS = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_BEATS = 12'h014;
  localparam logic [11:0] ADDR_STALLS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4450_4531;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;

  // The ports refuse transfers from the fifth edge that samples rst_n low (s5) through the
  // sixth that samples it high (d5), and take them again from d6.
  localparam int RESET_SETTLE = 6;

  // A beat leaves two edges after it is written into the collection buffer (output register, then transfer).
  localparam int DRAIN_OUTPUT_EDGES = 2;

  // With the tiles on and nothing holding it, the first beat of a pass is valid 15 cycles after the
  // pass_last transfer, so it leaves at the 16th edge.
  localparam int FIRST_BEAT_EDGES = 16;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;

  // clocks

  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk runs slightly off 10 ns and off phase, so its edges walk across the clk edges
  initial begin
    #2.371;
    forever #5.019 pclk = ~pclk;
  end

  // design

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic act_valid = 1'b0;
  logic [143:0] act_data = '0;
  logic [3:0] act_tag = '0;
  logic act_ready;
  logic wgt_valid = 1'b0;
  logic [143:0] wgt_data = '0;
  logic [5:0] wgt_tag = '0;
  logic wgt_ready;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic [4:0] res_tag;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  dpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .act_valid(act_valid),
    .act_ready(act_ready),
    .act_data(act_data),
    .act_tag(act_tag),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_tag(wgt_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bookkeeping

  string test_name = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int error_count = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) $display("ERROR at %0.3f ns (edge %0d): %s", $realtime, cycle, message);
  endfunction

  function automatic logic [143:0] random_bits144();
    return {16'($urandom), $urandom, $urandom, $urandom, $urandom};
  endfunction

  // reference model
  //
  // The model follows the transfer order at the ports. Weight sets are kept in the order they
  // complete, and each accepted block is evaluated once the set it uses is complete.

  typedef struct packed {
    logic [COLUMNS-1:0] known;
    logic [COLUMNS-1:0][143:0] data;
  } weight_set_t;

  typedef struct packed {
    logic [3:0] tag;
    logic [143:0] data;
  } block_t;

  typedef struct packed {
    logic [4:0] tag;
    logic [127:0] data;
  } beat_t;

  weight_set_t model_sets[$];
  weight_set_t model_bank_last[2];
  weight_set_t model_building;
  logic [COLUMNS-1:0] model_written = '0;
  int model_load_bank = 0;
  logic model_dup_error = 1'b0;
  logic model_missing_error = 1'b0;
  bit model_errors_known = 1'b0;
  block_t model_blocks[$];
  logic [31:0] model_sums[COLUMNS][ROWS];
  int model_passes = 0;
  beat_t expect_beats[$];
  beat_t file_beats[$];
  bit check_file = 1'b0;

  // The banks keep their contents through rst_n, but a set that was loading when the reset
  // came leaves them partly written, so the bench forgets them unless the reset came at idle.
  function automatic void model_reset(input bit keep_banks);
    model_sets.delete();
    model_blocks.delete();
    expect_beats.delete();
    file_beats.delete();
    if (!keep_banks) begin
      model_bank_last[0] = '0;
      model_bank_last[1] = '0;
    end
    model_building = model_bank_last[0];
    model_dup_error = 1'b0;
    model_missing_error = 1'b0;
    model_errors_known = 1'b1;
    model_written = '0;
    model_load_bank = 0;
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < ROWS; row++) begin
        model_sums[column][row] = FP32_ZERO;
      end
    end
  endfunction

  function automatic void model_run();
    block_t block;
    beat_t beat;
    int row;
    int column;
    while (model_blocks.size() > 0 && model_sets.size() > 0) begin
      block = model_blocks.pop_front();
      row = int'(block.tag[1:0]);
      if (model_sets[0].known != '1) fail("bench error: a block uses a weight column that was never loaded");
      for (column = 0; column < COLUMNS; column++) begin
        model_sums[column][row] = fp32_add(model_sums[column][row], block_dot(block.data, model_sets[0].data[column]));
      end
      if (block.tag[2]) void'(model_sets.pop_front());
      if (block.tag[3]) begin
        /* verilator unroll_disable */
        for (int index = 0; index < COLUMNS; index++) begin
          column = token_column(index);
          beat.tag = 5'(column);
          beat.data = {model_sums[column][3], model_sums[column][2], model_sums[column][1], model_sums[column][0]};
          expect_beats.push_back(beat);
          /* verilator unroll_disable */
          for (int sum_row = 0; sum_row < ROWS; sum_row++) begin
            model_sums[column][sum_row] = FP32_ZERO;
          end
        end
        model_passes++;
      end
    end
  endfunction

  function automatic void model_weight(input logic [143:0] data, input logic [5:0] tag);
    int column;
    column = int'(tag[4:0]);
    if (model_written[column]) model_dup_error = 1'b1;
    model_written[column] = 1'b1;
    model_building.data[column] = data;
    model_building.known[column] = 1'b1;
    if (tag[5]) begin
      if (model_written != '1) model_missing_error = 1'b1;
      model_sets.push_back(model_building);
      model_bank_last[model_load_bank] = model_building;
      model_load_bank ^= 1;

      // a column missing from a set keeps the older set of that bank
      model_building = model_bank_last[model_load_bank];
      model_written = '0;
      model_run();
    end
  endfunction

  function automatic void model_block(input logic [143:0] data, input logic [3:0] tag);
    block_t block;
    block.tag = tag;
    block.data = data;
    model_blocks.push_back(block);
    model_run();
  endfunction

  // activation and weight sources

  typedef struct packed {
    logic [15:0] gap;
    logic [3:0] tag;
    logic [143:0] data;
  } act_send_t;

  typedef struct packed {
    logic [15:0] gap;
    logic [5:0] tag;
    logic [143:0] data;
  } wgt_send_t;

  act_send_t act_queue[$];
  wgt_send_t wgt_queue[$];
  bit act_offering = 1'b0;
  bit wgt_offering = 1'b0;
  longint act_accepted = 0;
  longint wgt_accepted = 0;
  longint beats_delivered = 0;
  longint stall_edges = 0;
  longint act_accept_edge[$];
  real act_accept_time[$];
  longint first_act_after_reset = -1;
  longint first_wgt_after_reset = -1;

  always @(posedge clk) begin
    act_send_t item;
    if (act_valid && act_ready === 1'b1) begin
      model_block(act_data, act_tag);
      act_accepted++;
      act_accept_edge.push_back(cycle);
      act_accept_time.push_back($realtime);
      if (first_act_after_reset < 0) first_act_after_reset = cycle;
      act_offering = 1'b0;
    end
    if (!act_offering && act_queue.size() > 0) begin
      item = act_queue.pop_front();
      if (item.gap != 0) begin
        item.gap = item.gap - 16'd1;
        act_queue.push_front(item);
      end else begin
        act_data <= item.data;
        act_tag <= item.tag;
        act_offering = 1'b1;
      end
    end
    if (!act_offering) begin
      act_data <= random_bits144();
      act_tag <= 4'($urandom);
    end
    act_valid <= act_offering;
  end

  always @(posedge clk) begin
    wgt_send_t item;
    if (wgt_valid && wgt_ready === 1'b1) begin
      model_weight(wgt_data, wgt_tag);
      wgt_accepted++;
      if (first_wgt_after_reset < 0) first_wgt_after_reset = cycle;
      wgt_offering = 1'b0;
    end
    if (!wgt_offering && wgt_queue.size() > 0) begin
      item = wgt_queue.pop_front();
      if (item.gap != 0) begin
        item.gap = item.gap - 16'd1;
        wgt_queue.push_front(item);
      end else begin
        wgt_data <= item.data;
        wgt_tag <= item.tag;
        wgt_offering = 1'b1;
      end
    end
    if (!wgt_offering) begin
      wgt_data <= random_bits144();
      wgt_tag <= 6'($urandom);
    end
    wgt_valid <= wgt_offering;
  end

  // result sink
  //
  // res_ready comes from the sink's own plan and never looks at res_valid.

  int sink_mode = SINK_ALWAYS;
  int sink_ready_percent = 100;
  longint sink_low_from = -1;
  longint sink_low_until = -1;
  longint sink_high_edge = -1;
  bit sink_planned = 1'b1;
  longint ready_without_valid = 0;

  function automatic bit sink_plan(input longint edge_index);
    bit ready;
    ready = 1'b1;
    if (sink_mode == SINK_RANDOM) ready = $urandom_range(99) < sink_ready_percent;
    if (edge_index >= sink_low_from && edge_index < sink_low_until) ready = 1'b0;
    if (edge_index == sink_high_edge) ready = 1'b1;
    return ready;
  endfunction

  always @(posedge clk) begin
    if (res_ready !== sink_planned) fail("res_ready differs from the sink's own plan");
    sink_planned = sink_plan(cycle + 1);
    res_ready <= sink_planned;
  end

  // reset windows, seen from the ports

  bit reset_seen = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_last_low = 0;
  bit core_quiet;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges == 0) core_last_low = core_low_edges;
      core_high_edges++;
      core_low_edges = 0;
    end

    if (core_low_edges >= RESET_SETTLE) reset_seen = 1'b1;

    // no transfer while in reset and in the first cycle after it
    core_quiet = (!rst_n && core_low_edges >= RESET_SETTLE) || (rst_n && core_high_edges <= RESET_SETTLE && core_last_low >= RESET_SETTLE);
    if (core_quiet && (act_ready !== 1'b0 || wgt_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("port ready or valid during reset: act_ready %b wgt_ready %b res_valid %b", act_ready, wgt_ready, res_valid));
    end
    if (rst_n && core_high_edges == RESET_SETTLE + 1 && core_last_low >= RESET_SETTLE && (act_ready !== 1'b1 || wgt_ready !== 1'b1)) begin
      fail($sformatf("ports not ready at d6 after a reset: act_ready %b wgt_ready %b", act_ready, wgt_ready));
    end
  end

  // scoreboard and output stability

  bit held_beat = 1'b0;
  logic [127:0] held_data;
  logic [4:0] held_tag;
  bit record_beats = 1'b0;
  longint beat_edge[$];

  function automatic string beat_text(input logic [4:0] tag, input logic [127:0] data);
    return $sformatf("column %0d rows %h %h %h %h", tag, data[31:0], data[63:32], data[95:64], data[127:96]);
  endfunction

  always @(posedge clk) begin
    beat_t expected;
    if (reset_seen && rst_n && core_high_edges > 1 && held_beat) begin
      if (res_valid !== 1'b1) fail("res_valid fell while res_ready was low");
      else if (res_data !== held_data || res_tag !== held_tag) begin
        fail($sformatf("beat changed while res_ready was low: was %s, now %s", beat_text(held_tag, held_data), beat_text(res_tag, res_data)));
      end
    end
    held_beat = rst_n && res_valid === 1'b1 && !res_ready;
    held_data = res_data;
    held_tag = res_tag;

    if (rst_n && !res_ready) stall_edges++;
    if (rst_n && res_ready && res_valid === 1'b0) ready_without_valid++;

    if (reset_seen && res_valid === 1'b1 && res_ready && !core_quiet) begin
      beats_delivered++;
      if (record_beats) beat_edge.push_back(cycle);
      if (expect_beats.size() == 0) begin
        fail($sformatf("unexpected beat: %s", beat_text(res_tag, res_data)));
      end else begin
        expected = expect_beats.pop_front();
        if (res_tag !== expected.tag || res_data !== expected.data) begin
          fail($sformatf("beat mismatch: expected %s, got %s", beat_text(expected.tag, expected.data), beat_text(res_tag, res_data)));
        end
      end
      if (check_file) begin
        if (file_beats.size() == 0) begin
          fail("beat beyond the end of the case's result file");
        end else begin
          expected = file_beats.pop_front();
          if (res_tag !== expected.tag || res_data !== expected.data) begin
            fail($sformatf("beat mismatch against case file: expected %s, got %s", beat_text(expected.tag, expected.data), beat_text(res_tag, res_data)));
          end
        end
      end
    end
  end

  // port trace for debugging, +trace_from=EDGE +trace_to=EDGE
  longint trace_from = -1;
  longint trace_to = -1;

  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst_n %b act %b/%b tag %h wgt %b/%b tag %h res %b/%b tag %0d data %h", cycle, rst_n, act_valid, act_ready,
               act_tag, wgt_valid, wgt_ready, wgt_tag, res_valid, res_ready, res_tag, res_data);
    end
  end

  always @(negedge pclk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace pclk at %0.3f: presetn %b psel %b penable %b pwrite %b paddr %h pwdata %h prdata %h pready %b pslverr %b",
               $realtime, presetn, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr);
    end
  end

  // watchdog

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("ERROR: watchdog expired after %0d edges in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB

  // Outputs are sampled in the second half of the pclk cycle, which is their value at the next edge.
  logic apb_ready_sample;
  logic apb_error_sample;
  logic [31:0] apb_data_sample;
  int apb_last_waits = 0;

  // APB inputs change 1 ns after the pclk edge. Driven in the same time step as
  // the edge, Verilator lets plain flops see the new value while gated flops
  // see the old one.
  task automatic apb_sample();
    @(negedge pclk);
    apb_ready_sample = pready;
    apb_error_sample = pslverr;
    apb_data_sample = prdata;
    @(posedge pclk) #1;
  endtask

  // Once a transfer is over, the address, data and direction are no longer held.
  function automatic void apb_idle();
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'($urandom);
    paddr <= 12'($urandom);
    pwdata <= $urandom;
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk) #1;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;
    @(posedge pclk) #1;
    penable <= 1'b1;
    waits = 0;
    forever begin
      apb_sample();
      if (apb_ready_sample === 1'b1) break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB access to %h got no pready", address));
        break;
      end
    end
    read_data = apb_data_sample;
    error = apb_error_sample;
    apb_last_waits = waits;
    if (write && read_data !== 32'h0) fail($sformatf("APB write to %h returned prdata %h", address, read_data));
    if (!write && address == ADDR_STATUS && read_data[31:4] !== '0) fail($sformatf("STATUS %h has bits above 3 set", read_data));
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 32'h0, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB read of %h returned pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, write_data, ignored, error);
    if (error !== 1'b0) fail($sformatf("APB write of %h to %h returned pslverr", write_data, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // A CTRL snapshot write followed at once by a second access, with no idle cycle between.
  task automatic apb_pair(input logic [31:0] control, input logic [11:0] address, input logic write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    @(posedge pclk) #1;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b1;
    paddr <= ADDR_CTRL;
    pwdata <= control;
    @(posedge pclk) #1;
    penable <= 1'b1;
    apb_sample();
    if (apb_ready_sample !== 1'b1 || apb_error_sample !== 1'b0) fail("first CTRL write of a pair was not taken cleanly");
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= write_data;
    @(posedge pclk) #1;
    penable <= 1'b1;
    apb_sample();
    if (apb_ready_sample !== 1'b1) fail("second access of a pair waited");
    read_data = apb_data_sample;
    error = apb_error_sample;
    apb_idle();
  endtask

  task automatic wait_request_done();
    logic [31:0] status;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_read(ADDR_STATUS, status);
      if (status[3] === 1'b0) return;
    end
    fail("STATUS request pending never cleared");
  endtask

  task automatic clear_errors();
    apb_write(ADDR_CTRL, 32'h1);
    wait_request_done();
    model_dup_error = 1'b0;
    model_missing_error = 1'b0;
    model_errors_known = 1'b1;
  endtask

  task automatic check_errors(input string what);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if (!model_errors_known) fail("bench error: error flags checked before they were cleared");
    if (status[1:0] !== {model_missing_error, model_dup_error}) begin
      fail($sformatf("%s: STATUS errors %b, expected %b", what, status[1:0], {model_missing_error, model_dup_error}));
    end
  endtask

  // Counters are compared while the ports are quiet, so the snapshot time does not matter.
  longint snapshot_blocks = 0;
  longint snapshot_beats = 0;
  longint snapshot_stalls = 0;

  // the counter copies hold the last snapshot
  task automatic check_copies(input string what);
    apb_expect(ADDR_BLOCKS, 32'(snapshot_blocks), {what, " BLOCKS copy"});
    apb_expect(ADDR_BEATS, 32'(snapshot_beats), {what, " BEATS copy"});
    apb_expect(ADDR_STALLS, 32'(snapshot_stalls), {what, " STALLS copy"});
  endtask

  task automatic check_counters(input string what);
    int mode;
    mode = sink_mode;
    sink_mode = SINK_ALWAYS;
    idle_cycles(4);
    apb_write(ADDR_CTRL, 32'h2);
    wait_request_done();
    apb_expect(ADDR_BLOCKS, 32'(act_accepted), {what, " BLOCKS"});
    apb_expect(ADDR_BEATS, 32'(beats_delivered), {what, " BEATS"});
    apb_expect(ADDR_STALLS, 32'(stall_edges), {what, " STALLS"});
    snapshot_blocks = act_accepted;
    snapshot_beats = beats_delivered;
    snapshot_stalls = stall_edges;
    sink_mode = mode;
  endtask

  // resets

  // The old streams are dropped once the reset has reached the ports, and the new ones are
  // offered from then on, so that the first transfer comes in the first cycle after reset.
  task automatic flush_streams(input bit keep_banks);
    act_queue.delete();
    wgt_queue.delete();
    act_offering = 1'b0;
    wgt_offering = 1'b0;
    model_reset(keep_banks);
    act_accepted = 0;
    wgt_accepted = 0;
    beats_delivered = 0;
    stall_edges = 0;
    first_act_after_reset = -1;
    first_wgt_after_reset = -1;
  endtask

  task automatic core_reset(input int cycles, input bit keep_banks = 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_SETTLE) @(negedge clk);
    flush_streams(keep_banks);
    repeat (cycles - RESET_SETTLE) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  task automatic reset_both(input int core_cycles, input int apb_cycles);
    fork
      core_reset(core_cycles);
      apb_reset(apb_cycles);
    join
    repeat (8) @(negedge clk);
  endtask

  // stimulus

  function automatic logic [143:0] random_block(input int exponent_low, input int exponent_high);
    logic [143:0] block;
    block = random_bits144();
    block[143:136] = 8'($urandom_range(exponent_high, exponent_low));
    return block;
  endfunction

  // Mostly moderate exponents, with some that overflow, flush, cancel or carry NaN.
  function automatic logic [143:0] edgy_block();
    logic [143:0] block;
    int choice;
    block = random_block(118, 136);
    choice = $urandom_range(99);
    if (choice < 4) block[143:136] = 8'd255;
    else if (choice < 10) block[143:136] = 8'($urandom_range(254, 240));
    else if (choice < 16) block[143:136] = 8'($urandom_range(12, 0));
    else if (choice < 22) block[127:0] = '0;
    else if (choice < 28) block[127:0] = {16{8'($urandom)}};
    return block;
  endfunction

  logic [143:0] staged_set[COLUMNS];

  function automatic void stage_set(input int exponent_low, input int exponent_high);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      staged_set[column] = random_block(exponent_low, exponent_high);
    end
  endfunction

  function automatic void push_weight(input logic [143:0] data, input int column, input bit set_last, input int gap);
    wgt_send_t item;
    item.data = data;
    item.tag = {set_last, 5'(column)};
    item.gap = 16'(gap);
    wgt_queue.push_back(item);
  endfunction

  // a random set, columns in order, set_last on column 31
  function automatic void push_set(input int gap);
    stage_set(118, 136);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      push_weight(staged_set[column], column, column == COLUMNS - 1, column == 0 ? gap : 0);
    end
  endfunction

  localparam int SET_WHOLE = 0;
  localparam int SET_DUPLICATE = 1;
  localparam int SET_MISSING = 2;

  // a random set in random column order, whole or with one column repeated or left out
  function automatic void push_shuffled_set(input int gap, input int flaw);
    int order[$];
    int pick;
    int swap;
    logic [COLUMNS-1:0] seen;
    stage_set(112, 142);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      order.push_back(column);
    end
    /* verilator unroll_disable */
    for (int index = COLUMNS - 1; index > 0; index--) begin
      pick = $urandom_range(index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
    if (flaw == SET_DUPLICATE) order.insert($urandom_range(COLUMNS - 1, 1), order[$urandom_range(COLUMNS - 2)]);
    if (flaw == SET_MISSING) order.delete($urandom_range(COLUMNS - 1));
    seen = '0;
    /* verilator unroll_disable */
    for (int index = 0; index < order.size(); index++) begin
      push_weight(seen[order[index]] ? random_block(112, 142) : staged_set[order[index]], order[index], index == order.size() - 1,
                  index == 0 ? gap : 0);
      seen[order[index]] = 1'b1;
    end
  endfunction

  function automatic void push_block(input logic [143:0] data, input int row, input bit weight_last, input bit pass_last, input int gap);
    act_send_t item;
    item.data = data;
    item.tag = {pass_last, weight_last, 2'(row)};
    item.gap = 16'(gap);
    act_queue.push_back(item);
  endfunction

  // one pass of the given rows, with pass_last on its last block
  int pass_rows[$];

  function automatic void push_pass(input bit weight_last, input int gap, input int exponent_low, input int exponent_high);
    for (int index = 0; index < pass_rows.size(); index++) begin
      push_block(random_block(exponent_low, exponent_high), pass_rows[index], weight_last && index == pass_rows.size() - 1,
                 index == pass_rows.size() - 1, index == 0 ? gap : 0);
    end
  endfunction

  function automatic void set_rows_interleaved(input int blocks);
    pass_rows.delete();
    /* verilator unroll_disable */
    for (int index = 0; index < blocks; index++) begin
      pass_rows.push_back(index % ROWS);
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

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (act_queue.size() != 0 || act_offering || wgt_queue.size() != 0 || wgt_offering ||
           model_blocks.size() != 0 || expect_beats.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not drain: %0d blocks and %0d weights unsent, %0d blocks waiting for weights, %0d beats missing",
                       what, act_queue.size() + int'(act_offering), wgt_queue.size() + int'(wgt_offering),
                       model_blocks.size(), expect_beats.size()));
        return;
      end
    end
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void sink_low(input longint first_edge, input int edges);
    sink_low_from = first_edge;
    sink_low_until = first_edge + edges;
  endfunction

  // sustained workload

  task automatic test_workload();
    int passes;
    int first;
    int last;
    real rate;
    real idle_start;
    real idle_end;
    logic [31:0] status;
    passes = 24;
    reset_both(16, APB_RESET_CYCLES);
    clear_errors();

    // every set is queued up front, so the next pass's set loads during the current one
    for (int pass = 0; pass < passes; pass++) push_set(0);
    set_rows_interleaved(32);
    for (int pass = 0; pass < passes; pass++) push_pass(1'b1, 0, 118, 136);
    wait_drained(4000, "sustained workload");

    first = 64;
    last = passes * 32 - 1;
    if (act_accept_edge.size() == passes * 32) begin
      rate = 100.0 * real'(last - first + 1) / real'(act_accept_edge[last] - act_accept_edge[first] + 1);
      $display("FIGURE act_rate_pct %0.2f", rate);
      $display("FIGURE sustained_start_ns %0.3f", act_accept_time[first]);
      $display("FIGURE sustained_end_ns %0.3f", act_accept_time[last]);
      if (rate < 99.0) fail($sformatf("sustained rate %0.2f blocks per 100 cycles, below one block per cycle", rate));
    end else begin
      fail($sformatf("sustained workload accepted %0d blocks, expected %0d", act_accept_edge.size(), passes * 32));
    end

    // idle: pclk runs, nothing is offered
    idle_start = $realtime;
    idle_cycles(2000);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", idle_end);

    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS busy still set after the idle window");
    check_counters("after the workload");
    check_errors("after the workload");
  endtask

  // passes of one, two and three rows, repeated rows, sums over several sets, isolated blocks

  task automatic test_passes();
    int sets_used;
    reset_both(16, APB_RESET_CYCLES);
    sets_used = 0;

    // one row
    /* verilator unroll_disable */
    for (int row = 0; row < ROWS; row++) begin
      pass_rows.delete();
      repeat (row + 2) pass_rows.push_back(row);
      push_pass(1'b0, 0, 120, 134);
    end

    // the review example, 0 1 0 1
    pass_rows = '{0, 1, 0, 1};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{2, 3, 2, 3, 2, 3, 2};
    push_pass(1'b0, 0, 120, 134);

    // three rows
    pass_rows = '{0, 1, 2, 0, 1, 2, 0, 1, 2};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{3, 1, 2, 3, 1, 2};
    push_pass(1'b1, 0, 120, 134);
    sets_used++;

    // a new pass that starts with the row that ended the last one
    pass_rows = '{0, 1, 2};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{2, 0, 1};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{1};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{1};
    push_pass(1'b0, 0, 120, 134);
    pass_rows = '{1, 1, 3, 3, 3};
    push_pass(1'b1, 0, 120, 134);
    sets_used++;

    // single blocks between idle gaps
    for (int index = 0; index < 4; index++) begin
      pass_rows = '{index};
      push_pass(1'b0, 40, 120, 134);
    end
    for (int index = 0; index < 6; index++) push_block(random_block(120, 134), index % 3, 1'b0, index == 5, 25);

    // one pass whose sums span three sets
    for (int index = 0; index < 24; index++) begin
      push_block(random_block(116, 138), index % ROWS, index % 8 == 7, index == 23, 0);
    end
    sets_used += 3;

    // a long single-row pass over two sets, then a set shared by three passes
    for (int index = 0; index < 10; index++) push_block(random_block(120, 134), 2, index == 4, index == 9, 0);
    sets_used++;
    for (int pass = 0; pass < 3; pass++) begin
      pass_rows = '{3, 2, 1, 0, 3};
      push_pass(pass == 2, 0, 120, 134);
    end
    sets_used++;

    for (int set = 0; set <= sets_used; set++) push_set(set == 0 ? 0 : 3);
    wait_drained(6000, "passes");

    // A pass retires the set that is still loaded, then two passes of directed sums on one set.
    // Row 0 adds to 1.0 a value 7 exponents down whose only bit below the guard and round bits
    // must still round the sum up. Row 1 adds -1.98 * 2^127 to +inf, which stays +inf. Rows 2
    // and 3 build 1 + 2^-6 - 2^-23 and 1 + 31/64 - 2^-23 and then add 0.75 ulp, so the rounding
    // carry runs through fraction bits 16 to 0 and 21 to 0 apart from bit 17.
    push_block(random_block(120, 134), 0, 1'b1, 1'b1, 0);
    for (int column = 0; column < COLUMNS; column++) push_weight(pass_weight(127), column, column == COLUMNS - 1, 0);
    push_block(sum_block(-128, 0, 0, 122), 0, 1'b0, 1'b0, 0);
    push_block(sum_block(-128, 0, 0, 254), 1, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 65, 135), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 95, 135), 3, 1'b0, 1'b0, 0);
    push_block(sum_block(-128, 0, 5, 115), 0, 1'b0, 1'b0, 0);
    push_block(sum_block(127, 0, 0, 250), 1, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -1, 118), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -1, 118), 3, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 3, 116), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 3, 116), 3, 1'b0, 1'b1, 0);

    // Here the value in row 0 sits 15 exponents down, infinity arrives second in row 1, and
    // rows 2 and 3 carry negative sums through 22 and 18 fraction bits.
    push_block(sum_block(-128, 0, 0, 130), 0, 1'b0, 1'b0, 0);
    push_block(sum_block(127, 0, 0, 250), 1, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -3, 140), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -33, 136), 3, 1'b0, 1'b0, 0);
    push_block(sum_block(-128, 80, 0, 115), 0, 1'b0, 1'b0, 0);
    push_block(sum_block(-128, 0, 0, 254), 1, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 1, 118), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, 1, 118), 3, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -3, 116), 2, 1'b0, 1'b0, 0);
    push_block(sum_block(0, 0, -3, 116), 3, 1'b1, 1'b1, 0);
    wait_drained(2000, "directed sums");
    check_counters("after the passes");
  endtask

  // long idle, reset while idle, res_ready low while idle

  task automatic test_idle();
    logic [31:0] status;
    reset_both(16, APB_RESET_CYCLES);

    push_set(0);
    push_set(0);
    set_rows_interleaved(8);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "first pass");

    // long idle, then one block
    idle_cycles(300);
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS busy still set after a long idle");
    pass_rows = '{2};
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "block after a long idle");

    // half a pass, a long idle, then the rest of it
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      push_block(random_block(120, 134), index % ROWS, 1'b0, 1'b0, 0);
    end
    idle_cycles(300);
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++) begin
      push_block(random_block(120, 134), index % ROWS, index == 5, index == 5, 0);
    end
    wait_drained(1000, "pass split by a long idle");

    // res_ready low while idle, and a pass that arrives during the low
    sink_low(cycle + 2, 200);
    idle_cycles(100);
    set_rows_interleaved(8);
    push_pass(1'b0, 0, 120, 134);
    idle_cycles(90);
    wait_drained(1000, "pass behind a low res_ready");

    // Half a pass is left in the accumulators, the tiles go idle, and a reset must clear them.
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++) begin
      push_block(random_block(120, 134), index % ROWS, 1'b0, 1'b0, 0);
    end
    wait_drained(1000, "partial pass");
    idle_cycles(300);
    check_counters("before a reset while idle");
    core_reset(CORE_RESET_CYCLES, 1'b1);
    idle_cycles(8);
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS busy set after a reset while idle");
    check_errors("after a reset while idle");
    check_copies("after a reset while idle");

    // the banks kept their contents, so a column left out of the next set uses the old one
    stage_set(118, 136);
    for (int column = 0; column < COLUMNS; column++) begin
      if (column != 5) push_weight(staged_set[column], column, column == COLUMNS - 1, 0);
    end
    set_rows_interleaved(8);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "pass after a reset while idle");
    check_errors("set with a column missing after a reset");

    if (ready_without_valid == 0) fail("the sink never raised res_ready without res_valid");
    check_counters("after the idle cases");
  endtask

  // res_ready drops: single cycles, long lows and random

  task automatic ready_phase(input int mode, input int percent, input int passes, input int act_gap);
    sink_mode = mode;
    sink_ready_percent = percent;
    for (int pass = 0; pass < passes; pass++) push_set(0);
    set_rows_interleaved(32);
    for (int pass = 0; pass < passes; pass++) begin
      for (int index = 0; index < 32; index++) begin
        push_block(random_block(118, 136), index % ROWS, index == 31, index == 31, act_gap > 0 ? $urandom_range(act_gap) : 0);
      end
    end
  endtask

  task automatic test_ready();
    longint low_start;
    reset_both(16, APB_RESET_CYCLES);
    clear_errors();

    // single-cycle drops
    ready_phase(SINK_RANDOM, 90, 3, 0);
    wait_drained(3000, "single-cycle res_ready drops");

    // long lows while results flow
    ready_phase(SINK_ALWAYS, 100, 3, 0);
    for (int low = 0; low < 4; low++) begin
      idle_cycles(35);
      sink_low(cycle + 1, 60);
      idle_cycles(60);
    end
    wait_drained(3000, "long res_ready lows");

    // random, with gaps in the activation stream
    ready_phase(SINK_RANDOM, 50, 3, 0);
    wait_drained(5000, "random res_ready at 50%");
    ready_phase(SINK_RANDOM, 20, 2, 3);
    wait_drained(8000, "random res_ready at 20%");

    // one cycle high between long lows
    sink_mode = SINK_ALWAYS;
    ready_phase(SINK_ALWAYS, 100, 2, 0);
    for (int low = 0; low < 6; low++) begin
      idle_cycles(20);
      sink_low(cycle + 1, 11);
      idle_cycles(12);
    end
    wait_drained(3000, "short highs between lows");

    sink_mode = SINK_ALWAYS;
    idle_cycles(20);
    if (ready_without_valid == 0) fail("the sink never raised res_ready without res_valid");
    check_counters("after the res_ready drops");
    check_errors("after the res_ready drops");
  endtask

  // stall latency
  //
  // A one-cycle low on res_ready freezes the pipeline for one edge, four edges later. Sent ahead of a
  // pass's drain, it delays every beat that had not reached the collection buffer by then, so the
  // first delayed beat tells how far behind the res_ready edge the freeze came.

  // The pass is offered at edge start, and the low (when asked for) is sampled at start + low_offset.
  task automatic latency_trial(input bit with_low, input int low_offset, output longint offsets[COLUMNS], output longint accept);
    longint start;
    int count;
    @(negedge clk);
    start = cycle + 12;
    if (with_low) sink_low(start + low_offset, 1);
    repeat (12) @(negedge clk);
    beat_edge.delete();
    record_beats = 1'b1;
    count = act_accept_edge.size();
    pass_rows = '{0, 1, 2, 3};
    push_pass(1'b0, 0, 120, 134);
    wait_drained(500, "latency trial");
    record_beats = 1'b0;
    accept = act_accept_edge[count + 3] - start;
    /* verilator unroll_disable */
    for (int index = 0; index < COLUMNS; index++) begin
      offsets[index] = index < beat_edge.size() ? beat_edge[index] - start : -1;
    end
    idle_cycles(60);
  endtask

  // Two passes, the second sent while the tiles are still on from the first.
  task automatic first_beat_trial();
    int count;
    longint pass_last_edge;
    longint waited;
    beat_edge.delete();
    record_beats = 1'b1;
    count = act_accept_edge.size();
    pass_rows = '{0, 1, 2, 3};
    push_pass(1'b0, 0, 120, 134);
    waited = 0;
    while (act_accept_edge.size() < count + 4 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    idle_cycles(40);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(500, "first-beat trial");
    record_beats = 1'b0;
    if (act_accept_edge.size() != count + 8 || beat_edge.size() != 2 * COLUMNS) begin
      fail("first-beat trial lost blocks or beats");
    end else begin
      pass_last_edge = act_accept_edge[count + 7];
      $display("first beat %0d edges after pass_last with the tiles on", beat_edge[COLUMNS] - pass_last_edge);
      if (beat_edge[COLUMNS] - pass_last_edge != FIRST_BEAT_EDGES) begin
        fail($sformatf("first beat %0d edges after pass_last, expected %0d", beat_edge[COLUMNS] - pass_last_edge, FIRST_BEAT_EDGES));
      end
    end
    idle_cycles(60);
  endtask

  task automatic test_stall_latency();
    longint accept;
    longint reference_accept;
    longint reference[COLUMNS];
    longint offsets[COLUMNS];
    int first_delayed;
    int earliest_low;
    int measured;
    int latency;
    bit consistent;
    reset_both(16, APB_RESET_CYCLES);
    push_set(0);
    idle_cycles(60);

    first_beat_trial();
    latency_trial(1'b0, 0, reference, reference_accept);
    /* verilator unroll_disable */
    for (int index = 1; index < COLUMNS; index++) begin
      if (reference[index] != reference[index - 1] + 1) fail("the reference drain is not one beat per cycle");
    end
    $display("first beat %0d edges after the pass was offered, pass_last accepted at +%0d", reference[0], reference_accept);

    measured = -1;
    earliest_low = -100;
    consistent = 1'b1;
    for (int low = -10; low < reference[0]; low++) begin
      latency_trial(1'b1, low, offsets, accept);
      if (accept != reference_accept) fail($sformatf("a res_ready low at +%0d moved the activation transfers", low));
      first_delayed = -1;
      /* verilator unroll_disable */
      for (int index = 0; index < COLUMNS; index++) begin
        if (offsets[index] == reference[index] + 1) begin
          if (first_delayed < 0) first_delayed = index;
        end else if (offsets[index] != reference[index] || first_delayed >= 0) begin
          fail($sformatf("low at +%0d: beat %0d left at +%0d, reference +%0d", low, index, offsets[index], reference[index]));
        end
      end
      if (first_delayed >= 0 && earliest_low == -100) earliest_low = low;
      if (first_delayed > 0) begin
        if (measured < 0) measured = first_delayed + int'(reference[0]) - low;
        else if (measured != first_delayed + int'(reference[0]) - low) consistent = 1'b0;
      end
    end
    if (!consistent) fail("the freeze position moved between trials");
    if (measured < 0) begin
      fail("no res_ready low landed inside the drain");
    end else begin
      latency = measured - DRAIN_OUTPUT_EDGES;
      $display("earliest low that delays the pass: %0d edges after it was offered", earliest_low);
      $display("FIGURE stall_to_delivery_edges %0d", measured);
      $display("FIGURE stall_latency_cycles %0d", latency);
      if (latency > 4) fail($sformatf("stall latency %0d edges, more than 4", latency));
    end
    check_counters("after the latency trials");
  endtask

  // weight-limited rate: a fresh set for every pass of four blocks

  task automatic test_weight_rate();
    int passes;
    int first;
    int last;
    real rate;
    passes = 12;
    reset_both(16, APB_RESET_CYCLES);
    for (int pass = 0; pass < passes; pass++) push_set(0);
    pass_rows = '{0, 1, 2, 3};
    for (int pass = 0; pass < passes; pass++) push_pass(1'b1, 0, 120, 134);
    wait_drained(4000, "weight-limited passes");

    // the window leaves out the first two passes and the last two, which the skid lets in early
    first = 8;
    last = passes * 4 - 8;
    if (act_accept_edge.size() == passes * 4) begin
      rate = 32.0 * real'(last - first) / real'(act_accept_edge[last] - act_accept_edge[first]);
      $display("FIGURE weight_limited_blocks_per_32 %0.2f", rate);
      if (rate < 3.8 || rate > 4.05) fail($sformatf("weight-limited rate %0.2f blocks per 32 cycles, expected about 4", rate));
    end else begin
      fail("weight-limited run lost blocks");
    end
    check_counters("after the weight-limited passes");
  endtask

  // a bad weight set followed by a good one

  task automatic test_weight_errors();
    reset_both(16, APB_RESET_CYCLES);
    clear_errors();
    set_rows_interleaved(8);

    push_set(0);
    push_set(0);
    push_pass(1'b1, 0, 120, 134);
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "good sets");
    check_errors("good sets");

    // column 7 written twice
    stage_set(118, 136);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      push_weight(staged_set[column], column, column == COLUMNS - 1, 0);
      if (column == 20) push_weight(random_block(118, 136), 7, 1'b0, 0);
    end
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "duplicate column");
    check_errors("duplicate column");
    clear_errors();
    check_errors("after clearing");

    // column 12 missing, so it keeps the older set of its bank
    stage_set(118, 136);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      if (column != 12) push_weight(staged_set[column], column, column == COLUMNS - 1, 0);
    end
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "missing column");
    check_errors("missing column");

    // good sets after it, with the error still standing
    push_set(0);
    push_set(0);
    push_pass(1'b1, 0, 120, 134);
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "good sets after a bad one");
    check_errors("good sets after a bad one");
    clear_errors();

    // both errors in one set, and a set that ends early
    stage_set(118, 136);
    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      if (column == 4) push_weight(staged_set[3], 3, 1'b0, 0);
      else push_weight(staged_set[column], column, column == COLUMNS - 1, 0);
    end
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "duplicate and missing");
    check_errors("duplicate and missing");
    clear_errors();
    stage_set(118, 136);
    for (int column = 0; column < 10; column++) push_weight(staged_set[column], column, column == 9, 0);
    push_pass(1'b1, 0, 120, 134);
    push_set(0);
    push_pass(1'b1, 0, 120, 134);
    wait_drained(2000, "short set");
    check_errors("short set");
    clear_errors();
    check_errors("final clear");
    check_counters("after the weight errors");
  endtask

  // resets alone and together, in mid-traffic and from random states

  function automatic void push_random_traffic(input int passes);
    for (int pass = 0; pass < passes; pass++) push_set(0);
    for (int pass = 0; pass < passes; pass++) begin
      /* verilator unroll_disable */
      for (int index = 0; index < 16; index++) begin
        push_block(edgy_block(), index % ROWS, index == 15, index == 15, $urandom_range(1) ? 0 : $urandom_range(3));
      end
    end
  endfunction

  task automatic check_first_access(input longint release_edge, input string what);
    // the stream was offered through the reset, so it must be taken within a few edges of the end
    wait_drained(2000, what);
    if (first_act_after_reset != release_edge + RESET_SETTLE) begin
      fail($sformatf("%s: first activation transfer at edge %0d, expected d6 = %0d", what, first_act_after_reset, release_edge + RESET_SETTLE));
    end
    if (first_wgt_after_reset != release_edge + RESET_SETTLE) begin
      fail($sformatf("%s: first weight transfer at edge %0d, expected d6 = %0d", what, first_wgt_after_reset, release_edge + RESET_SETTLE));
    end
  endtask

  task automatic core_reset_in_traffic(input string what);
    longint release_edge;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_SETTLE) @(negedge clk);
    flush_streams(1'b0);
    push_random_traffic(2);
    repeat (CORE_RESET_CYCLES - RESET_SETTLE) @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    check_first_access(release_edge, what);
  endtask

  // An APB access starts in the first pclk cycle after presetn is released.
  task automatic apb_reset_with_access(input string what);
    logic [31:0] value;
    logic error;
    @(negedge pclk);
    presetn = 1'b0;

    // an access set up inside the reset must not complete
    @(posedge pclk) #1;
    @(posedge pclk) #1;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b0;
    paddr <= ADDR_ID;
    @(posedge pclk) #1;
    penable <= 1'b1;
    apb_sample();
    if (apb_ready_sample !== 1'b0) fail($sformatf("%s: pready %b during presetn", what, apb_ready_sample));
    apb_idle();
    @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'h0, value, error);
    if (value !== ID_VALUE || error !== 1'b0) fail($sformatf("%s: first access read ID %h pslverr %b", what, value, error));

    // pready is 0 until r2, so an access set up at r0 waits exactly one cycle
    if (apb_last_waits != 1) fail($sformatf("%s: first access after presetn waited %0d cycles, expected 1", what, apb_last_waits));
    snapshot_blocks = 0;
    snapshot_beats = 0;
    snapshot_stalls = 0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int choice;

    // both at their minimum length from power-up
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    flush_streams(1'b0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after power-up");
    clear_errors();
    push_random_traffic(2);
    wait_drained(2000, "traffic after power-up");

    // rst_n alone in mid-traffic, with APB reads running through it
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 70;
    push_random_traffic(4);
    idle_cycles(90);
    fork
      core_reset_in_traffic("rst_n alone");
      begin
        repeat (3) apb_expect(ADDR_ID, ID_VALUE, "ID during rst_n");
      end
    join
    check_copies("after rst_n alone");
    check_counters("after rst_n alone");

    // presetn alone in mid-traffic, with the blocks flowing through it
    push_random_traffic(4);
    idle_cycles(70);
    apb_reset_with_access("presetn alone");
    check_copies("after presetn alone");
    wait_drained(3000, "traffic through presetn");
    check_counters("after presetn alone");

    // rst_n ends while res_ready is held low, and the blocks offered through the reset wake
    // the tiles under the stall. The first pass must still start from +0 in every column.
    for (int trial = 0; trial < 2; trial++) begin
      sink_mode = SINK_ALWAYS;
      wait_drained(3000, "traffic before a reset under a stall");
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_SETTLE) @(negedge clk);
      flush_streams(1'b0);
      push_set(0);
      push_block(random_block(124, 130), trial, 1'b0, 1'b0, 0);
      set_rows_interleaved(16);
      push_pass(1'b1, 0, 120, 134);
      sink_low(cycle + 1, 40);
      repeat (CORE_RESET_CYCLES - RESET_SETTLE) @(negedge clk);
      rst_n = 1'b1;
      check_first_access(cycle, "rst_n ending under a stall");
      check_counters("after a reset under a stall");
    end
    sink_mode = SINK_RANDOM;

    // minimum-length resets from random states
    for (int trial = 0; trial < 6; trial++) begin
      push_random_traffic(3);
      idle_cycles($urandom_range(300, 20));
      choice = trial % 3;
      if (choice == 0) begin
        core_reset_in_traffic("rst_n from a random state");
      end else if (choice == 1) begin
        apb_reset_with_access("presetn from a random state");
        wait_drained(3000, "traffic through presetn from a random state");
      end else begin
        fork
          core_reset_in_traffic("both resets from a random state");
          apb_reset_with_access("both resets from a random state");
        join
      end
      sink_mode = SINK_ALWAYS;
      idle_cycles(10);
      check_copies($sformatf("after reset trial %0d", trial));
      check_counters($sformatf("after reset trial %0d", trial));
      sink_mode = SINK_RANDOM;
    end
    sink_mode = SINK_ALWAYS;
  endtask

  // resets in every clk cycle of a CTRL request crossing to clk

  task automatic test_reset_crossing();
    logic [31:0] value;
    logic error;
    int variant;
    reset_both(16, APB_RESET_CYCLES);
    push_set(0);
    set_rows_interleaved(8);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "traffic before the crossing sweep");

    /* verilator unroll_disable */

    for (int offset = 0; offset < 64; offset++) begin
      for (variant = 0; variant < 3; variant++) begin
        // a few stall cycles, so every snapshot has a new value
        sink_low(cycle + 2, 1 + (offset + variant) % 3);
        idle_cycles(6);

        // the request, then a reset offset clk cycles after the APB transfer
        apb_access(1'b1, ADDR_CTRL, 32'h2, value, error);
        if (error !== 1'b0) fail($sformatf("offset %0d: CTRL write refused before the reset", offset));
        repeat (offset) @(negedge clk);
        if (variant == 0) core_reset(CORE_RESET_CYCLES);
        else if (variant == 1) apb_reset(APB_RESET_CYCLES);
        else begin
          fork
            core_reset(CORE_RESET_CYCLES);
            apb_reset(APB_RESET_CYCLES);
          join
        end
        if (variant != 0) begin
          apb_read(ADDR_STATUS, value);
          if (value[3] !== 1'b0) fail($sformatf("offset %0d variant %0d: request still pending after presetn", offset, variant));
        end
        idle_cycles(6);

        // the crossing must recover, and a new snapshot must be exact
        wait_request_done();
        apb_access(1'b1, ADDR_CTRL, 32'h2, value, error);
        if (error !== 1'b0) fail($sformatf("offset %0d variant %0d: CTRL write refused after the reset", offset, variant));
        wait_request_done();
        apb_read(ADDR_STALLS, value);
        if (value !== 32'(stall_edges)) fail($sformatf("offset %0d variant %0d: STALLS %0d, expected %0d", offset, variant, value, stall_edges));
        apb_read(ADDR_BLOCKS, value);
        if (value !== 32'(act_accepted)) fail($sformatf("offset %0d variant %0d: BLOCKS %0d, expected %0d", offset, variant, value, act_accepted));
      end
    end

    // traffic still flows after the sweep
    push_set(0);
    set_rows_interleaved(8);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "traffic after the crossing sweep");
  endtask

  // model-generated cases

  localparam int CASE_LINES = 4096;
  logic [151:0] case_weights[CASE_LINES];
  logic [147:0] case_blocks[CASE_LINES];
  logic [135:0] case_results[CASE_LINES];
  logic [31:0] case_meta[4];

  task automatic run_case(input string name);
    string prefix;
    int file;
    beat_t beat;
    prefix = {"tests/cases/", name};
    file = $fopen({prefix, ".meta"}, "r");
    if (file == 0) begin
      fail({"case file missing: ", prefix, ".meta"});
      return;
    end
    $fclose(file);
    for (int index = 0; index < 4; index++) case_meta[index] = '1;
    for (int index = 0; index < CASE_LINES; index++) begin
      case_weights[index] = '1;
      case_blocks[index] = '1;
      case_results[index] = '1;
    end
    $readmemh({prefix, ".meta"}, case_meta);
    $readmemh({prefix, ".wgt.hex"}, case_weights);
    $readmemh({prefix, ".act.hex"}, case_blocks);
    $readmemh({prefix, ".res.hex"}, case_results);
    if (case_meta[0] > CASE_LINES || case_meta[1] > CASE_LINES || case_meta[2] > CASE_LINES) begin
      fail({"case too long: ", name});
      return;
    end
    if (case_meta[0] == 0 || case_weights[case_meta[0] - 1] === '1 || case_meta[1] == 0 || case_blocks[case_meta[1] - 1] === '1 ||
        (case_meta[2] > 0 && case_results[case_meta[2] - 1] === '1)) begin
      fail({"case files shorter than their meta counts: ", name});
      return;
    end

    reset_both(CORE_RESET_CYCLES, APB_RESET_CYCLES);
    clear_errors();
    for (int index = 0; index < int'(case_meta[2]); index++) begin
      beat.tag = case_results[index][132:128];
      beat.data = case_results[index][127:0];
      file_beats.push_back(beat);
    end
    check_file = 1'b1;
    for (int index = 0; index < int'(case_meta[0]); index++) begin
      push_weight(case_weights[index][143:0], int'(case_weights[index][148:144]), case_weights[index][149], 0);
    end
    for (int index = 0; index < int'(case_meta[1]); index++) begin
      push_block(case_blocks[index][143:0], int'(case_blocks[index][145:144]), case_blocks[index][146], case_blocks[index][147], 0);
    end
    wait_drained(20000, {"case ", name});
    idle_cycles(10);
    if (file_beats.size() != 0) fail($sformatf("case %s: %0d beats of the result file never came", name, file_beats.size()));
    check_file = 1'b0;
    if (case_meta[3] !== '1) begin
      if (case_meta[3][1:0] !== {model_missing_error, model_dup_error}) begin
        fail($sformatf("case %s: bench model error flags %b, case file %b", name, {model_missing_error, model_dup_error}, case_meta[3][1:0]));
      end
      check_errors({"case ", name});
    end
    $display("case %s: %0d weights, %0d blocks, %0d beats", name, case_meta[0], case_meta[1], case_meta[2]);
  endtask

  task automatic test_cases();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    run_case("fp32_edges");
    run_case("long_dot");
    run_case("rows");
    run_case("bad_weights");
    run_case("random");
    sink_mode = SINK_ALWAYS;
    run_case("sustained");
  endtask

  // random traffic

  task automatic test_random();
    int passes;
    int blocks;
    int sets_used;
    bit weight_last;
    int choice;
    logic [31:0] value;
    reset_both(16, APB_RESET_CYCLES);
    clear_errors();
    passes = 80;
    sets_used = 0;
    for (int pass = 0; pass < passes; pass++) begin
      blocks = $urandom_range(3) == 0 ? $urandom_range(4, 1) : $urandom_range(40, 5);
      for (int index = 0; index < blocks; index++) begin
        weight_last = ($urandom_range(9) == 0) || (index == blocks - 1 && $urandom_range(1) == 0);
        if (weight_last) sets_used++;
        push_block(edgy_block(), $urandom_range(3), weight_last, index == blocks - 1, $urandom_range(5) == 0 ? $urandom_range(12) : 0);
      end
    end
    // the first two sets are whole, so no bank is ever read before it was written
    for (int set = 0; set <= sets_used; set++) begin
      choice = $urandom_range(99);
      if (set < 2 || choice < 40) push_set(0);
      else if (choice < 50) push_shuffled_set($urandom_range(4), SET_DUPLICATE);
      else if (choice < 60) push_shuffled_set($urandom_range(4), SET_MISSING);
      else push_shuffled_set($urandom_range(4), SET_WHOLE);
    end

    // the sink changes its habits while the traffic runs, and APB reads go on beside it
    fork
      begin
        for (int phase = 0; phase < 30; phase++) begin
          sink_mode = $urandom_range(2) == 0 ? SINK_ALWAYS : SINK_RANDOM;
          sink_ready_percent = $urandom_range(95, 10);
          if ($urandom_range(3) == 0) sink_low(cycle + 3, $urandom_range(30, 5));
          idle_cycles($urandom_range(150, 40));
        end
        sink_mode = SINK_ALWAYS;
      end
      begin
        for (int read = 0; read < 25; read++) begin
          apb_expect(ADDR_ID, ID_VALUE, "ID during traffic");
          apb_read(ADDR_STATUS, value);
        end
      end
    join
    wait_drained(20000, "random traffic");
    idle_cycles(10);
    check_counters("after random traffic");
    check_errors("after random traffic");
  endtask

  // register map

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status;
    logic error;
    logic [11:0] unmapped[6];
    reset_both(16, APB_RESET_CYCLES);
    unmapped = '{12'h00c, 12'h01c, 12'h001, 12'h006, 12'h800, 12'hffc};

    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reads zero");
    foreach (unmapped[index]) begin
      apb_access(1'b0, unmapped[index], 32'h0, value, error);
      if (value !== 32'h0 || error !== 1'b1) fail($sformatf("unmapped read of %h gave %h pslverr %b", unmapped[index], value, error));
      apb_access(1'b1, unmapped[index], 32'hffff_ffff, value, error);
      if (error !== 1'b1) fail($sformatf("unmapped write to %h gave no pslverr", unmapped[index]));
    end
    clear_errors();
    check_errors("after reset and clear");
    check_counters("after reset");

    // a second CTRL write right behind the first is refused and ignored
    sink_low(cycle + 2, 7);
    idle_cycles(12);
    apb_pair(32'h2, ADDR_CTRL, 1'b1, 32'h2, value, error);
    if (error !== 1'b1) fail("CTRL write while a request was pending gave no pslverr");
    wait_request_done();
    apb_expect(ADDR_STALLS, 32'(stall_edges), "STALLS after a refused write");
    apb_pair(32'h2, ADDR_STATUS, 1'b0, 32'h0, value, error);
    if (value[3] !== 1'b1 || error !== 1'b0) fail($sformatf("STATUS %h right after a CTRL write, expected a request pending", value));
    wait_request_done();

    // a CTRL write with neither bit set starts nothing
    apb_pair(32'hffff_fffc, ADDR_STATUS, 1'b0, 32'h0, value, error);
    if (value[3] !== 1'b0) fail("STATUS shows a request pending after a CTRL write of 0");

    // both bits at once
    sink_low(cycle + 2, 3);
    idle_cycles(8);
    apb_write(ADDR_CTRL, 32'h3);
    wait_request_done();
    apb_expect(ADDR_STALLS, 32'(stall_edges), "STALLS after a clear and snapshot together");

    // writes to read-only registers are ignored without error
    apb_access(1'b1, ADDR_ID, 32'h1234_5678, value, error);
    if (error !== 1'b0) fail("write to ID answered with pslverr");
    apb_access(1'b1, ADDR_STALLS, 32'h0, value, error);
    if (error !== 1'b0) fail("write to STALLS answered with pslverr");
    apb_access(1'b1, ADDR_STATUS, 32'h0000_000f, value, error);
    if (error !== 1'b0) fail("write to STATUS answered with pslverr");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write to it");
    apb_expect(ADDR_STALLS, 32'(stall_edges), "STALLS after a write to it");
    apb_read(ADDR_STATUS, value);
    if (value[3] !== 1'b0) fail("a write to STATUS started a request");
    wait_request_done();

    // the snapshot holds until the next request
    check_counters("before traffic");
    sink_low(cycle + 2, 5);
    push_set(0);
    set_rows_interleaved(12);
    push_pass(1'b0, 0, 120, 134);
    wait_drained(1000, "traffic for the counters");
    check_copies("before a new snapshot");
    check_counters("after traffic");

    // busy while traffic runs, idle after
    push_set(0);
    for (int pass = 0; pass < 4; pass++) push_pass(1'b0, 0, 120, 134);
    idle_cycles(30);
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1) fail("STATUS busy clear while passes run");
    wait_drained(2000, "busy traffic");
    idle_cycles(100);
    apb_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS busy set while idle");
    check_counters("at the end");
  endtask

  // snapshot boundary
  //
  // c1 is the first clk edge after the pclk edge that completes the CTRL snapshot write. The copy edge
  // is c1 + 2 or c1 + 3 and takes the events up to two edges before it. Each trial holds a beat behind
  // a low res_ready and lets exactly one beat and one activation block transfer at the same edge. Every
  // other edge near the copy edge is held, so STALLS fixes the copy edge that BLOCKS and BEATS must fit.

  longint ctrl_write_edge = -1;
  realtime pclk_last_edge = 0.0;
  realtime pclk_period = 0.0;
  realtime clk_last_edge = 0.0;

  // the clk edge that follows each completed CTRL write
  always @(posedge pclk) begin
    if (psel && penable && pwrite && paddr == ADDR_CTRL && pready === 1'b1) ctrl_write_edge = cycle;
    pclk_period = $realtime - pclk_last_edge;
    pclk_last_edge = $realtime;
  end

  always @(posedge clk) clk_last_edge = $realtime;

  // event counts as they stand after each clk edge
  bit record_history = 1'b0;
  longint history_blocks[longint];
  longint history_beats[longint];
  longint history_lows[longint];

  always @(negedge clk) begin
    if (record_history) begin
      history_blocks[cycle - 1] = act_accepted;
      history_beats[cycle - 1] = beats_delivered;
      history_lows[cycle - 1] = stall_edges;
    end
  end

  function automatic string after_c1(input longint offset);
    if (offset > 0) return $sformatf("c1 + %0d", offset);
    if (offset < 0) return $sformatf("c1 - %0d", -offset);
    return "c1";
  endfunction

  function automatic string in_or_out(input bit counted, input bit missed);
    if (counted) return "in";
    if (missed) return "out";
    return "neither";
  endfunction

  task automatic snapshot_trial(input int offset, output bit counted);
    longint count;
    longint planned_c1;
    longint c1;
    longint event_edge;
    longint copy_edge;
    logic [31:0] blocks;
    logic [31:0] beats;
    logic [31:0] stalls;
    bit block_in;
    bit block_out;
    bit beat_in;
    bit beat_out;
    bit held_in;
    bit fits;
    int waited;

    // a pass whose first beats leave, then the rest wait behind a low res_ready
    count = beats_delivered;
    pass_rows = '{$urandom_range(ROWS - 1)};
    push_pass(1'b0, 0, 120, 134);
    waited = 0;
    while (beats_delivered == count && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    sink_low(cycle + 1, 1000);
    idle_cycles(8);
    if (res_valid !== 1'b1) fail($sformatf("offset %0d: bench error, no beat waits for the sweep", offset));

    // The bench predicts c1 from the clock periods, because the block and the beat of negative
    // offsets must be on their way before the write completes. The APB task completes the write
    // at the third pclk edge after this one.
    @(posedge pclk);
    planned_c1 = cycle + longint'($floor(($realtime + 3.0 * pclk_period - clk_last_edge) / clk_period_ns));
    event_edge = planned_c1 + offset;
    sink_high_edge = event_edge;
    push_block(random_block(120, 134), $urandom_range(ROWS - 1), 1'b0, 1'b0, int'(event_edge - cycle - 1));
    #1;
    apb_write(ADDR_CTRL, 32'h2);
    c1 = ctrl_write_edge;
    if (c1 != planned_c1) fail($sformatf("offset %0d: bench error, CTRL write completed before edge %0d, planned %0d", offset, c1, planned_c1));

    // release the beats once the sweep window has passed
    while (cycle <= c1 + 20) @(negedge clk);
    sink_low(-1, 0);
    sink_high_edge = -1;

    wait_request_done();
    apb_read(ADDR_BLOCKS, blocks);
    apb_read(ADDR_BEATS, beats);
    apb_read(ADDR_STALLS, stalls);

    // exactly one block and one beat in the window, both at the event edge
    if (history_blocks[event_edge] != history_blocks[event_edge - 1] + 1 || history_blocks[c1 + 16] != history_blocks[c1 - 16] + 1 ||
        history_beats[event_edge] != history_beats[event_edge - 1] + 1 || history_beats[c1 + 16] != history_beats[c1 - 16] + 1) begin
      fail($sformatf("offset %0d: bench error, not exactly one block and one beat transferred at %s", offset, after_c1(offset)));
    end

    // each counter has its event at e or not, and all three agree
    block_in = blocks == 32'(history_blocks[event_edge]);
    block_out = blocks == 32'(history_blocks[event_edge - 1]);
    beat_in = beats == 32'(history_beats[event_edge]);
    beat_out = beats == 32'(history_beats[event_edge - 1]);
    held_in = stalls >= 32'(history_lows[event_edge - 4]);
    if ((!block_in && !block_out) || (!beat_in && !beat_out)) begin
      fail($sformatf("offset %0d: BLOCKS %0d or BEATS %0d counts neither with nor without the event at %s", offset, blocks, beats, after_c1(offset)));
    end
    if (block_in != beat_in || block_in != held_in) begin
      fail($sformatf("offset %0d: events at %s split by the snapshot: block %s, beat %s, held edge %s", offset, after_c1(offset),
                     in_or_out(block_in, block_out), in_or_out(beat_in, beat_out), in_or_out(held_in, 1'b1)));
    end

    // one copy edge for all three
    fits = 1'b0;
    for (copy_edge = c1 + 2; copy_edge <= c1 + 3; copy_edge++) begin
      if (blocks == 32'(history_blocks[copy_edge - 2]) && beats == 32'(history_beats[copy_edge - 2]) &&
          stalls == 32'(history_lows[copy_edge - 6])) begin
        fits = 1'b1;
      end
    end
    if (!fits) begin
      fail($sformatf("offset %0d: BLOCKS %0d, BEATS %0d and STALLS %0d fit no copy edge at c1 + 2 or c1 + 3 (expected %0d %0d %0d or %0d %0d %0d)",
                     offset, blocks, beats, stalls, history_blocks[c1], history_beats[c1], history_lows[c1 - 4],
                     history_blocks[c1 + 1], history_beats[c1 + 1], history_lows[c1 - 3]));
    end
    counted = block_in && beat_in && held_in;

    wait_drained(1000, "snapshot trial");
    idle_cycles(10);
  endtask

  task automatic test_snapshot_edge();
    bit counted;
    int last_in;
    int first_out;
    reset_both(16, APB_RESET_CYCLES);
    push_set(0);
    wait_drained(1000, "weight set for the snapshot sweep");
    idle_cycles(40);

    record_history = 1'b1;
    last_in = -100;
    first_out = 100;
    for (int offset = -13; offset <= 13; offset++) begin
      snapshot_trial(offset, counted);
      if (counted && offset > last_in) last_in = offset;
      if (!counted && offset < first_out) first_out = offset;
    end
    record_history = 1'b0;
    $display("snapshot sweep: events up to %s counted, from %s not", after_c1(last_in), after_c1(first_out));
    if (last_in >= first_out) fail("the snapshot boundary is not one edge");
    check_counters("after the snapshot sweep");
  endtask

  // top

  initial begin
    model_reset(1'b0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    if (test_name == "reset_crossing") cycle_limit = 400000;

    if (test_name != "resets") begin
      presetn = 1'b0;
      rst_n = 1'b0;
    end

    case (test_name)
      "workload": test_workload();
      "passes": test_passes();
      "idle": test_idle();
      "ready": test_ready();
      "stall_latency": test_stall_latency();
      "weight_rate": test_weight_rate();
      "weight_errors": test_weight_errors();
      "resets": test_resets();
      "reset_crossing": test_reset_crossing();
      "cases": test_cases();
      "random": test_random();
      "apb": begin
        test_apb();
        test_snapshot_edge();
      end
      "snapshot_edge": test_snapshot_edge();
      default: fail({"unknown test ", test_name});
    endcase

    idle_cycles(20);
    if (expect_beats.size() != 0) fail($sformatf("%0d expected beats never came", expect_beats.size()));
    $display("test %s: %0d blocks, %0d weights, %0d beats, %0d passes, %0d errors", test_name, act_accepted, wgt_accepted,
             beats_delivered, model_passes, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
