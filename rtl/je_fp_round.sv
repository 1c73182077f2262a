module je_fp_round #(
  parameter int EXPONENT_BITS = 8,
  parameter int FRACTION_BITS = 23,
  parameter int EXPONENT_WIDTH = 11
) (
  input  logic                                    sign,
  input  logic signed [EXPONENT_WIDTH-1:0]        exponent,
  input  logic [FRACTION_BITS-1:0]                fraction,
  input  logic                                    guard,
  input  logic                                    sticky,
  output logic [EXPONENT_BITS+FRACTION_BITS:0]    result
);

  localparam logic signed [EXPONENT_WIDTH-1:0] EXPONENT_MAX = (1 << EXPONENT_BITS) - 1;

  logic                              round_up;
  logic [FRACTION_BITS:0]            rounded;
  logic signed [EXPONENT_WIDTH-1:0]  final_exponent;

  // nearest even
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {1'b0, fraction} + (FRACTION_BITS + 1)'(round_up);

  // a carry out of the fraction leaves it zero and bumps the exponent
  assign final_exponent = exponent + EXPONENT_WIDTH'(rounded[FRACTION_BITS]);

  always_comb begin
    if (final_exponent >= EXPONENT_MAX) begin
      result = {sign, {EXPONENT_BITS{1'b1}}, {FRACTION_BITS{1'b0}}};
    end else if (final_exponent <= 0) begin
      result = {sign, {(EXPONENT_BITS + FRACTION_BITS){1'b0}}};
    end else begin
      result = {sign, final_exponent[EXPONENT_BITS-1:0], rounded[FRACTION_BITS-1:0]};
    end
  end

endmodule
