module je_boys
  import je_front_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           setup_valid,
  output logic           setup_ready,
  input  setup_result_t  setup,
  input  logic           table_loading,
  output logic           table_request,
  output logic [7:0]     table_address,
  input  logic           table_grant,
  input  logic [63:0]    table_data,
  output logic           quartet_valid,
  input  logic           quartet_ready,
  output logic [31:0]    quartet_x,
  output logic [31:0]    quartet_y,
  output logic [31:0]    quartet_z,
  output logic [159:0]   quartet_seeds,
  output logic [2:0]     quartet_l_bra,
  output logic [2:0]     quartet_l_ket,
  output logic           quartet_ket_buffer,
  output logic [7:0]     quartet_density_address,
  output logic           quartet_slot,
  output logic           quartet_pair_first,
  output logic           quartet_pair_last,
  output logic           quartet_contract
);

  // registers of a context, the asymptotic branch reuses the table words as temporaries
  localparam logic [5:0] T = 6'd0;
  localparam logic [5:0] C = 6'd1;
  localparam logic [5:0] D = 6'd2;
  localparam logic [5:0] D1 = 6'd3;
  localparam logic [5:0] D2 = 6'd4;
  localparam logic [5:0] D3 = 6'd5;
  localparam logic [5:0] F0 = 6'd6;
  localparam logic [5:0] U0 = 6'd14;
  localparam logic [5:0] W0 = 6'd19;
  localparam logic [5:0] YR = D1;
  localparam logic [5:0] A = D2;
  localparam logic [5:0] E = D3;
  localparam logic [5:0] H = 6'd6;
  localparam logic [5:0] Y2 = 6'd7;
  localparam logic [5:0] CM0 = 6'd8;
  localparam int REGISTERS = 24;

  // The asymptotic branch holds a context for about 85 cycles, so two lanes need three contexts for one quartet
  // in 40. One lane has 100 cycles a quartet and takes one context.
  localparam int CONTEXTS = je_pkg::LANES == 1 ? 1 : 3;

  localparam logic [5:0] TAYLOR_ENTRY = 6'd0;
  localparam logic [5:0] ASYMPTOTIC_ENTRY = 6'd32;

  function automatic logic [5:0] f(input int j);
    return F0 + 6'(j);
  endfunction

  function automatic logic [5:0] u(input int m);
    return U0 + 6'(m);
  endfunction

  function automatic logic [5:0] w(input int n);
    return W0 + 6'(n);
  endfunction

  function automatic logic [4:0] to(input logic [5:0] register);
    return register[4:0];
  endfunction

  function automatic instruction_t program_word(input logic [5:0] pc);
    case (pc)
      // taylor branch
      6'd0:  return negate_addend(fma(T, ONE, D, to(D), 3'd0));
      6'd1:  return mul(C, MINUS_TWO, to(C), 3'd1);
      6'd2:  return mul(D, MINUS_ONE, to(D1), 3'd0);
      6'd3:  return mul(D, MINUS_HALF, to(D2), 3'd0);
      6'd4:  return mul(D, MINUS_THIRD, to(D3), 3'd0);
      6'd5:  return mul(w(0), C, to(w(1)), 3'd1);
      6'd6:  return with_wait(fma(f(3), D3, f(2), to(u(0)), 3'd0));
      6'd7:  return fma(f(4), D3, f(3), to(u(1)), 3'd1);
      6'd8:  return fma(f(5), D3, f(4), to(u(2)), 3'd2);
      6'd9:  return fma(f(6), D3, f(5), to(u(3)), 3'd3);
      6'd10: return fma(f(7), D3, f(6), to(u(4)), 3'd4);
      6'd11: return mul(w(1), C, to(w(2)), 3'd2);
      6'd12: return fma(u(0), D2, f(1), to(u(0)), 3'd0);
      6'd13: return fma(u(1), D2, f(2), to(u(1)), 3'd1);
      6'd14: return fma(u(2), D2, f(3), to(u(2)), 3'd2);
      6'd15: return fma(u(3), D2, f(4), to(u(3)), 3'd3);
      6'd16: return fma(u(4), D2, f(5), to(u(4)), 3'd4);
      6'd17: return mul(w(2), C, to(w(3)), 3'd3);
      6'd18: return fma(u(0), D1, f(0), to(u(0)), 3'd0);
      6'd19: return fma(u(1), D1, f(1), to(u(1)), 3'd1);
      6'd20: return fma(u(2), D1, f(2), to(u(2)), 3'd2);
      6'd21: return fma(u(3), D1, f(3), to(u(3)), 3'd3);
      6'd22: return fma(u(4), D1, f(4), to(u(4)), 3'd4);
      6'd23: return mul(w(3), C, to(w(4)), 3'd4);
      6'd24: return mul(w(0), u(0), to(w(0)), 3'd0);
      6'd25: return mul(w(1), u(1), to(w(1)), 3'd1);
      6'd26: return mul(w(2), u(2), to(w(2)), 3'd2);
      6'd27: return mul(w(3), u(3), to(w(3)), 3'd3);
      6'd28: return with_last(mul(w(4), u(4), to(w(4)), 3'd4));
      // asymptotic branch
      6'd32: return mul(C, MINUS_TWO, to(C), 3'd1);
      6'd33: return mul(T, YR, to(A), 3'd0);
      6'd34: return mul(YR, HALF, to(H), 3'd0);
      6'd35: return mul(w(0), C, to(w(1)), 3'd1);
      6'd36: return negate_product(fma(A, YR, ONE, to(E), 3'd0));
      6'd37: return fma(H, E, YR, to(YR), 3'd0);
      6'd38: return mul(w(1), C, to(w(2)), 3'd2);
      6'd39: return mul(T, YR, to(A), 3'd0);
      6'd40: return mul(YR, HALF, to(H), 3'd0);
      6'd41: return negate_product(fma(A, YR, ONE, to(E), 3'd0));
      6'd42: return fma(H, E, YR, to(YR), 3'd0);
      6'd43: return mul(w(2), C, to(w(3)), 3'd3);
      6'd44: return mul(T, YR, to(A), 3'd0);
      6'd45: return mul(YR, HALF, to(H), 3'd0);
      6'd46: return negate_product(fma(A, YR, ONE, to(E), 3'd0));
      6'd47: return fma(H, E, YR, to(YR), 3'd0);
      6'd48: return mul(w(3), C, to(w(4)), 3'd4);
      6'd49: return mul(YR, YR, to(Y2), 3'd1);
      6'd50: return mul(YR, HALF_SQRT_PI, to(u(0)), 3'd0);
      6'd51: return mul(Y2, HALF, to(CM0), 3'd1);
      6'd52: return mul(Y2, ONE_AND_HALF, to(CM0 + 6'd1), 3'd2);
      6'd53: return mul(Y2, TWO_AND_HALF, to(CM0 + 6'd2), 3'd3);
      6'd54: return mul(Y2, THREE_AND_HALF, to(CM0 + 6'd3), 3'd4);
      6'd55: return mul(u(0), CM0, to(u(1)), 3'd1);
      6'd56: return mul(w(0), u(0), to(w(0)), 3'd0);
      6'd57: return mul(u(1), CM0 + 6'd1, to(u(2)), 3'd2);
      6'd58: return mul(w(1), u(1), to(w(1)), 3'd1);
      6'd59: return mul(u(2), CM0 + 6'd2, to(u(3)), 3'd3);
      6'd60: return mul(w(2), u(2), to(w(2)), 3'd2);
      6'd61: return mul(u(3), CM0 + 6'd3, to(u(4)), 3'd4);
      6'd62: return mul(w(3), u(3), to(w(3)), 3'd3);
      6'd63: return with_last(mul(w(4), u(4), to(w(4)), 3'd4));
      default: return with_last(mul(T, T, to(T), 3'd7));
    endcase
  endfunction

  function automatic logic [31:0] grid_value(input logic [5:0] g);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 6; k++) begin
      if (g[k]) begin
        value[30:23] = 8'(125 + k);
        value[22:0] = 23'({26'd0, g} << (23 - k));
      end
    end
    return value;
  endfunction

  typedef enum logic [1:0] {
    EMPTY,
    STARTING,
    RUNNING,
    FINISHED
  } context_state_t;

  typedef struct packed {
    quartet_tag_t tag;
    logic [31:0]  x;
    logic [31:0]  y;
    logic [31:0]  z;
  } context_record_t;

  typedef logic [1:0] context_t;

  function automatic context_t next_context(input context_t context_id);
    return context_id == context_t'(CONTEXTS - 1) ? '0 : context_id + 2'd1;
  endfunction

  context_state_t [CONTEXTS-1:0]  state;
  context_record_t [CONTEXTS-1:0] record;
  context_t                       fill;
  context_t                       retire;

  logic [CONTEXTS-1:0]                      start;
  logic [5:0]                               start_pc;
  instruction_t                             start_instruction;
  logic [2:0]                               start_level;
  logic [CONTEXTS-1:0]                      busy;
  logic [CONTEXTS-1:0][5:0]                 fetch_pc;
  instruction_t [CONTEXTS-1:0]              fetch_instruction;
  logic [CONTEXTS-1:0][0:0][31:0]           external_operand;
  logic [CONTEXTS-1:0][REGISTERS-1:0]       load_enable;
  logic [REGISTERS-1:0][31:0]               load_data;
  logic [CONTEXTS-1:0][REGISTERS-1:0][31:0] registers;
  logic                                     accept;
  context_t                                 starting;
  logic                                     starting_now;
  logic [5:0]                               starting_grid;
  logic                                     starting_taylor;
  logic [CONTEXTS-1:0]                      taylor;

  // a context spends exactly one cycle in STARTING, and only one enters it at a time
  always_comb begin
    starting = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[c] == STARTING) begin
        starting = context_t'(c);
      end
    end
  end

  logic [CONTEXTS-1:0]      table_pending;
  logic [CONTEXTS-1:0]      table_ready;
  logic [CONTEXTS-1:0][5:0] table_grid;
  logic                     reading;
  context_t                 reading_context;
  logic [1:0]               reading_word;
  logic                     read_issue;
  logic [1:0]               return_valid;
  context_t [1:0]           return_context;
  logic [1:0][1:0]          return_word;
  context_t                 pick;
  context_t                 candidate;
  logic                     found;

  // context fields picked by a pointer, in loops so that no read passes the last context
  quartet_tag_t     starting_tag;
  context_record_t  retire_record;
  logic [4:0][31:0] retire_seeds;
  logic             retire_finished;
  logic [5:0]       reading_grid;

  always_comb begin
    setup_ready = 1'b0;
    starting_now = 1'b0;
    starting_grid = '0;
    starting_taylor = 1'b0;
    starting_tag = '0;
    retire_record = '0;
    retire_seeds = '0;
    retire_finished = 1'b0;
    reading_grid = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (fill == context_t'(c)) begin
        setup_ready = state[c] == EMPTY;
      end
      if (starting == context_t'(c)) begin
        starting_now = state[c] == STARTING;
        starting_grid = table_grid[c];
        starting_taylor = taylor[c];
        starting_tag = record[c].tag;
      end
      if (retire == context_t'(c)) begin
        retire_record = record[c];
        retire_finished = state[c] == FINISHED;
        for (int n = 0; n < 5; n++) begin
          retire_seeds[n] = registers[c][W0 + 6'(n)];
        end
      end
      if (reading_context == context_t'(c)) begin
        reading_grid = table_grid[c];
      end
    end
  end

  assign accept = setup_valid && setup_ready;
  assign external_operand = '0;

  // table reads, oldest request first
  assign table_request = reading && !table_loading;
  assign table_address = {reading_grid, reading_word};
  assign read_issue = table_request && table_grant;

  always_comb begin
    pick = retire;
    found = 1'b0;
    candidate = retire;
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!found && candidate == context_t'(c) && table_pending[c]) begin
          pick = candidate;
          found = 1'b1;
        end
      end
      candidate = next_context(candidate);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      return_valid <= '0;
      table_pending <= '0;
      table_ready <= '0;
    end else begin
      if (!reading) begin
        reading_word <= 2'd0;
        if (|table_pending) begin
          reading <= 1'b1;
          reading_context <= pick;
          table_pending[pick] <= 1'b0;
        end
      end else if (read_issue) begin
        reading_word <= reading_word + 2'd1;
        if (reading_word == 2'd3) begin
          reading <= 1'b0;
        end
      end
      return_valid <= {return_valid[0], read_issue};
      if (return_valid[1] && return_word[1] == 2'd3) begin
        table_ready[return_context[1]] <= 1'b1;
      end
      if (starting_now) begin
        table_pending[starting] <= starting_taylor;
        table_ready[starting] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    return_context <= {return_context[0], reading_context};
    return_word <= {return_word[0], reading_word};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (accept && fill == context_t'(c)) begin
        table_grid[c] <= setup.grid;
        taylor[c] <= setup.taylor;
      end
    end
  end

  // register loads
  always_comb begin
    load_enable = '0;
    load_data = '0;
    load_data[T[4:0]] = setup.t;
    load_data[C[4:0]] = setup.rho;
    load_data[W0[4:0]] = setup.w0;
    load_data[D[4:0]] = grid_value(starting_grid);
    load_data[YR[4:0]] = RSQRT_MAGIC - {1'b0, setup.t[31:1]};
    for (int i = 0; i < 4; i++) begin
      load_data[F0[4:0] + 5'(2 * i)] = table_data[31:0];
      load_data[F0[4:0] + 5'(2 * i + 1)] = table_data[63:32];
    end
    if (accept) begin
      load_enable[fill][T[4:0]] = 1'b1;
      load_enable[fill][C[4:0]] = 1'b1;
      load_enable[fill][W0[4:0]] = 1'b1;
      load_enable[fill][YR[4:0]] = 1'b1;
    end
    if (starting_now) begin
      load_enable[starting][D[4:0]] = 1'b1;
    end
    if (return_valid[1]) begin
      load_enable[return_context[1]][F0[4:0] + 5'(2 * return_word[1])] = 1'b1;
      load_enable[return_context[1]][F0[4:0] + 5'(2 * return_word[1]) + 5'd1] = 1'b1;
    end
    start = '0;
    start[starting] = starting_now;
    start_pc = starting_taylor ? TAYLOR_ENTRY : ASYMPTOTIC_ENTRY;
    start_instruction = starting_taylor ? program_word(TAYLOR_ENTRY) : program_word(ASYMPTOTIC_ENTRY);
    start_level = starting_tag.l_bra + starting_tag.l_ket;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_instruction[c] = program_word(fetch_pc[c]);
    end
  end

  je_fp_engine #(
    .CONTEXTS      (CONTEXTS),
    .REGISTERS     (REGISTERS),
    .EXTERNALS     (1),
    .SEED_REGISTER (0)
  ) u_engine (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (start),
    .start_pc          (start_pc),
    .start_instruction (start_instruction),
    .start_level       (start_level),
    .external_ready    (table_ready),
    .busy              (busy),
    .fetch_pc          (fetch_pc),
    .fetch_instruction (fetch_instruction),
    .external_operand  (external_operand),
    .load_enable       (load_enable),
    .load_data         (load_data),
    .registers         (registers)
  );

  // record output
  logic         retire_take;
  quartet_tag_t retire_tag;

  assign retire_tag = retire_record.tag;
  assign retire_take = retire_finished && (!quartet_valid || quartet_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= {CONTEXTS{EMPTY}};
      fill <= '0;
      retire <= '0;
      quartet_valid <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (state[c] == STARTING) begin
          state[c] <= RUNNING;
        end
        if (state[c] == RUNNING && !busy[c]) begin
          state[c] <= FINISHED;
        end
      end
      if (accept) begin
        state[fill] <= setup.tag.marker ? FINISHED : STARTING;
        fill <= next_context(fill);
      end
      if (retire_take) begin
        state[retire] <= EMPTY;
        retire <= next_context(retire);
        quartet_valid <= 1'b1;
      end else if (quartet_ready) begin
        quartet_valid <= 1'b0;
      end
    end
  end

  // records load once a quartet, so their clocks are gated
  logic [CONTEXTS-1:0] record_clk;
  logic       output_clk;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_record
    je_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (accept && fill == context_t'(c)),
      .test_enable (scan_en),
      .gated_clk   (record_clk[c])
    );

    context_record_t held;

    always_ff @(posedge record_clk[c]) begin
      held.tag <= setup.tag;
      held.x <= setup.x;
      held.y <= setup.y;
      held.z <= setup.z;
    end

    assign record[c] = held;
  end

  je_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (retire_take),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    quartet_x <= retire_record.x;
    quartet_y <= retire_record.y;
    quartet_z <= retire_record.z;
    quartet_seeds <= retire_seeds;
    quartet_l_bra <= retire_tag.l_bra;
    quartet_l_ket <= retire_tag.l_ket;
    quartet_ket_buffer <= retire_tag.ket_buffer;
    quartet_density_address <= retire_tag.density_address;
    quartet_slot <= retire_tag.slot;
    quartet_pair_first <= retire_tag.pair_first;
    quartet_pair_last <= retire_tag.pair_last;
    quartet_contract <= !retire_tag.marker;
  end

endmodule
