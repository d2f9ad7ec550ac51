// Multiplier lane with pair shift.
// The activation mantissa is recoded into four radix-4 Booth digits, which are
// ready early, so the weight from the bank multiplexer only passes one select
// level, three carry-save levels and the final adder.
module dpe_mul (
  input  logic [7:0]  mantissa_a,
  input  logic [7:0]  mantissa_w,
  input  logic        shift_a,
  input  logic        shift_w,
  output logic [17:0] product
);

  function automatic logic [31:0] carry_save(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    carry_save = {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Booth digits of the activation mantissa
  logic [3:0] negative;
  logic [3:0] single;
  logic [3:0] double;
  logic [8:0] recode;

  assign recode = {mantissa_a, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    assign negative[digit] = recode[2*digit + 2];
    assign single[digit] = recode[2*digit + 1] ^ recode[2*digit];
    assign double[digit] = (recode[2*digit + 2] & ~recode[2*digit + 1] & ~recode[2*digit])
                         | (~recode[2*digit + 2] & recode[2*digit + 1] & recode[2*digit]);
  end

  // partial products, negated as one's complement plus a correction bit
  logic [8:0]  weight_single;
  logic [8:0]  weight_double;
  logic [15:0] rows [4];
  logic [15:0] corrections;

  assign weight_single = {mantissa_w[7], mantissa_w};
  assign weight_double = {mantissa_w, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_row
    logic [8:0] selected;

    assign selected = (({9{single[digit]}} & weight_single) | ({9{double[digit]}} & weight_double)) ^ {9{negative[digit]}};
    assign rows[digit] = 16'({{7{selected[8]}}, selected} << (2*digit));
  end

  assign corrections = {9'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

  // reduce five rows to two
  logic [31:0] level1;
  logic [31:0] level2;
  logic [31:0] level3;
  logic [15:0] raw_product;

  assign level1 = carry_save(rows[0], rows[1], rows[2]);
  assign level2 = carry_save(level1[15:0], level1[31:16], rows[3]);
  assign level3 = carry_save(level2[15:0], level2[31:16], corrections);
  assign raw_product = level3[15:0] + level3[31:16];

  // shift left by 2 - shift_a - shift_w
  logic [17:0] wide_product;

  assign wide_product = {{2{raw_product[15]}}, raw_product};

  assign product = (shift_a & shift_w) ? wide_product
                 : (shift_a | shift_w) ? {wide_product[16:0], 1'b0}
                 : {wide_product[15:0], 2'b00};

endmodule
