module je_fp32_to_fp64 (
  input  logic [31:0] value,
  output logic [63:0] result
);

  logic [10:0] exponent;

  assign exponent = {3'b000, value[30:23]} + 11'd896;

  always_comb begin
    if (value[30:23] == 8'h00) begin
      result = {value[31], 63'd0};
    end else if (value[30:23] != 8'hff) begin
      result = {value[31], exponent, value[22:0], 29'd0};
    end else if (value[22:0] != 23'd0) begin
      result = 64'h7ff8_0000_0000_0000;
    end else begin
      result = {value[31], 11'h7ff, 52'd0};
    end
  end

endmodule
