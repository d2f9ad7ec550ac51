`timescale 1ns/10ps
// Scan shift through the four chains of the dpe_tile netlist
module dpe_tile_scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 128;

  // shift mode runs both clocks at 10 ns
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dpe_tile dut (
    .clk          (clk),
    .reset        (1'b0),
    .stall        (1'b0),
    .tile_en      (1'b0),
    .act_valid    (1'b0),
    .act_tag      (4'd0),
    .act_data     (144'd0),
    .wgt_valid    (2'd0),
    .wgt_bank     (1'b0),
    .wgt_data     (144'd0),
    .tok_in_valid (1'b0),
    .tok_in_hops  (2'd0),
    .tok_in_col   (5'd0),
    .res_in_data  (128'd0),
    .tok_out_valid(),
    .tok_out_hops (),
    .tok_out_col  (),
    .res_out_data (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chain lengths and pattern
  int length [CHAINS];
  int longest = 0;
  logic pattern [CHAINS][MAX_LENGTH + EXTRA_CYCLES];
  int seed = 7;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1 || value > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable +length%0d", c);
        $fatal(1);
      end
      length[c] = value;
      if (value > longest) longest = value;
    end
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < MAX_LENGTH + EXTRA_CYCLES; t++)
        pattern[c][t] = $random(seed);
  end

  // shift
  // Each SDFHx1 passes QN to the next SI, so after m edges scan_out holds the
  // bit driven before edge m - length + 1, inverted when the length is odd.
  int errors [CHAINS];
  int checked [CHAINS];
  int edges = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
    end
    #1;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];

    while (edges < longest + EXTRA_CYCLES) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= length[c] && edges < length[c] + EXTRA_CYCLES) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][edges - length[c]] ^ (length[c] % 2 == 1))) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", c, edges, scan_out[c],
                       pattern[c][edges - length[c]] ^ (length[c] % 2 == 1));
          end
        end
        scan_in[c] = pattern[c][edges];
      end
    end

    // verdict
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || checked[c] != EXTRA_CYCLES) begin
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
