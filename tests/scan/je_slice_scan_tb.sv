module je_slice_scan_tb;

  import je_pkg::*;

  logic                         clk;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  je_scan_shifter #(
    .CHAINS (SLICE_SCAN_CHAINS)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift mode, every functional input held at 0
  je_slice dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .broadcast_valid  (1'b0),
    .broadcast_kind   (2'b00),
    .broadcast_buffer (1'b0),
    .broadcast_first  (1'b0),
    .broadcast_last   (1'b0),
    .broadcast_data   ('0),
    .bra_valid        (1'b0),
    .bra_first        (1'b0),
    .bra_last         (1'b0),
    .bra_buffer       (1'b0),
    .bra_data         ('0),
    .bra_credit       (),
    .hermite_request  (),
    .hermite_grant    (1'b0),
    .hermite_valid    (),
    .hermite_first    (),
    .hermite_last     (),
    .hermite_data     (),
    .status           (),
    .config_clear     (1'b0)
  );

endmodule
