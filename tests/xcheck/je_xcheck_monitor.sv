module je_xcheck_monitor #(
  parameter int SETTLE_CYCLES = 8,
  parameter int MIN_CHECKED_EDGES = 500,
  parameter int REPORT_LIMIT = 20
) (
  input logic         clk,
  input logic         lite_clk,
  input logic         rst_n,
  input logic         lite_rst_n,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         s_axil_awready,
  input logic         s_axil_wready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_bvalid,
  input logic         s_axil_arready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axil_rvalid,
  input logic         irq
);

  int core_settled = 0;
  int lite_settled = 0;
  longint core_checked = 0;
  longint lite_checked = 0;
  int errors = 0;

  task automatic expect_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("XCHECK %t %s has unknown bits", $realtime, name);
      end
    end
  endtask

  // edges since both resets were last seen released
  always @(posedge clk) begin
    core_settled <= (rst_n === 1'b1 && lite_rst_n === 1'b1) ? core_settled + 1 : 0;
  end

  always @(posedge lite_clk) begin
    lite_settled <= (rst_n === 1'b1 && lite_rst_n === 1'b1) ? lite_settled + 1 : 0;
  end

  // core outputs
  always @(posedge clk) begin
    if (core_settled >= SETTLE_CYCLES) begin
      core_checked++;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("irq", irq);
      if (m_axis_tvalid === 1'b1) begin
        expect_known("m_axis_tlast", m_axis_tlast);
        expect_known("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  // AXI4-Lite outputs
  always @(posedge lite_clk) begin
    if (lite_settled >= SETTLE_CYCLES) begin
      lite_checked++;
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1) begin
        expect_known("s_axil_rdata", s_axil_rdata);
      end
    end
  end

  // A run that ends before enough edges were checked proves nothing, so it fails too.
  final begin
    if (errors == 0 && core_checked >= MIN_CHECKED_EDGES && lite_checked >= MIN_CHECKED_EDGES / 2) begin
      $display("XCHECK PASS: %0d core and %0d lite edges checked", core_checked, lite_checked);
    end else begin
      $display("XCHECK FAIL: %0d unknown outputs in %0d core and %0d lite edges checked", errors, core_checked, lite_checked);
      $error("four-state check failed");
    end
  end

endmodule

bind je_top je_xcheck_monitor u_xcheck_monitor (.*);
