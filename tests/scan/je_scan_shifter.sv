module je_scan_shifter #(
  parameter int  CHAINS = 8,
  parameter real PERIOD_NS = 10.0,
  parameter int  COMPARED_BITS = 256,
  parameter int  REPORT_LIMIT = 12
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // one entry more than the chains, which must stay empty
  logic [31:0] lengths [CHAINS + 1];
  logic [3:0]  inversions [CHAINS + 1];
  bit          pattern [CHAINS][];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  string       table_dir;
  int          longest = 0;
  int          shortest = 0;
  int          errors = 0;

  // one step of a 32-bit xorshift, a different start for each chain
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("SCAN %t %s", $realtime, text);
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    clk = 1'b0;
    scan_in = '0;

    // chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%s", table_dir)) begin
      $display("SCAN FAIL: no +chains=DIR given");
      $fatal(1, "scan shift failed");
    end
    for (int chain = 0; chain <= CHAINS; chain++) begin
      lengths[chain] = 'x;
      inversions[chain] = 'x;
    end
    $readmemh({table_dir, "/lengths.hex"}, lengths);
    $readmemh({table_dir, "/inversions.hex"}, inversions);
    if (!$isunknown(lengths[CHAINS])) begin
      $display("SCAN FAIL: the netlist has more than %0d chains", CHAINS);
      $fatal(1, "scan shift failed");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || $isunknown(inversions[chain])) begin
        $display("SCAN FAIL: chain %0d has no length or polarity in %s", chain, table_dir);
        $fatal(1, "scan shift failed");
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      if (shortest == 0 || lengths[chain] < shortest) begin
        shortest = lengths[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + COMPARED_BITS + 1];
      state[chain] = 32'h9E3779B9 ^ (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Each low phase compares scan_out with the bit that entered its chain
    // length edges earlier, then offers the next bit to scan_in.
    for (int edge_count = 1; edge_count <= longest + COMPARED_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count > lengths[chain]) begin
          logic expected;
          expected = pattern[chain][edge_count - lengths[chain]] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            fail($sformatf("chain %0d: scan_out is %b before edge %0d, expected %b", chain, scan_out[chain], edge_count, expected));
          end
        end
        state[chain] = next_state(state[chain]);
        pattern[chain][edge_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        $display("SCAN chain %0d: length %0d, inverted %0d, %0d of %0d bits wrong",
                 chain, lengths[chain], inversions[chain], mismatches[chain], compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits compared on each",
               CHAINS, shortest, longest, COMPARED_BITS);
    end else begin
      $display("SCAN FAIL: %0d bits wrong", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
