module je_lite_registers
  import je_pkg::*;
(
  input  logic                    lite_clk,
  input  logic                    lite_reset_n,
  input  logic                    clk,
  input  logic                    core_reset_n,

  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [31:0]             s_axil_wdata,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  output logic [1:0]              s_axil_bresp,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  input  logic [11:0]             s_axil_araddr,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic                    irq,

  // core state, sampled directly because the clocks are synchronous
  input  logic [31:0]             status,
  input  logic [2:0]              irq_status,
  input  logic [31:0]             pair_count,
  input  logic [31:0]             beat_count,
  input  logic [SLICES-1:0][31:0] slice_status,

  // levels and commands towards the core
  output logic                    run,
  output logic                    irq_clear,
  output logic [2:0]              irq_clear_value,
  output logic                    counter_clear
);

  localparam logic [31:0] BLOCK_ID = 32'h4A45_0001;

  logic lite_reset;

  assign lite_reset = !lite_reset_n;

  // command path reset
  // the core reset is stretched to two core cycles so that a lite_clk edge
  // always sees it, and the lite side holds its readys and toggles in
  // reset until it has
  logic core_reset_delayed;
  logic core_reset_seen;
  logic path_reset;
  logic path_ready;
  logic core_enable;

  always_ff @(posedge clk) begin
    core_reset_delayed <= !core_reset_n;
  end

  always_ff @(posedge lite_clk) begin
    core_reset_seen <= !core_reset_n || core_reset_delayed;
  end

  assign path_reset = lite_reset || core_reset_seen;

  always_ff @(posedge lite_clk) begin
    path_ready <= !path_reset;
  end

  assign core_enable = core_reset_n && path_ready;

  // channel readys
  logic channels_open;
  logic awready_q;
  logic wready_q;
  logic arready_q;

  assign channels_open = lite_reset_n && path_ready && !core_reset_seen;
  assign s_axil_awready = awready_q && channels_open;
  assign s_axil_wready = wready_q && channels_open;
  assign s_axil_arready = arready_q && channels_open;

  // write channel
  logic        aw_full;
  logic [9:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic        aw_accept;
  logic        w_accept;
  logic        do_write;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_accept = s_axil_awvalid && s_axil_awready;
  assign w_accept = s_axil_wvalid && s_axil_wready;
  assign do_write = aw_full && w_full && !s_axil_bvalid;

  assign aw_full_next = aw_accept || (aw_full && !do_write);
  assign w_full_next = w_accept || (w_full && !do_write);
  assign bvalid_next = do_write || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axil_bvalid <= bvalid_next;
      awready_q <= !aw_full_next && !bvalid_next;
      wready_q <= !w_full_next && !bvalid_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (aw_accept) begin
      aw_word <= s_axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data <= s_axil_wdata;
    end
  end

  assign s_axil_bresp = 2'b00;

  // lite registers
  logic [2:0] irq_enable;
  logic       write_control;
  logic       write_irq_status;
  logic       write_irq_enable;

  assign write_control = do_write && aw_word == 10'h001;
  assign write_irq_status = do_write && aw_word == 10'h003;
  assign write_irq_enable = do_write && aw_word == 10'h004;

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      run <= 1'b0;
      irq_enable <= 3'b000;
    end else begin
      if (write_control) begin
        run <= w_data[0];
      end
      if (write_irq_enable) begin
        irq_enable <= w_data[2:0];
      end
    end
  end

  // commands
  always_ff @(posedge lite_clk) begin
    if (path_reset) begin
      irq_clear_value <= 3'b000;
    end else if (write_irq_status) begin
      irq_clear_value <= w_data[2:0];
    end
  end

  je_toggle_command u_irq_clear (
    .lite_clk    (lite_clk),
    .lite_reset  (path_reset),
    .write       (write_irq_status),
    .clk         (clk),
    .core_enable (core_enable),
    .command     (irq_clear)
  );

  je_toggle_command u_counter_clear (
    .lite_clk    (lite_clk),
    .lite_reset  (path_reset),
    .write       (write_control && w_data[8]),
    .clk         (clk),
    .core_enable (core_enable),
    .command     (counter_clear)
  );

  // read channel
  logic       ar_full;
  logic [9:0] ar_word;
  logic       ar_accept;
  logic       do_read;
  logic       ar_full_next;
  logic       rvalid_next;
  logic [31:0] read_value;

  assign ar_accept = s_axil_arvalid && s_axil_arready;
  assign do_read = ar_full && !s_axil_rvalid;
  assign ar_full_next = ar_accept || (ar_full && !do_read);
  assign rvalid_next = do_read || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      ar_full <= 1'b0;
      arready_q <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      s_axil_rvalid <= rvalid_next;
      arready_q <= !ar_full_next && !rvalid_next;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (ar_accept) begin
      ar_word <= s_axil_araddr[11:2];
    end
  end

  always_comb begin
    read_value = 32'h0;
    case (ar_word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {31'h0, run};
      10'h002: read_value = status;
      10'h003: read_value = {29'h0, irq_status};
      10'h004: read_value = {29'h0, irq_enable};
      10'h005: read_value = pair_count;
      10'h006: read_value = beat_count;
      10'h008: read_value = slice_status[0];
      10'h009: read_value = slice_status[1];
      10'h00A: read_value = slice_status[2];
      10'h00B: read_value = slice_status[3];
      10'h00C: read_value = slice_status[4];
      10'h00D: read_value = slice_status[5];
      default: read_value = 32'h0;
    endcase
  end

  // the read samples its value in the cycle in which a write to the same
  // register takes effect, so it returns the value before the write
  always_ff @(posedge lite_clk) begin
    if (do_read) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

  // interrupt
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
