module je_toggle_command (
  input  logic lite_clk,
  input  logic lite_reset,
  input  logic write,
  input  logic clk,
  input  logic core_enable,
  output logic command
);

  logic toggle;
  logic toggle_copy;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      toggle <= 1'b0;
    end else if (write) begin
      toggle <= !toggle;
    end
  end

  // the core acts in the first cycle in which its copy differs
  assign command = core_enable && toggle != toggle_copy;

  always_ff @(posedge clk) begin
    if (!core_enable) begin
      toggle_copy <= 1'b0;
    end else begin
      toggle_copy <= toggle;
    end
  end

endmodule
