// Dot-product column: weight banks, multipliers, adder tree, conversion and accumulation.
// An activation block is multiplied with the bank that its tag names, the 16
// products are summed exactly, the sum is converted to FP32 and added into the
// accumulator of the block's row. The weight banks are written from the tile's
// weight input register and never reset, since a bank is only read once loaded.
module dpe_column (
  input  logic          clk,
  input  logic          reset,
  input  logic          stall,
  input  logic          scan_en,
  input  logic          act_valid,
  input  logic [1:0]    act_row,
  input  logic          act_pass_last,
  input  logic [15:0]   act_bank,
  input  logic [143:0]  act_data,
  input  logic          wgt_write,
  input  logic          wgt_bank,
  input  logic [143:0]  wgt_data,
  output logic [127:0]  result
);

  // clock gates
  logic valid_clk;
  logic multiply_clk;
  logic tree_clk;
  logic convert_clk;
  logic [1:0] bank_clk;

  logic multiply_valid;
  logic tree_valid;
  logic convert_valid;

  dpe_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  dpe_clock_gate u_gate_multiply (
    .clk         (clk),
    .enable      ((act_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  dpe_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      ((multiply_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  dpe_clock_gate u_gate_convert (
    .clk         (clk),
    .enable      ((tree_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  // The banks have no reset and their gates stay shut during reset, so a set
  // loaded before rst_n is still there afterwards.
  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank_gate
    logic gated_clk;

    dpe_clock_gate u_gate_bank (
      .clk         (clk),
      .enable      (wgt_write & (wgt_bank == 1'(bank_index)) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign bank_clk[bank_index] = gated_clk;
  end

  // valid flags
  always_ff @(posedge valid_clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
      tree_valid <= 1'b0;
      convert_valid <= 1'b0;
    end else begin
      multiply_valid <= act_valid;
      tree_valid <= multiply_valid;
      convert_valid <= tree_valid;
    end
  end

  // weight banks
  logic [143:0] weight_bank [2];

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    logic [143:0] bank_data;

    always_ff @(posedge bank_clk[bank_index]) begin
      bank_data <= wgt_data;
    end

    assign weight_bank[bank_index] = bank_data;
  end

  // multiply
  localparam int LANES = 16;

  logic [LANES-1:0][7:0] weight_mantissa;
  logic [LANES-1:0]      weight_shift;
  logic [7:0]            weight_exponent;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign weight_mantissa[lane] = act_bank[lane] ? weight_bank[1][8*lane +: 8] : weight_bank[0][8*lane +: 8];
    assign weight_shift[lane] = act_bank[lane] ? weight_bank[1][128 + lane/2] : weight_bank[0][128 + lane/2];
  end

  assign weight_exponent = act_bank[0] ? weight_bank[1][143:136] : weight_bank[0][143:136];

  logic [LANES-1:0][17:0] products;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dpe_mul u_mul (
      .mantissa_a (act_data[8*lane +: 8]),
      .mantissa_w (weight_mantissa[lane]),
      .shift_a    (act_data[128 + lane/2]),
      .shift_w    (weight_shift[lane]),
      .product    (products[lane])
    );
  end

  logic [LANES-1:0][17:0] multiply_products;
  logic [7:0]             multiply_exponent_a;
  logic [7:0]             multiply_exponent_w;
  logic [1:0]             multiply_row;
  logic                   multiply_pass_last;

  always_ff @(posedge multiply_clk) begin
    multiply_products <= products;
    multiply_exponent_a <= act_data[143:136];
    multiply_exponent_w <= weight_exponent;
    multiply_row <= act_row;
    multiply_pass_last <= act_pass_last;
  end

  // adder tree
  logic        sign;
  logic [20:0] magnitude;

  dpe_adder_tree u_tree (
    .products  (multiply_products),
    .sign      (sign),
    .magnitude (magnitude)
  );

  logic        tree_sign;
  logic [20:0] tree_magnitude;
  logic [7:0]  tree_exponent_a;
  logic [7:0]  tree_exponent_w;
  logic [1:0]  tree_row;
  logic        tree_pass_last;

  always_ff @(posedge tree_clk) begin
    tree_sign <= sign;
    tree_magnitude <= magnitude;
    tree_exponent_a <= multiply_exponent_a;
    tree_exponent_w <= multiply_exponent_w;
    tree_row <= multiply_row;
    tree_pass_last <= multiply_pass_last;
  end

  // conversion
  logic [31:0] value;

  dpe_fp32_convert u_convert (
    .sign       (tree_sign),
    .magnitude  (tree_magnitude),
    .exponent_a (tree_exponent_a),
    .exponent_w (tree_exponent_w),
    .value      (value)
  );

  logic [31:0] convert_value;
  logic [1:0]  convert_row;
  logic        convert_pass_last;

  always_ff @(posedge convert_clk) begin
    convert_value <= value;
    convert_row <= tree_row;
    convert_pass_last <= tree_pass_last;
  end

  // accumulation and result register
  dpe_fp32_accum u_accum (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .scan_en      (scan_en),
    .in_valid     (convert_valid),
    .in_row       (convert_row),
    .in_pass_last (convert_pass_last),
    .in_value     (convert_value),
    .result       (result)
  );

endmodule
