module je_density_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        buffer,
  input  logic [7:0]  address,
  input  logic [4:0]  words,
  output logic        busy,
  output logic        density_request,
  output logic        density_buffer,
  output logic [7:0]  density_address,
  input  logic [63:0] density_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head
);

  localparam int DEPTH = 8;
  localparam int READ_LATENCY = 3;

  // requests
  logic [4:0] remaining;
  logic [7:0] next_address;
  logic       fetch_buffer;
  logic [READ_LATENCY:1] returning;
  logic [3:0] count;
  logic [3:0] outstanding;
  logic       issue;

  assign outstanding = count + 4'(density_request) + 4'(returning[1]) + 4'(returning[2]) + 4'(returning[3]);
  assign issue = busy && outstanding < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      remaining <= 5'd0;
      density_request <= 1'b0;
    end else begin
      density_request <= issue;
      if (start && words != 5'd0) begin
        busy <= 1'b1;
        remaining <= words;
      end else if (issue) begin
        remaining <= remaining - 5'd1;
        if (remaining == 5'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_address <= address;
      fetch_buffer <= buffer;
    end else if (issue) begin
      next_address <= next_address + 8'd1;
    end
    if (issue) begin
      density_address <= next_address;
      density_buffer <= fetch_buffer;
    end
  end

  // data comes back a fixed time after its request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning <= '0;
    end else begin
      returning <= {returning[READ_LATENCY - 1:1], density_request};
    end
  end

  // words waiting for the lanes
  logic [63:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (returning[READ_LATENCY]) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(returning[READ_LATENCY]) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (returning[READ_LATENCY]) begin
      entry[write_pointer] <= density_data;
    end
  end

  assign head_valid = count != 4'd0;
  assign head = entry[read_pointer];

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
      assert (!pop || head_valid)
      else $error("density word taken before it arrived");
    end
  end
`endif

endmodule
