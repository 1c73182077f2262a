module je_stream_source #(
  parameter int DEPTH = 8192
) (
  input  logic         clk,
  input  longint       cycle,
  output logic [255:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  logic [256:0] beats [DEPTH];

  int count = 0;
  int next = 0;
  int limit = 0;
  int accepted = 0;
  int errors = 0;
  longint last_accept = -100;

  // pacing: 0 offers every beat at once, 1 mixes gaps and bursts
  int gap_mode = 0;
  int gap_left = 0;
  int burst_left = 0;

  bit jump_request = 0;
  int jump_index = 0;
  bit fire = 0;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  task automatic load(input string path, input int number);
    if (number > DEPTH) begin
      errors++;
      $display("ERROR %t source: %0d beats in %s, room for %0d", $realtime, number, path, DEPTH);
      number = DEPTH;
    end
    $readmemh(path, beats, 0, number - 1);
    count = number;
  endtask

  task automatic restart_pacing();
    gap_left = $urandom_range(0, 30);
    burst_left = $urandom_range(1, 12);
  endtask

  // inputs change and outputs are sampled on the falling edge, half a cycle
  // away from the rising edge, so no gated clock inside the design races them.
  always @(negedge clk) begin
    bit offer;

    // the handshake at the rising edge just passed
    if (fire) begin
      if (cycle - last_accept < 4) begin
        errors++;
        if (errors <= 12) begin
          $display("ERROR %t source: beat %0d accepted %0d cycles after the one before, expected at least 4",
                   $realtime, next, cycle - last_accept);
        end
      end
      last_accept = cycle;
      accepted++;
      next++;
      burst_left--;
      if (gap_mode != 0 && burst_left <= 0) begin
        restart_pacing();
      end
    end

    // a jump abandons the beat on offer, which only a reset of the slave allows.
    if (jump_request) begin
      jump_request = 0;
      next = jump_index;
      offer = next < limit && next < count;
    end else if (tvalid && !fire) begin
      offer = 1;
    end else if (gap_mode != 0 && gap_left > 0) begin
      gap_left--;
      offer = 0;
    end else begin
      offer = next < limit && next < count;
    end

    tvalid = offer;
    tdata = offer ? beats[next][255:0] : '0;
    tlast = offer ? beats[next][256] : 1'b0;
    fire = tvalid && tready;
  end

endmodule
