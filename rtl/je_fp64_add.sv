module je_fp64_add (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] result
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[62:52] == 11'h000;
  assign b_zero = b[62:52] == 11'h000;
  assign a_inf = a[62:52] == 11'h7ff && a[51:0] == 52'd0;
  assign b_inf = b[62:52] == 11'h7ff && b[51:0] == 52'd0;
  assign a_nan = a[62:52] == 11'h7ff && a[51:0] != 52'd0;
  assign b_nan = b[62:52] == 11'h7ff && b[51:0] != 52'd0;

  // special results
  logic special_nan;
  logic special_inf;
  logic infinity_sign;
  logic zero_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a[63] ^ b[63]));
  assign special_inf = a_inf | b_inf;
  assign infinity_sign = a_inf ? a[63] : b[63];

  // an exact cancellation has terms of opposite sign, so it gets +0 here too
  assign zero_sign = a[63] & b[63];

  // order by magnitude
  // the swap compares whole magnitudes, not only exponents, so the difference
  // in the next stage is never negative
  logic [62:0] magnitude_a;
  logic [62:0] magnitude_b;
  logic        a_larger;
  logic [62:0] larger;
  logic [62:0] smaller;
  logic [10:0] exponent_difference;
  logic [5:0]  shift;

  assign magnitude_a = a_zero ? 63'd0 : a[62:0];
  assign magnitude_b = b_zero ? 63'd0 : b[62:0];
  assign a_larger = magnitude_a >= magnitude_b;
  assign larger = a_larger ? magnitude_a : magnitude_b;
  assign smaller = a_larger ? magnitude_b : magnitude_a;
  assign exponent_difference = larger[62:52] - smaller[62:52];
  assign shift = exponent_difference > 11'd63 ? 6'd63 : exponent_difference[5:0];

  logic [52:0] larger_mantissa_s1;
  logic [52:0] smaller_mantissa_s1;
  logic [10:0] larger_exponent_s1;
  logic [5:0]  shift_s1;
  logic        sign_s1;
  logic        subtract_s1;
  logic        special_nan_s1;
  logic        special_inf_s1;
  logic        infinity_sign_s1;
  logic        zero_sign_s1;

  always_ff @(posedge clk) begin
    larger_mantissa_s1 <= {larger[62:52] != 11'h000, larger[51:0]};
    smaller_mantissa_s1 <= {smaller[62:52] != 11'h000, smaller[51:0]};
    larger_exponent_s1 <= larger[62:52];
    shift_s1 <= shift;
    sign_s1 <= a_larger ? a[63] : b[63];
    subtract_s1 <= a[63] ^ b[63];
    special_nan_s1 <= special_nan;
    special_inf_s1 <= special_inf;
    infinity_sign_s1 <= infinity_sign;
    zero_sign_s1 <= zero_sign;
  end

  // align and add
  // bits shifted past the three guard places are jammed into the lowest one
  logic [55:0] smaller_shifted;
  logic [52:0] smaller_lost;
  logic [55:0] smaller_window;
  logic [56:0] sum;

  assign smaller_shifted = {smaller_mantissa_s1, 3'b000} >> shift_s1;

  always_comb begin
    for (int i = 0; i < 53; i++) begin
      smaller_lost[i] = smaller_mantissa_s1[i] && 6'(i + 3) < shift_s1;
    end
  end

  assign smaller_window = {smaller_shifted[55:1], smaller_shifted[0] | (|smaller_lost)};

  always_comb begin
    if (subtract_s1) begin
      sum = {1'b0, larger_mantissa_s1, 3'b000} - {1'b0, smaller_window};
    end else begin
      sum = {1'b0, larger_mantissa_s1, 3'b000} + {1'b0, smaller_window};
    end
  end

  logic [56:0] sum_s2;
  logic [10:0] larger_exponent_s2;
  logic        sign_s2;
  logic        special_nan_s2;
  logic        special_inf_s2;
  logic        infinity_sign_s2;
  logic        zero_sign_s2;

  always_ff @(posedge clk) begin
    sum_s2 <= sum;
    larger_exponent_s2 <= larger_exponent_s1;
    sign_s2 <= sign_s1;
    special_nan_s2 <= special_nan_s1;
    special_inf_s2 <= special_inf_s1;
    infinity_sign_s2 <= infinity_sign_s1;
    zero_sign_s2 <= zero_sign_s1;
  end

  // normalize
  logic [5:0]         leading_zeros;
  logic               sum_zero;
  logic [55:0]        normalized;
  logic signed [12:0] exponent;

  je_fp_lzc #(
    .LEVELS (6)
  ) u_lzc (
    .value ({sum_s2, 7'd0}),
    .count (leading_zeros),
    .zero  (sum_zero)
  );

  assign normalized = 56'(sum_s2 << leading_zeros);
  assign exponent = 13'(larger_exponent_s2) + 13'sd1 - 13'(leading_zeros);

  logic [51:0]        fraction_s3;
  logic               guard_s3;
  logic               sticky_s3;
  logic signed [12:0] exponent_s3;
  logic               sign_s3;
  logic               sum_zero_s3;
  logic               special_nan_s3;
  logic               special_inf_s3;
  logic               infinity_sign_s3;
  logic               zero_sign_s3;

  always_ff @(posedge clk) begin
    fraction_s3 <= normalized[55:4];
    guard_s3 <= normalized[3];
    sticky_s3 <= |normalized[2:0];
    exponent_s3 <= exponent;
    sign_s3 <= sign_s2;
    sum_zero_s3 <= sum_zero;
    special_nan_s3 <= special_nan_s2;
    special_inf_s3 <= special_inf_s2;
    infinity_sign_s3 <= infinity_sign_s2;
    zero_sign_s3 <= zero_sign_s2;
  end

  // round and pack
  logic [63:0] rounded;

  je_fp_round #(
    .EXPONENT_BITS  (11),
    .FRACTION_BITS  (52),
    .EXPONENT_WIDTH (13)
  ) u_round (
    .sign     (sign_s3),
    .exponent (exponent_s3),
    .fraction (fraction_s3),
    .guard    (guard_s3),
    .sticky   (sticky_s3),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    if (special_nan_s3) begin
      result <= 64'h7ff8_0000_0000_0000;
    end else if (special_inf_s3) begin
      result <= {infinity_sign_s3, 11'h7ff, 52'd0};
    end else if (sum_zero_s3) begin
      result <= {zero_sign_s3, 63'd0};
    end else begin
      result <= rounded;
    end
  end

endmodule
