// Reference arithmetic and drain order shared by the dpe testbenches
package dpe_check_pkg;

  localparam logic [31:0] FP32_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP32_QNAN = 32'h7fc0_0000;
  localparam int NAN_EXPONENT = 255;

  // block arithmetic

  function automatic int block_sum(input logic [143:0] act, input logic [143:0] weight);
    int sum;
    int act_mantissa;
    int weight_mantissa;
    int shift;
    sum = 0;
    /* verilator unroll_disable */
    for (int element = 0; element < 16; element++) begin
      act_mantissa = int'($signed(act[8*element +: 8]));
      weight_mantissa = int'($signed(weight[8*element +: 8]));
      shift = 2 - int'(act[128 + element/2]) - int'(weight[128 + element/2]);
      sum += (act_mantissa * weight_mantissa) * (1 << shift);
    end
    return sum;
  endfunction

  function automatic int leading_one(input longint unsigned value);
    int position;
    position = -1;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (value[bit_index]) position = bit_index;
    end
    return position;
  endfunction

  function automatic logic [31:0] block_dot(input logic [143:0] act, input logic [143:0] weight);
    int sum;
    int act_exponent;
    int weight_exponent;
    int lead;
    int biased;
    longint unsigned magnitude;
    logic [63:0] fraction;
    act_exponent = int'(act[143:136]);
    weight_exponent = int'(weight[143:136]);
    if (act_exponent == NAN_EXPONENT || weight_exponent == NAN_EXPONENT) return FP32_QNAN;
    sum = block_sum(act, weight);
    if (sum == 0) return FP32_ZERO;
    magnitude = (sum < 0) ? longint'(-sum) : longint'(sum);
    lead = leading_one(magnitude);
    biased = lead + act_exponent + weight_exponent - 141;
    if (biased >= 255) return {sum < 0, 8'hff, 23'h0};
    if (biased <= 0) return FP32_ZERO;
    fraction = magnitude << (23 - lead);
    return {sum < 0, 8'(biased), fraction[22:0]};
  endfunction

  // FP32 accumulator add

  function automatic logic fp32_is_nan(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] bigger;
    logic [31:0] smaller;
    int distance;
    int lead;
    int biased;
    int drop;
    longint bigger_value;
    longint smaller_value;
    longint total;
    longint unsigned magnitude;
    longint unsigned significand;
    longint unsigned remainder;
    longint unsigned half;
    logic sign;

    // special operands
    if (fp32_is_nan(a) || fp32_is_nan(b)) return FP32_QNAN;
    if (fp32_is_inf(a) && fp32_is_inf(b)) return (a[31] == b[31]) ? a : FP32_QNAN;
    if (fp32_is_inf(a)) return a;
    if (fp32_is_inf(b)) return b;
    if (a[30:23] == 0 && b[30:23] == 0) return FP32_ZERO;
    if (a[30:23] == 0) return b;
    if (b[30:23] == 0) return a;

    // exact sum in units of the smaller operand's ulp
    if (a[30:23] >= b[30:23]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end
    distance = int'(bigger[30:23]) - int'(smaller[30:23]);

    // Below 2^-26 of the larger operand the smaller one never reaches half an ulp.
    if (distance > 36) return bigger;

    bigger_value = longint'({1'b1, bigger[22:0]}) << distance;
    smaller_value = longint'({1'b1, smaller[22:0]});
    if (bigger[31]) bigger_value = -bigger_value;
    if (smaller[31]) smaller_value = -smaller_value;
    total = bigger_value + smaller_value;
    if (total == 0) return FP32_ZERO;
    sign = total < 0;
    magnitude = sign ? longint'(-total) : longint'(total);

    // round to 24 bits, nearest even
    lead = leading_one(magnitude);
    biased = lead + int'(smaller[30:23]) - 23;
    if (lead <= 23) begin
      significand = magnitude << (23 - lead);
    end else begin
      drop = lead - 23;
      significand = magnitude >> drop;
      remainder = magnitude & ((64'd1 << drop) - 1);
      half = 64'd1 << (drop - 1);
      if (remainder > half || (remainder == half && significand[0])) significand++;
      if (significand == (64'd1 << 24)) begin
        significand = significand >> 1;
        biased++;
      end
    end

    if (biased >= 255) return {sign, 8'hff, 23'h0};
    if (biased <= 0) return FP32_ZERO;
    return {sign, 8'(biased), significand[22:0]};
  endfunction

  // drain order, east tiles first

  function automatic int token_column(input int index);
    int x;
    int y;
    int k;
    x = 3 - (index >> 3);
    y = (index >> 1) & 3;
    k = index & 1;
    return 8 * y + 2 * x + k;
  endfunction

endpackage
