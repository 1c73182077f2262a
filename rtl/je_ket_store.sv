module je_ket_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        density_request,
  input  logic        density_buffer,
  input  logic [7:0]  density_address,
  output logic [63:0] density_data,
  input  logic        record_request,
  input  logic        record_buffer,
  input  logic [7:0]  record_address,
  output logic        record_grant,
  output logic        record_valid,
  output logic [63:0] record_data
);

  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [63:0]      ram_write_data;
  logic [1:0][63:0] ram_read_data;

  // writes, then density reads, then record reads
  always_comb begin
    record_grant = record_request
                   && !(write_valid && write_buffer == record_buffer)
                   && !(density_request && density_buffer == record_buffer);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= '0;
      ram_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_enable[b] <= (write_valid && write_buffer == b[0])
                         || (density_request && density_buffer == b[0])
                         || (record_grant && record_buffer == b[0]);
        ram_write[b] <= write_valid && write_buffer == b[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_write_data <= write_data;
    for (int b = 0; b < 2; b++) begin
      if (write_valid && write_buffer == b[0]) begin
        ram_address[b] <= write_address;
      end else if (density_request && density_buffer == b[0]) begin
        ram_address[b] <= density_address;
      end else begin
        ram_address[b] <= record_address;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    je_ram_256x64 u_ram (
      .clk        (clk),
      .enable     (ram_enable[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[b])
    );
  end

  // read pipeline, ket_read_buffer is the buffer of the density word now leaving the macro
  logic ket_request_buffer;
  logic ket_read_buffer;
  logic record_request_valid;
  logic record_request_buffer;
  logic record_read_valid;
  logic record_read_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_request_valid <= 1'b0;
      record_read_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      record_request_valid <= record_grant;
      record_read_valid <= record_request_valid;
      record_valid <= record_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    ket_request_buffer <= density_buffer;
    ket_read_buffer <= ket_request_buffer;
    record_request_buffer <= record_buffer;
    record_read_buffer <= record_request_buffer;
    density_data <= ram_read_data[ket_read_buffer];
    record_data <= ram_read_data[record_read_buffer];
  end

endmodule
