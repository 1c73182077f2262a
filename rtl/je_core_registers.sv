module je_core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        pair_done,
  input  logic        framing_error,
  input  logic        table_loaded,
  input  logic        beat_accepted,
  input  logic        irq_clear,
  input  logic [2:0]  irq_clear_value,
  input  logic        counter_clear,
  output logic [2:0]  irq_status,
  output logic [31:0] pair_count,
  output logic [31:0] beat_count,
  output logic        config_clear
);

  // an event wins over a clear of the same bit in the same cycle
  logic [2:0] clear_mask;
  logic [2:0] events;

  assign clear_mask = irq_clear ? irq_clear_value : 3'b000;
  assign events = {table_loaded, framing_error, pair_done};

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 3'b000;
    end else begin
      irq_status <= (irq_status & ~clear_mask) | events;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset || counter_clear) begin
      pair_count <= 32'h0;
      beat_count <= 32'h0;
    end else begin
      pair_count <= pair_count + {31'h0, pair_done};
      beat_count <= beat_count + {31'h0, beat_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_clear <= 1'b0;
    end else begin
      config_clear <= counter_clear;
    end
  end

endmodule
