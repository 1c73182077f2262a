module je_stream_input
  import je_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         slices_ready,
  input  logic         run,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         beat_accepted,
  output logic         framing_error,
  output logic         table_loaded,
  output logic         queue_wait,

  output logic         queue_push,
  output logic [63:0]  queue_push_data,
  output logic         queue_commit,
  output logic         queue_abort,
  input  logic [7:0]   queue_free_words,
  output logic         pair_committed,
  output logic         pair_buffer,

  output logic         broadcast_request,
  output logic [1:0]   broadcast_kind,
  output logic         broadcast_buffer,
  output logic         broadcast_first,
  output logic         broadcast_last,
  output logic [255:0] broadcast_data,
  input  logic         broadcast_accept,

  output logic         batch_start,
  output logic         batch_buffer,
  input  logic [1:0]   buffer_ready,
  input  logic         table_ready
);

  typedef enum logic [1:0] {
    HEADER,
    BROADCAST,
    QUEUE,
    DISCARD
  } state_t;

  // pin register and work register
  logic         ready_q;
  logic         accept;
  logic         pin_full;
  logic [255:0] pin_data;
  logic         pin_last;
  logic         work_full;
  logic [255:0] work_data;
  logic         work_last;
  logic         work_done;
  logic         pin_take;
  logic         pin_full_next;
  logic         work_full_next;
  logic [1:0]   spacing;

  assign s_axis_tready = ready_q && !reset;
  assign accept = s_axis_tvalid && s_axis_tready;

  assign pin_take = pin_full && (!work_full || work_done);
  assign pin_full_next = accept || (pin_full && !pin_take);
  assign work_full_next = pin_take || (work_full && !work_done);

  logic pin_clk;
  logic work_clk;

  je_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  je_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (pin_take),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= s_axis_tdata;
    pin_last <= s_axis_tlast;
  end

  always_ff @(posedge work_clk) begin
    work_data <= pin_data;
    work_last <= pin_last;
  end

  // parser
  state_t      state;
  state_t      state_next;
  logic        packet_table;
  logic        current_buffer;
  logic        next_buffer;
  logic [6:0]  beats_left;
  logic [7:0]  words_left;
  logic [1:0]  word_index;

  logic [63:0] header;
  logic [3:0]  kind;
  logic [7:0]  words;
  logic [7:0]  e_words;
  logic [3:0]  bra_momentum;
  logic        header_bad;
  logic        fits;
  logic        last_beat_expected;
  logic        beat_mismatch;

  assign header = work_data[63:0];
  assign kind = header[3:0];
  assign words = header[39:32];
  assign e_words = header[47:40];
  assign bra_momentum = {1'b0, header[6:4]} + {1'b0, header[10:8]};

  always_comb begin
    header_bad = work_last;
    case (kind)
      KIND_BOYS_TABLE: ;
      KIND_KET_BATCH: header_bad = header_bad || words == 8'd0;
      KIND_BRA_PAIR: header_bad = header_bad || words == 8'd0 || bra_momentum > 4'd4
                                  || {1'b0, words} != {1'b0, e_words} + 9'd3;
      default: header_bad = 1'b1;
    endcase
  end

  assign fits = {1'b0, queue_free_words} >= {1'b0, words} + 9'd1;
  assign last_beat_expected = words_left <= 8'd4;
  assign beat_mismatch = word_index == 2'd0 && work_last != last_beat_expected;

  always_comb begin
    state_next = state;
    work_done = 1'b0;
    framing_error = 1'b0;
    table_loaded = 1'b0;
    queue_wait = 1'b0;
    queue_push = 1'b0;
    queue_push_data = work_data[64 * word_index +: 64];
    queue_commit = 1'b0;
    queue_abort = 1'b0;
    broadcast_request = 1'b0;
    broadcast_kind = packet_table ? BROADCAST_BOYS : BROADCAST_KET;
    broadcast_buffer = current_buffer;
    broadcast_first = 1'b0;
    broadcast_last = work_last || beats_left == 7'd1;
    batch_start = 1'b0;

    if (work_full) begin
      case (state)
        HEADER: begin
          if (header_bad) begin
            framing_error = 1'b1;
            work_done = 1'b1;
            state_next = work_last ? HEADER : DISCARD;
          end else if (kind == KIND_BOYS_TABLE) begin
            broadcast_request = table_ready;
            broadcast_kind = BROADCAST_BOYS;
            broadcast_first = 1'b1;
            broadcast_last = 1'b0;
            if (broadcast_accept) begin
              work_done = 1'b1;
              state_next = BROADCAST;
            end
          end else if (kind == KIND_KET_BATCH) begin
            broadcast_request = buffer_ready[next_buffer];
            broadcast_kind = BROADCAST_KET;
            broadcast_buffer = next_buffer;
            broadcast_first = 1'b1;
            broadcast_last = 1'b0;
            if (broadcast_accept) begin
              work_done = 1'b1;
              batch_start = 1'b1;
              state_next = BROADCAST;
            end
          end else begin
            queue_wait = !fits;
            queue_push = fits;
            queue_push_data = {current_buffer, header[62:0]};
            if (fits) begin
              work_done = 1'b1;
              state_next = QUEUE;
            end
          end
        end

        BROADCAST: begin
          broadcast_request = 1'b1;
          if (broadcast_accept) begin
            work_done = 1'b1;
            if (work_last) begin
              state_next = HEADER;
              framing_error = beats_left != 7'd1;
              table_loaded = packet_table && beats_left == 7'd1;
            end else if (beats_left == 7'd1) begin
              // the late beat still goes out as the last one, so the slices close the packet
              state_next = DISCARD;
              framing_error = 1'b1;
            end
          end
        end

        QUEUE: begin
          if (beat_mismatch) begin
            framing_error = 1'b1;
            queue_abort = 1'b1;
            work_done = 1'b1;
            state_next = work_last ? HEADER : DISCARD;
          end else begin
            queue_push = 1'b1;
            if (words_left == 8'd1) begin
              queue_commit = 1'b1;
              work_done = 1'b1;
              state_next = HEADER;
            end else if (word_index == 2'd3) begin
              work_done = 1'b1;
            end
          end
        end

        default: begin
          work_done = 1'b1;
          if (work_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  assign pair_committed = queue_commit;
  assign pair_buffer = current_buffer;
  assign batch_buffer = next_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HEADER;
      packet_table <= 1'b0;
      current_buffer <= 1'b0;
      next_buffer <= 1'b0;
      beats_left <= 7'd0;
      words_left <= 8'd0;
      word_index <= 2'd0;
    end else begin
      state <= state_next;
      if (work_full && state == HEADER && work_done && !header_bad) begin
        packet_table <= kind == KIND_BOYS_TABLE;
        beats_left <= kind == KIND_BOYS_TABLE ? 7'd64 : 7'({1'b0, words} + 9'd3 >> 2);
        words_left <= words;
        word_index <= 2'd0;
      end else if (state == BROADCAST && broadcast_accept) begin
        beats_left <= beats_left - 7'd1;
      end else if (queue_push && state == QUEUE) begin
        words_left <= words_left - 8'd1;
        word_index <= word_index + 2'd1;
      end else if (queue_abort) begin
        word_index <= 2'd0;
      end
      if (batch_start) begin
        current_buffer <= next_buffer;
        next_buffer <= !next_buffer;
      end
    end
  end

  // a header waiting in the work register holds the input, so no beat after
  // it is taken until the packet can go on
  logic header_waits_next;

  assign header_waits_next = work_full_next && state_next == HEADER;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_accepted <= 1'b0;
    end else begin
      beat_accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_full <= 1'b0;
      work_full <= 1'b0;
      spacing <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      pin_full <= pin_full_next;
      work_full <= work_full_next;
      if (accept) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      ready_q <= run && slices_ready && !accept && spacing <= 2'd1 && !pin_full_next && !header_waits_next;
    end
  end

  assign broadcast_data = work_data;

endmodule
