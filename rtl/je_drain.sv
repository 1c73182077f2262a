module je_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_valid,
  input  logic [63:0] ready_header,
  input  logic        ready_slot,
  input  logic [5:0]  ready_terms,
  output logic        ready_pop,
  output logic        j_read,
  input  logic [63:0] j_data,
  output logic        e_read,
  output logic        e_slot,
  output logic [5:0]  e_index,
  input  logic        e_granted,
  input  logic [63:0] e_data,
  output logic        slot_free,
  output logic        slot_free_slot,
  output logic        hermite_request,
  input  logic        hermite_grant,
  output logic        hermite_valid,
  output logic        hermite_first,
  output logic        hermite_last,
  output logic [63:0] hermite_data
);

  localparam int READ_LATENCY = 3;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    SEND
  } drain_state_t;

  typedef enum logic [1:0] {
    HEADER,
    J_WORD,
    E_WORD
  } word_kind_t;

  // words in flight through the memory reads
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       slot;
    word_kind_t kind;
  } word_tag_t;

  word_tag_t word_tag [1:READ_LATENCY];

  drain_state_t state;
  word_kind_t   kind;
  logic [5:0]   count;
  logic [7:0]   e_words;
  logic [63:0]  header;

  assign e_words = ready_header[47:40];
  assign e_slot = ready_slot;

  // the next request waits until the last return has left
  logic in_flight;

  always_comb begin
    in_flight = hermite_valid;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      in_flight = in_flight | word_tag[stage].valid;
    end
  end

  // one word a cycle in return order, E words when their bank has a free read
  logic issue;
  logic issue_last;

  always_comb begin
    j_read = 1'b0;
    e_read = 1'b0;
    issue = 1'b0;
    issue_last = 1'b0;

    // the header goes out in the cycle of the grant
    if (state == REQUEST) begin
      issue = hermite_grant;
    end else if (state == SEND) begin
      case (kind)
        J_WORD: begin
          j_read = 1'b1;
          issue = 1'b1;
          issue_last = count == ready_terms - 6'd1 && e_words == 8'd0;
        end
        default: begin
          e_read = 1'b1;
          issue = e_granted;
          issue_last = count == 6'(e_words - 8'd1);
        end
      endcase
    end
  end

  assign e_index = count;
  assign ready_pop = issue && issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hermite_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ready_valid && !in_flight) begin
            state <= REQUEST;
            hermite_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (hermite_grant) begin
            state <= SEND;
          end
        end
        default: begin
          if (issue && issue_last) begin
            state <= IDLE;
          end
        end
      endcase
      if (word_tag[READ_LATENCY].valid && word_tag[READ_LATENCY].first) begin
        hermite_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      kind <= HEADER;
      count <= 6'd0;
      header <= ready_header;
    end else if (issue) begin
      case (kind)
        HEADER: begin
          kind <= J_WORD;
          count <= 6'd0;
        end
        J_WORD: begin
          if (count == ready_terms - 6'd1) begin
            kind <= E_WORD;
            count <= 6'd0;
          end else begin
            count <= count + 6'd1;
          end
        end
        default: begin
          count <= count + 6'd1;
        end
      endcase
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        word_tag[stage] <= '0;
      end
    end else begin
      word_tag[1].valid <= issue;
      word_tag[1].first <= kind == HEADER;
      word_tag[1].last <= issue_last;
      word_tag[1].slot <= ready_slot;
      word_tag[1].kind <= kind;
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        word_tag[stage] <= word_tag[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hermite_valid <= 1'b0;
      hermite_first <= 1'b0;
      hermite_last <= 1'b0;
      slot_free <= 1'b0;
      slot_free_slot <= 1'b0;
    end else begin
      hermite_valid <= word_tag[READ_LATENCY].valid;
      hermite_first <= word_tag[READ_LATENCY].valid && word_tag[READ_LATENCY].first;
      hermite_last <= word_tag[READ_LATENCY].valid && word_tag[READ_LATENCY].last;
      slot_free <= hermite_valid && hermite_last;
      if (word_tag[READ_LATENCY].valid && word_tag[READ_LATENCY].last) begin
        slot_free_slot <= word_tag[READ_LATENCY].slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (word_tag[READ_LATENCY].kind)
      HEADER: hermite_data <= header;
      J_WORD: hermite_data <= j_data;
      default: hermite_data <= e_data;
    endcase
  end

endmodule
