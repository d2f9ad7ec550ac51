// FP32 accumulation of converted block dot products into four row accumulators.
// The loop has four stages: compare and swap against the row accumulator,
// align and add, normalise, then round and write the accumulator, so a block
// of one row meets the previous block of that row only after its write.
// Each row starts a pass from +0, and at a pass-last block the four sums go to
// the result register one cycle after the accumulator write, with +0 for rows
// that got no block in the pass.
module dpe_fp32_accum (
  input  logic          clk,
  input  logic          reset,
  input  logic          stall,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [1:0]    in_row,
  input  logic          in_pass_last,
  input  logic [31:0]   in_value,
  output logic [127:0]  result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // clock gates
  logic valid_clk;
  logic stage_a_clk;
  logic stage_b_clk;
  logic stage_c_clk;
  logic result_clk;
  logic [3:0] row_clk;

  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic capture;

  logic [1:0] c_row;

  dpe_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (~stall | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  dpe_clock_gate u_gate_stage_a (
    .clk         (clk),
    .enable      ((in_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  dpe_clock_gate u_gate_stage_b (
    .clk         (clk),
    .enable      ((a_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  dpe_clock_gate u_gate_stage_c (
    .clk         (clk),
    .enable      ((b_valid & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  for (genvar row = 0; row < 4; row++) begin : g_row_gate
    logic gated_clk;

    dpe_clock_gate u_gate_row (
      .clk         (clk),
      .enable      ((c_valid & (c_row == 2'(row)) & ~stall) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign row_clk[row] = gated_clk;
  end

  dpe_clock_gate u_gate_result (
    .clk         (clk),
    .enable      ((capture & ~stall) | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // valid flags
  logic c_pass_last;

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      a_valid <= in_valid;
      b_valid <= a_valid;
      c_valid <= b_valid;
      capture <= c_valid & c_pass_last;
    end
  end

  // stage A: read the row accumulator, compare and swap
  logic [31:0] accumulator [4];
  logic [3:0]  row_touched;
  logic [3:0]  row_read;
  logic [31:0] operand;
  logic        exponent_greater;
  logic        exponent_equal;
  logic        fraction_not_less;
  logic        operand_larger;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [7:0]  operand_difference;
  logic [7:0]  input_difference;
  logic [7:0]  exponent_difference;
  logic [4:0]  align_shift;
  logic        operand_nan;
  logic        operand_inf;
  logic        input_nan;
  logic        input_inf;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;

  // an untouched row reads +0
  always_comb begin
    operand = 32'd0;
    for (int row = 0; row < 4; row++) begin
      row_read[row] = (in_row == 2'(row)) & row_touched[row];
      operand = operand | ({32{row_read[row]}} & accumulator[row]);
    end
  end

  assign exponent_greater = operand[30:23] > in_value[30:23];
  assign exponent_equal = operand[30:23] == in_value[30:23];
  assign fraction_not_less = operand[22:0] >= in_value[22:0];
  assign operand_larger = exponent_greater | (exponent_equal & fraction_not_less);
  assign larger = operand_larger ? operand : in_value;
  assign smaller = operand_larger ? in_value : operand;

  assign operand_difference = operand[30:23] - in_value[30:23];
  assign input_difference = in_value[30:23] - operand[30:23];
  assign exponent_difference = operand_larger ? operand_difference : input_difference;
  assign align_shift = (|exponent_difference[7:5]) ? 5'd31 : exponent_difference[4:0];

  assign operand_nan = (&operand[30:23]) & (|operand[22:0]);
  assign operand_inf = (&operand[30:23]) & ~|operand[22:0];
  assign input_nan = (&in_value[30:23]) & (|in_value[22:0]);
  assign input_inf = (&in_value[30:23]) & ~|in_value[22:0];

  // exponent 0 is taken as zero
  assign larger_significand = (|larger[30:23]) ? {1'b1, larger[22:0]} : 24'd0;
  assign smaller_significand = (|smaller[30:23]) ? {1'b1, smaller[22:0]} : 24'd0;

  logic [1:0]  a_row;
  logic        a_pass_last;
  logic [3:0]  a_capture_mask;
  logic        a_sign;
  logic        a_subtract;
  logic [7:0]  a_exponent;
  logic [23:0] a_larger_significand;
  logic [23:0] a_smaller_significand;
  logic [4:0]  a_align_shift;
  logic        a_nan;
  logic        a_inf;

  always_ff @(posedge stage_a_clk) begin
    a_row <= in_row;
    a_pass_last <= in_pass_last;
    a_capture_mask <= row_touched | (4'b0001 << in_row);
    a_sign <= larger[31];
    a_subtract <= larger[31] ^ smaller[31];
    a_exponent <= larger[30:23];
    a_larger_significand <= larger_significand;
    a_smaller_significand <= smaller_significand;
    a_align_shift <= align_shift;
    a_nan <= operand_nan | input_nan | (operand_inf & input_inf & (operand[31] ^ in_value[31]));
    a_inf <= operand_inf | input_inf;
  end

  // first block of a pass reads +0
  always_ff @(posedge stage_a_clk) begin
    if (reset) begin
      row_touched <= 4'b0;
    end else if (in_pass_last) begin
      row_touched <= 4'b0;
    end else begin
      row_touched[in_row] <= 1'b1;
    end
  end

  // stage B: align and add with guard, round and sticky bits
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;
  logic [26:0] larger_extended;
  logic [26:0] smaller_extended;
  logic [27:0] sum_add;
  logic [27:0] sum_subtract;
  logic [27:0] sum;

  // the sticky bit comes from a mask so that it is ready with the shifted bits
  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_sticky_mask
    assign sticky_mask[bit_index] = a_align_shift > 5'(bit_index + 2);
  end

  assign aligned = {a_smaller_significand, 2'b0} >> a_align_shift;
  assign sticky = |(a_smaller_significand & sticky_mask);
  assign smaller_extended = {aligned, sticky};
  assign larger_extended = {a_larger_significand, 3'b0};
  assign sum_add = {1'b0, larger_extended} + {1'b0, smaller_extended};
  assign sum_subtract = {1'b0, larger_extended} - {1'b0, smaller_extended};
  assign sum = a_subtract ? sum_subtract : sum_add;

  logic [1:0]  b_row;
  logic        b_pass_last;
  logic [3:0]  b_capture_mask;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [27:0] b_sum;
  logic        b_nan;
  logic        b_inf;

  always_ff @(posedge stage_b_clk) begin
    b_row <= a_row;
    b_pass_last <= a_pass_last;
    b_capture_mask <= a_capture_mask;
    b_sign <= a_sign;
    b_exponent <= a_exponent;
    b_sum <= sum;
    b_nan <= a_nan;
    b_inf <= a_inf;
  end

  // stage C: normalise so the leading one sits at bit 27
  logic [4:0]  leading_zeros;
  logic [27:0] shift16;
  logic [27:0] shift8;
  logic [27:0] shift4;
  logic [27:0] shift2;
  logic [26:0] normal;

  assign leading_zeros[4] = ~|b_sum[27:12];
  assign shift16 = leading_zeros[4] ? {b_sum[11:0], 16'b0} : b_sum;
  assign leading_zeros[3] = ~|shift16[27:20];
  assign shift8 = leading_zeros[3] ? {shift16[19:0], 8'b0} : shift16;
  assign leading_zeros[2] = ~|shift8[27:24];
  assign shift4 = leading_zeros[2] ? {shift8[23:0], 4'b0} : shift8;
  assign leading_zeros[1] = ~|shift4[27:26];
  assign shift2 = leading_zeros[1] ? {shift4[25:0], 2'b0} : shift4;
  assign leading_zeros[0] = ~shift2[27];
  assign normal = leading_zeros[0] ? {shift2[25:0], 1'b0} : shift2[26:0];

  logic [3:0]  c_capture_mask;
  logic        c_sign;
  logic signed [9:0] c_exponent;
  logic [22:0] c_fraction;
  logic        c_guard;
  logic        c_sticky;
  logic        c_zero;
  logic        c_nan;
  logic        c_inf;

  always_ff @(posedge stage_c_clk) begin
    c_row <= b_row;
    c_pass_last <= b_pass_last;
    c_capture_mask <= b_capture_mask;
    c_sign <= b_sign;
    c_exponent <= 10'(b_exponent) + 10'sd1 - 10'(leading_zeros);
    c_fraction <= normal[26:4];
    c_guard <= normal[3];
    c_sticky <= |normal[2:0];
    c_zero <= ~|b_sum;
    c_nan <= b_nan;
    c_inf <= b_inf;
  end

  // stage D: round to nearest even, range checks, accumulator write
  logic        round_up;
  logic        round_carry;
  logic [22:0] rounded;
  logic signed [9:0] final_exponent;
  logic [31:0] accumulated;

  assign round_up = c_guard & (c_sticky | c_fraction[0]);

  // parallel incrementer, since a ripple carry here sets the loop delay
  logic [23:0] ones_below;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_increment
    if (bit_index == 0) begin : g_first
      assign ones_below[bit_index] = 1'b1;
    end else begin : g_next
      assign ones_below[bit_index] = &c_fraction[bit_index - 1:0];
    end
  end

  assign rounded = c_fraction ^ ({23{round_up}} & ones_below[22:0]);
  assign round_carry = round_up & ones_below[23];
  assign final_exponent = c_exponent + 10'(round_carry);

  always_comb begin
    if (c_nan) begin
      accumulated = QUIET_NAN;
    end else if (c_inf) begin
      accumulated = {c_sign, 8'hFF, 23'b0};
    end else if (c_zero || final_exponent < 10'sd1) begin
      accumulated = 32'd0;
    end else if (final_exponent > 10'sd254) begin
      accumulated = {c_sign, 8'hFF, 23'b0};
    end else begin
      accumulated = {c_sign, final_exponent[7:0], rounded};
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_accumulator
    logic [31:0] sum_q;

    always_ff @(posedge row_clk[row]) begin
      sum_q <= accumulated;
    end

    assign accumulator[row] = sum_q;
  end

  // result capture one cycle after the pass-last write
  logic [3:0] capture_mask;

  always_ff @(posedge valid_clk) begin
    capture_mask <= c_capture_mask;
  end

  for (genvar row = 0; row < 4; row++) begin : g_result
    always_ff @(posedge result_clk) begin
      result[32*row +: 32] <= capture_mask[row] ? accumulator[row] : 32'd0;
    end
  end

endmodule
