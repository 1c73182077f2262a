module je_stream_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         element_valid,
  output logic         element_ready,
  input  logic [63:0]  element_value,
  input  logic [7:0]   element_number,
  input  logic         element_last,
  input  logic [15:0]  pair_id,
  input  logic [2:0]   la,
  input  logic [2:0]   lb,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         pair_done,
  output logic         busy
);

  logic [127:0] beat;
  logic         accept;
  logic         pop;
  logic         out_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  assign beat = {32'h0, 1'b0, lb, 1'b0, la, element_number, pair_id, element_value};
  assign element_ready = !skid_valid;
  assign accept = element_valid && element_ready;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_free = !m_axis_tvalid || m_axis_tready;

  // the pin registers take the skid entry first, so beats keep their order
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= skid_valid || accept;
      m_axis_tlast <= skid_valid ? skid_last : accept && element_last;
      skid_valid <= skid_valid && accept;
    end else begin
      skid_valid <= skid_valid || accept;
    end
  end

  logic out_clk;
  logic skid_clk;

  je_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free && (skid_valid || accept)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  je_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (accept && !out_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat;
    skid_last <= element_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_done <= 1'b0;
    end else begin
      pair_done <= pop && m_axis_tlast;
    end
  end
  assign busy = m_axis_tvalid || skid_valid;

endmodule
