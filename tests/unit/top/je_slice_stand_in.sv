module je_slice
  import je_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         broadcast_valid,
  input  logic [1:0]                   broadcast_kind,
  input  logic                         broadcast_buffer,
  input  logic                         broadcast_first,
  input  logic                         broadcast_last,
  input  logic [255:0]                 broadcast_data,
  input  logic                         bra_valid,
  input  logic                         bra_first,
  input  logic                         bra_last,
  input  logic                         bra_buffer,
  input  logic [63:0]                  bra_data,
  output logic                         bra_credit,
  output logic                         hermite_request,
  input  logic                         hermite_grant,
  output logic                         hermite_valid,
  output logic                         hermite_first,
  output logic                         hermite_last,
  output logic [63:0]                  hermite_data,
  output logic [31:0]                  status,
  input  logic                         config_clear
);

  assign scan_out = scan_in;

  // input registers, as in the real slice
  logic         reset;
  logic         b_valid, b_first, b_last, b_buffer;
  logic [1:0]   b_kind;
  logic [255:0] b_data;
  logic         d_valid, d_first, d_last, d_buffer;
  logic [63:0]  d_data;
  logic         grant_q, clear_q;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    b_valid <= broadcast_valid;
    b_kind <= broadcast_kind;
    b_buffer <= broadcast_buffer;
    b_first <= broadcast_first;
    b_last <= broadcast_last;
    b_data <= broadcast_data;
    d_valid <= bra_valid;
    d_first <= bra_first;
    d_last <= bra_last;
    d_buffer <= bra_buffer;
    d_data <= bra_data;
    grant_q <= hermite_grant;
    clear_q <= config_clear;
  end

  longint unsigned j_table [0:256*35-1];
  logic [31:0] expected_buffer [0:1023];
  initial begin
    $readmemh("j_table.hex", j_table);
    $readmemh("pair_buffer.hex", expected_buffer);
  end

  // descriptor slots: 0 empty, 1 waiting for its batch and delay, 2 finished, 3 returning
  int           slot_state [2];
  longint unsigned slot_words [2][64];
  int           slot_count [2];
  int           slot_tag [2];
  int           slot_delay [2];
  int           receiving;
  int           receive_slot;
  int           last_message;
  int           cycle;
  logic [1:0]   closed;
  logic [1:0]   written;
  logic [1:0]   open_batch;
  int           quartets;
  int           return_slot;
  int           return_index;
  int           return_total;
  int           return_wait;
  logic         request;
  int           order [$];
  int           boys_beats;

  function automatic int h(input int l);
    return (l + 1) * (l + 2) * (l + 3) / 6;
  endfunction

  always_ff @(posedge clk) begin
    bra_credit <= 1'b0;
    hermite_valid <= 1'b0;
    hermite_first <= 1'b0;
    hermite_last <= 1'b0;
    if (reset) begin
      for (int s = 0; s < 2; s++) slot_state[s] <= 0;
      receiving <= 0;
      closed <= 2'b11;
      written <= 2'b00;
      open_batch <= 2'b00;
      quartets <= 0;
      return_slot <= -1;
      request <= 1'b0;
      last_message <= -100;
      cycle <= 0;
      order.delete();
      boys_beats <= 0;
    end else begin
      cycle <= cycle + 1;

      // broadcast
      if (b_valid) begin
        if (cycle - last_message < 4) $error("%m: broadcast messages %0d cycles apart", cycle - last_message);
        last_message <= cycle;
        if (b_kind == BROADCAST_KET) begin
          if (b_first) begin
            if (!(closed[b_buffer] && !busy_with(b_buffer))) $error("%m: batch into buffer %0d in use", b_buffer);
            closed[b_buffer] <= 1'b0;
            written[b_buffer] <= 1'b0;
            open_batch[b_buffer] <= 1'b1;
          end
          if (b_last) written[b_buffer] <= 1'b1;
        end else if (b_kind == BROADCAST_CLOSE) begin
          if (closed[b_buffer]) $error("%m: second close of buffer %0d", b_buffer);
          closed[b_buffer] <= 1'b1;
        end else if (b_kind == BROADCAST_BOYS) begin
          if (slot_state[0] != 0 || slot_state[1] != 0) $error("%m: table beat while busy");
          boys_beats <= boys_beats + 1;
        end
      end

      // descriptors arrive one word a cycle with no gaps
      if (receiving != 0 && !d_valid) $error("%m: gap in a descriptor");
      if (d_valid) begin
        if (d_first) begin
          int s;
          if (receiving != 0) $error("%m: descriptor starts inside another");
          s = slot_state[0] == 0 ? 0 : (slot_state[1] == 0 ? 1 : -1);
          if (s < 0) $error("%m: descriptor without a free slot");
          else begin
            if (closed[d_buffer]) $error("%m: descriptor for closed buffer %0d", d_buffer);
            if (expected_buffer[d_data[25:16]] != 32'hffffffff && expected_buffer[d_data[25:16]] != 32'(d_buffer))
              $error("%m: pair %0d tagged with buffer %0d", d_data[31:16], d_buffer);
            slot_state[s] <= 1;
            slot_words[s][0] <= d_data;
            slot_count[s] <= 1;
            slot_tag[s] <= d_buffer;
            slot_delay[s] <= 20 + $urandom_range(0, 150);
            receive_slot <= s;
            receiving <= d_last ? 0 : 1;
            order.push_back(s);
          end
        end else begin
          slot_words[receive_slot][slot_count[receive_slot]] <= d_data;
          slot_count[receive_slot] <= slot_count[receive_slot] + 1;
          if (d_last) receiving <= 0;
        end
      end

      // contraction stand-in: wait for the batch and a delay
      for (int s = 0; s < 2; s++) begin
        if (slot_state[s] == 1 && !(receiving != 0 && receive_slot == s) && written[slot_tag[s]]) begin
          if (slot_delay[s] == 0) begin
            slot_state[s] <= 2;
            quartets <= quartets + 1;
          end else slot_delay[s] <= slot_delay[s] - 1;
        end
      end

      // returns in arrival order
      if (return_slot < 0 && order.size() != 0 && slot_state[order[0]] == 2 && !request) begin
        request <= 1'b1;
      end
      if (grant_q) begin
        if (!request) $error("%m: grant without a request");
        return_slot <= order[0];
        return_index <= 0;
        return_wait <= $urandom_range(1, 6);
        return_total <= 1 + h(int'(slot_words[order[0]][0][6:4]) + int'(slot_words[order[0]][0][10:8]))
                        + int'(slot_words[order[0]][0][47:40]);
        slot_state[order[0]] <= 3;
        void'(order.pop_front());
      end
      if (return_slot >= 0) begin
        if (return_wait != 0) return_wait <= return_wait - 1;
        else if ($urandom_range(0, 3) != 0) begin
          automatic longint unsigned header = slot_words[return_slot][0];
          automatic int nb = h(int'(header[6:4]) + int'(header[10:8]));
          automatic int id = int'(header[31:16]);
          hermite_valid <= 1'b1;
          hermite_first <= return_index == 0;
          hermite_last <= return_index == return_total - 1;
          if (return_index == 0) begin
            hermite_data <= header;
            request <= 1'b0;
          end else if (return_index <= nb) hermite_data <= j_table[(id % 256) * 35 + return_index - 1];
          else hermite_data <= slot_words[return_slot][4 + return_index - 1 - nb];
          return_index <= return_index + 1;
          if (return_index == return_total - 1) begin
            slot_state[return_slot] <= 0;
            return_slot <= -1;
            bra_credit <= 1'b1;
          end
        end
      end
      if (clear_q) quartets <= 0;
    end
  end

  function automatic logic busy_with(input logic buffer);
    for (int s = 0; s < 2; s++) begin
      if ((slot_state[s] == 1 || (receiving != 0 && receive_slot == s)) && slot_tag[s] == int'(buffer)) return 1'b1;
    end
    return 1'b0;
  endfunction

  logic [1:0] free;
  always_comb begin
    for (int b = 0; b < 2; b++) free[b] = closed[b] && !busy_with(1'(b));
  end

  assign hermite_request = request;
  always_ff @(posedge clk) begin
    if (reset) status <= 32'h0;
    else status <= {quartets[23:0], 4'h0, 1'b0, free, slot_state[0] != 0 || slot_state[1] != 0 || receiving != 0};
  end

endmodule
