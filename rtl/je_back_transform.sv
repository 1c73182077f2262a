module je_back_transform
  import je_pkg::*;
#(
  parameter int E_VALUES = 82
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       pair_ready,
  output logic                       pair_taken,
  output logic                       pair_release,
  input  logic [2:0]                 pair_la,
  input  logic [2:0]                 pair_lb,
  input  logic [15:0]                pair_id,
  input  logic [MAX_TERMS-1:0][63:0] j_words,
  input  logic [E_VALUES-1:0][31:0]  e_values,

  output logic                       result_valid,
  input  logic                       result_ready,
  output logic [63:0]                result_value,
  output logic [7:0]                 result_element,
  output logic                       result_last,
  output logic [15:0]                result_pair_id,
  output logic [2:0]                 result_la,
  output logic [2:0]                 result_lb,

  output logic                       busy
);

  // one FMA is shared by six slots in turn, one issue a cycle. A slot issues
  // again exactly FMA64_STAGES cycles later, when the result of its previous
  // issue is on the FMA output, so each slot runs a dependent chain with the
  // accumulator forwarded. The Z table holds acc_z for every (az, bz, t, u)
  // of the pair, built first and shared by all elements with those az, bz
  localparam int SLOTS = FMA64_STAGES;
  localparam int Z_ENTRIES = 60;
  localparam int RING = 16;

  typedef struct packed {
    logic       element_kind;
    logic [2:0] ax;
    logic [2:0] ay;
    logic [2:0] az;
    logic [2:0] bx;
    logic [2:0] by;
    logic [2:0] bz;
    logic [2:0] t;
    logic [2:0] u;
    logic [2:0] v;
    logic       x_step;
    logic [2:0] span;
    logic [5:0] row;
    logic [5:0] z_address;
    logic [5:0] element;
    logic       last_element;
    logic [6:0] e_base_x;
    logic [6:0] e_base_y;
    logic [6:0] e_base_z;
  } context_t;

  typedef enum logic [2:0] {
    IDLE,
    Z_SETUP,
    Z_PHASE,
    Z_DRAIN,
    E_PHASE
  } phase_t;

  typedef enum logic [1:0] {
    DEST_NONE,
    DEST_Z,
    DEST_ACCUMULATOR,
    DEST_RESULT
  } dest_t;

  // pair geometry
  phase_t     phase;
  logic [2:0] la;
  logic [2:0] lb;
  logic [2:0] l_bra;
  logic [4:0] list_length;
  logic [4:0][4:0][6:0] offset_table;
  logic [3:0] drain_count;

  // position of E[i][j][0] in a list
  function automatic logic [6:0] e_offset(input logic [2:0] shell_b, input logic [2:0] i, input logic [2:0] j);
    int lb_int;
    int i_int;
    int j_int;
    lb_int = int'(shell_b);
    i_int = int'(i);
    j_int = int'(j);
    return 7'((lb_int + 1) * i_int * (i_int + 1) / 2 + i_int * lb_int * (lb_int + 1) / 2
              + j_int * (i_int + 1) + j_int * (j_int - 1) / 2);
  endfunction

  // canonical index of (t, u, v) for t + u + v <= 4, from small tables
  function automatic logic [5:0] hermite_index(input logic [2:0] t, input logic [2:0] u,
                                               input logic [2:0] v);
    logic [2:0] order;
    logic [2:0] k;
    logic [5:0] below;
    logic [5:0] earlier;
    order = t + u + v;
    k = u + v;
    case (order)
      3'd0: below = 6'd0;
      3'd1: below = 6'd1;
      3'd2: below = 6'd4;
      3'd3: below = 6'd10;
      default: below = 6'd20;
    endcase
    case (k)
      3'd0: earlier = 6'd0;
      3'd1: earlier = 6'd1;
      3'd2: earlier = 6'd3;
      3'd3: earlier = 6'd6;
      default: earlier = 6'd10;
    endcase
    return below + earlier + {3'd0, v};
  endfunction

  function automatic logic [3:0] components(input logic [2:0] l);
    return 4'((int'(l) + 1) * (int'(l) + 2) / 2);
  endfunction

  // Z enumerator: az, bz, then t, u with t + u <= span
  logic       z_done;
  logic [2:0] z_az;
  logic [2:0] z_bz;
  logic [2:0] z_t;
  logic [2:0] z_u;
  logic [5:0] z_next_address;
  logic [4:0][4:0][5:0] z_base;

  // element enumerator, in element order
  logic       e_done;
  logic [2:0] e_ax;
  logic [2:0] e_ay;
  logic [2:0] e_bx;
  logic [2:0] e_by;
  logic [5:0] e_element;
  logic [5:0] emitted;
  logic [5:0] element_count;

  // the next piece of work is kept in a register, computed from the
  // enumerator's next position, so that the offset arithmetic stays out of
  // the issue path
  context_t z_item;
  context_t e_item;
  context_t item;
  logic     item_available;
  logic     e_window;

  assign e_window = 6'(e_item.element - emitted) < 6'(RING);
  assign item = phase == Z_PHASE ? z_item : e_item;
  assign item_available = phase == Z_PHASE ? !z_done : phase == E_PHASE && !e_done && e_window;

  // slots
  logic [2:0]                slot;
  logic [SLOTS-1:0]          slot_busy;
  context_t [SLOTS-1:0]      slot_context;
  logic                      any_busy;
  context_t                  current;
  context_t                  advanced;
  logic                      take;
  logic                      issue;
  logic                      finish;

  // the slot contexts turn in a ring, so the current slot is always at
  // position 0 and no wide select sits in front of the issue logic
  assign take = !slot_busy[0] && item_available;
  assign issue = slot_busy[0] || take;
  assign current = slot_busy[0] ? slot_context[0] : item;
  assign any_busy = slot_busy != '0;

  // issue fields
  logic [6:0] issue_e_index;
  logic       issue_b_from_z;
  logic       issue_b_forward;
  logic [5:0] issue_j_index;
  logic [5:0] issue_z_address;
  logic       issue_c_zero;
  logic       issue_c_forward;
  dest_t      issue_dest;
  logic [5:0] issue_dest_address;
  logic [2:0] x_total;
  logic [2:0] y_total;

  assign x_total = 3'(current.ax + current.bx);
  assign y_total = 3'(current.ay + current.by);

  always_comb begin
    advanced = current;
    finish = 1'b0;
    issue_e_index = '0;
    issue_b_from_z = 1'b0;
    issue_b_forward = 1'b0;
    issue_j_index = hermite_index(current.t, current.u, current.v);
    issue_z_address = 6'(current.row + current.u);
    issue_c_zero = 1'b0;
    issue_c_forward = 1'b0;
    issue_dest = DEST_NONE;
    issue_dest_address = current.z_address;

    if (!current.element_kind) begin
      // acc_z = fma(Ez[az][bz][v], J[t, u, v], acc_z)
      issue_e_index = current.e_base_z + 7'(current.v);
      issue_c_zero = current.v == 3'd0;
      issue_c_forward = current.v != 3'd0;
      advanced.v = current.v + 3'd1;
      if (current.v == 3'(current.az + current.bz)) begin
        finish = 1'b1;
        issue_dest = DEST_Z;
      end
    end else if (!current.x_step) begin
      // acc_y = fma(Ey[ay][by][u], acc_z(t, u), acc_y)
      issue_e_index = current.e_base_y + 7'(current.u);
      issue_b_from_z = 1'b1;
      issue_c_zero = current.u == 3'd0;
      issue_c_forward = current.u != 3'd0;
      if (current.u == y_total) begin
        advanced.u = 3'd0;
        advanced.x_step = 1'b1;
      end else begin
        advanced.u = current.u + 3'd1;
      end
    end else begin
      // acc_x = fma(Ex[ax][bx][t], acc_y, acc_x)
      issue_e_index = current.e_base_x + 7'(current.t);
      issue_b_forward = 1'b1;
      issue_c_zero = current.t == 3'd0;
      advanced.x_step = 1'b0;
      advanced.t = current.t + 3'd1;
      advanced.row = current.row + {3'd0, current.span} + 6'd1 - {3'd0, current.t};
      issue_dest_address = current.element;
      if (current.t == x_total) begin
        finish = 1'b1;
        issue_dest = DEST_RESULT;
      end else begin
        issue_dest = DEST_ACCUMULATOR;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 3'd0;
      slot_busy <= '0;
    end else begin
      slot <= slot == 3'(SLOTS - 1) ? 3'd0 : slot + 3'd1;
      slot_busy <= {issue && !finish, slot_busy[SLOTS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    slot_context <= {advanced, slot_context[SLOTS-1:1]};
  end

  // read stage
  logic       read_valid;
  logic [6:0] read_e_index;
  logic       read_b_from_z;
  logic       read_b_forward;
  logic [5:0] read_j_index;
  logic [5:0] read_z_address;
  logic       read_c_zero;
  logic       read_c_forward;
  logic [2:0] read_slot;
  dest_t      read_dest;
  logic [5:0] read_dest_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_e_index <= issue_e_index;
    read_b_from_z <= issue_b_from_z;
    read_b_forward <= issue_b_forward;
    read_j_index <= issue_j_index;
    read_z_address <= issue_z_address;
    read_c_zero <= issue_c_zero;
    read_c_forward <= issue_c_forward;
    read_slot <= slot;
    read_dest <= issue ? issue_dest : DEST_NONE;
    read_dest_address <= issue_dest_address;
  end

  logic [Z_ENTRIES-1:0][63:0] z_table;
  logic [SLOTS-1:0][63:0]     accumulator;
  logic [63:0]                coefficient;
  logic [63:0]                operand_a;
  logic [63:0]                operand_b;
  logic [63:0]                operand_c;
  logic                       operand_b_forward;
  logic                       operand_c_forward;
  dest_t                      operand_dest;
  logic [5:0]                 operand_dest_address;
  logic [2:0]                 operand_slot;

  // indexes past the arrays are never issued and read zero
  logic [31:0] e_read;
  logic [63:0] z_read;
  logic [63:0] j_read;
  logic [63:0] accumulator_read;

  always_comb begin
    e_read = '0;
    z_read = '0;
    j_read = '0;
    accumulator_read = '0;
    for (int k = 0; k < E_VALUES; k++) begin
      if (read_e_index == 7'(k)) begin
        e_read = e_values[k];
      end
    end
    for (int k = 0; k < Z_ENTRIES; k++) begin
      if (read_z_address == 6'(k)) begin
        z_read = z_table[k];
      end
    end
    for (int k = 0; k < MAX_TERMS; k++) begin
      if (read_j_index == 6'(k)) begin
        j_read = j_words[k];
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (read_slot == 3'(k)) begin
        accumulator_read = accumulator[k];
      end
    end
  end

  je_fp32_to_fp64 u_coefficient (
    .value  (e_read),
    .result (coefficient)
  );

  always_ff @(posedge clk) begin
    operand_a <= coefficient;
    operand_b <= read_b_from_z ? z_read : j_read;
    operand_c <= read_c_zero ? 64'h0 : accumulator_read;
    operand_b_forward <= read_b_forward;
    operand_c_forward <= read_c_forward;
    operand_dest <= read_valid ? read_dest : DEST_NONE;
    operand_dest_address <= read_dest_address;
    operand_slot <= read_slot;
  end

  // multiply-add
  logic [63:0] fma_result;

  je_fp64_fma u_fma (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b_forward ? fma_result : operand_b),
    .c      (operand_c_forward ? fma_result : operand_c),
    .result (fma_result)
  );

  // destination of each issue, aligned with its result
  dest_t [FMA64_STAGES-1:0]      dest_pipe;
  logic [FMA64_STAGES-1:0][5:0]  dest_address_pipe;
  logic [FMA64_STAGES-1:0][2:0]  dest_slot_pipe;
  dest_t                         result_dest;
  logic [5:0]                    result_address;
  logic [2:0]                    result_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      dest_pipe <= '0;
    end else begin
      dest_pipe <= {dest_pipe[FMA64_STAGES-2:0], operand_dest};
    end
  end

  always_ff @(posedge clk) begin
    dest_address_pipe <= {dest_address_pipe[FMA64_STAGES-2:0], operand_dest_address};
    dest_slot_pipe <= {dest_slot_pipe[FMA64_STAGES-2:0], operand_slot};
  end

  assign result_dest = dest_pipe[FMA64_STAGES-1];
  assign result_address = dest_address_pipe[FMA64_STAGES-1];
  assign result_slot = dest_slot_pipe[FMA64_STAGES-1];

  // Z table, accumulators and ring load only on their own results, each
  // entry behind its own clock gate so that no entry needs a hold mux
  for (genvar k = 0; k < Z_ENTRIES; k++) begin : z_entry
    logic entry_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_dest == DEST_Z && result_address == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= fma_result;
    end

    assign z_table[k] = entry;
  end

  for (genvar k = 0; k < SLOTS; k++) begin : accumulator_entry
    logic entry_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_dest == DEST_ACCUMULATOR && result_slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= fma_result;
    end

    assign accumulator[k] = entry;
  end

  // result ring, emptied in element order
  logic [RING-1:0]        ring_valid;
  logic [RING-1:0][63:0]  ring_value;
  logic [3:0]             ring_head;
  logic                   emit;

  assign ring_head = emitted[3:0];
  assign emit = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_valid <= '0;
    end else begin
      for (int k = 0; k < RING; k++) begin
        if (result_dest == DEST_RESULT && result_address[3:0] == 4'(k)) begin
          ring_valid[k] <= 1'b1;
        end else if (emit && ring_head == 4'(k)) begin
          ring_valid[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < RING; k++) begin : ring_entry
    logic entry_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_dest == DEST_RESULT && result_address[3:0] == 4'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= fma_result;
    end

    assign ring_value[k] = entry;
  end


  assign result_valid = ring_valid[ring_head];
  assign result_value = ring_value[ring_head];
  assign result_element = {2'b00, emitted};
  assign result_last = emitted + 6'd1 == element_count;

  // phase control
  logic output_done;
  logic element_phase_start;

  assign output_done = emitted == element_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      drain_count <= 4'd0;
      emitted <= 6'd0;
      element_count <= 6'd0;
    end else begin
      if (emit) begin
        emitted <= emitted + 6'd1;
      end
      case (phase)
        IDLE: begin
          if (pair_ready) begin
            phase <= Z_SETUP;
          end
        end
        Z_SETUP: begin
          phase <= Z_PHASE;
        end
        Z_PHASE: begin
          if (z_done && !any_busy) begin
            phase <= Z_DRAIN;
            drain_count <= 4'(FMA64_STAGES + 2);
          end
        end
        Z_DRAIN: begin
          if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
          end else if (output_done) begin
            phase <= E_PHASE;
            emitted <= 6'd0;
            element_count <= 6'(components(la) * components(lb));
          end
        end
        default: begin
          if (e_done && !any_busy) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  assign pair_taken = phase == IDLE && pair_ready;
  assign pair_release = phase == E_PHASE && e_done && !any_busy;

  logic geometry_clk;

  je_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (pair_taken),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    la <= pair_la;
    lb <= pair_lb;
    l_bra <= 3'(pair_la + pair_lb);
    list_length <= 5'((int'(pair_la) + 1) * (int'(pair_lb) + 1) * (int'(pair_la) + int'(pair_lb) + 2) / 2);
    for (int i = 0; i <= MAX_L; i++) begin
      for (int j = 0; j <= MAX_L; j++) begin
        offset_table[i][j] <= e_offset(pair_lb, 3'(i), 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (element_phase_start) begin
      result_pair_id <= pair_id;
      result_la <= la;
      result_lb <= lb;
    end
  end

  // enumerators
  logic       take_z;
  logic       take_element;
  logic [2:0] z_az_next;
  logic [2:0] z_bz_next;
  logic [2:0] z_t_next;
  logic [2:0] z_u_next;
  logic [5:0] z_address_next;
  logic [2:0] z_span;
  logic [2:0] e_ax_next;
  logic [2:0] e_ay_next;
  logic [2:0] e_bx_next;
  logic [2:0] e_by_next;
  logic [5:0] e_element_next;
  logic [2:0] e_az_next;
  logic [2:0] e_bz_next;

  assign take_z = take && phase == Z_PHASE;
  assign take_element = take && phase == E_PHASE;
  assign element_phase_start = phase == Z_DRAIN && drain_count == 4'd0 && output_done;
  assign z_span = 3'(l_bra - z_az - z_bz);

  always_comb begin
    z_az_next = z_az;
    z_bz_next = z_bz;
    z_t_next = z_t;
    z_u_next = z_u;
    z_address_next = z_next_address;
    if (phase == IDLE) begin
      z_az_next = 3'd0;
      z_bz_next = 3'd0;
      z_t_next = 3'd0;
      z_u_next = 3'd0;
      z_address_next = 6'd0;
    end else if (take_z) begin
      z_address_next = z_next_address + 6'd1;
      if (z_u != 3'(z_span - z_t)) begin
        z_u_next = z_u + 3'd1;
      end else if (z_t != z_span) begin
        z_t_next = z_t + 3'd1;
        z_u_next = 3'd0;
      end else begin
        z_t_next = 3'd0;
        z_u_next = 3'd0;
        if (z_bz != lb) begin
          z_bz_next = z_bz + 3'd1;
        end else begin
          z_bz_next = 3'd0;
          z_az_next = z_az + 3'd1;
        end
      end
    end
  end

  always_comb begin
    e_ax_next = e_ax;
    e_ay_next = e_ay;
    e_bx_next = e_bx;
    e_by_next = e_by;
    e_element_next = e_element;
    if (phase != E_PHASE) begin
      e_ax_next = la;
      e_ay_next = 3'd0;
      e_bx_next = lb;
      e_by_next = 3'd0;
      e_element_next = 6'd0;
    end else if (take_element) begin
      e_element_next = e_element + 6'd1;
      if (e_by != 3'd0) begin
        e_by_next = e_by - 3'd1;
      end else if (e_bx != 3'd0) begin
        e_bx_next = e_bx - 3'd1;
        e_by_next = 3'(lb - e_bx + 3'd1);
      end else begin
        e_bx_next = lb;
        e_by_next = 3'd0;
        if (e_ay != 3'd0) begin
          e_ay_next = e_ay - 3'd1;
        end else begin
          e_ax_next = e_ax - 3'd1;
          e_ay_next = 3'(la - e_ax + 3'd1);
        end
      end
    end
  end

  assign e_az_next = 3'(la - e_ax_next - e_ay_next);
  assign e_bz_next = 3'(lb - e_bx_next - e_by_next);

  always_ff @(posedge clk) begin
    z_az <= z_az_next;
    z_bz <= z_bz_next;
    z_t <= z_t_next;
    z_u <= z_u_next;
    z_next_address <= z_address_next;
    e_ax <= e_ax_next;
    e_ay <= e_ay_next;
    e_bx <= e_bx_next;
    e_by <= e_by_next;
    e_element <= e_element_next;
    if (take_z && z_t == 3'd0 && z_u == 3'd0) begin
      for (int m = 0; m <= MAX_L; m++) begin
        for (int n = 0; n <= MAX_L; n++) begin
          if (z_az == 3'(m) && z_bz == 3'(n)) begin
            z_base[m][n] <= z_next_address;
          end
        end
      end
    end
  end

  function automatic logic [6:0] offset_at(input logic [2:0] i, input logic [2:0] j);
    offset_at = '0;
    for (int m = 0; m <= MAX_L; m++) begin
      for (int n = 0; n <= MAX_L; n++) begin
        if (i == 3'(m) && j == 3'(n)) begin
          offset_at = offset_table[m][n];
        end
      end
    end
  endfunction

  function automatic logic [5:0] z_base_at(input logic [2:0] i, input logic [2:0] j);
    z_base_at = '0;
    for (int m = 0; m <= MAX_L; m++) begin
      for (int n = 0; n <= MAX_L; n++) begin
        if (i == 3'(m) && j == 3'(n)) begin
          z_base_at = z_base[m][n];
        end
      end
    end
  endfunction

  logic [6:0] z_e_base;
  logic [2:0] e_az;
  logic [2:0] e_bz;
  logic [2:0] e_span;
  logic [5:0] e_row;
  logic       e_last;
  logic [6:0] e_base_x;
  logic [6:0] e_base_y;

  always_ff @(posedge clk) begin
    z_e_base <= 7'(2 * list_length) + offset_at(z_az_next, z_bz_next);
    e_az <= e_az_next;
    e_bz <= e_bz_next;
    e_span <= 3'(l_bra - e_az_next - e_bz_next);
    e_row <= z_base_at(e_az_next, e_bz_next);
    e_last <= e_ax_next == 3'd0 && e_ay_next == 3'd0 && e_bx_next == 3'd0 && e_by_next == 3'd0;
    e_base_x <= offset_at(e_ax_next, e_bx_next);
    e_base_y <= 7'(list_length) + offset_at(e_ay_next, e_by_next);
  end

  always_comb begin
    z_item = '0;
    z_item.az = z_az;
    z_item.bz = z_bz;
    z_item.t = z_t;
    z_item.u = z_u;
    z_item.z_address = z_next_address;
    z_item.e_base_z = z_e_base;
  end

  always_comb begin
    e_item = '0;
    e_item.element_kind = 1'b1;
    e_item.ax = e_ax;
    e_item.ay = e_ay;
    e_item.az = e_az;
    e_item.bx = e_bx;
    e_item.by = e_by;
    e_item.bz = e_bz;
    e_item.span = e_span;
    e_item.row = e_row;
    e_item.element = e_element;
    e_item.last_element = e_last;
    e_item.e_base_x = e_base_x;
    e_item.e_base_y = e_base_y;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      z_done <= 1'b1;
      e_done <= 1'b1;
    end else begin
      if (phase == Z_SETUP) begin
        z_done <= 1'b0;
      end else if (take_z && z_u == 3'(z_span - z_t) && z_t == z_span && z_bz == lb && z_az == la) begin
        z_done <= 1'b1;
      end
      if (element_phase_start) begin
        e_done <= 1'b0;
      end else if (take_element && item.last_element) begin
        e_done <= 1'b1;
      end
    end
  end

  assign busy = phase != IDLE || !output_done;

endmodule
