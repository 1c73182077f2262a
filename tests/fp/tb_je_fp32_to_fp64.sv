module tb_je_fp32_to_fp64;

  logic [31:0] value;
  logic [63:0] result;

  je_fp32_to_fp64 dut (
    .value  (value),
    .result (result)
  );

  logic [31:0] list_value[$];
  logic [63:0] list_result[$];

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    mismatches;
    logic [31:0] field_value;
    logic [63:0] field_result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tb_je_fp32_to_fp64: no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "tb_je_fp32_to_fp64: cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h", field_value, field_result);
      if (fields != 2) begin
        $fatal(1, "tb_je_fp32_to_fp64: bad line: %s", line);
      end
      list_value.push_back(field_value);
      list_result.push_back(field_result);
    end
    $fclose(file);
    if (list_value.size() == 0) begin
      $fatal(1, "tb_je_fp32_to_fp64: no vectors in %s", path);
    end

    mismatches = 0;
    for (int index = 0; index < list_value.size(); index++) begin
      value = list_value[index];
      #1;
      if (result !== list_result[index]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH fp32_to_fp64 value=%h expected=%h got=%h", list_value[index], list_result[index], result);
        end
      end
    end
    $display("RESULT fp32_to_fp64 vectors=%0d mismatches=%0d", list_value.size(), mismatches);
    if (mismatches != 0) begin
      $fatal(1, "tb_je_fp32_to_fp64: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
