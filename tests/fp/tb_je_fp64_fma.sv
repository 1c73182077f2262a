module tb_je_fp64_fma;

  localparam int LATENCY = je_pkg::FMA64_STAGES;

  logic        clk;
  logic [63:0] a;
  logic [63:0] b;
  logic [63:0] c;
  logic [63:0] result;

  je_fp64_fma dut (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [63:0] list_a[$];
  logic [63:0] list_b[$];
  logic [63:0] list_c[$];
  logic [63:0] list_result[$];

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    mismatches;
    logic [63:0] field_a;
    logic [63:0] field_b;
    logic [63:0] field_c;
    logic [63:0] field_result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_je_fp64_fma: no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_je_fp64_fma: cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", field_a, field_b, field_c, field_result);
      if (fields != 4) begin
        $fatal(1, "tb_je_fp64_fma: bad line: %s", line);
      end
      list_a.push_back(field_a);
      list_b.push_back(field_b);
      list_c.push_back(field_c);
      list_result.push_back(field_result);
    end
    $fclose(file);
    if (list_a.size() == 0) begin
      $fatal(1, "tb_je_fp64_fma: no vectors in %s", path);
    end

    // one vector a cycle, checked LATENCY cycles later
    mismatches = 0;
    for (int cycle = 0; cycle < list_a.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && result !== list_result[cycle - LATENCY]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH fp64_fma a=%h b=%h c=%h expected=%h got=%h",
                   list_a[cycle - LATENCY], list_b[cycle - LATENCY], list_c[cycle - LATENCY], list_result[cycle - LATENCY], result);
        end
      end
      if (cycle < list_a.size()) begin
        a = list_a[cycle];
        b = list_b[cycle];
        c = list_c[cycle];
      end
    end
    $display("RESULT fp64_fma vectors=%0d mismatches=%0d", list_a.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "tb_je_fp64_fma: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
