module je_dispatcher
  import je_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [SLICES-1:0]       credit,
  input  logic [SLICES-1:0][31:0] slice_status,

  input  logic                    queue_available,
  input  logic                    queue_empty,
  output logic                    queue_read,
  input  logic [63:0]             queue_read_data,
  output logic                    queue_release,

  input  logic                    batch_start,
  input  logic                    batch_buffer,
  input  logic                    pair_committed,
  input  logic                    pair_buffer,

  output logic                    close_request,
  output logic                    close_buffer,
  input  logic                    close_accept,

  output logic [1:0]              buffer_ready,
  output logic                    table_ready,
  output logic                    busy,

  output logic [SLICES-1:0]       bra_valid,
  output logic [SLICES-1:0]       bra_first,
  output logic [SLICES-1:0]       bra_last,
  output logic [SLICES-1:0]       bra_buffer,
  output logic [SLICES-1:0][63:0] bra_data
);

  // slice status lags the messages that change it by about ten cycles
  // (spine and slice port registers and the slice's own update), so every
  // decision taken on status waits this long after the last message
  localparam int STATUS_SETTLE = 24;
  localparam int COLUMNS = SLICES / 2;

  // credits
  logic [SLICES-1:0][1:0] credits;
  logic [SLICES-1:0]      has_credit;
  logic [2:0]             last_served;
  logic [2:0]             chosen;
  logic                   start;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      has_credit[i] = credits[i] != 2'd0;
    end
  end

  // lowest numbered slice with a credit, searching from the one after the last served
  always_comb begin
    chosen = last_served;
    for (int step = SLICES; step >= 1; step--) begin
      for (int i = 0; i < SLICES; i++) begin
        if (i == (int'(last_served) + step) % SLICES && has_credit[i]) begin
          chosen = 3'(i);
        end
      end
    end
  end

  // descriptor reads
  logic       sending;
  logic [7:0] issued;
  logic [7:0] total;
  logic       total_known;
  logic [7:0] this_total;
  logic [2:0] target;
  logic       last_read;

  assign start = !sending && queue_available && |has_credit;
  assign this_total = total_known ? total : queue_read_data[39:32] + 8'd1;
  assign queue_read = start || (sending && issued != this_total);
  assign last_read = sending && queue_read && issued + 8'd1 == this_total;
  assign queue_release = last_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      issued <= 8'd0;
      total <= 8'd0;
      total_known <= 1'b0;
      target <= 3'd0;
      last_served <= 3'(SLICES - 1);
    end else begin
      if (start) begin
        sending <= 1'b1;
        issued <= 8'd1;
        total_known <= 1'b0;
        target <= chosen;
        last_served <= chosen;
      end else if (sending) begin
        issued <= issued + 8'd1;
        total <= this_total;
        total_known <= 1'b1;
        if (last_read) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= {SLICES{2'd2}};
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        credits[i] <= credits[i] + {1'b0, credit[i]} - {1'b0, start && chosen == 3'(i)};
      end
    end
  end

  // word pipeline: read, central register, column registers
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [2:0] read_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= queue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= start;
    read_last <= last_read;
    read_target <= start ? chosen : target;
  end

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_buffer;
  logic [63:0] word_data;
  logic [2:0]  word_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  // the pair's ket buffer rides in bit 63 of its header word in the queue
  logic word_clk;

  je_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_first <= read_first;
    word_last <= read_last;
    word_target <= read_target;
    word_data <= read_first ? {1'b0, queue_read_data[62:0]} : queue_read_data;
    word_buffer <= read_first ? queue_read_data[63] : word_buffer;
  end

  logic [COLUMNS-1:0]       column_first;
  logic [COLUMNS-1:0]       column_last;
  logic [COLUMNS-1:0]       column_buffer;
  logic [COLUMNS-1:0][63:0] column_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bra_valid <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        bra_valid[i] <= word_valid && word_target == 3'(i);
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic column_clk;

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid && (word_target == 3'(c) || word_target == 3'(c + COLUMNS))),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    logic        first;
    logic        last;
    logic        buffer;
    logic [63:0] data;

    always_ff @(posedge column_clk) begin
      first <= word_first;
      last <= word_last;
      buffer <= word_buffer;
      data <= word_data;
    end

    assign column_first[c] = first;
    assign column_last[c] = last;
    assign column_buffer[c] = buffer;
    assign column_data[c] = data;
  end

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      bra_first[i] = column_first[i % COLUMNS];
      bra_last[i] = column_last[i % COLUMNS];
      bra_buffer[i] = column_buffer[i % COLUMNS];
      bra_data[i] = column_data[i % COLUMNS];
    end
  end

  // pairs of each batch still in the queue, counted out once the last
  // word is on the slice ports so that a close always follows it
  logic [1:0][4:0] queued_pairs;
  logic            pair_sent;
  logic            pair_sent_buffer;

  always_comb begin
    pair_sent = 1'b0;
    pair_sent_buffer = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      if (bra_valid[i] && bra_last[i]) begin
        pair_sent = 1'b1;
        pair_sent_buffer = bra_buffer[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queued_pairs <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        queued_pairs[b] <= queued_pairs[b] + {4'd0, pair_committed && pair_buffer == 1'(b)}
                                           - {4'd0, pair_sent && pair_sent_buffer == 1'(b)};
      end
    end
  end

  // batch close and buffer release
  logic       have_batch;
  logic [1:0] close_pending;
  logic [1:0] in_use;
  logic [1:0] settling;
  logic [1:0][4:0] settle_count;
  logic [1:0] closable;
  logic [1:0] all_free;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      closable[b] = close_pending[b] && queued_pairs[b] == 5'd0;
      all_free[b] = 1'b1;
      for (int i = 0; i < SLICES; i++) begin
        all_free[b] = all_free[b] && slice_status[i][1 + b];
      end
      buffer_ready[b] = !in_use[b] && all_free[b];
    end
  end

  assign close_request = |closable;
  assign close_buffer = !closable[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      have_batch <= 1'b0;
      close_pending <= 2'b00;
      in_use <= 2'b00;
      settling <= 2'b00;
      settle_count <= '0;
    end else begin
      if (batch_start) begin
        have_batch <= 1'b1;
        in_use[batch_buffer] <= 1'b1;
        if (have_batch) begin
          close_pending[!batch_buffer] <= 1'b1;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (close_accept && close_buffer == 1'(b)) begin
          close_pending[b] <= 1'b0;
          settling[b] <= 1'b1;
          settle_count[b] <= 5'(STATUS_SETTLE);
        end else if (settling[b]) begin
          settle_count[b] <= settle_count[b] - 5'd1;
          if (settle_count[b] == 5'd1) begin
            settling[b] <= 1'b0;
            in_use[b] <= 1'b0;
          end
        end
      end
    end
  end

  // table loads wait for an idle queue, dispatcher and slices
  logic [4:0] quiet_count;
  logic       slices_idle;

  always_comb begin
    slices_idle = 1'b1;
    for (int i = 0; i < SLICES; i++) begin
      slices_idle = slices_idle && !slice_status[i][0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_count <= 5'd0;
    end else if (queue_read) begin
      quiet_count <= 5'(STATUS_SETTLE);
    end else if (quiet_count != 5'd0) begin
      quiet_count <= quiet_count - 5'd1;
    end
  end

  assign busy = sending || read_valid || word_valid || |bra_valid;
  assign table_ready = queue_empty && !busy && quiet_count == 5'd0 && slices_idle;

endmodule
