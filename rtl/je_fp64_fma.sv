module je_fp64_fma (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  output logic [63:0] result
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;

  assign a_zero = a[62:52] == 11'h000;
  assign b_zero = b[62:52] == 11'h000;
  assign c_zero = c[62:52] == 11'h000;
  assign a_inf = a[62:52] == 11'h7ff && a[51:0] == 52'd0;
  assign b_inf = b[62:52] == 11'h7ff && b[51:0] == 52'd0;
  assign c_inf = c[62:52] == 11'h7ff && c[51:0] == 52'd0;
  assign a_nan = a[62:52] == 11'h7ff && a[51:0] != 52'd0;
  assign b_nan = b[62:52] == 11'h7ff && b[51:0] != 52'd0;
  assign c_nan = c[62:52] == 11'h7ff && c[51:0] != 52'd0;

  logic product_zero;
  logic product_sign;
  logic addend_sign;

  assign product_zero = a_zero | b_zero;
  assign product_sign = a[63] ^ b[63];
  assign addend_sign = c[63];

  // special results
  logic product_inf;
  logic special_nan;
  logic special_inf;
  logic infinity_sign;
  logic zero_sign;

  assign product_inf = a_inf | b_inf;
  assign special_nan = a_nan | b_nan | c_nan | (a_inf & b_zero) | (b_inf & a_zero) | (product_inf & c_inf & (product_sign ^ addend_sign));
  assign special_inf = product_inf | c_inf;
  assign infinity_sign = product_inf ? product_sign : addend_sign;

  // an exact cancellation has terms of opposite sign, so it gets +0 here too
  assign zero_sign = product_sign & addend_sign;

  // partial products
  logic [52:0] mantissa_a;
  logic [52:0] mantissa_b;
  logic [52:0] addend_mantissa;
  logic [63:0] product_0;
  logic [63:0] product_1;
  logic [63:0] product_2;
  logic [63:0] product_3;
  logic [61:0] product_4;

  assign mantissa_a = {1'b1, a[51:0]};
  assign mantissa_b = {1'b1, b[51:0]};
  assign addend_mantissa = c_zero ? 53'd0 : {1'b1, c[51:0]};
  assign product_0 = mantissa_a * mantissa_b[10:0];
  assign product_1 = mantissa_a * mantissa_b[21:11];
  assign product_2 = mantissa_a * mantissa_b[32:22];
  assign product_3 = mantissa_a * mantissa_b[43:33];
  assign product_4 = mantissa_a * mantissa_b[52:44];

  // alignment
  // at shift zero the addend lies 56 places above its place for equal
  // exponents. an addend that would need a negative shift is held there, two
  // places above the product, which then only sets the sticky bit, and the
  // exponent is taken from the addend
  logic signed [13:0] exponent_a;
  logic signed [13:0] exponent_b;
  logic signed [13:0] exponent_c;
  logic signed [13:0] shift_raw;
  logic               addend_high;
  logic [7:0]         shift;
  logic signed [13:0] exponent_base;

  assign exponent_a = {3'b000, a[62:52]};
  assign exponent_b = {3'b000, b[62:52]};
  assign exponent_c = {3'b000, c[62:52]};
  assign shift_raw = exponent_a + exponent_b - exponent_c - 14'sd967;
  assign addend_high = product_zero | (~c_zero & shift_raw <= 0);

  always_comb begin
    if (addend_high) begin
      shift = 8'd0;
    end else if (shift_raw > 14'sd162) begin
      shift = 8'd162;
    end else begin
      shift = shift_raw[7:0];
    end
  end

  assign exponent_base = addend_high ? exponent_c : exponent_a + exponent_b - 14'sd967;

  logic [63:0]        product_0_s1;
  logic [63:0]        product_1_s1;
  logic [63:0]        product_2_s1;
  logic [63:0]        product_3_s1;
  logic [61:0]        product_4_s1;
  logic               product_zero_s1;
  logic [52:0]        addend_mantissa_s1;
  logic [7:0]         shift_s1;
  logic signed [13:0] exponent_base_s1;
  logic               product_sign_s1;
  logic               addend_sign_s1;
  logic               special_nan_s1;
  logic               special_inf_s1;
  logic               infinity_sign_s1;
  logic               zero_sign_s1;

  always_ff @(posedge clk) begin
    product_0_s1 <= product_0;
    product_1_s1 <= product_1;
    product_2_s1 <= product_2;
    product_3_s1 <= product_3;
    product_4_s1 <= product_4;
    product_zero_s1 <= product_zero;
    addend_mantissa_s1 <= addend_mantissa;
    shift_s1 <= shift;
    exponent_base_s1 <= exponent_base;
    product_sign_s1 <= product_sign;
    addend_sign_s1 <= addend_sign;
    special_nan_s1 <= special_nan;
    special_inf_s1 <= special_inf;
    infinity_sign_s1 <= infinity_sign;
    zero_sign_s1 <= zero_sign;
  end

  // product and aligned addend
  logic [105:0] product;
  logic [161:0] addend_shifted;
  logic [52:0]  addend_lost;
  logic [161:0] addend_window;

  assign product = {42'd0, product_0_s1} + {31'd0, product_1_s1, 11'd0} + {20'd0, product_2_s1, 22'd0} + {9'd0, product_3_s1, 33'd0} + {product_4_s1, 44'd0};
  assign addend_shifted = {addend_mantissa_s1, 109'd0} >> shift_s1;

  always_comb begin
    for (int i = 0; i < 53; i++) begin
      addend_lost[i] = addend_mantissa_s1[i] && 8'(i + 109) < shift_s1;
    end
  end

  // bits shifted out are jammed into the lowest window bit, one place below
  // the product, so the jam never meets a product bit
  assign addend_window = {addend_shifted[161:1], addend_shifted[0] | (|addend_lost)};

  logic [105:0]       product_s2;
  logic [161:0]       addend_window_s2;
  logic signed [13:0] exponent_base_s2;
  logic               product_sign_s2;
  logic               addend_sign_s2;
  logic               special_nan_s2;
  logic               special_inf_s2;
  logic               infinity_sign_s2;
  logic               zero_sign_s2;

  always_ff @(posedge clk) begin
    product_s2 <= product_zero_s1 ? 106'd0 : product;
    addend_window_s2 <= addend_window;
    exponent_base_s2 <= exponent_base_s1;
    product_sign_s2 <= product_sign_s1;
    addend_sign_s2 <= addend_sign_s1;
    special_nan_s2 <= special_nan_s1;
    special_inf_s2 <= special_inf_s1;
    infinity_sign_s2 <= infinity_sign_s1;
    zero_sign_s2 <= zero_sign_s1;
  end

  // sum and magnitude
  logic         subtract;
  logic [162:0] product_window;
  logic [162:0] addend_operand;
  logic [162:0] forward;
  logic [161:0] backward;
  logic         reverse;
  logic [161:0] magnitude;
  logic         exact_sign;

  assign subtract = product_sign_s2 ^ addend_sign_s2;
  assign product_window = {56'd0, product_s2, 1'b0};
  assign addend_operand = subtract ? ~{1'b0, addend_window_s2} : {1'b0, addend_window_s2};
  assign forward = product_window + addend_operand + 163'(subtract);
  assign backward = addend_window_s2 - product_window[161:0];
  assign reverse = subtract & forward[162];
  assign magnitude = reverse ? backward : forward[161:0];
  assign exact_sign = reverse ? addend_sign_s2 : product_sign_s2;

  logic [161:0]       magnitude_s3;
  logic               exact_sign_s3;
  logic signed [13:0] exponent_base_s3;
  logic               special_nan_s3;
  logic               special_inf_s3;
  logic               infinity_sign_s3;
  logic               zero_sign_s3;

  always_ff @(posedge clk) begin
    magnitude_s3 <= magnitude;
    exact_sign_s3 <= exact_sign;
    exponent_base_s3 <= exponent_base_s2;
    special_nan_s3 <= special_nan_s2;
    special_inf_s3 <= special_inf_s2;
    infinity_sign_s3 <= infinity_sign_s2;
    zero_sign_s3 <= zero_sign_s2;
  end

  // leading zeros
  logic [7:0] leading_zeros;
  logic       magnitude_zero;

  je_fp_lzc #(
    .LEVELS (8)
  ) u_lzc (
    .value ({magnitude_s3, 94'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  logic [161:0]       magnitude_s4;
  logic [7:0]         leading_zeros_s4;
  logic               magnitude_zero_s4;
  logic               exact_sign_s4;
  logic signed [13:0] exponent_base_s4;
  logic               special_nan_s4;
  logic               special_inf_s4;
  logic               infinity_sign_s4;
  logic               zero_sign_s4;

  always_ff @(posedge clk) begin
    magnitude_s4 <= magnitude_s3;
    leading_zeros_s4 <= leading_zeros;
    magnitude_zero_s4 <= magnitude_zero;
    exact_sign_s4 <= exact_sign_s3;
    exponent_base_s4 <= exponent_base_s3;
    special_nan_s4 <= special_nan_s3;
    special_inf_s4 <= special_inf_s3;
    infinity_sign_s4 <= infinity_sign_s3;
    zero_sign_s4 <= zero_sign_s3;
  end

  // normalize
  logic [160:0]       normalized;
  logic signed [13:0] exponent;

  assign normalized = 161'(magnitude_s4 << leading_zeros_s4);
  assign exponent = exponent_base_s4 - 14'(leading_zeros_s4);

  logic [51:0]        fraction_s5;
  logic               guard_s5;
  logic               sticky_s5;
  logic signed [13:0] exponent_s5;
  logic               exact_sign_s5;
  logic               magnitude_zero_s5;
  logic               special_nan_s5;
  logic               special_inf_s5;
  logic               infinity_sign_s5;
  logic               zero_sign_s5;

  always_ff @(posedge clk) begin
    fraction_s5 <= normalized[160:109];
    guard_s5 <= normalized[108];
    sticky_s5 <= |normalized[107:0];
    exponent_s5 <= exponent;
    exact_sign_s5 <= exact_sign_s4;
    magnitude_zero_s5 <= magnitude_zero_s4;
    special_nan_s5 <= special_nan_s4;
    special_inf_s5 <= special_inf_s4;
    infinity_sign_s5 <= infinity_sign_s4;
    zero_sign_s5 <= zero_sign_s4;
  end

  // round and pack
  logic [63:0] rounded;

  je_fp_round #(
    .EXPONENT_BITS  (11),
    .FRACTION_BITS  (52),
    .EXPONENT_WIDTH (14)
  ) u_round (
    .sign     (exact_sign_s5),
    .exponent (exponent_s5),
    .fraction (fraction_s5),
    .guard    (guard_s5),
    .sticky   (sticky_s5),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    if (special_nan_s5) begin
      result <= 64'h7ff8_0000_0000_0000;
    end else if (special_inf_s5) begin
      result <= {infinity_sign_s5, 11'h7ff, 52'd0};
    end else if (magnitude_zero_s5) begin
      result <= {zero_sign_s5, 63'd0};
    end else begin
      result <= rounded;
    end
  end

endmodule
