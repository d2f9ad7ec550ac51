// Exact sum of the lane products in sign and magnitude form.
// Four levels of paired carry-save adders reduce the 16 products to two rows.
// We add the two rows and, in parallel, form the negated sum as the inverse of
// (rows - 1), so the magnitude is a select and not a second carry chain.
module dpe_adder_tree (
  input  logic [15:0][17:0] products,
  output logic              sign,
  output logic [20:0]       magnitude
);

  function automatic logic [43:0] carry_save(input logic [21:0] x, input logic [21:0] y, input logic [21:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // sign extension
  logic [21:0] level0 [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_extend
    assign level0[lane] = {{4{products[lane][17]}}, products[lane]};
  end

  // 16 to 8 to 4 to 2 rows
  logic [21:0] level1 [8];
  logic [21:0] level2 [4];
  logic [21:0] level3 [2];

  for (genvar group = 0; group < 4; group++) begin : g_level1
    logic [43:0] first;
    logic [43:0] second;

    assign first = carry_save(level0[4*group], level0[4*group + 1], level0[4*group + 2]);
    assign second = carry_save(first[21:0], first[43:22], level0[4*group + 3]);
    assign level1[2*group] = second[21:0];
    assign level1[2*group + 1] = second[43:22];
  end

  for (genvar group = 0; group < 2; group++) begin : g_level2
    logic [43:0] first;
    logic [43:0] second;

    assign first = carry_save(level1[4*group], level1[4*group + 1], level1[4*group + 2]);
    assign second = carry_save(first[21:0], first[43:22], level1[4*group + 3]);
    assign level2[2*group] = second[21:0];
    assign level2[2*group + 1] = second[43:22];
  end

  logic [43:0] level3_first;
  logic [43:0] level3_second;

  assign level3_first = carry_save(level2[0], level2[1], level2[2]);
  assign level3_second = carry_save(level3_first[21:0], level3_first[43:22], level2[3]);
  assign level3[0] = level3_second[21:0];
  assign level3[1] = level3_second[43:22];

  // sum and negated sum
  logic [21:0] sum;
  logic [43:0] decrement;
  logic [20:0] sum_minus_one;

  assign sum = level3[0] + level3[1];
  assign decrement = carry_save(level3[0], level3[1], {22{1'b1}});
  assign sum_minus_one = 21'(decrement[21:0] + decrement[43:22]);

  // the sum lies within -2^20 and 2^20
  assign sign = sum[21];
  assign magnitude = sign ? ~sum_minus_one : sum[20:0];

endmodule
