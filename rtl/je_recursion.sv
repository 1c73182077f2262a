module je_recursion
  import je_pkg::*;
  import je_back_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   order,
  input  logic         region,
  input  logic [31:0]  x,
  input  logic [31:0]  y,
  input  logic [31:0]  z,
  input  logic [159:0] seeds,
  output logic         rows_busy,
  output logic         operands_done,
  output logic         idle,
  output logic [1:0]   region_done,
  output logic         write_valid,
  output logic         write_region,
  output logic [4:0]   write_word,
  output logic [63:0]  write_data,
  output logic [63:0]  write_mask
);

  localparam int FLIGHT = FMA32_STAGES;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       lone;
    logic       region;
    logic [2:0] level;
    logic [5:0] index;
  } tag_t;

  typedef struct packed {
    logic        valid;
    logic        region;
    logic [4:0]  word;
    logic        low;
    logic        high;
    logic        lone;
    logic [63:0] data;
  } word_t;

  initial begin
    assert (LANES == 1 || LANES == 2)
    else $error("the recursion has schedules for one and two lanes only");
  end

  function automatic logic [4:0] level_entry(input logic [2:0] level, input logic [5:0] index);
    case (level)
      3'd1: return 5'(index) - 5'd1;
      3'd2: return 5'(index) + 5'd2;
      default: return 5'(index) + 5'd11;
    endcase
  endfunction

  // row fetch
  localparam int ROW_BITS = LANES == 1 ? 7 : 6;

  logic                  fetch_busy;
  logic [2:0]            fetch_order;
  logic                  fetch_region;
  logic [ROW_BITS - 1:0] fetch_row;
  logic [ROW_BITS - 1:0] fetch_rows;
  logic [31:0]           seed_zero [2];

  step_t row_step [LANES];

  if (LANES == 1) begin : g_one_lane
    assign row_step[0] = recursion_step(7'(fetch_row));
    assign fetch_rows = recursion_steps(fetch_order);
  end else begin : g_two_lanes
    recursion_row_t row;

    assign row = recursion_row(fetch_order, fetch_row);
    assign row_step[0] = row.first;
    assign row_step[1] = row.second;
    assign fetch_rows = recursion_rows(fetch_order);
  end

  logic      operand_valid [LANES];
  tag_t      operand_tag [LANES];
  operands_t operand_info [LANES];
  logic      operand_last;
  logic [2:0] operand_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_row <= '0;
      operand_last <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        operand_valid[lane] <= 1'b0;
      end
    end else begin
      operand_last <= 1'b0;
      if (start && order != 3'd0) begin
        fetch_busy <= 1'b1;
        fetch_row <= '0;
      end else if (fetch_busy) begin
        fetch_row <= fetch_row + 1'b1;
        if (fetch_row == fetch_rows - 1'b1) begin
          fetch_busy <= 1'b0;
          operand_last <= 1'b1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        operand_valid[lane] <= fetch_busy && row_step[lane].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_order <= order;
      fetch_region <= region;
      seed_zero[region] <= seeds[31:0];
    end
    operand_order <= fetch_order;
    for (int lane = 0; lane < LANES; lane++) begin
      operand_tag[lane].valid <= fetch_busy && row_step[lane].valid;
      operand_tag[lane].bank <= row_step[lane].level == fetch_order;
      operand_tag[lane].lone <= row_step[lane].index == 6'd1
                                || (row_step[lane].index == hermite_count(fetch_order) - 6'd1 && fetch_order == 3'd4);
      operand_tag[lane].region <= fetch_region;
      operand_tag[lane].level <= row_step[lane].level;
      operand_tag[lane].index <= row_step[lane].index;
      operand_info[lane] <= recursion_operands(row_step[lane].index);
    end
  end

  assign rows_busy = fetch_busy || operand_last;
  assign operands_done = operand_last;

  // results in flight, stage FLIGHT leaves the multiply-add
  tag_t        flight [1:FLIGHT][LANES];
  logic [31:0] result [LANES];

  // operand select
  logic [4:0]       read_entry [2 * LANES];
  logic [31:0]      read_data [2 * LANES];
  logic [LANES-1:0] level_write;
  logic [4:0]       level_write_entry [LANES];
  logic [31:0]      level_write_value [LANES];

  function automatic logic producer_match(input tag_t producer, input logic region_now, input logic [2:0] level,
                                          input logic [5:0] index);
    return producer.valid && !producer.bank && producer.region == region_now && producer.level == level
           && producer.index == index;
  endfunction

  tag_t        issue_tag [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [2:0]  source_level;
    logic [2:0]  seed_index;
    logic [31:0] seed_value;
    logic [31:0] direction_value;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] issue_a;
    logic [31:0] issue_b;
    logic [31:0] issue_c;
    logic [1:0]  issue_scale;

    assign source_level = operand_tag[lane].level - 3'd1;
    assign seed_index = operand_order - source_level;

    always_comb begin
      case (seed_index)
        3'd0: seed_value = seeds[31:0];
        3'd1: seed_value = seeds[63:32];
        3'd2: seed_value = seeds[95:64];
        3'd3: seed_value = seeds[127:96];
        3'd4: seed_value = seeds[159:128];
        default: seed_value = 32'd0;
      endcase
    end
    assign read_entry[2 * lane] = level_entry(source_level, operand_info[lane].first);
    assign read_entry[2 * lane + 1] = level_entry(source_level, operand_info[lane].second);

    always_comb begin
      case (operand_info[lane].direction)
        2'd0: direction_value = x;
        2'd1: direction_value = y;
        default: direction_value = z;
      endcase

      first_value = read_data[2 * lane];
      second_value = read_data[2 * lane + 1];
      for (int producer = LANES - 1; producer >= 0; producer--) begin
        if (producer_match(flight[FLIGHT][producer], operand_tag[lane].region, source_level, operand_info[lane].first)) begin
          first_value = result[producer];
        end
        if (producer_match(flight[FLIGHT][producer], operand_tag[lane].region, source_level, operand_info[lane].second)) begin
          second_value = result[producer];
        end
      end
      if (operand_info[lane].first == 6'd0) begin
        first_value = seed_value;
      end
      if (operand_info[lane].second == 6'd0) begin
        second_value = seed_value;
      end

    end

    always_ff @(posedge clk) begin
      issue_a <= direction_value;
      issue_b <= first_value;
      issue_c <= second_value;
      issue_scale <= operand_info[lane].scale;
    end

    // Results return only through the operand registers, which makes the loop six cycles long.
    je_fp32_fma u_fma (
      .clk            (clk),
      .a              (issue_a),
      .b              (issue_b),
      .c              (issue_c),
      .scale          (issue_scale),
      .negate_product (1'b0),
      .negate_addend  (1'b0),
      .result         (result[lane])
    );

    assign level_write[lane] = flight[FLIGHT - 1][lane].valid && !flight[FLIGHT - 1][lane].bank;
    assign level_write_entry[lane] = level_entry(flight[FLIGHT - 1][lane].level, flight[FLIGHT - 1][lane].index);
    assign level_write_value[lane] = result[lane];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        issue_tag[lane] <= '0;
        for (int stage = 1; stage <= FLIGHT; stage++) begin
          flight[stage][lane] <= '0;
        end
      end else begin
        issue_tag[lane] <= operand_tag[lane];
        issue_tag[lane].valid <= operand_valid[lane];
        flight[1][lane] <= issue_tag[lane];
        for (int stage = 2; stage <= FLIGHT; stage++) begin
          flight[stage][lane] <= flight[stage - 1][lane];
        end
      end
    end
  end

  je_level_file #(
    .WRITE_PORTS (LANES),
    .READ_PORTS  (2 * LANES)
  ) u_level_file (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_next       (level_write),
    .write_entry_next (level_write_entry),
    .write_data       (level_write_value),
    .read_entry       (read_entry),
    .read_data        (read_data)
  );

  // tensor word slots
  localparam int SLOTS = 3;

  word_t slot [SLOTS];
  word_t slot_next [SLOTS];
  word_t chosen;
  logic  overflow;
  logic  [SLOTS - 1:0] taken;

  always_comb begin
    chosen = '0;
    taken = '0;
    for (int entry = SLOTS - 1; entry >= 0; entry--) begin
      if (slot[entry].valid && (slot[entry].lone || (slot[entry].low && slot[entry].high))) begin
        chosen = slot[entry];
        taken = '0;
        taken[entry] = 1'b1;
      end
    end
  end

  // The slots take two results a cycle. With one lane the second input is tied off as idle.
  tag_t        arrival [2];
  logic [31:0] arrival_value [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_arrival
    if (lane < LANES) begin : g_lane
      assign arrival[lane] = flight[FLIGHT][lane];
      assign arrival_value[lane] = result[lane];
    end else begin : g_idle
      assign arrival[lane] = '0;
      assign arrival_value[lane] = 32'd0;
    end
  end

  // Each result joins the slot of its word or takes a free one. Both halves of a word can arrive together,
  // and a complete word is written from its slot in the next cycle.
  logic [1:0] free_first;
  logic [1:0] free_second;
  logic       free_found [2];
  logic       incoming [2];
  logic       matched [2];
  logic [1:0] match_slot [2];
  logic [1:0] target [2];
  logic       together;

  always_comb begin
    free_found[0] = 1'b0;
    free_found[1] = 1'b0;
    free_first = 2'd0;
    free_second = 2'd0;
    for (int entry = SLOTS - 1; entry >= 0; entry--) begin
      if (!slot[entry].valid || taken[entry]) begin
        free_second = free_first;
        free_found[1] = free_found[0];
        free_first = 2'(entry);
        free_found[0] = 1'b1;
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      incoming[lane] = arrival[lane].valid && arrival[lane].bank;
      matched[lane] = 1'b0;
      match_slot[lane] = 2'd0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        if (slot[entry].valid && !taken[entry] && slot[entry].region == arrival[lane].region
            && slot[entry].word == arrival[lane].index[5:1]) begin
          matched[lane] = 1'b1;
          match_slot[lane] = 2'(entry);
        end
      end
    end
    together = incoming[0] && incoming[1] && arrival[0].region == arrival[1].region
               && arrival[0].index[5:1] == arrival[1].index[5:1];

    target[0] = matched[0] ? match_slot[0] : free_first;
    if (matched[1]) begin
      target[1] = match_slot[1];
    end else if (together) begin
      target[1] = target[0];
    end else if (incoming[0] && !matched[0]) begin
      target[1] = free_second;
    end else begin
      target[1] = free_first;
    end

    overflow = (incoming[0] && !matched[0] && !free_found[0])
               || (incoming[1] && !matched[1] && !together && !(incoming[0] && !matched[0] ? free_found[1] : free_found[0]));

    for (int entry = 0; entry < SLOTS; entry++) begin
      slot_next[entry] = slot[entry];
      if (taken[entry]) begin
        slot_next[entry].valid = 1'b0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (incoming[lane] && target[lane] == 2'(entry)) begin
          if (!matched[lane] && !(lane == 1 && together)) begin
            slot_next[entry].valid = 1'b1;
            slot_next[entry].region = arrival[lane].region;
            slot_next[entry].word = arrival[lane].index[5:1];
            slot_next[entry].lone = arrival[lane].lone;
            slot_next[entry].low = 1'b0;
            slot_next[entry].high = 1'b0;
            // term 0 of the tensor is the seed itself
            if (arrival[lane].index == 6'd1) begin
              slot_next[entry].low = 1'b1;
              slot_next[entry].data[31:0] = seed_zero[arrival[lane].region];
            end
          end
          if (arrival[lane].index[0]) begin
            slot_next[entry].high = 1'b1;
            slot_next[entry].data[63:32] = arrival_value[lane];
          end else begin
            slot_next[entry].low = 1'b1;
            slot_next[entry].data[31:0] = arrival_value[lane];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        slot[entry] <= '0;
      end
      write_valid <= 1'b0;
    end else begin
      for (int entry = 0; entry < SLOTS; entry++) begin
        slot[entry] <= slot_next[entry];
      end
      write_valid <= chosen.valid || (start && order == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start && order == 3'd0) begin
      write_region <= region;
      write_word <= 5'd0;
      write_data <= {32'd0, seeds[31:0]};
      write_mask <= {32'd0, {32{1'b1}}};
    end else begin
      write_region <= chosen.region;
      write_word <= chosen.word;
      write_data <= chosen.data;
      write_mask <= {{32{chosen.high}}, {32{chosen.low}}};
    end
  end

  // region completion
  logic [1:0] started;
  logic [1:0] pending;

  always_comb begin
    pending = 2'b00;
    if (fetch_busy) begin
      pending[fetch_region] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_valid[lane]) begin
        pending[operand_tag[lane].region] = 1'b1;
      end
      if (issue_tag[lane].valid) begin
        pending[issue_tag[lane].region] = 1'b1;
      end
      for (int stage = 1; stage <= FLIGHT; stage++) begin
        if (flight[stage][lane].valid) begin
          pending[flight[stage][lane].region] = 1'b1;
        end
      end
    end
    for (int entry = 0; entry < SLOTS; entry++) begin
      if (slot[entry].valid) begin
        pending[slot[entry].region] = 1'b1;
      end
    end
    if (write_valid) begin
      pending[write_region] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (start && region == 1'(index)) begin
          started[index] <= 1'b1;
        end else if (region_done[index]) begin
          started[index] <= 1'b0;
        end
      end
    end
  end

  assign region_done = started & ~pending;
  assign idle = !fetch_busy && pending == 2'b00;

`ifndef SYNTHESIS
  // A step issues no earlier than six cycles after each producer. It issues later than six cycles after its
  // last producer only while every multiply-add issues other steps in every cycle between.
  localparam longint LOOP = 64'(FMA32_STAGES) + 64'd1;
  longint cycle;
  longint last_gap;
  longint quartet;
  longint issue_quartet [LANES];
  longint operand_quartet [LANES];
  longint produced_cycle [1:4][35];
  longint produced_quartet [1:4][35];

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
    if (!rst_n) begin
      cycle <= 0;
      last_gap <= 0;
      quartet <= 0;
    end else if (reset_cycles == 4'd8) begin
      cycle <= cycle + 1;
      if (start) begin
        quartet <= quartet + 1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        operand_quartet[lane] <= start ? quartet + 1 : quartet;
        issue_quartet[lane] <= operand_quartet[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (!issue_tag[lane].valid) begin
          last_gap <= cycle;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_tag[lane].valid) begin
          operands_t info;
          longint latest;
          logic [2:0] source;
          info = recursion_operands(issue_tag[lane].index);
          source = issue_tag[lane].level - 3'd1;
          latest = -1;
          if (info.first != 6'd0) begin
            assert (source >= 3'd1 && produced_quartet[source][info.first] == issue_quartet[lane]
                    && cycle - produced_cycle[source][info.first] >= LOOP)
            else $error("recursion step %0d.%0d issued before operand %0d", issue_tag[lane].level,
                        issue_tag[lane].index, info.first);
            latest = produced_cycle[source][info.first];
          end
          if (info.scale != 2'd0 && info.second != 6'd0) begin
            assert (produced_quartet[source][info.second] == issue_quartet[lane]
                    && cycle - produced_cycle[source][info.second] >= LOOP)
            else $error("recursion step %0d.%0d issued before operand %0d", issue_tag[lane].level,
                        issue_tag[lane].index, info.second);
            if (produced_cycle[source][info.second] > latest) begin
              latest = produced_cycle[source][info.second];
            end
          end
          if (latest >= 0) begin
            assert (cycle - latest <= LOOP || last_gap < latest + LOOP)
            else $error("recursion step %0d.%0d waited %0d cycles with a free lane", issue_tag[lane].level,
                        issue_tag[lane].index, cycle - latest);
          end
          produced_cycle[issue_tag[lane].level][issue_tag[lane].index] <= cycle;
          produced_quartet[issue_tag[lane].level][issue_tag[lane].index] <= issue_quartet[lane];
        end
      end
      assert (!overflow)
      else $error("recursion tensor words overflow");
    end
  end
`endif

endmodule
