module je_lane
  import je_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] term,
  input  logic [31:0] density,
  input  logic [63:0] sum,
  input  logic [1:0]  read_forward,
  input  logic [1:0]  add_forward_next,
  input  logic [63:0] lane_result [LANES],
  output logic [63:0] result
);

  // product
  logic [31:0] product;
  logic [63:0] product_wide;
  logic [63:0] addend;

  je_fp32_mul u_mul (
    .clk    (clk),
    .a      (term),
    .b      (density),
    .result (product)
  );

  je_fp32_to_fp64 u_widen (
    .value  (product),
    .result (product_wide)
  );

  always_ff @(posedge clk) begin
    addend <= product_wide;
  end

  // sum operand, taken from an adder output while the sum is in flight
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 64 / GROUPS;

  logic [63:0]    sum_operand;
  logic [63:0]    add_a;
  logic [LANES:0] add_select [GROUPS];

  always_ff @(posedge clk) begin
    sum_operand <= sum;
    for (int other = 0; other < LANES; other++) begin
      if (read_forward == 2'(other + 1)) begin
        sum_operand <= lane_result[other];
      end
    end
  end

  // The adder input select is one-hot and kept in eight copies, one for each byte, to keep its fan-out
  // off the adder's first stage.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      add_select[group] <= '0;
      add_select[group][add_forward_next] <= 1'b1;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      add_a[bit_index] = add_select[bit_index / GROUP_BITS][0] & sum_operand[bit_index];
      for (int other = 0; other < LANES; other++) begin
        add_a[bit_index] = add_a[bit_index] | (add_select[bit_index / GROUP_BITS][other + 1] & lane_result[other][bit_index]);
      end
    end
  end

  je_fp64_add u_add (
    .clk    (clk),
    .a      (add_a),
    .b      (addend),
    .result (result)
  );

endmodule
