module je_crossbar
  import je_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load_start,
  input  logic        load_half,
  input  logic [4:0]  load_words,
  output logic        load_busy,
  output logic        load_read,
  output logic        load_region,
  output logic [4:0]  load_word,
  output logic        load_reads_done,
  output logic [1:0]  load_done,
  input  logic        load_data_valid,
  input  logic [63:0] load_data,
  input  logic        lane_half,
  input  logic [5:0]  lane_index [LANES],
  output logic [31:0] lane_term [LANES]
);

  localparam int READ_LATENCY = 3;
  localparam int WORDS = (MAX_TERMS + 1) / 2;

  // read sequencer
  logic [4:0] words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_word <= 5'd0;
    end else if (load_start && load_words != 5'd0) begin
      load_busy <= 1'b1;
      load_word <= 5'd0;
    end else if (load_busy) begin
      load_word <= load_word + 5'd1;
      if (load_word == words - 5'd1) begin
        load_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_region <= load_half;
      words <= load_words;
    end
  end

  assign load_read = load_busy;
  assign load_reads_done = load_busy && load_word == words - 5'd1;

  // words in flight through the bank read
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       half;
    logic [4:0] word;
  } read_tag_t;

  read_tag_t read_tag [1:READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++) begin
        read_tag[stage] <= '0;
      end
    end else begin
      read_tag[1].valid <= load_busy;
      read_tag[1].last <= load_reads_done;
      read_tag[1].half <= load_region;
      read_tag[1].word <= load_word;
      for (int stage = 2; stage <= READ_LATENCY; stage++) begin
        read_tag[stage] <= read_tag[stage - 1];
      end
    end
  end

  // each window word has its own clock gate, opened only for its load
  logic [WORDS - 1:0] word_write [2];
  logic [31:0]        window [2][MAX_TERMS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write[0] <= '0;
      word_write[1] <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        for (int word = 0; word < WORDS; word++) begin
          word_write[half][word] <= read_tag[READ_LATENCY - 1].valid && read_tag[READ_LATENCY - 1].half == 1'(half)
                                    && read_tag[READ_LATENCY - 1].word == 5'(word);
        end
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar word = 0; word < WORDS; word++) begin : g_word
      logic        gated_clk;
      logic [31:0] low;

      je_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_write[half][word]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        low <= load_data[31:0];
      end

      assign window[half][2 * word] = low;

      if (2 * word + 1 < MAX_TERMS) begin : g_high
        logic [31:0] high;

        always_ff @(posedge gated_clk) begin
          high <= load_data[63:32];
        end

        assign window[half][2 * word + 1] = high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 2'b00;
    end else begin
      load_done <= 2'b00;
      if (read_tag[READ_LATENCY].valid && read_tag[READ_LATENCY].last) begin
        load_done[read_tag[READ_LATENCY].half] <= 1'b1;
      end
    end
  end

  // lane select, registered
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_index[lane] >= 6'(MAX_TERMS)) begin
        lane_term[lane] <= 32'd0;
      end else begin
        lane_term[lane] <= window[lane_half][lane_index[lane]];
      end
    end
  end

`ifndef SYNTHESIS
  // a netlist around this RTL starts anywhere, so checks wait for a reset held for eight cycles
  bit [3:0] reset_cycles = '0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles == 4'd8) begin
      assert (load_data_valid == read_tag[READ_LATENCY].valid)
      else $error("window load data out of step with its reads");
    end
  end
`endif

endmodule
