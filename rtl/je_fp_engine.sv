module je_fp_engine
  import je_front_pkg::*;
#(
  parameter int CONTEXTS = 2,
  parameter int REGISTERS = 16,
  parameter int EXTERNALS = 1,
  parameter int SEED_REGISTER = 0
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     scan_en,
  input  logic [CONTEXTS-1:0]                      start,
  input  logic [5:0]                               start_pc,
  input  instruction_t                             start_instruction,
  input  logic [2:0]                               start_level,
  input  logic [CONTEXTS-1:0]                      external_ready,
  output logic [CONTEXTS-1:0]                      busy,
  output logic [CONTEXTS-1:0][5:0]                 fetch_pc,
  input  instruction_t [CONTEXTS-1:0]              fetch_instruction,
  input  logic [CONTEXTS-1:0][EXTERNALS-1:0][31:0] external_operand,
  input  logic [CONTEXTS-1:0][REGISTERS-1:0]       load_enable,
  input  logic [REGISTERS-1:0][31:0]               load_data,
  output logic [CONTEXTS-1:0][REGISTERS-1:0][31:0] registers
);

  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1;

  typedef logic [CONTEXT_BITS-1:0] context_t;

  typedef struct packed {
    logic       valid;
    context_t   context_id;
    logic [4:0] destination;
    logic       seed;
  } tag_t;

  logic [CONTEXTS-1:0]         active;
  logic [CONTEXTS-1:0][5:0]    next_pc;
  instruction_t [CONTEXTS-1:0] head;
  logic [CONTEXTS-1:0][2:0]    level_limit;
  context_t                    oldest;

  // issue_tag is at the FMA inputs, stage_tag[k] went in k cycles earlier
  tag_t        issue_tag;
  tag_t [5:1]  stage_tag;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        forward_a;
  logic        forward_b;
  logic        forward_c;
  logic [1:0]  issue_scale;
  logic        issue_negate_product;
  logic        issue_negate_addend;
  logic [31:0] result;
  logic [31:0] seed_value;

  assign seed_value = RSQRT_MAGIC - {1'b0, result[31:1]};

  function automatic logic destination_hit(input tag_t tag, input context_t context_id, input logic [5:0] source);
    return tag.valid && tag.context_id == context_id && !source[5] && tag.destination == source[4:0];
  endfunction

  function automatic logic seed_hit(input tag_t tag, input context_t context_id, input logic [5:0] source);
    return tag.valid && tag.context_id == context_id && !source[5] && tag.seed && source[4:0] == 5'(SEED_REGISTER);
  endfunction

  function automatic logic blocked(input tag_t issue, input tag_t [5:1] stages, input context_t context_id,
                                   input logic [5:0] source);
    logic hit;
    hit = destination_hit(issue, context_id, source) || seed_hit(issue, context_id, source);
    for (int k = 1; k <= 3; k++) begin
      hit = hit || destination_hit(stages[k], context_id, source) || seed_hit(stages[k], context_id, source);
    end
    // the seed is formed at write back, so it is never forwarded
    hit = hit || seed_hit(stages[4], context_id, source);
    return hit;
  endfunction

  // register view padded to the full source range
  logic [CONTEXTS-1:0][31:0][31:0] register_view;

  always_comb begin
    register_view = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        register_view[c][r] = registers[c][r];
      end
    end
  end

  // each context reads its registers with its own head's sources, so only the last choice waits for the issue
  logic [CONTEXTS-1:0][2:0][31:0] register_read;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      register_read[c][0] = register_view[c][head[c].source_a[4:0]];
      register_read[c][1] = register_view[c][head[c].source_b[4:0]];
      register_read[c][2] = register_view[c][head[c].source_c[4:0]];
    end
  end

  function automatic logic [31:0] source_value(input context_t context_id, input logic [5:0] source,
                                               input logic [31:0] read,
                                               input logic [CONTEXTS-1:0][EXTERNALS-1:0][31:0] externals,
                                               input tag_t writeback, input logic [31:0] written,
                                               input logic [31:0] seed);
    logic [31:0] value;
    value = '0;
    if (!source[5]) begin
      value = read;
      if (destination_hit(writeback, context_id, source)) begin
        value = written;
      end else if (seed_hit(writeback, context_id, source)) begin
        value = seed;
      end
    end else if (!source[4]) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int e = 0; e < EXTERNALS; e++) begin
          if (context_id == context_t'(c) && source[3:0] == 4'(e)) begin
            value = externals[c][e];
          end
        end
      end
    end else begin
      value = constant_value(source[3:0]);
    end
    return value;
  endfunction

  function automatic context_t next_context(input context_t context_id);
    return context_id == context_t'(CONTEXTS - 1) ? '0 : context_id + 1'b1;
  endfunction

  // the oldest ready context issues
  logic [CONTEXTS-1:0] skip;
  logic [CONTEXTS-1:0] ready;
  logic [CONTEXTS-1:0] advance;
  logic [CONTEXTS-1:0] finishing;
  logic                issue;
  context_t            issue_context;
  context_t            candidate;
  logic                found;
  logic                oldest_done;
  instruction_t        chosen;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      skip[c] = active[c] && head[c].level > level_limit[c];
      ready[c] = active[c] && !skip[c]
                 && !blocked(issue_tag, stage_tag, context_t'(c), head[c].source_a)
                 && !blocked(issue_tag, stage_tag, context_t'(c), head[c].source_b)
                 && (head[c].scale == 2'd0 || !blocked(issue_tag, stage_tag, context_t'(c), head[c].source_c))
                 && (!head[c].wait_external || external_ready[c]);
    end
    issue = |ready;
    issue_context = oldest;
    found = 1'b0;
    candidate = oldest;
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!found && candidate == context_t'(c) && ready[c]) begin
          issue_context = candidate;
          found = 1'b1;
        end
      end
      candidate = next_context(candidate);
    end
    chosen = head[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (issue_context == context_t'(c)) begin
        chosen = head[c];
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      advance[c] = skip[c] || (issue && issue_context == context_t'(c));
      finishing[c] = advance[c] && head[c].last;
      fetch_pc[c] = next_pc[c];
    end
  end

  always_comb begin
    oldest_done = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (oldest == context_t'(c)) begin
        oldest_done = !active[c] || finishing[c];
      end
    end
  end

  // context state
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      oldest <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (start[c]) begin
          active[c] <= 1'b1;
        end else if (finishing[c]) begin
          active[c] <= 1'b0;
        end
      end
      if (oldest_done) begin
        oldest <= next_context(oldest);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (start[c]) begin
        next_pc[c] <= start_pc + 6'd1;
        head[c] <= start_instruction;
        level_limit[c] <= start_level;
      end else if (advance[c]) begin
        next_pc[c] <= next_pc[c] + 6'd1;
        head[c] <= fetch_instruction[c];
      end
    end
  end

  // operand registers
  logic [2:0][31:0] chosen_read;

  always_comb begin
    chosen_read = register_read[0];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (issue_context == context_t'(c)) begin
        chosen_read = register_read[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= source_value(issue_context, chosen.source_a, chosen_read[0], external_operand, stage_tag[5], result, seed_value);
    operand_b <= source_value(issue_context, chosen.source_b, chosen_read[1], external_operand, stage_tag[5], result, seed_value);
    operand_c <= source_value(issue_context, chosen.source_c, chosen_read[2], external_operand, stage_tag[5], result, seed_value);
    forward_a <= destination_hit(stage_tag[4], issue_context, chosen.source_a);
    forward_b <= destination_hit(stage_tag[4], issue_context, chosen.source_b);
    forward_c <= destination_hit(stage_tag[4], issue_context, chosen.source_c);
    issue_scale <= chosen.scale;
    issue_negate_product <= chosen.negate_product;
    issue_negate_addend <= chosen.negate_addend;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_tag <= '0;
      stage_tag <= '0;
    end else begin
      issue_tag.valid <= issue;
      issue_tag.context_id <= issue_context;
      issue_tag.destination <= chosen.destination;
      issue_tag.seed <= chosen.seed;
      stage_tag[1] <= issue_tag;
      for (int k = 2; k <= 5; k++) begin
        stage_tag[k] <= stage_tag[k - 1];
      end
    end
  end

  je_fp32_fma u_fma (
    .clk            (clk),
    .a              (forward_a ? result : operand_a),
    .b              (forward_b ? result : operand_b),
    .c              (forward_c ? result : operand_c),
    .scale          (issue_scale),
    .negate_product (issue_negate_product),
    .negate_addend  (issue_negate_addend),
    .result         (result)
  );

  // write back and loads, each register on its own clock gate because it loads a few times a quartet
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar r = 0; r < REGISTERS; r++) begin : g_register
      logic        written;
      logic        seeded;
      logic        write_clk;
      logic [31:0] value;

      assign written = stage_tag[5].valid && stage_tag[5].context_id == context_t'(c) && stage_tag[5].destination == 5'(r);
      assign seeded = stage_tag[5].valid && stage_tag[5].context_id == context_t'(c) && stage_tag[5].seed && r == SEED_REGISTER;

      je_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_enable[c][r] || written || seeded),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
      );

      always_ff @(posedge write_clk) begin
        if (load_enable[c][r]) begin
          value <= load_data[r];
        end else if (written) begin
          value <= result;
        end else begin
          value <= seed_value;
        end
      end

      assign registers[c][r] = value;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      busy[c] = active[c] || (issue_tag.valid && issue_tag.context_id == context_t'(c));
      for (int k = 1; k <= 5; k++) begin
        busy[c] = busy[c] || (stage_tag[k].valid && stage_tag[k].context_id == context_t'(c));
      end
    end
  end

endmodule
