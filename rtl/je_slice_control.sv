module je_slice_control
  import je_front_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             batch_start,
  input  logic             batch_buffer,
  input  logic [7:0]       batch_ket_count,
  input  logic [7:0]       batch_word_count,
  input  logic             batch_written,
  input  logic             batch_written_buffer,
  input  logic             close,
  input  logic             close_buffer,
  input  logic             descriptor_start,
  input  logic             descriptor_done,
  input  logic             descriptor_slot,
  input  logic             descriptor_buffer,
  input  logic [1:0][63:0] slot_header,
  input  logic [1:0]       slot_buffer,
  input  logic             pair_contracted,
  input  logic             quartet_contracted,
  input  logic             slot_free,
  input  logic             slot_free_slot,
  input  logic             config_clear,
  output logic             record_request,
  output logic             record_buffer,
  output logic [7:0]       record_address,
  input  logic             record_grant,
  input  logic             record_valid,
  input  logic [63:0]      record_data,
  output logic             job_valid,
  input  logic             job_ready,
  output ket_job_t         job,
  output logic [31:0]      status
);

  // ket buffers
  logic [1:0]      used;
  logic [1:0]      closed;
  logic [1:0]      written;
  logic [1:0][1:0] pairs;
  logic [1:0][7:0] ket_count;
  logic [1:0][7:0] word_count;
  logic [1:0]      free;
  logic            contracted_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      closed <= '0;
      written <= '0;
      pairs <= '0;
      contracted_slot <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (batch_start && batch_buffer == b[0]) begin
          used[b] <= 1'b1;
          closed[b] <= 1'b0;
          written[b] <= 1'b0;
        end else begin
          if (close && close_buffer == b[0]) begin
            closed[b] <= 1'b1;
          end
          if (batch_written && batch_written_buffer == b[0]) begin
            written[b] <= 1'b1;
          end
        end
        pairs[b] <= pairs[b]
                    + 2'(descriptor_start && descriptor_buffer == b[0])
                    - 2'(pair_contracted && slot_buffer[contracted_slot] == b[0]);
      end
      if (pair_contracted) begin
        contracted_slot <= !contracted_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start) begin
      ket_count[batch_buffer] <= batch_ket_count;
      word_count[batch_buffer] <= batch_word_count;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free[b] = !used[b] || (closed[b] && pairs[b] == 2'd0);
    end
  end

  // descriptor slots
  logic [1:0] occupied;
  logic [1:0] waiting;
  logic       scan_slot;
  logic       scan_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      waiting <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (descriptor_start && descriptor_slot == s[0]) begin
          occupied[s] <= 1'b1;
        end else if (slot_free && slot_free_slot == s[0]) begin
          occupied[s] <= 1'b0;
        end
        if (descriptor_done && descriptor_slot == s[0]) begin
          waiting[s] <= 1'b1;
        end else if (scan_done && scan_slot == s[0]) begin
          waiting[s] <= 1'b0;
        end
      end
    end
  end

  // ket scan of the current pair, one kept quartet waits until the scan shows whether it is the pair's last
  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_KEEP,
    SCAN_FINISH
  } scan_state_t;

  scan_state_t scan_state;
  logic        scan_buffer;
  logic [2:0]  l_bra;
  logic [7:0]  ket_left;
  logic [8:0]  record_base;
  logic [1:0]  read_count;
  logic [1:0]  data_count;
  logic [31:0] qx;
  logic [31:0] qy;
  logic [31:0] qz;
  logic [31:0] q;
  logic [2:0]  l_ket;
  logic        skip;
  logic [8:0]  record_length;
  logic [8:0]  next_base;
  logic        more;
  logic        scan_ready;
  logic [63:0] header;
  logic        kept_valid;
  logic        kept_first;
  ket_job_t    kept;
  logic        keep;
  logic        advance;

  assign scan_buffer = slot_buffer[scan_slot];
  assign header = slot_header[scan_slot];
  assign scan_ready = waiting[scan_slot] && written[scan_buffer];
  assign skip = 4'(l_bra) + 4'(l_ket) > 4'd4;
  assign next_base = record_base + record_length;
  assign more = ket_left != 8'd1 && next_base <= 9'(word_count[scan_buffer]);
  assign scan_done = scan_state == SCAN_FINISH && job_ready;
  assign keep = scan_state == SCAN_KEEP && (!kept_valid || job_ready);
  assign advance = keep || (scan_state == SCAN_WAIT && data_count == 2'd3 && skip);

  // 3 + ceil(H(L_ket) / 2) words
  always_comb begin
    case (l_ket)
      3'd0: record_length = 9'd4;
      3'd1: record_length = 9'd5;
      3'd2: record_length = 9'd8;
      3'd3: record_length = 9'd13;
      3'd4: record_length = 9'd21;
      3'd5: record_length = 9'd31;
      3'd6: record_length = 9'd45;
      default: record_length = 9'd63;
    endcase
  end

  assign record_request = scan_state == SCAN_READ;
  assign record_buffer = scan_buffer;
  assign record_address = 8'(record_base + 9'(read_count));

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_state <= SCAN_IDLE;
      scan_slot <= 1'b0;
      kept_valid <= 1'b0;
    end else begin
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_ready) begin
            scan_state <= ket_count[scan_buffer] == 8'd0 ? SCAN_FINISH : SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (record_grant && read_count == 2'd2) begin
            scan_state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (data_count == 2'd3) begin
            if (!skip) begin
              scan_state <= SCAN_KEEP;
            end else begin
              scan_state <= more ? SCAN_READ : SCAN_FINISH;
            end
          end
        end
        SCAN_KEEP: begin
          if (keep) begin
            scan_state <= more ? SCAN_READ : SCAN_FINISH;
            kept_valid <= 1'b1;
          end
        end
        default: begin
          if (job_ready) begin
            scan_state <= SCAN_IDLE;
            scan_slot <= !scan_slot;
            kept_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_state == SCAN_IDLE) begin
      ket_left <= ket_count[scan_buffer];
      record_base <= 9'd1;
      l_bra <= header[6:4] + header[10:8];
      read_count <= 2'd0;
      data_count <= 2'd0;
      kept_first <= 1'b1;
    end
    if (scan_state == SCAN_READ && record_grant) begin
      read_count <= read_count + 2'd1;
    end
    if (record_valid) begin
      data_count <= data_count + 2'd1;
      case (data_count)
        2'd0: begin
          qx <= record_data[31:0];
          qy <= record_data[63:32];
        end
        2'd1: begin
          qz <= record_data[31:0];
          q <= record_data[63:32];
        end
        default: begin
          l_ket <= record_data[2:0];
        end
      endcase
    end
    if (advance) begin
      record_base <= next_base;
      ket_left <= ket_left - 8'd1;
      read_count <= 2'd0;
      data_count <= 2'd0;
    end
    if (keep) begin
      kept_first <= 1'b0;
    end
  end

  logic kept_clk;

  je_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (keep),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept.tag.pair_first <= kept_first;
    kept.tag.density_address <= 8'(record_base + 9'd3);
    kept.tag.l_ket <= l_ket;
    kept.qx <= qx;
    kept.qy <= qy;
    kept.qz <= qz;
    kept.q <= q;
  end

  // a pair without a quartet sends one marker
  always_comb begin
    job_valid = (scan_state == SCAN_KEEP && kept_valid) || scan_state == SCAN_FINISH;
    job = kept;
    job.tag.marker = !kept_valid;
    job.tag.pair_first = kept.tag.pair_first || !kept_valid;
    job.tag.pair_last = scan_state == SCAN_FINISH;
    job.tag.slot = scan_slot;
    job.tag.ket_buffer = scan_buffer;
    job.tag.l_bra = l_bra;
  end

  // status word
  logic [23:0] quartet_count;

  always_ff @(posedge clk) begin
    if (reset || config_clear) begin
      quartet_count <= '0;
    end else if (quartet_contracted) begin
      quartet_count <= quartet_count + 24'd1;
    end
  end

  assign status = {quartet_count, 4'd0, 1'b0, free, |occupied};

endmodule
