module je_partial_sums
  import je_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  read_entry_next [LANES],
  input  logic        read_pair_next [LANES],
  output logic [63:0] read_value [LANES],
  input  logic        write_next [LANES],
  input  logic [5:0]  write_entry_next [LANES],
  input  logic        write_pair_next [LANES],
  input  logic [63:0] write_value [LANES],
  input  logic        transfer,
  input  logic        transfer_pair,
  input  logic        shift,
  output logic [63:0] head
);

  localparam int ENTRIES = MAX_TERMS;

  // read and write selects are decoded a cycle ahead of their use
  logic [ENTRIES - 1:0] read_select [LANES];
  logic                 read_pair [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        read_select[lane][entry] <= read_entry_next[lane] == 6'(entry);
      end
      read_pair[lane] <= read_pair_next[lane];
    end
  end

  logic [ENTRIES - 1:0] write_select [LANES];
  logic                 write_pair [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_select[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          write_select[lane][entry] <= write_next[lane] && write_entry_next[lane] == 6'(entry);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_pair[lane] <= write_pair_next[lane];
    end
  end

  // live sums of the pairs being contracted, tagged with pair parity; each entry has its own clock gate
  logic [63:0] live [ENTRIES];
  logic        live_valid [ENTRIES];
  logic        live_pair [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_live
    logic        write;
    logic        gated_clk;
    logic [63:0] value;
    logic [63:0] sum;

    always_comb begin
      write = 1'b0;
      value = write_value[0];
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_select[lane][entry]) begin
          write = 1'b1;
          value = write_value[lane];
        end
      end
    end

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sum <= value;
    end

    assign live[entry] = sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        live_valid[entry] <= 1'b0;
        live_pair[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (transfer && live_pair[entry] == transfer_pair) begin
          live_valid[entry] <= 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_select[lane][entry]) begin
            live_valid[entry] <= 1'b1;
            live_pair[entry] <= write_pair[lane];
          end
        end
      end
    end
  end

  // a sum not yet written for this pair reads as +0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_value[lane] = 64'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (read_select[lane][entry] && live_valid[entry] && live_pair[entry] == read_pair[lane]) begin
          read_value[lane] = live[entry];
        end
      end
    end
  end

  // sums of the pair being folded, taken from entry 0 as they shift down; a sum the pair never wrote reads as +0
  logic [63:0]          folded [ENTRIES];
  logic [ENTRIES - 1:0] folded_valid;
  logic                 folded_clk;

  je_clock_gate u_folded_gate (
    .clk         (clk),
    .enable      (transfer || shift),
    .test_enable (scan_en),
    .gated_clk   (folded_clk)
  );

  always_ff @(posedge folded_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (transfer) begin
        folded[entry] <= live[entry];
      end else if (entry + 1 < ENTRIES) begin
        folded[entry] <= folded[entry + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      folded_valid <= '0;
    end else if (transfer) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        folded_valid[entry] <= live_valid[entry] && live_pair[entry] == transfer_pair;
      end
    end else if (shift) begin
      folded_valid <= folded_valid >> 1;
    end
  end

  assign head = folded_valid[0] ? folded[0] : 64'd0;

endmodule
