module je_rbank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        e_valid,
  input  logic        e_slot,
  input  logic [5:0]  e_index,
  input  logic [63:0] e_data,
  input  logic        tensor_valid,
  input  logic        tensor_region,
  input  logic [4:0]  tensor_word,
  input  logic [63:0] tensor_data,
  input  logic [63:0] tensor_mask,
  input  logic        load_valid,
  input  logic        load_region,
  input  logic [4:0]  load_word,
  input  logic        drain_valid,
  input  logic        drain_slot,
  input  logic [5:0]  drain_index,
  output logic        drain_granted,
  output logic        load_data_valid,
  output logic [63:0] load_data,
  output logic [63:0] drain_data
);

  // E words
  logic        e_write;
  logic        e_bank;
  logic [5:0]  e_word;
  logic [63:0] e_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_write <= 1'b0;
    end else begin
      e_write <= e_valid;
    end
    e_bank <= e_slot;
    e_word <= e_index;
    e_value <= e_data;
  end

  // a tensor word moves to the other bank while E words own its port
  logic        tensor_bank;
  logic [17:0] word_bank [2];

  assign tensor_bank = (e_write && e_bank == tensor_region) ? !tensor_region : tensor_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_bank[0] <= '0;
      word_bank[1] <= '0;
    end else if (tensor_valid) begin
      word_bank[tensor_region][tensor_word] <= tensor_bank;
    end
  end

  // read requests, the window load first
  logic       load_bank;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];
  logic [1:0] read_load;
  logic [1:0] read_drain;

  assign load_bank = (load_word < 5'd18) && word_bank[load_region][load_word];
  assign drain_granted = drain_valid && !(load_valid && load_bank == drain_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      read_load <= 2'b00;
      read_drain <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_load[bank] <= load_valid && load_bank == 1'(bank);
        read_drain[bank] <= drain_granted && drain_slot == 1'(bank);
        read_enable[bank] <= (load_valid && load_bank == 1'(bank)) || (drain_granted && drain_slot == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (load_valid && load_bank == 1'(bank)) begin
        read_address[bank] <= {1'b0, load_region, load_word};
      end else begin
        read_address[bank] <= {1'b1, drain_index};
      end
    end
  end

  // macros
  logic [63:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_mask;
    logic [63:0] write_data;

    always_comb begin
      if (e_write && e_bank == 1'(bank)) begin
        write_enable = 1'b1;
        write_address = {1'b1, e_word};
        write_mask = {64{1'b1}};
        write_data = e_value;
      end else begin
        write_enable = tensor_valid && tensor_bank == 1'(bank);
        write_address = {1'b0, tensor_region, tensor_word};
        write_mask = tensor_mask;
        write_data = tensor_data;
      end
    end

    je_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address[bank]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_mask    (write_mask),
      .write_data    (write_data)
    );
  end

  // read data registers
  logic [1:0] data_load;
  logic [1:0] data_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_load <= 2'b00;
      data_drain <= 2'b00;
      load_data_valid <= 1'b0;
    end else begin
      data_load <= read_load;
      data_drain <= read_drain;
      load_data_valid <= data_load != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= data_load[1] ? read_data[1] : read_data[0];
    drain_data <= data_drain[1] ? read_data[1] : read_data[0];
  end

endmodule
