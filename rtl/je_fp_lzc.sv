module je_fp_lzc #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] value,
  output logic [LEVELS-1:0]    count,
  output logic                 zero
);

  if (LEVELS == 1) begin : gen_pair

    assign zero = ~(value[1] | value[0]);
    assign count = ~value[1];

  end else begin : gen_split

    logic [LEVELS-2:0] high_count;
    logic              high_zero;
    logic [LEVELS-2:0] low_count;
    logic              low_zero;

    je_fp_lzc #(
      .LEVELS (LEVELS - 1)
    ) u_high (
      .value (value[2**LEVELS-1:2**(LEVELS-1)]),
      .count (high_count),
      .zero  (high_zero)
    );

    je_fp_lzc #(
      .LEVELS (LEVELS - 1)
    ) u_low (
      .value (value[2**(LEVELS-1)-1:0]),
      .count (low_count),
      .zero  (low_zero)
    );

    assign zero = high_zero & low_zero;
    assign count = high_zero ? {1'b1, low_count} : {1'b0, high_count};

  end

endmodule
