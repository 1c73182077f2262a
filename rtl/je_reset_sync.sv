module je_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  output logic reset_n
);

  // both stages are plain flops and stay off the scan chains
  logic stage;

  always_ff @(posedge clk) begin
    stage <= reset_n_pin;
    reset_n <= stage;
  end

endmodule
