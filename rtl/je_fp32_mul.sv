module je_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // operand classes
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  logic special_nan;
  logic special_inf;
  logic product_zero;
  logic product_sign;

  assign special_nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
  assign special_inf = a_inf | b_inf;
  assign product_zero = a_zero | b_zero;
  assign product_sign = a[31] ^ b[31];

  // partial products
  logic [23:0]        mantissa_a;
  logic [23:0]        mantissa_b;
  logic [35:0]        product_low;
  logic [35:0]        product_high;
  logic signed [10:0] exponent_a;
  logic signed [10:0] exponent_b;
  logic signed [10:0] exponent;

  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};
  assign product_low = mantissa_a * mantissa_b[11:0];
  assign product_high = mantissa_a * mantissa_b[23:12];
  assign exponent_a = {3'b000, a[30:23]};
  assign exponent_b = {3'b000, b[30:23]};
  assign exponent = exponent_a + exponent_b - 11'sd127;

  logic [35:0]        product_low_s1;
  logic [35:0]        product_high_s1;
  logic signed [10:0] exponent_s1;
  logic               product_sign_s1;
  logic               product_zero_s1;
  logic               special_nan_s1;
  logic               special_inf_s1;

  always_ff @(posedge clk) begin
    product_low_s1 <= product_low;
    product_high_s1 <= product_high;
    exponent_s1 <= exponent;
    product_sign_s1 <= product_sign;
    product_zero_s1 <= product_zero;
    special_nan_s1 <= special_nan;
    special_inf_s1 <= special_inf;
  end

  // product and normalize by one place
  logic [47:0] product;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign product = {12'd0, product_low_s1} + {product_high_s1, 12'd0};

  always_comb begin
    if (product[47]) begin
      fraction = product[46:24];
      guard = product[23];
      sticky = |product[22:0];
    end else begin
      fraction = product[45:23];
      guard = product[22];
      sticky = |product[21:0];
    end
  end

  logic [22:0]        fraction_s2;
  logic               guard_s2;
  logic               sticky_s2;
  logic signed [10:0] exponent_s2;
  logic               product_sign_s2;
  logic               product_zero_s2;
  logic               special_nan_s2;
  logic               special_inf_s2;

  always_ff @(posedge clk) begin
    fraction_s2 <= fraction;
    guard_s2 <= guard;
    sticky_s2 <= sticky;
    exponent_s2 <= exponent_s1 + 11'(product[47]);
    product_sign_s2 <= product_sign_s1;
    product_zero_s2 <= product_zero_s1;
    special_nan_s2 <= special_nan_s1;
    special_inf_s2 <= special_inf_s1;
  end

  // round and pack
  logic [31:0] rounded;

  je_fp_round #(
    .EXPONENT_BITS  (8),
    .FRACTION_BITS  (23),
    .EXPONENT_WIDTH (11)
  ) u_round (
    .sign     (product_sign_s2),
    .exponent (exponent_s2),
    .fraction (fraction_s2),
    .guard    (guard_s2),
    .sticky   (sticky_s2),
    .result   (rounded)
  );

  always_ff @(posedge clk) begin
    if (special_nan_s2) begin
      result <= 32'h7fc0_0000;
    end else if (special_inf_s2) begin
      result <= {product_sign_s2, 8'hff, 23'd0};
    end else if (product_zero_s2) begin
      result <= {product_sign_s2, 31'd0};
    end else begin
      result <= rounded;
    end
  end

endmodule
