package je_front_pkg;

  // operand sources of an engine instruction
  localparam logic [5:0] EXTERNAL_BASE = 6'd32;

  localparam logic [5:0] ONE = 6'd48;
  localparam logic [5:0] HALF = 6'd49;
  localparam logic [5:0] MINUS_TWO = 6'd50;
  localparam logic [5:0] MINUS_ONE = 6'd51;
  localparam logic [5:0] MINUS_HALF = 6'd52;
  localparam logic [5:0] MINUS_THIRD = 6'd53;
  localparam logic [5:0] HALF_SQRT_PI = 6'd54;
  localparam logic [5:0] ONE_AND_HALF = 6'd55;
  localparam logic [5:0] TWO_AND_HALF = 6'd56;
  localparam logic [5:0] THREE_AND_HALF = 6'd57;

  localparam logic [31:0] RSQRT_MAGIC = 32'h5F3759DF;

  function automatic logic [31:0] constant_value(input logic [3:0] index);
    case (index)
      4'd0: return 32'h3F800000;
      4'd1: return 32'h3F000000;
      4'd2: return 32'hC0000000;
      4'd3: return 32'hBF800000;
      4'd4: return 32'hBF000000;
      4'd5: return 32'hBEAAAAAB;
      4'd6: return 32'h3F62DFC5;
      4'd7: return 32'h3FC00000;
      4'd8: return 32'h40200000;
      4'd9: return 32'h40600000;
      default: return 32'h00000000;
    endcase
  endfunction

  typedef struct packed {
    logic [5:0] source_a;
    logic [5:0] source_b;
    logic [5:0] source_c;
    logic [1:0] scale;
    logic       negate_product;
    logic       negate_addend;
    logic [4:0] destination;
    logic       seed;
    logic [2:0] level;
    logic       wait_external;
    logic       last;
  } instruction_t;

  function automatic instruction_t fma(input logic [5:0] a, input logic [5:0] b, input logic [5:0] c,
                                       input logic [4:0] destination, input logic [2:0] level);
    instruction_t op;
    op = '0;
    op.source_a = a;
    op.source_b = b;
    op.source_c = c;
    op.scale = 2'd1;
    op.destination = destination;
    op.level = level;
    return op;
  endfunction

  function automatic instruction_t mul(input logic [5:0] a, input logic [5:0] b,
                                       input logic [4:0] destination, input logic [2:0] level);
    instruction_t op;
    op = fma(a, b, ONE, destination, level);
    op.scale = 2'd0;
    return op;
  endfunction

  function automatic instruction_t negate_addend(input instruction_t op);
    instruction_t result;
    result = op;
    result.negate_addend = 1'b1;
    return result;
  endfunction

  function automatic instruction_t negate_product(input instruction_t op);
    instruction_t result;
    result = op;
    result.negate_product = 1'b1;
    return result;
  endfunction

  function automatic instruction_t with_seed(input instruction_t op);
    instruction_t result;
    result = op;
    result.seed = 1'b1;
    return result;
  endfunction

  function automatic instruction_t with_wait(input instruction_t op);
    instruction_t result;
    result = op;
    result.wait_external = 1'b1;
    return result;
  endfunction

  function automatic instruction_t with_last(input instruction_t op);
    instruction_t result;
    result = op;
    result.last = 1'b1;
    return result;
  endfunction

  // one entry of the quartet stream from the ket scan to setup
  typedef struct packed {
    logic        marker;
    logic        pair_first;
    logic        pair_last;
    logic        slot;
    logic        ket_buffer;
    logic [7:0]  density_address;
    logic [2:0]  l_bra;
    logic [2:0]  l_ket;
  } quartet_tag_t;

  typedef struct packed {
    quartet_tag_t tag;
    logic [31:0] qx;
    logic [31:0] qy;
    logic [31:0] qz;
    logic [31:0] q;
  } ket_job_t;

  typedef struct packed {
    quartet_tag_t tag;
    logic        taylor;
    logic [5:0]  grid;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    logic [31:0] t;
    logic [31:0] rho;
    logic [31:0] w0;
  } setup_result_t;

endpackage
