module je_boys_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic        read_grant,
  output logic [63:0] read_data
);

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  assign read_grant = read_request && !write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_valid || read_request;
      ram_write <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= write_valid ? write_address : read_address;
    ram_write_data <= write_data;
  end

  je_ram_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

endmodule
