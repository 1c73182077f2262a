module tb_je_slice_front;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         broadcast_valid = 1'b0;
  logic [1:0]   broadcast_kind = '0;
  logic         broadcast_buffer = 1'b0;
  logic         broadcast_first = 1'b0;
  logic         broadcast_last = 1'b0;
  logic [255:0] broadcast_data = '0;
  logic         bra_valid = 1'b0;
  logic         bra_first = 1'b0;
  logic         bra_last = 1'b0;
  logic         bra_buffer = 1'b0;
  logic [63:0]  bra_data = '0;
  logic         config_clear = 1'b0;
  logic         bra_credit;
  logic         hermite_request;
  logic         hermite_grant = 1'b0;
  logic         hermite_valid;
  logic         hermite_first;
  logic         hermite_last;
  logic [63:0]  hermite_data;
  logic [31:0]  status;
  logic [7:0]   scan_out;
  int           cycle = 0;
  int           credits = 2;
  int           used = 0;

  always #5 clk = !clk;

  je_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .broadcast_valid  (broadcast_valid),
    .broadcast_kind   (broadcast_kind),
    .broadcast_buffer (broadcast_buffer),
    .broadcast_first  (broadcast_first),
    .broadcast_last   (broadcast_last),
    .broadcast_data   (broadcast_data),
    .bra_valid        (bra_valid),
    .bra_first        (bra_first),
    .bra_last         (bra_last),
    .bra_buffer       (bra_buffer),
    .bra_data         (bra_data),
    .bra_credit       (bra_credit),
    .hermite_request  (hermite_request),
    .hermite_grant    (hermite_grant),
    .hermite_valid    (hermite_valid),
    .hermite_first    (hermite_first),
    .hermite_last     (hermite_last),
    .hermite_data     (hermite_data),
    .status           (status),
    .config_clear     (config_clear)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      credits <= 2;
    end else if (bra_credit) begin
      credits <= credits + 1;
    end
  end

  // no control output is unknown once reset has been seen
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && $isunknown({bra_credit, hermite_request, hermite_valid, status, scan_out})) begin
      $error("unknown output in cycle %0d", cycle);
    end
  end

  // records as they enter the back half
  always @(posedge clk) begin
    if (reset_seen && rst_n && dut.quartet_valid && dut.quartet_ready) begin
      $display("RECORD %0d %h %h %h %h %0d %0d %0d %0d %0d %0d %0d %0d", cycle, dut.quartet_x, dut.quartet_y,
               dut.quartet_z, dut.quartet_seeds, dut.quartet_l_bra, dut.quartet_l_ket, dut.quartet_ket_buffer,
               dut.quartet_density_address, dut.quartet_slot, dut.quartet_pair_first, dut.quartet_pair_last,
               dut.quartet_contract);
    end
  end

  // one grant per return, and its first word within eight cycles
  logic granted = 1'b0;
  int   grant_cycle = 0;

  always @(posedge clk) begin
    hermite_grant <= 1'b0;
    if (!rst_n) begin
      granted <= 1'b0;
    end else if (hermite_request && !granted && !hermite_grant) begin
      hermite_grant <= 1'b1;
      granted <= 1'b1;
      grant_cycle <= cycle;
    end
    if (reset_seen && rst_n && hermite_valid) begin
      $display("HERMITE %0d %0d %0d %h", cycle, hermite_first, hermite_last, hermite_data);
      if (hermite_first && cycle - grant_cycle > 8) begin
        $error("return started %0d cycles after its grant", cycle - grant_cycle);
      end
      if (hermite_last) begin
        granted <= 1'b0;
      end
    end
  end

  initial begin
    int           file;
    int           code;
    int           kind;
    int           buffer;
    int           first;
    int           last;
    int           idle;
    string        name;
    string        command;
    logic [255:0] data;

    name = "stimulus.txt";
    void'($value$plusargs("stimulus=%s", name));
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "no stimulus file %s", name);
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    while ($fscanf(file, "%s", command) == 1) begin
      if (command == "beat") begin
        code = $fscanf(file, "%d %d %d %d %h", kind, buffer, first, last, data);
        broadcast_valid = 1'b1;
        broadcast_kind = kind[1:0];
        broadcast_buffer = buffer[0];
        broadcast_first = first[0];
        broadcast_last = last[0];
        broadcast_data = data;
        @(negedge clk);
        broadcast_valid = 1'b0;
        broadcast_data = 'x;
        repeat (3) @(negedge clk);
      end else if (command == "close") begin
        code = $fscanf(file, "%d", buffer);
        broadcast_valid = 1'b1;
        broadcast_kind = 2'd2;
        broadcast_buffer = buffer[0];
        @(negedge clk);
        broadcast_valid = 1'b0;
        repeat (3) @(negedge clk);
      end else if (command == "wait_free") begin
        code = $fscanf(file, "%d", buffer);
        repeat (4) @(negedge clk);
        while (!status[1 + buffer]) begin
          @(negedge clk);
        end
      end else if (command == "credit") begin
        while (credits - used <= 0) begin
          @(negedge clk);
        end
        used = used + 1;
      end else if (command == "bra") begin
        code = $fscanf(file, "%d %d %d %h", first, last, buffer, data);
        bra_valid = 1'b1;
        bra_first = first[0];
        bra_last = last[0];
        bra_buffer = buffer[0];
        bra_data = data[63:0];
        @(negedge clk);
        bra_valid = 1'b0;
        bra_data = 'x;
      end else if (command == "idle") begin
        code = $fscanf(file, "%d", idle);
        repeat (idle) @(negedge clk);
      end else if (command == "reset") begin
        rst_n = 1'b0;
        used = 0;
        repeat (3) @(negedge clk);
        $display("RESET %0d", cycle);
        rst_n = 1'b1;
      end else if (command == "quiet") begin
        idle = 0;
        while (idle < 50) begin
          @(negedge clk);
          idle = status[0] ? 0 : idle + 1;
        end
      end else if (command == "clear") begin
        config_clear = 1'b1;
        @(negedge clk);
        config_clear = 1'b0;
      end else if (command == "end") begin
        idle = 0;
        while (idle < 300) begin
          @(negedge clk);
          idle = status[0] ? 0 : idle + 1;
        end
        $display("DONE %0d status %h", cycle, status);
        break;
      end
    end
    if (command != "end") begin
      $fatal(1, "stimulus ended without end");
    end
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "timeout with status %h, %0d credits, %0d used", status, credits, used);
  end

endmodule
