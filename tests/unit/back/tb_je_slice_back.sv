module tb_je_slice_back;

  localparam int MAX_PAIRS = 512;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_BATCHES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // stimulus
  int           pairs;
  int           records;
  int           pair_slot [MAX_PAIRS];
  int           pair_batch [MAX_PAIRS];
  int           pair_e_first [MAX_PAIRS];
  int           pair_e_count [MAX_PAIRS];
  int           pair_return_first [MAX_PAIRS];
  int           pair_return_count [MAX_PAIRS];
  logic [63:0]  e_word [MAX_WORDS];
  logic [63:0]  return_word [MAX_WORDS];
  logic [31:0]  record_x [MAX_RECORDS];
  logic [31:0]  record_y [MAX_RECORDS];
  logic [31:0]  record_z [MAX_RECORDS];
  logic [159:0] record_seeds [MAX_RECORDS];
  logic [2:0]   record_l_bra [MAX_RECORDS];
  logic [2:0]   record_l_ket [MAX_RECORDS];
  logic         record_buffer [MAX_RECORDS];
  logic [7:0]   record_address [MAX_RECORDS];
  logic         record_first [MAX_RECORDS];
  logic         record_last [MAX_RECORDS];
  logic         record_contract [MAX_RECORDS];
  logic [63:0]  record_header [MAX_RECORDS];
  int           record_pair [MAX_RECORDS];
  logic [63:0]  images [256 * MAX_BATCHES];
  int           stall_percent;
  int           grant_delay;
  int           rate_limit;

  initial begin
    int          file;
    int          e_total;
    int          return_total;
    int          count_e;
    int          count_records;
    int          count_returns;
    logic [31:0] field [15];
    logic [63:0] header;
    logic [63:0] word;
    string       path;

    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("grant=%d", grant_delay)) grant_delay = 0;
    if (!$value$plusargs("rate=%d", rate_limit)) rate_limit = 0;
    if (!$value$plusargs("dir=%s", path)) path = ".";
    $readmemh({path, "/kets.hex"}, images);
    file = $fopen({path, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "no stimulus in %s", path);
    void'($fscanf(file, "%d\n", pairs));
    e_total = 0;
    return_total = 0;
    records = 0;
    for (int pair = 0; pair < pairs; pair++) begin
      void'($fscanf(file, "%d %d %d %d %d\n", pair_slot[pair], count_e, count_records, count_returns, pair_batch[pair]));
      pair_e_first[pair] = e_total;
      pair_e_count[pair] = count_e;
      pair_return_first[pair] = return_total;
      pair_return_count[pair] = count_returns;
      for (int index = 0; index < count_e; index++) begin
        void'($fscanf(file, "%h\n", word));
        e_word[e_total] = word;
        e_total++;
      end
      for (int index = 0; index < count_records; index++) begin
        void'($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", field[0], field[1], field[2],
                      field[3], field[4], field[5], field[6], field[7], field[8], field[9], field[10], field[11],
                      field[12], field[13], field[14], header));
        record_x[records] = field[0];
        record_y[records] = field[1];
        record_z[records] = field[2];
        record_seeds[records] = {field[7], field[6], field[5], field[4], field[3]};
        record_l_bra[records] = field[8][2:0];
        record_l_ket[records] = field[9][2:0];
        record_buffer[records] = field[10][0];
        record_address[records] = field[11][7:0];
        record_first[records] = field[12][0];
        record_last[records] = field[13][0];
        record_contract[records] = field[14][0];
        record_header[records] = header;
        record_pair[records] = pair;
        records++;
      end
      for (int index = 0; index < count_returns; index++) begin
        void'($fscanf(file, "%h\n", word));
        return_word[return_total] = word;
        return_total++;
      end
    end
    $fclose(file);
  end

  // design
  logic         quartet_valid;
  logic         quartet_ready;
  logic [31:0]  quartet_x;
  logic [31:0]  quartet_y;
  logic [31:0]  quartet_z;
  logic [159:0] quartet_seeds;
  logic [2:0]   quartet_l_bra;
  logic [2:0]   quartet_l_ket;
  logic         quartet_ket_buffer;
  logic [7:0]   quartet_density_address;
  logic         quartet_slot;
  logic         quartet_pair_first;
  logic         quartet_pair_last;
  logic         quartet_contract;
  logic [63:0]  quartet_pair_header;
  logic         e_valid;
  logic [63:0]  e_data;
  logic         e_slot;
  logic [5:0]   e_index;
  logic         density_request;
  logic         density_buffer;
  logic [7:0]   density_address;
  logic [63:0]  density_data;
  logic         quartet_contracted;
  logic         pair_contracted;
  logic         slot_free;
  logic         slot_free_slot;
  logic         hermite_request;
  logic         hermite_grant;
  logic         hermite_valid;
  logic         hermite_first;
  logic         hermite_last;
  logic [63:0]  hermite_data;

  je_slice_back dut (
    .scan_en (1'b0),
    .*
  );

  int cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // E words of a pair go out once its slot is free, and its records after them
  int   e_pair;
  int   e_position;
  logic slot_busy [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_pair <= 0;
      e_position <= 0;
      slot_busy[0] <= 1'b0;
      slot_busy[1] <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      e_valid <= 1'b0;
      if (slot_free) begin
        slot_busy[slot_free_slot] <= 1'b0;
      end
      if (e_pair < pairs && (!slot_busy[pair_slot[e_pair]] || e_position != 0)) begin
        slot_busy[pair_slot[e_pair]] <= 1'b1;
        if (e_position < pair_e_count[e_pair]) begin
          e_valid <= 1'b1;
          e_data <= e_word[pair_e_first[e_pair] + e_position];
          e_slot <= 1'(pair_slot[e_pair]);
          e_index <= 6'(e_position);
          e_position <= e_position + 1;
        end else begin
          e_position <= 0;
          e_pair <= e_pair + 1;
        end
      end
    end
  end

  // a batch enters its ket buffer once every pair of the batch before the last has been contracted
  logic [63:0] ket_buffer [512];
  int          pairs_contracted;
  int          batch_loaded;
  int          record_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_contracted <= 0;
      batch_loaded <= -1;
    end else begin
      if (pair_contracted) begin
        pairs_contracted <= pairs_contracted + 1;
      end
      if (record_next < records && pair_batch[record_pair[record_next]] == batch_loaded + 1) begin
        int released;
        released = 0;
        for (int pair = 0; pair < pairs; pair++) begin
          if (pair_batch[pair] <= batch_loaded - 1) released++;
        end
        if (pairs_contracted >= released) begin
          for (int word = 0; word < 256; word++) begin
            ket_buffer[256 * ((batch_loaded + 1) % 2) + word] <= images[256 * (batch_loaded + 1) + word];
          end
          batch_loaded <= batch_loaded + 1;
        end
      end
    end
  end

  // records, offered from the first cycle after reset
  logic offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_next <= 0;
      offer <= 1'b1;
    end else begin
      if (quartet_valid && quartet_ready) begin
        record_next <= record_next + 1;
      end
      offer <= $urandom_range(99) >= stall_percent;
    end
  end

  always_comb begin
    quartet_valid = rst_n && offer && record_next < records && pair_batch[record_pair[record_next]] <= batch_loaded
                    && record_pair[record_next] < e_pair;
    quartet_x = record_x[record_next];
    quartet_y = record_y[record_next];
    quartet_z = record_z[record_next];
    quartet_seeds = record_seeds[record_next];
    quartet_l_bra = record_l_bra[record_next];
    quartet_l_ket = record_l_ket[record_next];
    quartet_ket_buffer = record_buffer[record_next];
    quartet_density_address = record_address[record_next];
    quartet_slot = 1'(pair_slot[record_pair[record_next]]);
    quartet_pair_first = record_first[record_next];
    quartet_pair_last = record_last[record_next];
    quartet_contract = record_contract[record_next];
    quartet_pair_header = record_header[record_next];
  end

  // ket store, data three cycles after the request
  logic       density_valid [2];
  logic [8:0] density_word [2];

  always_ff @(posedge clk) begin
    density_valid[0] <= density_request;
    density_word[0] <= {density_buffer, density_address};
    density_valid[1] <= density_valid[0];
    density_word[1] <= density_word[0];
    density_data <= density_valid[1] ? ket_buffer[density_word[1]] : 64'hDEAD_BEEF_DEAD_BEEF;
  end

  // collector
  logic in_return;
  int   grant_wait;
  int   grant_cycle;
  int   return_pair;
  int   return_position;
  int   errors = 0;
  int   words_checked = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_return <= 1'b0;
      hermite_grant <= 1'b0;
      grant_wait <= 0;
      return_pair <= 0;
      return_position <= 0;
    end else begin
      hermite_grant <= 1'b0;
      if (hermite_request && !in_return && !hermite_grant) begin
        if (grant_wait >= grant_delay) begin
          hermite_grant <= 1'b1;
          in_return <= 1'b1;
          grant_wait <= 0;
          grant_cycle <= cycle;
        end else begin
          grant_wait <= grant_wait + 1;
        end
      end
      if (hermite_valid) begin
        logic [63:0] expected;
        expected = return_word[pair_return_first[return_pair] + return_position];
        words_checked <= words_checked + 1;
        if (!in_return) begin
          $display("error: a word outside a return at cycle %0d", cycle);
          errors <= errors + 1;
        end
        if (hermite_data !== expected) begin
          $display("error: pair %0d word %0d is %016x, expected %016x", return_pair, return_position, hermite_data,
                   expected);
          errors <= errors + 1;
        end
        if (hermite_first != (return_position == 0) || hermite_last != (return_position == pair_return_count[return_pair] - 1)) begin
          $display("error: pair %0d word %0d has first %0d and last %0d", return_pair, return_position, hermite_first,
                   hermite_last);
          errors <= errors + 1;
        end
        if (hermite_first && cycle - grant_cycle > 8) begin
          $display("error: pair %0d started %0d cycles after its grant", return_pair, cycle - grant_cycle);
          errors <= errors + 1;
        end
        if (hermite_last) begin
          in_return <= 1'b0;
          return_pair <= return_pair + 1;
          return_position <= 0;
        end else begin
          return_position <= return_position + 1;
        end
      end
      if (in_return && hermite_request && return_position != 0) begin
        $display("error: pair %0d request held after its first word", return_pair);
        errors <= errors + 1;
      end
    end
  end

  // the dealing order never meets a sum still in the adder, and density words come ahead
  int stalls = 0;
  int density_waits = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      logic held;
      held = dut.u_contraction.product_valid[0] && dut.u_contraction.hazard[0];
      for (int lane = 1; lane < je_pkg::LANES; lane++) begin
        if (dut.u_contraction.product_issue[0] && dut.u_contraction.product_valid[lane]
            && !dut.u_contraction.product_issue[lane]) begin
          held = 1'b1;
        end
      end
      if (held) begin
        stalls <= stalls + 1;
      end
    end
    if (rst_n && dut.u_contraction.product_valid[0] && !dut.density_valid) begin
      density_waits <= density_waits + 1;
    end
  end

  // quartet rate away from the start and the end of the run
  int quartets;
  int rate_first;
  int rate_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quartets <= 0;
    end else if (quartet_contracted) begin
      quartets <= quartets + 1;
      if (quartets == 4) rate_first <= cycle;
      if (quartets == records - 5) rate_last <= cycle;
    end
  end

  initial begin
    int  limit;
    int  reset_at;
    int  failures;
    real rate;

    if (!$value$plusargs("limit=%d", limit)) limit = 400000;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // a reset in mid-traffic loses what is in flight, and the stimulus starts again
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      $display("reset at cycle %0d, %0d pairs returned", cycle, return_pair);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
    end

    wait (return_pair == pairs || cycle > limit);
    repeat (20) @(posedge clk);
    failures = errors;
    if (rate_limit > 0) begin
      rate = real'(rate_last - rate_first) / real'(records - 9);
      $display("cycles per quartet %0.2f over %0d quartets", rate, records - 9);
      if (rate > real'(rate_limit)) begin
        $display("error: more than %0d cycles per quartet", rate_limit);
        failures++;
      end
    end
    if (stalls != 0) begin
      $display("error: %0d cycles of lanes held by a sum in the adder", stalls);
      failures++;
    end
    if (density_waits != 0) begin
      $display("error: %0d cycles of lanes waiting for a density word", density_waits);
      failures++;
    end
    $display("RESULT pairs=%0d/%0d words=%0d errors=%0d cycles=%0d", return_pair, pairs, words_checked, failures, cycle);
    if (failures != 0 || return_pair != pairs) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
