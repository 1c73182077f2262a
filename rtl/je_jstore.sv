module je_jstore
  import je_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        transfer,
  input  logic [63:0] transfer_header,
  input  logic        transfer_slot,
  input  logic [5:0]  transfer_terms,
  input  logic [3:0]  transfer_sums,
  output logic        fold_idle,
  output logic        fold_shift,
  input  logic [63:0] fold_head,
  output logic        ready_valid,
  output logic [63:0] ready_header,
  output logic        ready_slot,
  output logic [5:0]  ready_terms,
  input  logic        ready_pop,
  input  logic        read_valid,
  output logic [63:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    COPY,
    LOAD,
    ADD,
    WAIT,
    RESULT,
    WRITE
  } fold_state_t;

  fold_state_t state;
  logic [63:0] header;
  logic        slot;
  logic [5:0]  terms;
  logic [3:0]  sums;
  logic [5:0]  term;
  logic [3:0]  sum;
  logic [1:0]  delay;
  logic [63:0] accumulator;
  logic [63:0] add_result;

  // J queue
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        space;
  logic        queue_write;
  logic [63:0] queue_data;

  assign space = (write_pointer - read_pointer) != 7'd64;

  always_comb begin
    queue_write = 1'b0;
    queue_data = accumulator;
    fold_shift = 1'b0;
    case (state)
      COPY: begin
        queue_write = space;
        queue_data = fold_head;
        fold_shift = space;
      end
      LOAD: begin
        fold_shift = 1'b1;
      end
      ADD: begin
        fold_shift = 1'b1;
      end
      WRITE: begin
        queue_write = space;
      end
      default: begin
      end
    endcase
  end

  logic last_term;

  assign last_term = term == terms - 6'd1;

  je_fp64_add u_add (
    .clk    (clk),
    .a      (accumulator),
    .b      (fold_head),
    .result (add_result)
  );

  logic done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (transfer) begin
            state <= (transfer_sums == 4'd1) ? COPY : LOAD;
          end
        end
        COPY: begin
          if (space && last_term) begin
            state <= IDLE;
          end
        end
        LOAD: begin
          state <= ADD;
        end
        ADD: begin
          state <= WAIT;
        end
        WAIT: begin
          if (delay == 2'd1) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          state <= (sum == sums) ? WRITE : ADD;
        end
        WRITE: begin
          if (space) begin
            state <= last_term ? IDLE : LOAD;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        header <= transfer_header;
        slot <= transfer_slot;
        terms <= transfer_terms;
        sums <= transfer_sums;
        term <= 6'd0;
      end
      COPY: begin
        if (space) begin
          term <= term + 6'd1;
        end
      end
      LOAD: begin
        accumulator <= fold_head;
        sum <= 4'd1;
      end
      ADD: begin
        sum <= sum + 4'd1;
        delay <= 2'(ADD64_STAGES - 1);
      end
      WAIT: begin
        delay <= delay - 2'd1;
      end
      RESULT: begin
        accumulator <= add_result;
      end
      WRITE: begin
        if (space) begin
          term <= term + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  assign fold_idle = state == IDLE;
  assign done = space && last_term && (state == COPY || state == WRITE);

  // finished pairs wait here for their return
  logic [63:0] finished_header [2];
  logic        finished_slot [2];
  logic [5:0]  finished_terms [2];
  logic        finished_write;
  logic        finished_read;
  logic [1:0]  finished_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_write <= 1'b0;
      finished_read <= 1'b0;
      finished_count <= 2'd0;
    end else begin
      if (done) begin
        finished_write <= !finished_write;
      end
      if (ready_pop) begin
        finished_read <= !finished_read;
      end
      finished_count <= finished_count + 2'(done) - 2'(ready_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      finished_header[finished_write] <= header;
      finished_slot[finished_write] <= slot;
      finished_terms[finished_write] <= terms;
    end
  end

  assign ready_valid = finished_count != 2'd0;
  assign ready_header = finished_header[finished_read];
  assign ready_slot = finished_slot[finished_read];
  assign ready_terms = finished_terms[finished_read];

  // queue macro, written by the fold and read by the return
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_enable <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_valid) begin
        read_pointer <= read_pointer + 7'd1;
      end
      read_enable <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer[5:0];
    read_data <= macro_data;
  end

  je_regfile_64x64 u_queue (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (macro_data),
    .write_enable  (queue_write),
    .write_address (write_pointer[5:0]),
    .write_mask    ({64{1'b1}}),
    .write_data    (queue_data)
  );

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
      assert (!(transfer && state != IDLE))
      else $error("partial sums handed over during a fold");
      assert (!(done && ready_valid && finished_count == 2'd2))
      else $error("finished pair queue overflow");
      assert (!read_valid || write_pointer != read_pointer)
      else $error("J word read before it was written");
    end
  end
`endif

endmodule
