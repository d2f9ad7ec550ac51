`timescale 1ns/10ps
// Scan shift through the 17 chains of the dpe netlist with its 16 tiles
module dpe_scan_tb;

  localparam int CHAINS = 17;
  localparam int MAX_EDGES = 32768;

  // shift mode runs both clocks at 10 ns
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  dpe dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (pclk),
    .presetn  (1'b1),
    .act_valid(1'b0),
    .act_ready(),
    .act_data (144'd0),
    .act_tag  (4'd0),
    .wgt_valid(1'b0),
    .wgt_ready(),
    .wgt_data (144'd0),
    .wgt_tag  (6'd0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data (),
    .res_tag  (),
    .psel     (1'b0),
    .penable  (1'b0),
    .pwrite   (1'b0),
    .paddr    (12'd0),
    .pwdata   (32'd0),
    .prdata   (),
    .pready   (),
    .pslverr  (),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // chain lengths and pattern
  int length [CHAINS];
  int longest = 0;
  int total_edges;
  logic pattern [CHAINS][MAX_EDGES];
  int seed = 11;

  initial begin
    int value;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $display("SCAN FAIL: no usable +length%0d", c);
        $fatal(1);
      end
      length[c] = value;
      if (value > longest) longest = value;
    end

    // The longest chain is filled and then flushed once more, so every bit
    // that it held on the fill comes out at scan_out.
    total_edges = 2 * longest;
    if (total_edges >= MAX_EDGES) begin
      $display("SCAN FAIL: %0d edges needed, the bench holds %0d", total_edges, MAX_EDGES);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < MAX_EDGES; t++) begin
        value = $random(seed);
        pattern[c][t] = value[0];
      end
    end
  end

  // shift
  // Each SDFHx1 passes QN to the next SI, so after m edges scan_out holds the
  // bit driven before edge m - length + 1, inverted when the length is odd.
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int edges = 0;
  logic expected;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      unknown[c] = 0;
      checked[c] = 0;
    end
    #1;
    for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][0];

    while (edges < total_edges) begin
      @(posedge clk);
      edges++;
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= length[c]) begin
          checked[c]++;
          expected = pattern[c][edges - length[c]] ^ length[c][0];
          if ($isunknown(scan_out[c])) unknown[c]++;
          if (scan_out[c] !== expected) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("SCAN chain %0d edge %0d: scan_out %b, expected %b", c, edges, scan_out[c], expected);
          end
        end
        scan_in[c] = pattern[c][edges];
      end
    end

    // verdict
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", c, length[c], checked[c],
               errors[c], unknown[c]);
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || unknown[c] != 0 || checked[c] != total_edges - length[c] + 1) begin
        $display("SCAN FAIL");
        $fatal(1);
      end
    end
    $display("SCAN PASS after %0d edges", total_edges);
    $finish;
  end

endmodule
