module je_reset_monitor (
  input logic   clk,
  input logic   lite_clk,
  input longint cycle,
  input logic   rst_n,
  input logic   lite_rst_n,
  input logic   s_axis_tready,
  input logic   m_axis_tvalid,
  input logic   s_axil_awready,
  input logic   s_axil_wready,
  input logic   s_axil_arready,
  input logic   s_axil_bvalid,
  input logic   s_axil_rvalid,
  input logic   irq
);

  // edge, counted from 1 at the first edge of its clock after the pin falls, from which each output reads 0
  localparam int READY_EDGES = 3;
  localparam int VALID_EDGES = 5;
  localparam int CORE_TO_LITE_EDGES = 6;
  localparam int IRQ_EDGES = 8;
  localparam int LITE_READY_EDGES = 3;
  localparam int LITE_VALID_EDGES = 4;
  localparam int LITE_IRQ_EDGES = 5;
  // the later phase, in which clk edge 1 meets no lite_clk edge
  localparam int LITE_TO_CORE_EDGES = 9;

  int errors = 0;
  int core_edges = 0;
  int lite_edges = 0;
  int lite_core_edges = 0;
  bit [7:0] core_reported = '0;
  bit [7:0] lite_reported = '0;

  // falls of lite_rst_n alone, with clk edge 1 on a lite_clk edge (0) or between two (1)
  int lite_falls [2];

  task automatic report(input bit is_core, input int which, input string text);
    if (is_core ? !core_reported[which] : !lite_reported[which]) begin
      errors++;
      $display("ERROR %t reset: %s", $realtime, text);
      if (is_core) begin
        core_reported[which] = 1;
      end else begin
        lite_reported[which] = 1;
      end
    end
  endtask

  // edges that sampled each pin low
  always @(posedge clk) begin
    if (rst_n && !lite_rst_n && lite_core_edges == 0) begin
      lite_falls[cycle[0]]++;
    end
    core_edges = rst_n ? 0 : core_edges + 1;
    lite_core_edges = lite_rst_n ? 0 : lite_core_edges + 1;
    if (rst_n) begin
      core_reported = '0;
    end
  end

  always @(posedge lite_clk) begin
    lite_edges = lite_rst_n ? 0 : lite_edges + 1;
    if (lite_rst_n) begin
      lite_reported = '0;
    end
  end

  // the outputs are checked on the falling edge, with the values that the
  // next rising edge samples.
  always @(negedge clk) begin
    if (core_edges > 0) begin
      if (core_edges + 1 >= READY_EDGES && s_axis_tready !== 1'b0) begin
        report(1, 0, $sformatf("s_axis_tready is %b at core edge %0d of rst_n, expected 0", s_axis_tready, core_edges + 1));
      end
      if (core_edges + 1 >= VALID_EDGES && m_axis_tvalid !== 1'b0) begin
        report(1, 1, $sformatf("m_axis_tvalid is %b at core edge %0d of rst_n, expected 0", m_axis_tvalid, core_edges + 1));
      end
      if (core_edges + 1 >= CORE_TO_LITE_EDGES && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        report(1, 2, $sformatf("AXI4-Lite readys (aw w ar) are %b at core edge %0d of rst_n, expected 000",
                               {s_axil_awready, s_axil_wready, s_axil_arready}, core_edges + 1));
      end
      if (core_edges + 1 >= IRQ_EDGES && irq !== 1'b0) begin
        report(1, 3, $sformatf("irq is %b at core edge %0d of rst_n, expected 0 with IRQ_STATUS cleared", irq, core_edges + 1));
      end
    end

    if (lite_core_edges > 0 && lite_core_edges + 1 >= LITE_TO_CORE_EDGES && s_axis_tready !== 1'b0) begin
      report(0, 3, $sformatf("s_axis_tready is %b at core edge %0d of lite_rst_n, expected 0", s_axis_tready, lite_core_edges + 1));
    end

    // the next rising edge of clk is a lite_clk edge
    if (lite_edges > 0 && cycle % 2 == 1) begin
      if (lite_edges + 1 >= LITE_READY_EDGES && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        report(0, 0, $sformatf("AXI4-Lite readys (aw w ar) are %b at lite edge %0d of lite_rst_n, expected 000",
                               {s_axil_awready, s_axil_wready, s_axil_arready}, lite_edges + 1));
      end
      if (lite_edges + 1 >= LITE_VALID_EDGES && {s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
        report(0, 1, $sformatf("bvalid, rvalid are %b at lite edge %0d of lite_rst_n, expected 00",
                               {s_axil_bvalid, s_axil_rvalid}, lite_edges + 1));
      end
      if (lite_edges + 1 >= LITE_IRQ_EDGES && irq !== 1'b0) begin
        report(0, 2, $sformatf("irq is %b at lite edge %0d of lite_rst_n, expected 0", irq, lite_edges + 1));
      end
    end
  end

endmodule
