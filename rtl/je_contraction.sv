module je_contraction
  import je_pkg::*;
  import je_back_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  half_loaded,
  input  logic        half_contract [2],
  input  logic [2:0]  half_l_ket [2],
  input  logic        half_first [2],
  input  logic        half_last [2],
  input  logic [63:0] half_header [2],
  input  logic        half_slot [2],
  output logic [1:0]  half_free,
  output logic        quartet_contracted,
  output logic        pair_contracted,
  input  logic        density_valid,
  input  logic [63:0] density_word,
  output logic        density_pop,
  output logic        lane_half,
  output logic [5:0]  lane_index [LANES],
  input  logic [31:0] lane_term [LANES],
  input  logic        fold_idle,
  output logic        transfer,
  output logic [63:0] transfer_header,
  output logic        transfer_slot,
  output logic [5:0]  transfer_terms,
  output logic [3:0]  transfer_sums,
  input  logic        fold_shift,
  output logic [63:0] fold_head
);

  localparam int ADD_ISSUE = 7;
  localparam int WRITE_STAGE = ADD_ISSUE + ADD64_STAGES;
  localparam int READ_STAGE = ADD_ISSUE - 1;
  localparam int TRANSFER_STAGE = WRITE_STAGE + 1;

  // entry = b * sums + r, kept up to date as b and r step
  typedef struct packed {
    logic [5:0] b;
    logic [5:0] k;
    logic [3:0] r;
    logic [5:0] entry;
  } position_t;

  typedef struct packed {
    logic       valid;
    logic [5:0] entry;
    logic       pair;
  } sum_tag_t;

  // partial sums per bra term, enough to cover the adder latency at full issue
  function automatic logic [3:0] sums_per_term(input logic [2:0] order);
    case (order)
      3'd0: return 4'((ADD64_STAGES * LANES + 0) / 1);
      3'd1: return 4'((ADD64_STAGES * LANES + 3) / 4);
      3'd2: return 4'((ADD64_STAGES * LANES + 9) / 10);
      3'd3: return 4'((ADD64_STAGES * LANES + 19) / 20);
      default: return 4'((ADD64_STAGES * LANES + 34) / 35);
    endcase
  endfunction

  // products of a record, bra terms times ket terms
  function automatic logic [6:0] product_count(input logic [2:0] bra_order, input logic [2:0] ket_order);
    return 7'(hermite_count(bra_order) * hermite_count(ket_order));
  endfunction

  // kappa mod sums after a whole record
  function automatic logic [3:0] sum_after(input logic [3:0] sum, input logic [2:0] bra_order, input logic [2:0] ket_order);
    int shift;
    int total;
    shift = int'(hermite_count(ket_order)) % int'(sums_per_term(bra_order));
    total = int'(sum) + shift;
    if (total >= int'(sums_per_term(bra_order))) begin
      total = total - int'(sums_per_term(bra_order));
    end
    return 4'(total);
  endfunction

  // record and pair in progress
  logic        active;
  logic        current_half;
  logic        current_contract;
  logic        current_last;
  logic [6:0]  remaining;
  logic [2:0]  pair_order;
  logic [5:0]  pair_terms;
  logic [3:0]  pair_sums;
  logic        pair_parity;
  logic [63:0] pair_header;
  logic        pair_slot;
  logic [3:0]  next_sum;
  logic        next_half;

  function automatic position_t advance(input position_t from, input logic [5:0] terms, input logic [3:0] sums);
    position_t to;
    to = from;
    if (from.b == terms - 6'd1) begin
      to.b = 6'd0;
      to.k = from.k + 6'd1;
      to.r = (from.r == sums - 4'd1) ? 4'd0 : from.r + 4'd1;
      to.entry = 6'(to.r);
    end else begin
      to.b = from.b + 6'd1;
      to.entry = from.entry + 6'(sums);
    end
    return to;
  endfunction

  // the last product of a density word lets the word go
  function automatic logic word_end(input position_t at, input logic [5:0] terms, input logic [5:0] ket_terms);
    return at.b == terms - 6'd1 && (at.k[0] || at.k == ket_terms - 6'd1);
  endfunction

  // dealing order, k outer and b inner, LANES products a cycle
  position_t  product [LANES];
  logic       product_valid [LANES];
  logic       product_last [LANES];
  logic [5:0] product_entry [LANES];
  logic       product_issue [LANES];
  logic       hazard [LANES];
  sum_tag_t   sum_tag [1:TRANSFER_STAGE][LANES];
  logic       finish;
  logic       take;
  logic [1:0] tokens;
  logic [1:0] tokens_after;
  logic       token_now;
  logic [5:0] ket_terms;

  assign ket_terms = hermite_count(half_l_ket[current_half]);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_last[lane] = remaining == 7'(lane + 1);
      product_entry[lane] = product[lane].entry;
      hazard[lane] = 1'b0;
      for (int stage = 1; stage < ADD64_STAGES; stage++) begin
        for (int other = 0; other < LANES; other++) begin
          if (sum_tag[stage][other].valid && sum_tag[stage][other].entry == product_entry[lane]
              && sum_tag[stage][other].pair == pair_parity) begin
            hazard[lane] = 1'b1;
          end
        end
      end
    end

    finish = active && !current_contract;
    for (int lane = 0; lane < LANES; lane++) begin
      product_valid[lane] = active && current_contract && remaining > 7'(lane);
      if (lane == 0) begin
        product_issue[lane] = product_valid[lane] && density_valid && !hazard[lane];
      end else begin
        // the lanes of one cycle share the head density word
        product_issue[lane] = product_issue[lane - 1] && product_valid[lane] && !hazard[lane]
                              && product[lane].k[5:1] == product[0].k[5:1];
        for (int other = 0; other < lane; other++) begin
          if (product_entry[other] == product_entry[lane]) begin
            product_issue[lane] = 1'b0;
          end
        end
      end
      if (product_issue[lane] && product_last[lane]) begin
        finish = 1'b1;
      end
    end
  end

  // next offer: the products after those issued, or the start of the next record
  position_t  chain [2 * LANES];
  position_t  start [LANES];
  int         issued;
  logic [5:0] start_terms;
  logic [3:0] start_sums;
  logic [2:0] start_order;
  logic [3:0] start_sum;

  always_comb begin
    issued = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (product_issue[lane]) begin
        issued = lane + 1;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      chain[lane] = product[lane];
    end
    for (int lane = LANES; lane < 2 * LANES; lane++) begin
      chain[lane] = advance(chain[lane - 1], pair_terms, pair_sums);
    end

    if (half_first[next_half]) begin
      start_order = half_header[next_half][6:4] + half_header[next_half][10:8];
      start_sum = 4'd0;
    end else begin
      start_order = pair_order;
      start_sum = next_sum;
    end
    start_terms = hermite_count(start_order);
    start_sums = sums_per_term(start_order);
    start[0] = '{b: 6'd0, k: 6'd0, r: start_sum, entry: 6'(start_sum)};
    for (int lane = 1; lane < LANES; lane++) begin
      start[lane] = advance(start[lane - 1], start_terms, start_sums);
    end
  end

  logic density_last;

  always_comb begin
    density_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (product_issue[lane] && word_end(product[lane], pair_terms, ket_terms)) begin
        density_last = 1'b1;
      end
    end
  end

  assign density_pop = density_last;

  // a new pair starts only when its sums cannot meet an earlier pair's in the folded bank
  assign token_now = finish && current_last;
  assign tokens_after = tokens + 2'(token_now);
  assign take = (!active || finish) && half_loaded[next_half]
                && (!half_first[next_half] || tokens_after == 2'd0 || (tokens_after == 2'd1 && fold_idle));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_half <= 1'b0;
      pair_parity <= 1'b0;
      remaining <= 7'd0;
    end else begin
      if (take) begin
        active <= 1'b1;
        next_half <= !next_half;
        remaining <= half_contract[next_half] ? product_count(start_order, half_l_ket[next_half]) : 7'd0;
        if (half_first[next_half]) begin
          pair_parity <= !pair_parity;
        end
      end else begin
        remaining <= remaining - 7'(issued);
        if (finish) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take) begin
        product[lane] <= start[lane];
      end else begin
        product[lane] <= chain[lane + issued];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_half <= next_half;
      current_contract <= half_contract[next_half];
      current_last <= half_last[next_half];
      next_sum <= half_contract[next_half] ? sum_after(start_sum, start_order, half_l_ket[next_half]) : start_sum;
      if (half_first[next_half]) begin
        pair_order <= start_order;
        pair_terms <= start_terms;
        pair_sums <= start_sums;
        pair_header <= half_header[next_half];
        pair_slot <= half_slot[next_half];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quartet_contracted <= 1'b0;
      pair_contracted <= 1'b0;
    end else begin
      quartet_contracted <= finish && current_contract;
      pair_contracted <= token_now;
    end
  end

  // The half is freed in the cycle its last products issue, because a one-cycle record would otherwise be taken twice.
  always_comb begin
    half_free = 2'b00;
    half_free[current_half] = finish;
  end

  // window select and density, registered; the index takes two steps
  hermite_t    lane_term_sum [LANES];
  logic        select_half;
  logic [31:0] density_first [LANES];
  logic [31:0] density_second [LANES];
  logic [31:0] density_third [LANES];

  always_ff @(posedge clk) begin
    select_half <= current_half;
    lane_half <= select_half;
    for (int lane = 0; lane < LANES; lane++) begin
      hermite_t bra;
      hermite_t ket;
      bra = hermite_term(product[lane].b);
      ket = hermite_term(product[lane].k);
      lane_term_sum[lane] <= '{t: bra.t + ket.t, u: bra.u + ket.u, v: bra.v + ket.v};
      lane_index[lane] <= hermite_index(lane_term_sum[lane].t, lane_term_sum[lane].u, lane_term_sum[lane].v);
      density_first[lane] <= product[lane].k[0] ? density_word[63:32] : density_word[31:0];
      density_second[lane] <= density_first[lane];
      density_third[lane] <= density_second[lane];
    end
  end

  // sum tags follow each product to its add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= TRANSFER_STAGE; stage++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          sum_tag[stage][lane] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sum_tag[1][lane].valid <= product_issue[lane];
        sum_tag[1][lane].entry <= product_entry[lane];
        sum_tag[1][lane].pair <= pair_parity;
        for (int stage = 2; stage <= TRANSFER_STAGE; stage++) begin
          sum_tag[stage][lane] <= sum_tag[stage - 1][lane];
        end
      end
    end
  end

  // lanes
  logic [63:0] lane_result [LANES];
  logic [5:0]  read_entry_next [LANES];
  logic        read_pair_next [LANES];
  logic [63:0] read_value [LANES];
  logic        write_next [LANES];
  logic [5:0]  write_entry_next [LANES];
  logic        write_pair_next [LANES];

  function automatic logic same_sum(input sum_tag_t first, input sum_tag_t second);
    return first.valid && second.valid && first.entry == second.entry && first.pair == second.pair;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] read_forward;
    logic [1:0] add_forward_next;

    assign read_entry_next[lane] = sum_tag[READ_STAGE - 1][lane].entry;
    assign read_pair_next[lane] = sum_tag[READ_STAGE - 1][lane].pair;

    always_comb begin
      read_forward = 2'd0;
      add_forward_next = 2'd0;
      for (int other = 0; other < LANES; other++) begin
        if (same_sum(sum_tag[WRITE_STAGE][other], sum_tag[READ_STAGE][lane])) begin
          read_forward = 2'(other + 1);
        end
        if (same_sum(sum_tag[WRITE_STAGE - 1][other], sum_tag[READ_STAGE][lane])) begin
          add_forward_next = 2'(other + 1);
        end
      end
    end

    je_lane u_lane (
      .clk              (clk),
      .term             (lane_term[lane]),
      .density          (density_third[lane]),
      .sum              (read_value[lane]),
      .read_forward     (read_forward),
      .add_forward_next (add_forward_next),
      .lane_result      (lane_result),
      .result           (lane_result[lane])
    );

    assign write_next[lane] = sum_tag[WRITE_STAGE - 1][lane].valid;
    assign write_entry_next[lane] = sum_tag[WRITE_STAGE - 1][lane].entry;
    assign write_pair_next[lane] = sum_tag[WRITE_STAGE - 1][lane].pair;
  end

  // pair ends follow the last products and hand the sums to the fold
  typedef struct packed {
    logic [63:0] header;
    logic        slot;
    logic [5:0]  terms;
    logic [3:0]  sums;
    logic        pair;
  } pair_end_t;

  logic [TRANSFER_STAGE:1] token;
  pair_end_t ending [2];
  logic      ending_write;
  logic      ending_read;
  logic      waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
      tokens <= 2'd0;
      ending_write <= 1'b0;
      ending_read <= 1'b0;
      waiting <= 1'b0;
    end else begin
      token <= {token[TRANSFER_STAGE - 1:1], token_now};
      tokens <= tokens_after - 2'(transfer);
      if (token_now) begin
        ending_write <= !ending_write;
      end
      if (transfer) begin
        ending_read <= !ending_read;
      end
      if (token[TRANSFER_STAGE] && !transfer) begin
        waiting <= 1'b1;
      end else if (transfer) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_now) begin
      ending[ending_write] <= '{header: pair_header, slot: pair_slot, terms: pair_terms, sums: pair_sums,
                                pair: pair_parity};
    end
  end

  assign transfer = (token[TRANSFER_STAGE] || waiting) && fold_idle;
  assign transfer_header = ending[ending_read].header;
  assign transfer_slot = ending[ending_read].slot;
  assign transfer_terms = ending[ending_read].terms;
  assign transfer_sums = ending[ending_read].sums;

  je_partial_sums u_sums (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_entry_next  (read_entry_next),
    .read_pair_next   (read_pair_next),
    .read_value       (read_value),
    .write_next       (write_next),
    .write_entry_next (write_entry_next),
    .write_pair_next  (write_pair_next),
    .write_value      (lane_result),
    .transfer         (transfer),
    .transfer_pair    (ending[ending_read].pair),
    .shift            (fold_shift),
    .head             (fold_head)
  );

`ifndef SYNTHESIS
  // a netlist around this RTL starts anywhere, so checks wait for a reset held for eight cycles
  bit [3:0] reset_cycles = '0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 4'd8) begin
      assert (!(token[TRANSFER_STAGE] && waiting))
      else $error("two pair ends wait for the fold");
      assert (!take || !half_first[next_half] || !active || finish)
      else $error("pair started during a record");
    end
  end
`endif

endmodule
