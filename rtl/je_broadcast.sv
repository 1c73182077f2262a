module je_broadcast
  import je_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     beat_request,
  input  logic [1:0]               beat_kind,
  input  logic                     beat_buffer,
  input  logic                     beat_first,
  input  logic                     beat_last,
  input  logic [255:0]             beat_data,
  output logic                     beat_accept,

  input  logic                     close_request,
  input  logic                     close_buffer,
  output logic                     close_accept,


  output logic [SLICES-1:0]        broadcast_valid,
  output logic [SLICES-1:0][1:0]   broadcast_kind,
  output logic [SLICES-1:0]        broadcast_buffer,
  output logic [SLICES-1:0]        broadcast_first,
  output logic [SLICES-1:0]        broadcast_last,
  output logic [SLICES-1:0][255:0] broadcast_data
);

  localparam int COLUMNS = SLICES / 2;

  // one message in four cycles, closes first
  logic [1:0] spacing;
  logic       open;

  assign open = spacing == 2'd0;
  assign close_accept = open && close_request;
  assign beat_accept = open && !close_request && beat_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      spacing <= 2'd0;
    end else if (close_accept || beat_accept) begin
      spacing <= 2'd3;
    end else if (!open) begin
      spacing <= spacing - 2'd1;
    end
  end

  // message register
  logic         message_valid;
  logic [1:0]   message_kind;
  logic         message_buffer;
  logic         message_first;
  logic         message_last;
  logic [255:0] message_data;
  logic         message_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= close_accept || beat_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (close_accept || beat_accept) begin
      message_kind <= close_accept ? BROADCAST_CLOSE : beat_kind;
      message_buffer <= close_accept ? close_buffer : beat_buffer;
      message_first <= close_accept ? 1'b0 : beat_first;
      message_last <= close_accept ? 1'b0 : beat_last;
    end
  end

  je_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message_data <= beat_data;
  end

  // column registers, each next to the two slices of its column
  logic [COLUMNS-1:0]        column_valid;
  logic [COLUMNS-1:0][1:0]   column_kind;
  logic [COLUMNS-1:0]        column_buffer;
  logic [COLUMNS-1:0]        column_first;
  logic [COLUMNS-1:0]        column_last;
  logic [COLUMNS-1:0][255:0] column_data;
  logic                      column_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= '0;
    end else begin
      column_valid <= {COLUMNS{message_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (message_valid) begin
        column_kind[c] <= message_kind;
        column_buffer[c] <= message_buffer;
        column_first[c] <= message_first;
        column_last[c] <= message_last;
      end
    end
  end

  je_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (message_valid && message_kind != BROADCAST_CLOSE),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_data[c] <= message_data;
    end
  end

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      broadcast_valid[i] = column_valid[i % COLUMNS];
      broadcast_kind[i] = column_kind[i % COLUMNS];
      broadcast_buffer[i] = column_buffer[i % COLUMNS];
      broadcast_first[i] = column_first[i % COLUMNS];
      broadcast_last[i] = column_last[i % COLUMNS];
      broadcast_data[i] = column_data[i % COLUMNS];
    end
  end

endmodule
