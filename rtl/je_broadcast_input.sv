module je_broadcast_input
  import je_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [1:0]   beat_kind,
  input  logic         beat_buffer,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         word_valid,
  output logic         word_table,
  output logic         word_buffer,
  output logic [7:0]   word_address,
  output logic [63:0]  word_data,
  output logic         batch_start,
  output logic         batch_buffer,
  output logic [7:0]   batch_ket_count,
  output logic [7:0]   batch_word_count,
  output logic         batch_written,
  output logic         batch_written_buffer,
  output logic         close,
  output logic         close_buffer,
  output logic         table_loading
);

  logic beat_store;
  logic beat_table;

  assign beat_table = beat_kind == BROADCAST_BOYS;
  assign beat_store = beat_valid && (beat_table || beat_kind == BROADCAST_KET);

  assign batch_start = beat_store && !beat_table && beat_first;
  assign batch_buffer = beat_buffer;
  assign batch_ket_count = beat_data[47:40];
  assign batch_word_count = beat_data[39:32];
  assign close = beat_valid && beat_kind == BROADCAST_CLOSE;
  assign close_buffer = beat_buffer;

  // words 1 to 3 of a beat wait here while word 0 is written
  logic              hold_clk;
  logic [2:0][63:0]  hold;

  je_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_store),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= beat_data[255:64];
  end

  logic       sending;
  logic [1:0] phase;
  logic       sending_table;
  logic       sending_buffer;
  logic       sending_last;
  logic [8:0] pointer;
  logic       finish;

  assign finish = (beat_store && beat_first && beat_last) || (sending && phase == 2'd3 && sending_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      word_valid <= 1'b0;
      batch_written <= 1'b0;
      table_loading <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (beat_store) begin
        sending <= !beat_first;
        phase <= 2'd1;
        word_valid <= beat_first ? !beat_table : !pointer[8];
        if (beat_table) begin
          table_loading <= 1'b1;
        end
      end else if (sending) begin
        phase <= phase + 2'd1;
        word_valid <= !pointer[8];
        if (phase == 2'd3) begin
          sending <= 1'b0;
        end
      end
      batch_written <= finish && !(beat_store ? beat_table : sending_table);
      if (finish && (beat_store ? beat_table : sending_table)) begin
        table_loading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_store) begin
      sending_table <= beat_table;
      sending_buffer <= beat_buffer;
      sending_last <= beat_last;
      word_table <= beat_table;
      word_buffer <= beat_buffer;
      word_data <= beat_data[63:0];
      if (beat_first) begin
        word_address <= 8'd0;
        pointer <= beat_table ? 9'd0 : 9'd1;
      end else begin
        word_address <= pointer[7:0];
        pointer <= pointer + 9'd1;
      end
    end else if (sending) begin
      case (phase)
        2'd1: word_data <= hold[0];
        2'd2: word_data <= hold[1];
        default: word_data <= hold[2];
      endcase
      word_address <= pointer[7:0];
      pointer <= pointer + 9'd1;
    end
    if (finish) begin
      batch_written_buffer <= beat_store ? beat_buffer : sending_buffer;
    end
  end

endmodule
