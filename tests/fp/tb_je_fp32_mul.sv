module tb_je_fp32_mul;

  localparam int LATENCY = je_pkg::MUL32_STAGES;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] result;

  je_fp32_mul dut (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .result (result)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [31:0] list_a[$];
  logic [31:0] list_b[$];
  logic [31:0] list_result[$];

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    mismatches;
    logic [31:0] field_a;
    logic [31:0] field_b;
    logic [31:0] field_result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_je_fp32_mul: no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_je_fp32_mul: cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h", field_a, field_b, field_result);
      if (fields != 3) begin
        $fatal(1, "tb_je_fp32_mul: bad line: %s", line);
      end
      list_a.push_back(field_a);
      list_b.push_back(field_b);
      list_result.push_back(field_result);
    end
    $fclose(file);
    if (list_a.size() == 0) begin
      $fatal(1, "tb_je_fp32_mul: no vectors in %s", path);
    end

    // one vector a cycle, checked LATENCY cycles later
    mismatches = 0;
    for (int cycle = 0; cycle < list_a.size() + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && result !== list_result[cycle - LATENCY]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH fp32_mul a=%h b=%h expected=%h got=%h",
                   list_a[cycle - LATENCY], list_b[cycle - LATENCY], list_result[cycle - LATENCY], result);
        end
      end
      if (cycle < list_a.size()) begin
        a = list_a[cycle];
        b = list_b[cycle];
      end
    end
    $display("RESULT fp32_mul vectors=%0d mismatches=%0d", list_a.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "tb_je_fp32_mul: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
