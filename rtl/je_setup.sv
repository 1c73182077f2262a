module je_setup
  import je_front_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             job_valid,
  output logic             job_ready,
  input  ket_job_t         job,
  input  logic [1:0][31:0] slot_px,
  input  logic [1:0][31:0] slot_py,
  input  logic [1:0][31:0] slot_pz,
  input  logic [1:0][31:0] slot_p,
  input  logic [1:0][31:0] slot_kb,
  output logic             result_valid,
  input  logic             result_ready,
  output setup_result_t    result
);

  // registers of a context, several reused once their first value is consumed
  localparam logic [5:0] QX = 6'd0;
  localparam logic [5:0] QY = 6'd1;
  localparam logic [5:0] QZ = 6'd2;
  localparam logic [5:0] Q = 6'd3;
  localparam logic [5:0] X = 6'd4;
  localparam logic [5:0] Y = 6'd5;
  localparam logic [5:0] Z = 6'd6;
  localparam logic [5:0] S = 6'd7;
  localparam logic [5:0] PQ = 6'd8;
  localparam logic [5:0] D2 = 6'd9;
  localparam logic [5:0] YR = 6'd10;
  localparam logic [5:0] A = QX;
  localparam logic [5:0] W0 = QX;
  localparam logic [5:0] H = QY;
  localparam logic [5:0] E = QZ;
  localparam logic [5:0] R2 = Q;
  localparam logic [5:0] RHO = PQ;
  localparam logic [5:0] T = D2;
  localparam int REGISTERS = 11;

  localparam logic [5:0] PX = EXTERNAL_BASE + 6'd0;
  localparam logic [5:0] PY = EXTERNAL_BASE + 6'd1;
  localparam logic [5:0] PZ = EXTERNAL_BASE + 6'd2;
  localparam logic [5:0] P = EXTERNAL_BASE + 6'd3;
  localparam logic [5:0] KB = EXTERNAL_BASE + 6'd4;

  function automatic instruction_t program_word(input logic [5:0] pc);
    case (pc)
      6'd0:  return with_seed(fma(P, ONE, Q, S[4:0], 3'd0));
      6'd1:  return negate_addend(fma(PX, ONE, QX, X[4:0], 3'd0));
      6'd2:  return negate_addend(fma(PY, ONE, QY, Y[4:0], 3'd0));
      6'd3:  return negate_addend(fma(PZ, ONE, QZ, Z[4:0], 3'd0));
      6'd4:  return mul(P, Q, PQ[4:0], 3'd0);
      6'd5:  return mul(X, X, D2[4:0], 3'd0);
      6'd6:  return mul(S, YR, A[4:0], 3'd0);
      6'd7:  return mul(YR, HALF, H[4:0], 3'd0);
      6'd8:  return fma(Y, Y, D2, D2[4:0], 3'd0);
      6'd9:  return negate_product(fma(A, YR, ONE, E[4:0], 3'd0));
      6'd10: return fma(Z, Z, D2, D2[4:0], 3'd0);
      6'd11: return fma(H, E, YR, YR[4:0], 3'd0);
      6'd12: return mul(S, YR, A[4:0], 3'd0);
      6'd13: return mul(YR, HALF, H[4:0], 3'd0);
      6'd14: return negate_product(fma(A, YR, ONE, E[4:0], 3'd0));
      6'd15: return fma(H, E, YR, YR[4:0], 3'd0);
      6'd16: return mul(S, YR, A[4:0], 3'd0);
      6'd17: return mul(YR, HALF, H[4:0], 3'd0);
      6'd18: return negate_product(fma(A, YR, ONE, E[4:0], 3'd0));
      6'd19: return fma(H, E, YR, YR[4:0], 3'd0);
      6'd20: return mul(YR, YR, R2[4:0], 3'd0);
      6'd21: return mul(KB, YR, W0[4:0], 3'd0);
      6'd22: return mul(PQ, R2, RHO[4:0], 3'd0);
      default: return with_last(mul(RHO, D2, T[4:0], 3'd0));
    endcase
  endfunction

  function automatic logic below_limit(input logic [31:0] value);
    if (value[31]) begin
      return !(value[30:23] == 8'hFF && value[22:0] != 23'd0);
    end
    return value < 32'h417E0000;
  endfunction

  // g = floor(4 T + 0.5) limited to 0 .. 63, from the top bits of the mantissa, which hold floor(8 T)
  function automatic logic [5:0] grid_index(input logic [31:0] value);
    logic [23:0] mantissa;
    logic [7:0]  eighths;
    logic [7:0]  rounded;
    mantissa = {1'b1, value[22:0]};
    case (value[30:23])
      8'd124: eighths = 8'(mantissa[23:23]);
      8'd125: eighths = 8'(mantissa[23:22]);
      8'd126: eighths = 8'(mantissa[23:21]);
      8'd127: eighths = 8'(mantissa[23:20]);
      8'd128: eighths = 8'(mantissa[23:19]);
      8'd129: eighths = 8'(mantissa[23:18]);
      8'd130: eighths = mantissa[23:16] >> 1;
      default: eighths = value[30:23] > 8'd130 ? 8'hFF : 8'd0;
    endcase
    rounded = (eighths >> 1) + 8'(eighths[0]);
    if (value[31]) begin
      return 6'd0;
    end
    return rounded > 8'd63 ? 6'd63 : rounded[5:0];
  endfunction

  typedef enum logic [1:0] {
    EMPTY,
    RUNNING,
    FINISHED
  } context_state_t;

  // One context keeps up with a single lane. Two lanes need a second to cover the latency of a quartet.
  localparam int CONTEXTS = je_pkg::LANES == 1 ? 1 : 2;

  context_state_t [CONTEXTS-1:0] state;
  quartet_tag_t [CONTEXTS-1:0]   tag;
  logic                          fill;
  logic                          drain;
  logic                          fill_context;
  logic                          drain_context;

  logic [CONTEXTS-1:0]                      start;
  logic [CONTEXTS-1:0]                      busy;
  logic [CONTEXTS-1:0][5:0]                 fetch_pc;
  instruction_t [CONTEXTS-1:0]              fetch_instruction;
  logic [CONTEXTS-1:0][4:0][31:0]           external_operand;
  logic [CONTEXTS-1:0][REGISTERS-1:0]       load_enable;
  logic [REGISTERS-1:0][31:0]               load_data;
  logic [CONTEXTS-1:0][REGISTERS-1:0][31:0] registers;
  logic                                     accept;
  logic                                     release_result;

  // with one context both pointers stay at 0
  assign fill_context = CONTEXTS > 1 && fill;
  assign drain_context = CONTEXTS > 1 && drain;

  assign job_ready = state[fill_context] == EMPTY;
  assign accept = job_valid && job_ready;
  assign result_valid = state[drain_context] == FINISHED;
  assign release_result = result_valid && result_ready;

  always_comb begin
    start = '0;
    load_enable = '0;
    load_data = '0;
    load_data[QX[3:0]] = job.qx;
    load_data[QY[3:0]] = job.qy;
    load_data[QZ[3:0]] = job.qz;
    load_data[Q[3:0]] = job.q;
    if (accept) begin
      start[fill_context] = !job.tag.marker;
      load_enable[fill_context][3:0] = 4'hF;
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      fetch_instruction[c] = program_word(fetch_pc[c]);
      external_operand[c][0] = slot_px[tag[c].slot];
      external_operand[c][1] = slot_py[tag[c].slot];
      external_operand[c][2] = slot_pz[tag[c].slot];
      external_operand[c][3] = slot_p[tag[c].slot];
      external_operand[c][4] = slot_kb[tag[c].slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= {CONTEXTS{EMPTY}};
      fill <= 1'b0;
      drain <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (state[c] == RUNNING && !busy[c]) begin
          state[c] <= FINISHED;
        end
      end
      if (accept) begin
        state[fill_context] <= job.tag.marker ? FINISHED : RUNNING;
        fill <= !fill;
      end
      if (release_result) begin
        state[drain_context] <= EMPTY;
        drain <= !drain;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag[fill_context] <= job.tag;
    end
  end

  je_fp_engine #(
    .CONTEXTS      (CONTEXTS),
    .REGISTERS     (REGISTERS),
    .EXTERNALS     (5),
    .SEED_REGISTER (int'(YR))
  ) u_engine (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (start),
    .start_pc          (6'd0),
    .start_instruction (program_word(6'd0)),
    .start_level       (job.tag.l_bra + job.tag.l_ket),
    .external_ready    ('1),
    .busy              (busy),
    .fetch_pc          (fetch_pc),
    .fetch_instruction (fetch_instruction),
    .external_operand  (external_operand),
    .load_enable       (load_enable),
    .load_data         (load_data),
    .registers         (registers)
  );

  // the Boys branch and grid point of each context follow T, one cycle behind
  logic [CONTEXTS-1:0]      taylor;
  logic [CONTEXTS-1:0][5:0] grid;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (state[c] == RUNNING) begin
        taylor[c] <= below_limit(registers[c][T]);
        grid[c] <= grid_index(registers[c][T]);
      end
    end
  end

  assign result.tag = tag[drain_context];
  assign result.taylor = taylor[drain_context];
  assign result.grid = grid[drain_context];
  assign result.x = registers[drain_context][X];
  assign result.y = registers[drain_context][Y];
  assign result.z = registers[drain_context][Z];
  assign result.t = registers[drain_context][T];
  assign result.rho = registers[drain_context][RHO];
  assign result.w0 = registers[drain_context][W0];

endmodule
