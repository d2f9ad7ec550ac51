// Control outputs after the minimum resets, from an all-X start
module dpe_xstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;

  // clocks
  // pclk starts at an odd phase because the two clocks are asynchronous.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

  // idle inputs
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         act_valid = 1'b0;
  logic [143:0] act_data = '0;
  logic [3:0]   act_tag = '0;
  logic         wgt_valid = 1'b0;
  logic [143:0] wgt_data = '0;
  logic [5:0]   wgt_tag = '0;
  logic         res_ready = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

  logic         act_ready;
  logic         wgt_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic [4:0]   res_tag;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [16:0]  scan_out;

  dpe dut (.*);

  // resets at their minimum lengths
  logic core_released = 1'b0;
  logic apb_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // checks, sampled half a cycle after each edge
  // Icarus 13 takes an if on $isunknown even when it returns 0, so the
  // checks test the reduction XOR for X instead.
  int errors = 0;
  int core_checks = 0;
  int apb_checks = 0;

  initial $timeformat(-9, 1, " ns", 0);

  always @(negedge clk) begin
    if (core_released) begin
      core_checks++;
      if ((^{act_ready, wgt_ready, res_valid}) === 1'bx) begin
        errors++;
        $display("XSTATE %t: act_ready %b wgt_ready %b res_valid %b", $realtime, act_ready, wgt_ready, res_valid);
      end else if (res_valid && (^{res_tag, res_data}) === 1'bx) begin
        errors++;
        $display("XSTATE %t: res_valid with res_tag %b res_data %h", $realtime, res_tag, res_data);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_checks++;
      if ((^{pready, pslverr}) === 1'bx) begin
        errors++;
        $display("XSTATE %t: pready %b pslverr %b", $realtime, pready, pslverr);
      end
    end
  end

  // verdict
  initial begin
    wait (core_released && apb_released);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("XSTATE %0d clk and %0d pclk samples, %0d with X or Z", core_checks, apb_checks, errors);
    if (errors != 0 || core_checks == 0 || apb_checks == 0) begin
      $display("XSTATE FAIL");
      $fatal(1);
    end
    $display("XSTATE PASS");
    $finish;
  end

endmodule
