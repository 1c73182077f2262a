module je_level_file #(
  parameter int WRITE_PORTS = 2,
  parameter int READ_PORTS = 4
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [WRITE_PORTS-1:0] write_next,
  input  logic [4:0]             write_entry_next [WRITE_PORTS],
  input  logic [31:0]            write_data [WRITE_PORTS],
  input  logic [4:0]             read_entry [READ_PORTS],
  output logic [31:0]            read_data [READ_PORTS]
);

  // levels 1 to 3 above the tensor hold 3, 9 and 19 terms, because term 0 of a level is its seed
  localparam int ENTRIES = 31;

  logic [31:0] entry [ENTRIES];
  logic [ENTRIES - 1:0] write_select [WRITE_PORTS];

  // write selects are decoded a cycle ahead of their data
  always_ff @(posedge clk) begin
    for (int port = 0; port < WRITE_PORTS; port++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        write_select[port][index] <= write_next[port] && write_entry_next[port] == 5'(index);
      end
    end
  end

  // each entry has its own clock gate
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        gated_clk;
    logic        enable;
    logic [31:0] value;
    logic [31:0] value_next;

    always_comb begin
      enable = write_select[0][index];
      value_next = write_data[0];
      for (int port = 1; port < WRITE_PORTS; port++) begin
        enable = enable || write_select[port][index];
        if (write_select[port][index]) begin
          value_next = write_data[port];
        end
      end
    end

    je_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= value_next;
    end

    assign entry[index] = value;
  end

  always_comb begin
    for (int port = 0; port < READ_PORTS; port++) begin
      read_data[port] = (read_entry[port] < 5'(ENTRIES)) ? entry[read_entry[port]] : 32'd0;
    end
  end

endmodule
