module je_fp32_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [1:0]  scale,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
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

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign c_zero = c[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign c_inf = c[30:23] == 8'hff && c[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign c_nan = c[30:23] == 8'hff && c[22:0] != 23'd0;

  logic addend_absent;
  logic product_zero;
  logic addend_zero;
  logic product_sign;
  logic addend_sign;

  assign addend_absent = scale == 2'd0;
  assign product_zero = a_zero | b_zero;
  assign addend_zero = addend_absent | c_zero;
  assign product_sign = a[31] ^ b[31] ^ negate_product;
  assign addend_sign = c[31] ^ negate_addend;

  // special results
  logic product_inf;
  logic addend_inf;
  logic special_nan;
  logic special_inf;
  logic infinity_sign;
  logic zero_sign;

  assign product_inf = a_inf | b_inf;
  assign addend_inf = ~addend_absent & c_inf;
  assign special_nan = a_nan | b_nan | (~addend_absent & c_nan) | (a_inf & b_zero) | (b_inf & a_zero) | (product_inf & addend_inf & (product_sign ^ addend_sign));
  assign special_inf = product_inf | addend_inf;
  assign infinity_sign = product_inf ? product_sign : addend_sign;

  // an exact cancellation has terms of opposite sign, so it gets +0 here too
  assign zero_sign = product_sign & (addend_absent | addend_sign);

  // partial products
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic [31:0] product_low;
  logic [31:0] product_middle;
  logic [31:0] product_high;

  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};
  assign mantissa_c = {1'b1, c[22:0]};
  assign product_low = mantissa_a * mantissa_b[7:0];
  assign product_middle = mantissa_a * mantissa_b[15:8];
  assign product_high = mantissa_a * mantissa_b[23:16];

  // scaled addend
  logic [25:0] addend_once;
  logic [25:0] addend_twice;
  logic [25:0] addend_mantissa;

  assign addend_once = (scale[0] & ~c_zero) ? {2'b00, mantissa_c} : 26'd0;
  assign addend_twice = (scale[1] & ~c_zero) ? {1'b0, mantissa_c, 1'b0} : 26'd0;
  assign addend_mantissa = addend_once + addend_twice;

  // alignment
  // at shift zero the addend lies 27 places above its place for equal
  // exponents. an addend that would need a negative shift is held there, two
  // places above the product, which then only sets the sticky bit, and the
  // exponent is taken from the addend
  logic signed [10:0] exponent_a;
  logic signed [10:0] exponent_b;
  logic signed [10:0] exponent_c;
  logic signed [10:0] shift_raw;
  logic               addend_high;
  logic [6:0]         shift;
  logic signed [10:0] exponent_base;

  assign exponent_a = {3'b000, a[30:23]};
  assign exponent_b = {3'b000, b[30:23]};
  assign exponent_c = {3'b000, c[30:23]};
  assign shift_raw = exponent_a + exponent_b - exponent_c - 11'sd100;
  assign addend_high = product_zero | (~addend_zero & shift_raw <= 0);

  always_comb begin
    if (addend_high) begin
      shift = 7'd0;
    end else if (shift_raw > 11'sd77) begin
      shift = 7'd77;
    end else begin
      shift = shift_raw[6:0];
    end
  end

  assign exponent_base = addend_high ? exponent_c + 11'sd2 : exponent_a + exponent_b - 11'sd98;

  logic [31:0]        product_low_s1;
  logic [31:0]        product_middle_s1;
  logic [31:0]        product_high_s1;
  logic               product_zero_s1;
  logic [25:0]        addend_mantissa_s1;
  logic [6:0]         shift_s1;
  logic signed [10:0] exponent_base_s1;
  logic               product_sign_s1;
  logic               addend_sign_s1;
  logic               special_nan_s1;
  logic               special_inf_s1;
  logic               infinity_sign_s1;
  logic               zero_sign_s1;

  always_ff @(posedge clk) begin
    product_low_s1 <= product_low;
    product_middle_s1 <= product_middle;
    product_high_s1 <= product_high;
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
  logic [47:0] product;
  logic [76:0] addend_shifted;
  logic [25:0] addend_lost;
  logic [76:0] addend_window;

  assign product = {16'd0, product_low_s1} + {8'd0, product_middle_s1, 8'd0} + {product_high_s1, 16'd0};
  assign addend_shifted = {addend_mantissa_s1, 51'd0} >> shift_s1;

  always_comb begin
    for (int i = 0; i < 26; i++) begin
      addend_lost[i] = addend_mantissa_s1[i] && 7'(i + 51) < shift_s1;
    end
  end

  // bits shifted out are jammed into the lowest window bit, one place below
  // the product, so the jam never meets a product bit
  assign addend_window = {addend_shifted[76:1], addend_shifted[0] | (|addend_lost)};

  logic [47:0]        product_s2;
  logic [76:0]        addend_window_s2;
  logic signed [10:0] exponent_base_s2;
  logic               product_sign_s2;
  logic               addend_sign_s2;
  logic               special_nan_s2;
  logic               special_inf_s2;
  logic               infinity_sign_s2;
  logic               zero_sign_s2;

  always_ff @(posedge clk) begin
    product_s2 <= product_zero_s1 ? 48'd0 : product;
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
  // with the addend inverted and no carry in, a negative sum is one short of
  // the difference and its plain inverse is the exact magnitude
  logic        subtract;
  logic [77:0] product_window;
  logic [77:0] addend_operand;
  logic [77:0] partial;
  logic        reverse;
  logic [76:0] magnitude;
  logic        exact_sign;

  assign subtract = product_sign_s2 ^ addend_sign_s2;
  assign product_window = {29'd0, product_s2, 1'b0};
  assign addend_operand = subtract ? ~{1'b0, addend_window_s2} : {1'b0, addend_window_s2};
  assign partial = product_window + addend_operand;
  assign reverse = subtract & partial[77];
  assign magnitude = reverse ? ~partial[76:0] : partial[76:0] + 77'(subtract);
  assign exact_sign = reverse ? addend_sign_s2 : product_sign_s2;

  logic [76:0]        magnitude_s3;
  logic               exact_sign_s3;
  logic signed [10:0] exponent_base_s3;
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

  // normalize
  logic [6:0]         leading_zeros;
  logic               magnitude_zero;
  logic [75:0]        normalized;
  logic signed [10:0] exponent;
  logic               sticky;

  je_fp_lzc #(
    .LEVELS (7)
  ) u_lzc (
    .value ({magnitude_s3, 51'd0}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normalized = 76'(magnitude_s3 << leading_zeros);
  assign exponent = exponent_base_s3 - 11'(leading_zeros);
  assign sticky = |normalized[51:0];

  logic [22:0]        fraction_s4;
  logic               guard_s4;
  logic               sticky_s4;
  logic signed [10:0] exponent_s4;
  logic               exact_sign_s4;
  logic               magnitude_zero_s4;
  logic               special_nan_s4;
  logic               special_inf_s4;
  logic               infinity_sign_s4;
  logic               zero_sign_s4;

  always_ff @(posedge clk) begin
    fraction_s4 <= normalized[75:53];
    guard_s4 <= normalized[52];
    sticky_s4 <= sticky;
    exponent_s4 <= exponent;
    exact_sign_s4 <= exact_sign_s3;
    magnitude_zero_s4 <= magnitude_zero;
    special_nan_s4 <= special_nan_s3;
    special_inf_s4 <= special_inf_s3;
    infinity_sign_s4 <= infinity_sign_s3;
    zero_sign_s4 <= zero_sign_s3;
  end

  // round and pack
  logic [31:0] rounded;

  je_fp_round #(
    .EXPONENT_BITS  (8),
    .FRACTION_BITS  (23),
    .EXPONENT_WIDTH (11)
  ) u_round (
    .sign     (exact_sign_s4),
    .exponent (exponent_s4),
    .fraction (fraction_s4),
    .guard    (guard_s4),
    .sticky   (sticky_s4),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    if (special_nan_s4) begin
      result <= 32'h7fc0_0000;
    end else if (special_inf_s4) begin
      result <= {infinity_sign_s4, 8'hff, 23'd0};
    end else if (magnitude_zero_s4) begin
      result <= {zero_sign_s4, 31'd0};
    end else begin
      result <= rounded;
    end
  end

endmodule
