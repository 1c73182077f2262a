module je_stream_sink #(
  parameter int DEPTH = 16384,
  parameter int PAIRS = 4096,
  parameter int GROUPS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  localparam int SHOWN = 12;

  typedef enum byte {UNKNOWN, WAITING, STARTED, DONE, CUT} pair_state_t;

  logic [128:0] expected [DEPTH];
  logic [63:0]  pair_table [PAIRS];

  int          first_of [65536];
  int          count_of [65536];
  int          group_of [65536];
  pair_state_t state_of [65536];

  int group_done [GROUPS];
  bit group_lost [GROUPS];

  int errors = 0;
  int mismatches = 0;
  int pairs_done = 0;
  int beats_seen = 0;

  // tready: random at ready_percent, forced low by stall, or one cycle at release_cycle
  int ready_percent = 100;
  bit stall = 0;
  longint release_cycle = -1;

  bit in_pair = 0;
  int current = 0;
  int element = 0;
  bit held = 0;
  logic [128:0] held_beat;

  initial begin
    tready = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    $display("ERROR %t output: %s", $realtime, text);
  endtask

  // called at time zero, so it clears the tables itself
  task automatic load(input string beat_path, input int beat_count, input string pair_path, input int pair_count);
    for (int id = 0; id < 65536; id++) begin
      state_of[id] = UNKNOWN;
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_done[group] = 0;
      group_lost[group] = 0;
    end
    if (beat_count > DEPTH || pair_count > PAIRS) begin
      report($sformatf("case too large: %0d beats and %0d pairs, room for %0d and %0d", beat_count, pair_count, DEPTH, PAIRS));
      return;
    end
    if (beat_count > 0) begin
      $readmemh(beat_path, expected, 0, beat_count - 1);
    end
    if (pair_count > 0) begin
      $readmemh(pair_path, pair_table, 0, pair_count - 1);
    end
    for (int number = 0; number < pair_count; number++) begin
      int id;
      int group;
      id = int'(pair_table[number][63:48]);
      group = int'(pair_table[number][47:32]);
      if (state_of[id] != UNKNOWN || group >= GROUPS) begin
        report($sformatf("pair table entry %0d (id 0x%04h, group %0d) is repeated or out of range", number, id, group));
        continue;
      end
      first_of[id] = int'(pair_table[number][31:16]);
      count_of[id] = int'(pair_table[number][15:0]);
      group_of[id] = group;
      state_of[id] = WAITING;
    end
  endtask

  // called when the core reset asserts: the pair on the way out is lost
  task automatic cut();
    if (in_pair) begin
      $display("NOTE %t output: pair 0x%04h cut by the reset after %0d of %0d elements", $realtime, current, element, count_of[current]);
      state_of[current] = CUT;
    end
    in_pair = 0;
    held = 0;
  endtask

  task automatic missing(input int group, output int number);
    number = 0;
    for (int id = 0; id < 65536; id++) begin
      if (state_of[id] != UNKNOWN && group_of[id] == group && state_of[id] != DONE) begin
        if (number < SHOWN) begin
          string seen;
          seen = state_of[id] == WAITING ? "never seen" : "not finished";
          $display("ERROR %t output: pair 0x%04h of group %0d expected, %s", $realtime, id, group, seen);
        end
        number++;
      end
    end
    errors += number;
  endtask

  // the design's reset as the last rising edge saw it
  bit in_reset = 1;
  always @(posedge clk) begin
    in_reset = !rst_n;
  end

  // a netlist starts from any state, so nothing is judged until the first reset has acted
  bit armed = 0;
  int reset_edges = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
    end
    if (reset_edges >= 8) begin
      armed = 1;
    end
  end

  // outputs are sampled and tready changes on the falling edge, half a cycle
  // away from the rising edge, so no gated clock inside the design races them.
  bit fire = 0;
  logic [128:0] offered;
  always @(negedge clk) begin
    if (fire) begin
      take(offered);
    end

    // protocol
    if (armed && !in_reset) begin
      if ($isunknown(tvalid) || (tvalid && $isunknown({tlast, tdata}))) begin
        report("tvalid, tlast or tdata unknown");
      end
      if (held && !(tvalid && {tlast, tdata} == held_beat)) begin
        report($sformatf("beat withdrawn or changed before tready: held %h, now valid %b %h", held_beat, tvalid, {tlast, tdata}));
      end
    end

    // tready for the next rising edge
    if (release_cycle >= 0) begin
      tready = (cycle + 1 == release_cycle);
    end else if (stall) begin
      tready = 1'b0;
    end else begin
      tready = ($urandom_range(0, 99) < ready_percent);
    end

    fire = armed && tvalid && tready;
    offered = {tlast, tdata};
    held = armed && !in_reset && tvalid && !tready;
    held_beat = {tlast, tdata};
  end

  // contents of a beat taken at the rising edge
  task automatic take(input logic [128:0] beat);
    beats_seen++;

    if (!in_pair) begin
      current = int'(beat[79:64]);
      element = 0;
      in_pair = 1;
      case (state_of[current])
        UNKNOWN: report($sformatf("pair 0x%04h is not in the case", current));
        WAITING: begin
          if (group_lost[group_of[current]]) begin
            report($sformatf("pair 0x%04h of group %0d was lost in a reset and must not appear", current, group_of[current]));
          end
          state_of[current] = STARTED;
        end
        default: report($sformatf("pair 0x%04h appears a second time", current));
      endcase
    end

    if (state_of[current] == STARTED) begin
      if (element >= count_of[current]) begin
        report($sformatf("pair 0x%04h has more than the expected %0d elements", current, count_of[current]));
      end else if (beat !== expected[first_of[current] + element]) begin
        mismatches++;
        errors++;
        if (mismatches <= SHOWN) begin
          $display("ERROR %t output: pair 0x%04h element %0d mismatch: expected %h, seen %h",
                   $realtime, current, element, expected[first_of[current] + element], beat);
        end
      end
    end
    element++;

    if (beat[128]) begin
      if (state_of[current] == STARTED) begin
        if (element != count_of[current]) begin
          report($sformatf("pair 0x%04h ended after %0d elements, expected %0d", current, element, count_of[current]));
        end
        state_of[current] = DONE;
        group_done[group_of[current]]++;
      end
      in_pair = 0;
      pairs_done++;
    end
  endtask

endmodule
