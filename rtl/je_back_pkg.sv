package je_back_pkg;

  import je_pkg::*;

  typedef struct packed {
    logic [2:0] t;
    logic [2:0] u;
    logic [2:0] v;
  } hermite_t;

  function automatic hermite_t hermite_term(input logic [5:0] index);
    case (index)
      6'd0: return '{t: 3'd0, u: 3'd0, v: 3'd0};
      6'd1: return '{t: 3'd1, u: 3'd0, v: 3'd0};
      6'd2: return '{t: 3'd0, u: 3'd1, v: 3'd0};
      6'd3: return '{t: 3'd0, u: 3'd0, v: 3'd1};
      6'd4: return '{t: 3'd2, u: 3'd0, v: 3'd0};
      6'd5: return '{t: 3'd1, u: 3'd1, v: 3'd0};
      6'd6: return '{t: 3'd1, u: 3'd0, v: 3'd1};
      6'd7: return '{t: 3'd0, u: 3'd2, v: 3'd0};
      6'd8: return '{t: 3'd0, u: 3'd1, v: 3'd1};
      6'd9: return '{t: 3'd0, u: 3'd0, v: 3'd2};
      6'd10: return '{t: 3'd3, u: 3'd0, v: 3'd0};
      6'd11: return '{t: 3'd2, u: 3'd1, v: 3'd0};
      6'd12: return '{t: 3'd2, u: 3'd0, v: 3'd1};
      6'd13: return '{t: 3'd1, u: 3'd2, v: 3'd0};
      6'd14: return '{t: 3'd1, u: 3'd1, v: 3'd1};
      6'd15: return '{t: 3'd1, u: 3'd0, v: 3'd2};
      6'd16: return '{t: 3'd0, u: 3'd3, v: 3'd0};
      6'd17: return '{t: 3'd0, u: 3'd2, v: 3'd1};
      6'd18: return '{t: 3'd0, u: 3'd1, v: 3'd2};
      6'd19: return '{t: 3'd0, u: 3'd0, v: 3'd3};
      6'd20: return '{t: 3'd4, u: 3'd0, v: 3'd0};
      6'd21: return '{t: 3'd3, u: 3'd1, v: 3'd0};
      6'd22: return '{t: 3'd3, u: 3'd0, v: 3'd1};
      6'd23: return '{t: 3'd2, u: 3'd2, v: 3'd0};
      6'd24: return '{t: 3'd2, u: 3'd1, v: 3'd1};
      6'd25: return '{t: 3'd2, u: 3'd0, v: 3'd2};
      6'd26: return '{t: 3'd1, u: 3'd3, v: 3'd0};
      6'd27: return '{t: 3'd1, u: 3'd2, v: 3'd1};
      6'd28: return '{t: 3'd1, u: 3'd1, v: 3'd2};
      6'd29: return '{t: 3'd1, u: 3'd0, v: 3'd3};
      6'd30: return '{t: 3'd0, u: 3'd4, v: 3'd0};
      6'd31: return '{t: 3'd0, u: 3'd3, v: 3'd1};
      6'd32: return '{t: 3'd0, u: 3'd2, v: 3'd2};
      6'd33: return '{t: 3'd0, u: 3'd1, v: 3'd3};
      6'd34: return '{t: 3'd0, u: 3'd0, v: 3'd4};
      default: return '{t: 3'd0, u: 3'd0, v: 3'd0};
    endcase
  endfunction

  // position of (t, u, v) among the indices of its order, after H(order - 1) lower ones
  function automatic logic [5:0] hermite_index(input logic [2:0] t, input logic [2:0] u, input logic [2:0] v);
    logic [3:0] order;
    logic [3:0] rest;
    logic [5:0] below;
    logic [5:0] offset;
    order = 4'(t) + 4'(u) + 4'(v);
    rest = 4'(u) + 4'(v);
    case (order)
      4'd0: below = 6'd0;
      4'd1: below = 6'd1;
      4'd2: below = 6'd4;
      4'd3: below = 6'd10;
      4'd4: below = 6'd20;
      default: below = 6'd35;
    endcase
    case (rest)
      4'd0: offset = 6'd0;
      4'd1: offset = 6'd1;
      4'd2: offset = 6'd3;
      4'd3: offset = 6'd6;
      default: offset = 6'd10;
    endcase
    return below + offset + 6'(v);
  endfunction

  function automatic logic [5:0] hermite_sum(input logic [5:0] first, input logic [5:0] second);
    hermite_t a;
    hermite_t b;
    a = hermite_term(first);
    b = hermite_term(second);
    return hermite_index(a.t + b.t, a.u + b.u, a.v + b.v);
  endfunction

  function automatic logic [5:0] hermite_count(input logic [2:0] order);
    case (order)
      3'd0: return 6'd1;
      3'd1: return 6'd4;
      3'd2: return 6'd10;
      3'd3: return 6'd20;
      default: return 6'd35;
    endcase
  endfunction

  // recursion step operands, direction 0 to 2 for x, y and z
  typedef struct packed {
    logic [1:0] direction;
    logic [5:0] first;
    logic [5:0] second;
    logic [1:0] scale;
  } operands_t;

  function automatic operands_t recursion_operands(input logic [5:0] index);
    case (index)
      6'd1: return '{direction: 2'd0, first: 6'd0, second: 6'd0, scale: 2'd0};
      6'd2: return '{direction: 2'd1, first: 6'd0, second: 6'd0, scale: 2'd0};
      6'd3: return '{direction: 2'd2, first: 6'd0, second: 6'd0, scale: 2'd0};
      6'd4: return '{direction: 2'd0, first: 6'd1, second: 6'd0, scale: 2'd1};
      6'd5: return '{direction: 2'd0, first: 6'd2, second: 6'd0, scale: 2'd0};
      6'd6: return '{direction: 2'd0, first: 6'd3, second: 6'd0, scale: 2'd0};
      6'd7: return '{direction: 2'd1, first: 6'd2, second: 6'd0, scale: 2'd1};
      6'd8: return '{direction: 2'd1, first: 6'd3, second: 6'd0, scale: 2'd0};
      6'd9: return '{direction: 2'd2, first: 6'd3, second: 6'd0, scale: 2'd1};
      6'd10: return '{direction: 2'd0, first: 6'd4, second: 6'd1, scale: 2'd2};
      6'd11: return '{direction: 2'd0, first: 6'd5, second: 6'd2, scale: 2'd1};
      6'd12: return '{direction: 2'd0, first: 6'd6, second: 6'd3, scale: 2'd1};
      6'd13: return '{direction: 2'd0, first: 6'd7, second: 6'd0, scale: 2'd0};
      6'd14: return '{direction: 2'd0, first: 6'd8, second: 6'd0, scale: 2'd0};
      6'd15: return '{direction: 2'd0, first: 6'd9, second: 6'd0, scale: 2'd0};
      6'd16: return '{direction: 2'd1, first: 6'd7, second: 6'd2, scale: 2'd2};
      6'd17: return '{direction: 2'd1, first: 6'd8, second: 6'd3, scale: 2'd1};
      6'd18: return '{direction: 2'd1, first: 6'd9, second: 6'd0, scale: 2'd0};
      6'd19: return '{direction: 2'd2, first: 6'd9, second: 6'd3, scale: 2'd2};
      6'd20: return '{direction: 2'd0, first: 6'd10, second: 6'd4, scale: 2'd3};
      6'd21: return '{direction: 2'd0, first: 6'd11, second: 6'd5, scale: 2'd2};
      6'd22: return '{direction: 2'd0, first: 6'd12, second: 6'd6, scale: 2'd2};
      6'd23: return '{direction: 2'd0, first: 6'd13, second: 6'd7, scale: 2'd1};
      6'd24: return '{direction: 2'd0, first: 6'd14, second: 6'd8, scale: 2'd1};
      6'd25: return '{direction: 2'd0, first: 6'd15, second: 6'd9, scale: 2'd1};
      6'd26: return '{direction: 2'd0, first: 6'd16, second: 6'd0, scale: 2'd0};
      6'd27: return '{direction: 2'd0, first: 6'd17, second: 6'd0, scale: 2'd0};
      6'd28: return '{direction: 2'd0, first: 6'd18, second: 6'd0, scale: 2'd0};
      6'd29: return '{direction: 2'd0, first: 6'd19, second: 6'd0, scale: 2'd0};
      6'd30: return '{direction: 2'd1, first: 6'd16, second: 6'd7, scale: 2'd3};
      6'd31: return '{direction: 2'd1, first: 6'd17, second: 6'd8, scale: 2'd2};
      6'd32: return '{direction: 2'd1, first: 6'd18, second: 6'd9, scale: 2'd1};
      6'd33: return '{direction: 2'd1, first: 6'd19, second: 6'd0, scale: 2'd0};
      6'd34: return '{direction: 2'd2, first: 6'd19, second: 6'd9, scale: 2'd3};
      default: return '{direction: 2'd0, first: 6'd0, second: 6'd0, scale: 2'd0};
    endcase
  endfunction

  // Recursion schedule for LANES = 2, two steps a row. A step of level m computes a term of R(order - m), so
  // level order is the tensor. Each step takes the first free lane at least six rows after its producers, the
  // longest remaining chain first.
  typedef struct packed {
    logic       valid;
    logic [2:0] level;
    logic [5:0] index;
  } step_t;

  typedef struct packed {
    step_t second;
    step_t first;
  } recursion_row_t;

  localparam step_t IDLE = '{valid: 1'b0, level: 3'd0, index: 6'd0};

  function automatic step_t step(input logic [2:0] level, input logic [5:0] index);
    return '{valid: 1'b1, level: level, index: index};
  endfunction

  function automatic recursion_row_t row_of(input step_t first, input step_t second);
    return '{second: second, first: first};
  endfunction

  function automatic logic [5:0] recursion_rows(input logic [2:0] order);
    case (order)
      3'd1: return 6'd2;
      3'd2: return 6'd9;
      3'd3: return 6'd17;
      3'd4: return 6'd33;
      default: return 6'd0;
    endcase
  endfunction

  function automatic recursion_row_t recursion_row(input logic [2:0] order, input logic [5:0] row);
    case ({order, row})
      // order 1
      {3'd1, 6'd0}: return row_of(step(3'd1, 6'd1), step(3'd1, 6'd2));
      {3'd1, 6'd1}: return row_of(step(3'd1, 6'd3), IDLE);
      // order 2
      {3'd2, 6'd0}: return row_of(step(3'd1, 6'd3), step(3'd1, 6'd2));
      {3'd2, 6'd1}: return row_of(step(3'd1, 6'd1), step(3'd2, 6'd1));
      {3'd2, 6'd2}: return row_of(step(3'd2, 6'd2), step(3'd2, 6'd3));
      {3'd2, 6'd3}: return row_of(IDLE, IDLE);
      {3'd2, 6'd4}: return row_of(IDLE, IDLE);
      {3'd2, 6'd5}: return row_of(IDLE, IDLE);
      {3'd2, 6'd6}: return row_of(step(3'd2, 6'd5), step(3'd2, 6'd6));
      {3'd2, 6'd7}: return row_of(step(3'd2, 6'd4), step(3'd2, 6'd7));
      {3'd2, 6'd8}: return row_of(step(3'd2, 6'd8), step(3'd2, 6'd9));
      // order 3
      {3'd3, 6'd0}: return row_of(step(3'd1, 6'd3), step(3'd1, 6'd2));
      {3'd3, 6'd1}: return row_of(step(3'd1, 6'd1), step(3'd2, 6'd3));
      {3'd3, 6'd2}: return row_of(step(3'd2, 6'd2), step(3'd2, 6'd1));
      {3'd3, 6'd3}: return row_of(step(3'd3, 6'd1), step(3'd3, 6'd2));
      {3'd3, 6'd4}: return row_of(step(3'd3, 6'd3), IDLE);
      {3'd3, 6'd5}: return row_of(IDLE, IDLE);
      {3'd3, 6'd6}: return row_of(step(3'd2, 6'd9), step(3'd2, 6'd7));
      {3'd3, 6'd7}: return row_of(step(3'd2, 6'd8), step(3'd2, 6'd4));
      {3'd3, 6'd8}: return row_of(step(3'd2, 6'd5), step(3'd2, 6'd6));
      {3'd3, 6'd9}: return row_of(step(3'd3, 6'd4), step(3'd3, 6'd5));
      {3'd3, 6'd10}: return row_of(step(3'd3, 6'd6), step(3'd3, 6'd7));
      {3'd3, 6'd11}: return row_of(step(3'd3, 6'd8), step(3'd3, 6'd9));
      {3'd3, 6'd12}: return row_of(step(3'd3, 6'd13), step(3'd3, 6'd15));
      {3'd3, 6'd13}: return row_of(step(3'd3, 6'd10), step(3'd3, 6'd14));
      {3'd3, 6'd14}: return row_of(step(3'd3, 6'd11), step(3'd3, 6'd12));
      {3'd3, 6'd15}: return row_of(step(3'd3, 6'd16), step(3'd3, 6'd17));
      {3'd3, 6'd16}: return row_of(step(3'd3, 6'd18), step(3'd3, 6'd19));
      // order 4
      {3'd4, 6'd0}: return row_of(step(3'd1, 6'd3), step(3'd1, 6'd2));
      {3'd4, 6'd1}: return row_of(step(3'd1, 6'd1), step(3'd2, 6'd3));
      {3'd4, 6'd2}: return row_of(step(3'd2, 6'd2), step(3'd2, 6'd1));
      {3'd4, 6'd3}: return row_of(step(3'd3, 6'd3), step(3'd3, 6'd2));
      {3'd4, 6'd4}: return row_of(step(3'd3, 6'd1), step(3'd4, 6'd1));
      {3'd4, 6'd5}: return row_of(step(3'd4, 6'd2), step(3'd4, 6'd3));
      {3'd4, 6'd6}: return row_of(step(3'd2, 6'd9), step(3'd2, 6'd7));
      {3'd4, 6'd7}: return row_of(step(3'd2, 6'd8), step(3'd2, 6'd4));
      {3'd4, 6'd8}: return row_of(step(3'd2, 6'd5), step(3'd2, 6'd6));
      {3'd4, 6'd9}: return row_of(step(3'd3, 6'd9), step(3'd3, 6'd7));
      {3'd4, 6'd10}: return row_of(step(3'd3, 6'd8), step(3'd3, 6'd4));
      {3'd4, 6'd11}: return row_of(step(3'd3, 6'd5), step(3'd3, 6'd6));
      {3'd4, 6'd12}: return row_of(step(3'd3, 6'd19), step(3'd3, 6'd16));
      {3'd4, 6'd13}: return row_of(step(3'd3, 6'd17), step(3'd3, 6'd18));
      {3'd4, 6'd14}: return row_of(step(3'd3, 6'd10), step(3'd3, 6'd11));
      {3'd4, 6'd15}: return row_of(step(3'd3, 6'd12), step(3'd3, 6'd13));
      {3'd4, 6'd16}: return row_of(step(3'd3, 6'd14), step(3'd3, 6'd15));
      {3'd4, 6'd17}: return row_of(step(3'd4, 6'd4), step(3'd4, 6'd5));
      {3'd4, 6'd18}: return row_of(step(3'd4, 6'd6), step(3'd4, 6'd7));
      {3'd4, 6'd19}: return row_of(step(3'd4, 6'd8), step(3'd4, 6'd9));
      {3'd4, 6'd20}: return row_of(step(3'd4, 6'd10), step(3'd4, 6'd11));
      {3'd4, 6'd21}: return row_of(step(3'd4, 6'd12), step(3'd4, 6'd13));
      {3'd4, 6'd22}: return row_of(step(3'd4, 6'd14), step(3'd4, 6'd15));
      {3'd4, 6'd23}: return row_of(step(3'd4, 6'd16), step(3'd4, 6'd17));
      {3'd4, 6'd24}: return row_of(step(3'd4, 6'd18), step(3'd4, 6'd19));
      {3'd4, 6'd25}: return row_of(step(3'd4, 6'd20), step(3'd4, 6'd21));
      {3'd4, 6'd26}: return row_of(step(3'd4, 6'd22), step(3'd4, 6'd23));
      {3'd4, 6'd27}: return row_of(step(3'd4, 6'd24), step(3'd4, 6'd25));
      {3'd4, 6'd28}: return row_of(step(3'd4, 6'd26), step(3'd4, 6'd27));
      {3'd4, 6'd29}: return row_of(step(3'd4, 6'd28), step(3'd4, 6'd29));
      {3'd4, 6'd30}: return row_of(step(3'd4, 6'd30), step(3'd4, 6'd31));
      {3'd4, 6'd31}: return row_of(step(3'd4, 6'd32), step(3'd4, 6'd33));
      {3'd4, 6'd32}: return row_of(step(3'd4, 6'd34), IDLE);
      default: return row_of(IDLE, IDLE);
    endcase
  endfunction

  // Recursion schedule for LANES = 1, one step a row, level by level in index order. Every step then issues six
  // rows or more after its producers with no idle row, and the rows of an order are the first rows of the next.
  function automatic logic [6:0] recursion_steps(input logic [2:0] order);
    case (order)
      3'd1: return 7'd3;
      3'd2: return 7'd12;
      3'd3: return 7'd31;
      3'd4: return 7'd65;
      default: return 7'd0;
    endcase
  endfunction

  function automatic step_t recursion_step(input logic [6:0] row);
    if (row < 7'd3) begin
      return step(3'd1, 6'(row + 7'd1));
    end else if (row < 7'd12) begin
      return step(3'd2, 6'(row - 7'd2));
    end else if (row < 7'd31) begin
      return step(3'd3, 6'(row - 7'd11));
    end else if (row < 7'd65) begin
      return step(3'd4, 6'(row - 7'd30));
    end
    return IDLE;
  endfunction

endpackage
