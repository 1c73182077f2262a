module je_bra_input (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             word_valid,
  input  logic             word_first,
  input  logic             word_last,
  input  logic             word_buffer,
  input  logic [63:0]      word_data,
  output logic [1:0][63:0] slot_header,
  output logic [1:0]       slot_buffer,
  output logic [1:0][31:0] slot_px,
  output logic [1:0][31:0] slot_py,
  output logic [1:0][31:0] slot_pz,
  output logic [1:0][31:0] slot_p,
  output logic [1:0][31:0] slot_kb,
  output logic             descriptor_start,
  output logic             descriptor_done,
  output logic             descriptor_slot,
  output logic             descriptor_buffer,
  output logic             e_valid,
  output logic [63:0]      e_data,
  output logic             e_slot,
  output logic [5:0]       e_index
);

  logic       write_slot;
  logic [8:0] next_index;
  logic [8:0] index;

  assign index = word_first ? 9'd0 : next_index;
  assign descriptor_start = word_valid && word_first;
  assign descriptor_done = word_valid && word_last;
  assign descriptor_slot = write_slot;
  assign descriptor_buffer = word_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      if (word_valid && word_last) begin
        write_slot <= !write_slot;
      end
      e_valid <= word_valid && index >= 9'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      next_index <= index + 9'd1;
    end
    e_data <= word_data;
    e_slot <= write_slot;
    e_index <= 6'(index - 9'd4);
  end

  // slot geometry, loaded once per descriptor through its own clock gates
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [3:0] group_enable;
    logic [3:0] group_clk;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_enable[g] = word_valid && write_slot == s && index == 9'(g);

      je_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable[g]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );
    end

    logic [63:0] header;
    logic        buffer;
    logic [31:0] px;
    logic [31:0] py;
    logic [31:0] pz;
    logic [31:0] p;
    logic [31:0] kb;

    always_ff @(posedge group_clk[0]) begin
      header <= word_data;
      buffer <= word_buffer;
    end

    always_ff @(posedge group_clk[1]) begin
      px <= word_data[31:0];
      py <= word_data[63:32];
    end

    always_ff @(posedge group_clk[2]) begin
      pz <= word_data[31:0];
      p <= word_data[63:32];
    end

    always_ff @(posedge group_clk[3]) begin
      kb <= word_data[31:0];
    end

    assign slot_header[s] = header;
    assign slot_buffer[s] = buffer;
    assign slot_px[s] = px;
    assign slot_py[s] = py;
    assign slot_pz[s] = pz;
    assign slot_p[s] = p;
    assign slot_kb[s] = kb;
  end

endmodule
