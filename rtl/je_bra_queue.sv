module je_bra_queue (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        commit,
  input  logic        abort,
  output logic [7:0]  free_words,

  input  logic        read,
  output logic [63:0] read_data,
  input  logic        release_read,
  output logic        available,

  output logic        empty,
  output logic [7:0]  words_in_use
);

  // pointers carry one wrap bit above the 7-bit word address
  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] read_pointer;
  logic [7:0] head_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      commit_pointer <= 8'd0;
      read_pointer <= 8'd0;
      head_pointer <= 8'd0;
    end else begin
      if (abort) begin
        write_pointer <= commit_pointer;
      end else if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (commit) begin
        commit_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (release_read) begin
        head_pointer <= read ? read_pointer + 8'd1 : read_pointer;
      end
    end
  end

  assign free_words = 8'd128 - (write_pointer - head_pointer);
  assign available = commit_pointer != read_pointer;
  assign empty = commit_pointer == head_pointer;
  assign words_in_use = commit_pointer - head_pointer;

  je_regfile_128x64 u_queue (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer[6:0]),
    .read_data     (read_data),
    .write_enable  (push),
    .write_address (write_pointer[6:0]),
    .write_mask    ({64{1'b1}}),
    .write_data    (push_data)
  );

endmodule
