// Exact conversion of a block dot product to FP32.
// The magnitude has at most 21 significant bits, so we normalise it by staged
// left shifts and take the biased exponent from the leading-one position and
// the two block exponents. No rounding is needed.
module dpe_fp32_convert (
  input  logic        sign,
  input  logic [20:0] magnitude,
  input  logic [7:0]  exponent_a,
  input  logic [7:0]  exponent_w,
  output logic [31:0] value
);

  logic nan;
  logic zero;

  assign nan = (&exponent_a) | (&exponent_w);
  assign zero = ~|magnitude;

  // normalise so the leading one sits at bit 20
  logic [4:0]  leading_zeros;
  logic [20:0] shift16;
  logic [20:0] shift8;
  logic [20:0] shift4;
  logic [20:0] shift2;
  logic [19:0] fraction;

  assign leading_zeros[4] = ~|magnitude[20:5];
  assign shift16 = leading_zeros[4] ? {magnitude[4:0], 16'b0} : magnitude;
  assign leading_zeros[3] = ~|shift16[20:13];
  assign shift8 = leading_zeros[3] ? {shift16[12:0], 8'b0} : shift16;
  assign leading_zeros[2] = ~|shift8[20:17];
  assign shift4 = leading_zeros[2] ? {shift8[16:0], 4'b0} : shift8;
  assign leading_zeros[1] = ~|shift4[20:19];
  assign shift2 = leading_zeros[1] ? {shift4[18:0], 2'b0} : shift4;
  assign leading_zeros[0] = ~shift2[20];
  assign fraction = leading_zeros[0] ? {shift2[18:0], 1'b0} : shift2[19:0];

  // biased exponent (20 - leading_zeros) + exponent_a + exponent_w - 141
  logic signed [10:0] exponent_base;
  logic signed [10:0] exponent;
  logic               overflow;
  logic               underflow;
  logic [7:0]         biased;

  assign exponent_base = 11'(exponent_a) + 11'(exponent_w) - 11'sd121;
  assign exponent = exponent_base - 11'(leading_zeros);
  assign overflow = exponent > 11'sd254;
  assign underflow = exponent < 11'sd1;
  assign biased = exponent[7:0];

  // pack
  always_comb begin
    if (nan) begin
      value = 32'h7FC0_0000;
    end else if (zero || underflow) begin
      value = 32'h0000_0000;
    end else if (overflow) begin
      value = {sign, 8'hFF, 23'b0};
    end else begin
      value = {sign, biased, fraction, 3'b0};
    end
  end

endmodule
