module je_collector
  import je_pkg::*;
#(
  parameter int E_VALUES = 82
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [SLICES-1:0]       hermite_request,
  output logic [SLICES-1:0]       hermite_grant,
  input  logic [SLICES-1:0]       hermite_valid,
  input  logic [SLICES-1:0]       hermite_first,
  input  logic [SLICES-1:0]       hermite_last,
  input  logic [SLICES-1:0][63:0] hermite_data,

  output logic                    pair_ready,
  input  logic                    pair_taken,
  input  logic                    pair_release,
  output logic [2:0]              pair_la,
  output logic [2:0]              pair_lb,
  output logic [15:0]             pair_id,
  output logic [MAX_TERMS-1:0][63:0] j_words,
  output logic [E_VALUES-1:0][31:0]  e_values,
  output logic                    busy
);

  typedef enum logic [1:0] {
    EMPTY,
    COLLECTING,
    FULL,
    IN_USE
  } state_t;

  state_t     state;
  logic [2:0] source;
  logic [2:0] last_granted;
  logic [2:0] chosen;
  logic       grant;

  always_comb begin
    chosen = last_granted;
    for (int step = SLICES; step >= 1; step--) begin
      for (int i = 0; i < SLICES; i++) begin
        if (i == (int'(last_granted) + step) % SLICES && hermite_request[i]) begin
          chosen = 3'(i);
        end
      end
    end
  end

  assign grant = state == EMPTY && |hermite_request;

  // word register after the slice select
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [63:0] word_data;

  logic        source_valid;
  logic        source_first;
  logic        source_last;
  logic [63:0] source_data;

  always_comb begin
    source_valid = 1'b0;
    source_first = 1'b0;
    source_last = 1'b0;
    source_data = '0;
    for (int i = 0; i < SLICES; i++) begin
      if (source == 3'(i)) begin
        source_valid = hermite_valid[i];
        source_first = hermite_first[i];
        source_last = hermite_last[i];
        source_data = hermite_data[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= state == COLLECTING && source_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= source_first;
    word_last <= source_last;
    word_data <= source_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EMPTY;
      source <= 3'd0;
      last_granted <= 3'(SLICES - 1);
      hermite_grant <= '0;
    end else begin
      hermite_grant <= '0;
      case (state)
        EMPTY: begin
          if (grant) begin
            state <= COLLECTING;
            source <= chosen;
            last_granted <= chosen;
            hermite_grant[chosen] <= 1'b1;
          end
        end
        COLLECTING: begin
          if (word_valid && word_last) begin
            state <= FULL;
          end
        end
        FULL: begin
          if (pair_taken) begin
            state <= IN_USE;
          end
        end
        default: begin
          if (pair_release) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  assign pair_ready = state == FULL;
  assign busy = state != EMPTY;

  // header, then the J words, then the E words
  logic       in_j;
  logic [5:0] j_remaining;
  logic [5:0] j_pointer;
  logic [5:0] e_pointer;
  logic       write_j;
  logic       write_e;

  assign write_j = word_valid && !word_first && in_j;
  assign write_e = word_valid && !word_first && !in_j && e_pointer < 6'(E_VALUES / 2);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_first) begin
        pair_la <= word_data[6:4];
        pair_lb <= word_data[10:8];
        pair_id <= word_data[31:16];
        in_j <= 1'b1;
        j_remaining <= 6'(hermite_terms_of({1'b0, word_data[6:4]} + {1'b0, word_data[10:8]}));
        j_pointer <= 6'd0;
        e_pointer <= 6'd0;
      end else if (in_j) begin
        j_pointer <= j_pointer + 6'd1;
        j_remaining <= j_remaining - 6'd1;
        if (j_remaining == 6'd1) begin
          in_j <= 1'b0;
        end
      end else begin
        e_pointer <= e_pointer + 6'd1;
      end
    end
  end

  // one clock gate for each stored word
  for (genvar k = 0; k < MAX_TERMS; k++) begin : j_entry
    logic entry_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_j && j_pointer == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= word_data;
    end

    assign j_words[k] = entry;
  end

  for (genvar k = 0; k < E_VALUES / 2; k++) begin : e_entry
    logic entry_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_e && e_pointer == 6'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= word_data;
    end

    assign e_values[2 * k] = entry[31:0];
    assign e_values[2 * k + 1] = entry[63:32];
  end

  function automatic int hermite_terms_of(input logic [3:0] l);
    return (int'(l) + 1) * (int'(l) + 2) * (int'(l) + 3) / 6;
  endfunction

endmodule
