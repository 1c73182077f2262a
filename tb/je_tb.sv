module je_tb;

  import je_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] PAIR_COUNT = 12'h014;
  localparam logic [11:0] BEAT_COUNT = 12'h018;
  localparam logic [11:0] SLICE_STATUS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4A450001;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h100;
  localparam logic [31:0] PAIR_DONE = 32'h1;
  localparam logic [31:0] FRAMING_ERROR = 32'h2;
  localparam logic [31:0] TABLE_LOADED = 32'h4;

  // one quartet of L = 4 every 50 cycles at two lanes, scaling with the lanes
  localparam int QUARTET_LANE_CYCLES = 100;

  localparam int SEGMENTS = 16;
  localparam int INFO_WORDS = 8 + 8 * SEGMENTS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS;

  // clocks and resets

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint cycle = 0;
  real period_ns = 0.952;

  // lite_clk rises with clk on even cycles, so the phase of a core edge is cycle % 2
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      lite_clk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design

  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  je_top dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // bench parts

  je_stream_source u_source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  je_stream_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  je_lite_master u_lite (
    .clk        (clk),
    .lite_clk   (lite_clk),
    .cycle      (cycle),
    .lite_rst_n (lite_rst_n),
    .awaddr     (s_axil_awaddr),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wdata      (s_axil_wdata),
    .wstrb      (s_axil_wstrb),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bresp      (s_axil_bresp),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .araddr     (s_axil_araddr),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready)
  );

  je_reset_monitor u_reset_monitor (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .cycle          (cycle),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tvalid  (m_axis_tvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wready  (s_axil_wready),
    .s_axil_arready (s_axil_arready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_rvalid  (s_axil_rvalid),
    .irq            (irq)
  );

  // bench state

  string test_name;
  string case_name;
  int seed = 1;
  int errors = 0;
  longint watchdog_cycles = 200000;

  logic [31:0] info [INFO_WORDS];
  int pair_base = 0;
  int beat_base = 0;
  int figure_cycles = 0;

  // reporting and waiting

  task automatic fail(input string text);
    errors++;
    $display("ERROR %t %s: %s", $realtime, test_name, text);
  endtask

  task automatic note(input string text);
    $display("NOTE %t %s: %s", $realtime, test_name, text);
  endtask

  task automatic finish_bench();
    int total;
    total = errors + u_source.errors + u_sink.errors + u_lite.errors + u_reset_monitor.errors;
    $display("%s: %0d input beats, %0d output beats in %0d pairs, %0d errors (bench %0d, input %0d, output %0d, axi-lite %0d, resets %0d)",
             test_name, u_source.accepted, u_sink.beats_seen, u_sink.pairs_done, total, errors, u_source.errors,
             u_sink.errors, u_lite.errors, u_reset_monitor.errors);
    if (test_name == "workload" && total == 0) begin
      $display("FIGURE quartet_cycles %0d", figure_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, total);
    end
    $finish;
  endtask

  task automatic step(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic to_lite_edge();
    @(posedge clk);
    while (cycle % 2 != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    u_lite.read(address, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h did not complete", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    bit done;
    u_lite.write(address, data, done);
    if (!done) begin
      fail($sformatf("write of 0x%03h did not complete", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic expect_irq(input logic value, input string what);
    step(6);
    @(negedge clk);
    if (irq !== value) begin
      fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
    end
  endtask

  function automatic int segment_word(input int segment, input int field);
    return int'(info[8 + 8 * segment + field]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = name;
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", case_name, "/"};
    for (int i = 0; i < INFO_WORDS; i++) begin
      info[i] = '0;
    end
    $readmemh({folder, "info.hex"}, info);
    if ($isunknown(info[0]) || info[0] == 0) begin
      fail($sformatf("case %s has no info.hex or an empty stream", case_name));
      finish_bench();
    end
    if (info[7] != LANES) begin
      fail($sformatf("case %s was generated for %0d lanes and the design has %0d; run tests/cases/make_cases.py again",
                     case_name, info[7], LANES));
      finish_bench();
    end
    u_source.load({folder, "stream.hex"}, int'(info[0]));
    u_sink.load({folder, "expected.hex"}, int'(info[1]), {folder, "pairs.hex"}, int'(info[2]));
    note($sformatf("case %s: %0d input beats, %0d output beats, %0d pairs in %0d segments",
                   case_name, info[0], info[1], info[2], info[3]));
  endtask

  // the bench changes reset pins on the falling edge, like every other input
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    step(16);
    to_lite_edge();
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    step(12);
    pair_base = u_sink.pairs_done;
    beat_base = u_source.accepted;
  endtask

  task automatic enable(input logic [31:0] irq_mask);
    write(IRQ_ENABLE, irq_mask);
    write(CONTROL, RUN);
  endtask

  task automatic stream_to(input int limit);
    u_source.limit = limit;
  endtask

  task automatic stream_segment(input int segment);
    u_source.limit = segment_word(segment, 0) + segment_word(segment, 1);
  endtask

  task automatic wait_accepted(input int index, input int timeout, input string what);
    longint start = cycle;
    while (u_source.next < index) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: input stream stopped at beat %0d, expected beat %0d accepted within %0d cycles",
                       what, u_source.next, index, timeout));
        return;
      end
    end
  endtask

  task automatic wait_group(input int group, input int count, input int timeout, input string what);
    longint start = cycle;
    while (u_sink.group_done[group] < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d pairs of segment %0d out after %0d cycles",
                       what, u_sink.group_done[group], count, group, timeout));
        return;
      end
    end
  endtask

  task automatic wait_idle(input int timeout, input string what);
    logic [31:0] data;
    longint start = cycle;
    forever begin
      read(STATUS, data);
      if (data[0] == 1'b0) begin
        break;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("%s: STATUS still busy (%08h) after %0d cycles", what, data, timeout));
        return;
      end
      step(20);
    end
    if (data[2:1] != 2'b01 || data[15:8] != 0) begin
      fail($sformatf("%s: idle STATUS %08h, expected queue empty with no words in use", what, data));
    end
  endtask

  task automatic check_group_complete(input int group);
    int number;
    u_sink.missing(group, number);
    if (number > 0) begin
      fail($sformatf("%0d pairs of segment %0d missing", number, group));
    end
  endtask

  task automatic check_counters(input string what);
    expect_register(PAIR_COUNT, '1, u_sink.pairs_done - pair_base, {what, ", PAIR_COUNT"});
    expect_register(BEAT_COUNT, '1, u_source.accepted - beat_base, {what, ", BEAT_COUNT"});
  endtask

  task automatic clear_counters(input logic [31:0] control);
    write(CONTROL, control | CLEAR_COUNTERS);
    step(8);
    pair_base = u_sink.pairs_done;
    beat_base = u_source.accepted;
  endtask

  task automatic quartet_total(output int total);
    logic [31:0] data;
    total = 0;
    for (int i = 0; i < SLICES; i++) begin
      read(SLICE_STATUS + 12'(4 * i), data);
      total += int'(data[31:8]);
    end
  endtask

  task automatic check_quartets(input int baseline, input int expected, input string what);
    int after;
    quartet_total(after);
    if (((after - baseline) & 32'hFFFFFF) != expected) begin
      fail($sformatf("%s: slices counted %0d quartets, expected %0d", what, (after - baseline) & 32'hFFFFFF, expected));
    end
  endtask

  // the buffer of the last batch is never closed, so it stays in use
  task automatic check_buffers(input int segment, input string what);
    check_slices_idle(2'(segment_word(segment, 5)), what);
  endtask

  task automatic check_slices_idle(input logic [1:0] free, input string what);
    logic [31:0] data;
    for (int i = 0; i < SLICES; i++) begin
      read(SLICE_STATUS + 12'(4 * i), data);
      if (data[0] !== 1'b0 || data[7:3] !== 5'b0 || data[2:1] !== free) begin
        fail($sformatf("%s: SLICE_STATUS%0d reads %08h, expected idle with buffer free bits %b", what, i, data, free));
      end
    end
  endtask

  // pause and resume both streams so that counter baselines are exact
  task automatic pause_traffic(output int limit);
    limit = u_source.limit;
    u_source.limit = u_source.next;
    u_sink.stall = 1;
    step(40);
  endtask

  task automatic resume_traffic(input int limit);
    u_source.limit = limit;
    u_sink.stall = 0;
  endtask

  task automatic run_case_plain(input string what, input int timeout);
    int groups;
    int total;
    int baseline;
    groups = int'(info[3]);
    quartet_total(baseline);
    stream_to(int'(info[0]));
    wait_accepted(int'(info[0]), timeout, what);
    for (int group = 0; group < groups; group++) begin
      wait_group(group, segment_word(group, 2), timeout, what);
      check_group_complete(group);
    end
    wait_idle(2000, what);
    check_counters(what);
    check_buffers(groups - 1, what);
    total = int'(info[6]);
    check_quartets(baseline, total, what);
  endtask

  // tests

  // sustained workload, one segment a class, and the rate of each class. The L = 2 class
  // is held to the rate of L = 4, because every stage takes fewer steps for it.
  task automatic test_workload();
    int segments;
    int worst = 0;
    real worst_rate = 0.0;
    load_case("workload");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 100;
    u_source.gap_mode = 0;
    segments = int'(info[3]);

    for (int segment = 0; segment < segments; segment++) begin
      int class_code;
      int window;
      int pairs;
      int baseline;
      longint first_cycle [SLICES];
      longint first_before [SLICES];
      int first_count [SLICES];
      longint last_cycle [SLICES];
      longint last_before [SLICES];
      int last_count [SLICES];
      int class_figure = 0;
      real class_rate = 0.0;
      string label;

      class_code = segment_word(segment, 6);
      window = segment_word(segment, 7);
      pairs = segment_word(segment, 2);
      label = $sformatf("(%0d,%0d)", class_code >> 8, class_code & 8'hFF);
      quartet_total(baseline);
      stream_segment(segment);

      wait_group(segment, window >> 16, 400000, {"workload ", label});
      sample_quartets(first_cycle, first_before, first_count, 1);
      wait_group(segment, window & 16'hFFFF, 400000, {"workload ", label});
      sample_quartets(last_cycle, last_before, last_count, 0);

      for (int i = 0; i < SLICES; i++) begin
        int count;
        real rate;
        real low;
        real high;
        int figure;
        count = (last_count[i] - first_count[i]) & 32'hFFFFFF;
        if (count <= 0) begin
          fail($sformatf("class %s: slice %0d contracted no quartet in the window", label, i));
          continue;
        end
        rate = real'(last_cycle[i] - first_cycle[i]) / count;
        low = real'(last_before[i] - first_cycle[i]) / count;
        high = real'(last_cycle[i] - first_before[i]) / count;
        // round up the lower bound, so that a rate of exactly N cycles is
        // not pushed to N + 1 by the poll interval.
        figure = int'($ceil(low));
        note($sformatf("class %s slice %0d: %0d quartets, %.2f cycles a quartet (bounds %.2f to %.2f)",
                       label, i, count, rate, low, high));
        if (figure > class_figure) begin
          class_figure = figure;
        end
        if (rate > class_rate) begin
          class_rate = rate;
        end
      end
      note($sformatf("class %s: worst slice %.2f cycles a quartet, figure %0d", label, class_rate, class_figure));
      if (class_figure > QUARTET_LANE_CYCLES / LANES) begin
        fail($sformatf("class %s takes %0d cycles a quartet, expected at most %0d with %0d lanes",
                       label, class_figure, QUARTET_LANE_CYCLES / LANES, LANES));
      end
      if (class_figure > worst) begin
        worst = class_figure;
        worst_rate = class_rate;
      end

      wait_accepted(segment_word(segment, 0) + segment_word(segment, 1), 400000, {"workload ", label});
      wait_group(segment, pairs, 400000, {"workload ", label});
      check_group_complete(segment);
      wait_idle(4000, {"workload ", label});
      check_buffers(segment, {"workload ", label});
      check_quartets(baseline, segment_word(segment, 3), {"workload ", label});
    end

    check_counters("workload");
    figure_cycles = worst;
    note($sformatf("worst class %.2f cycles a quartet", worst_rate));
  endtask

  // waits for each slice's quartet counter to step, so that the sample time
  // is known to within one poll instead of one quartet.
  task automatic sample_quartets(output longint when [SLICES], output longint previous [SLICES],
                                 output int count [SLICES], input bit busy);
    logic [31:0] data;
    int first;
    for (int i = 0; i < SLICES; i++) begin
      int polls = 0;
      read(SLICE_STATUS + 12'(4 * i), data);
      first = int'(data[31:8]);
      if (busy && data[0] !== 1'b1) begin
        fail($sformatf("SLICE_STATUS%0d reads %08h in the workload, expected busy", i, data));
      end
      forever begin
        read(SLICE_STATUS + 12'(4 * i), data);
        if (int'(data[31:8]) != first) begin
          break;
        end
        if (++polls > 400) begin
          fail($sformatf("quartet counter of slice %0d held at %0d for %0d reads", i, first, polls));
          break;
        end
      end
      when[i] = u_lite.read_accept_cycle;
      previous[i] = u_lite.read_before_cycle;
      count[i] = int'(data[31:8]);
    end
  endtask

  // streams of pairs checked against the model
  task automatic test_stream(input string name, input int gap_mode, input int ready_percent, input int timeout);
    load_case(name);
    reset_both();
    enable(32'h7);
    u_source.gap_mode = gap_mode;
    u_sink.ready_percent = ready_percent;
    run_case_plain(name, timeout);
    expect_register(IRQ_STATUS, '1, PAIR_DONE | TABLE_LOADED, {name, " end"});
    expect_irq(1'b1, {name, " end"});
  endtask

  // gaps and bursts in, random and long stalls out
  task automatic test_backpressure();
    int limit;
    logic [31:0] data;
    load_case("backpressure");
    reset_both();
    enable(32'h7);
    u_source.gap_mode = 1;
    u_sink.ready_percent = 60;
    limit = int'(info[0]);
    stream_to(limit);

    for (int round = 0; round < 2; round++) begin
      longint start;
      longint last_change;
      int accepted;
      bit held = 0;
      wait_group(0, 6 + 30 * round, 200000, "backpressure");
      u_sink.stall = 1;
      start = cycle;
      last_change = cycle;
      accepted = u_source.accepted;
      while (cycle - start < 12000) begin
        @(posedge clk);
        if (u_source.accepted != accepted) begin
          accepted = u_source.accepted;
          last_change = cycle;
        end
        if (cycle - last_change >= 600 && u_source.next < limit) begin
          held = 1;
          break;
        end
      end
      if (!held) begin
        fail($sformatf("stall %0d: the input stream kept accepting beats for %0d cycles with the output stalled",
                       round, cycle - start));
      end else begin
        read(STATUS, data);
        note($sformatf("stall %0d: input held %0d cycles after the output stalled, STATUS %08h", round, last_change - start, data));
        if (data[0] !== 1'b1 || data[1] !== 1'b0 || data[2] !== 1'b1 || data[15:8] == 0) begin
          fail($sformatf("stall %0d: STATUS %08h, expected busy, queue in use and full", round, data));
        end
      end
      u_sink.stall = 0;
      u_sink.ready_percent = round == 0 ? 30 : 100;
    end

    wait_accepted(limit, 200000, "backpressure");
    for (int group = 0; group < int'(info[3]); group++) begin
      wait_group(group, segment_word(group, 2), 200000, "backpressure");
      check_group_complete(group);
    end
    wait_idle(2000, "backpressure");
    check_counters("backpressure");
    check_buffers(int'(info[3]) - 1, "backpressure");
  endtask

  // dd pairs, with returns longer than the contraction
  task automatic test_dd();
    logic [31:0] data;
    int busy = 0;
    int baseline;
    load_case("dd");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 70;
    quartet_total(baseline);
    stream_to(int'(info[0]));
    wait_group(0, 6, 200000, "dd");
    for (int i = 0; i < SLICES; i++) begin
      read(SLICE_STATUS + 12'(4 * i), data);
      busy += int'(data[0]);
    end
    if (busy != SLICES) begin
      fail($sformatf("%0d of %0d slices busy in the dd run, expected all", busy, SLICES));
    end
    wait_accepted(int'(info[0]), 200000, "dd");
    for (int group = 0; group < int'(info[3]); group++) begin
      wait_group(group, segment_word(group, 2), 200000, "dd");
      check_group_complete(group);
    end
    wait_idle(2000, "dd");
    check_counters("dd");
    check_buffers(int'(info[3]) - 1, "dd");
    check_quartets(baseline, int'(info[6]), "dd");
  endtask

  // rst_n alone in mid-traffic, after which the stream goes on with the next segment
  task automatic reset_in_traffic(input int segment, input int delay);
    step(delay);
    @(negedge clk);
    rst_n = 1'b0;
    note($sformatf("rst_n asserted in segment %0d after core cycle %0d", segment, cycle));
    step(u_reset_monitor.VALID_EDGES + 1);
    u_sink.cut();
    u_sink.group_lost[segment] = 1;
    step(20);
    to_lite_edge();
    u_source.jump_index = segment_word(segment + 1, 0);
    u_source.jump_request = 1;
    u_source.limit = segment_word(segment + 1, 0) + segment_word(segment + 1, 1);
    @(negedge clk);
    rst_n = 1'b1;
    beat_base = u_source.accepted;
    pair_base = u_sink.pairs_done;
  endtask

  // rst_n alone, with traffic on every port
  task automatic test_reset_core();
    int limit;
    int last;
    int accepted;
    bit done;
    logic [31:0] status_after;
    load_case("reset");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 100;
    limit = segment_word(0, 0) + segment_word(0, 1);
    stream_to(limit);
    wait_group(0, 3, 100000, "core reset");

    // one command of each kind in flight before the reset
    write(IRQ_STATUS, TABLE_LOADED);
    write(CONTROL, RUN | CLEAR_COUNTERS);
    if (u_source.next >= limit) begin
      fail("the input stream ran dry before the reset, so no beat is on offer at the reset");
    end

    // assert three cycles after a handshake, so the next beat is due at the first edge
    accepted = u_source.accepted;
    while (u_source.accepted == accepted) begin
      @(posedge clk);
    end
    step(2);
    fork
      begin
        bit written;
        u_lite.write(CONTROL, RUN, written);
        if (!written) begin
          fail("write offered at the rst_n edge did not complete");
        end
      end
      begin
        @(negedge clk);
        rst_n = 1'b0;
        note($sformatf("rst_n asserted after core cycle %0d with beat %0d on offer", cycle, u_source.next));
        step(u_reset_monitor.VALID_EDGES + 1);
        u_sink.cut();
        u_sink.group_lost[0] = 1;
        step(20);
        to_lite_edge();
        u_source.jump_index = segment_word(1, 0);
        u_source.jump_request = 1;
        u_source.limit = segment_word(1, 0) + segment_word(1, 1);
        @(negedge clk);
        rst_n = 1'b1;
        beat_base = u_source.accepted;
        pair_base = u_sink.pairs_done;
        note($sformatf("rst_n released after core cycle %0d", cycle));
        u_lite.read(IRQ_STATUS, status_after, done);
        if (!done) begin
          fail("read offered in the first cycle after rst_n did not complete");
        end else if (status_after !== 32'h0) begin
          fail($sformatf("IRQ_STATUS reads %08h after rst_n, expected 0", status_after));
        end
      end
    join

    // state kept and lost
    expect_register(CONTROL, '1, RUN, "CONTROL after rst_n");
    expect_register(IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE after rst_n");
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after rst_n");
    for (int i = 0; i < SLICES; i++) begin
      expect_register(SLICE_STATUS + 12'(4 * i), 32'h4, 32'h4, $sformatf("ket buffer 1 of slice %0d after rst_n", i));
    end

    // more resets deep in the recursion, each followed by s quartets, which wait for an idle recursion
    last = int'(info[3]) - 1;
    for (int segment = 1; segment < last; segment++) begin
      wait_group(segment, 8, 20000, "core reset");
      reset_in_traffic(segment, 20 * segment);
    end

    wait_accepted(segment_word(last, 0) + segment_word(last, 1), 100000, "core reset");
    wait_group(last, segment_word(last, 2), 20000, "core reset");
    check_group_complete(last);
    wait_idle(2000, "core reset");
    check_counters("after rst_n");
    check_buffers(last, "after rst_n");
    expect_register(IRQ_STATUS, '1, PAIR_DONE, "IRQ_STATUS after the traffic that followed rst_n");

    // commands after the reset are neither lost nor repeated
    write(IRQ_STATUS, PAIR_DONE);
    expect_register(IRQ_STATUS, '1, 32'h0, "W1C after rst_n");
    clear_counters(RUN);
    check_counters("clear_counters after rst_n");
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT cleared after rst_n");
  endtask

  // a read offered at the first lite edge that samples lite_rst_n low is dropped
  task automatic read_at_lite_reset();
    bit done;
    logic [31:0] data;
    u_lite.read(PAIR_COUNT, data, done);
    if (done) begin
      fail("a read offered at the lite_rst_n edge completed, expected it dropped");
    end
  endtask

  // holds lite_rst_n low, then checks what it cleared and what it kept, with no beat accepted after stop_cycle
  task automatic release_lite_reset(input longint stop_cycle);
    step(24);
    to_lite_edge();
    @(negedge clk);
    lite_rst_n = 1'b1;
    note($sformatf("lite_rst_n released after core cycle %0d", cycle));
    expect_register(CONTROL, '1, 32'h0, "CONTROL in the first cycle after lite_rst_n");
    expect_register(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after lite_rst_n");
    expect_irq(1'b0, "after lite_rst_n");
    expect_register(IRQ_STATUS, '1, PAIR_DONE, "IRQ_STATUS kept over lite_rst_n");

    // run is 0, so the input stream stays stopped
    step(200);
    if (u_source.last_accept > stop_cycle) begin
      fail($sformatf("input beat accepted at core cycle %0d with run cleared by lite_rst_n", u_source.last_accept));
    end
    u_sink.stall = 1;
    step(40);
    check_counters("lite_rst_n, no spurious clear");
    u_sink.stall = 0;
  endtask

  // lite_rst_n alone, once in each phase of lite_clk
  task automatic test_reset_lite();
    int limit;
    int saved;
    longint start;
    longint fall_cycle;
    bit idle;
    load_case("reset");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 100;
    limit = int'(info[0]);
    stream_to(limit);
    wait_group(0, 3, 100000, "lite reset");

    // exact counter baseline, and the command toggles left odd
    pause_traffic(saved);
    clear_counters(RUN);
    write(IRQ_STATUS, TABLE_LOADED);
    resume_traffic(saved);
    step(60);

    // in traffic, just before a lite edge, so clk edge 1 meets lite_clk edge 1
    to_lite_edge();
    fork
      read_at_lite_reset();
      begin
        @(negedge clk);
        @(negedge clk);
        lite_rst_n = 1'b0;
        note($sformatf("lite_rst_n asserted after core cycle %0d", cycle));
      end
    join
    release_lite_reset(cycle + 16);
    enable(32'h7);

    // Just after a lite edge, so clk edge 1 meets no lite_clk edge. The stream is held idle
    // first, because an accepted beat lowers s_axis_tready by itself and would hide a late
    // fall, and its next beat is offered only once the bound has passed.
    wait_group(1, 8, 100000, "lite reset");
    if (u_source.next >= limit) begin
      fail("the input stream ran dry before the second lite_rst_n");
    end
    saved = u_source.limit;
    u_source.limit = u_source.next;
    start = cycle;
    forever begin
      @(posedge clk);
      idle = !s_axis_tvalid;
      @(negedge clk);
      if (idle && s_axis_tready === 1'b1 && cycle % 2 == 0) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail("s_axis_tready did not rise with the stream held before the second lite_rst_n");
        break;
      end
    end
    lite_rst_n = 1'b0;
    fall_cycle = cycle;
    note($sformatf("lite_rst_n asserted after core cycle %0d with s_axis_tready at 1", cycle));
    fork
      read_at_lite_reset();
      begin
        while (cycle < fall_cycle + u_reset_monitor.LITE_TO_CORE_EDGES - 1) begin
          @(posedge clk);
        end
        u_source.limit = saved;
      end
    join
    release_lite_reset(fall_cycle + u_reset_monitor.LITE_TO_CORE_EDGES - 1);
    if (u_reset_monitor.lite_falls[0] == 0 || u_reset_monitor.lite_falls[1] == 0) begin
      fail($sformatf("lite_rst_n fell alone %0d times with clk edge 1 on a lite edge and %0d times off one, expected both",
                     u_reset_monitor.lite_falls[0], u_reset_monitor.lite_falls[1]));
    end

    enable(32'h7);
    wait_accepted(limit, 100000, "lite reset");
    for (int group = 0; group < int'(info[3]); group++) begin
      wait_group(group, segment_word(group, 2), 100000, "lite reset");
      check_group_complete(group);
    end
    wait_idle(2000, "lite reset");
    check_counters("after lite_rst_n");
    check_buffers(int'(info[3]) - 1, "after lite_rst_n");

    // commands after the reset are not lost
    write(IRQ_STATUS, PAIR_DONE);
    expect_register(IRQ_STATUS, '1, 32'h0, "W1C after lite_rst_n");
    clear_counters(RUN);
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT cleared after lite_rst_n");
    expect_register(BEAT_COUNT, '1, 32'h0, "BEAT_COUNT cleared after lite_rst_n");
  endtask

  // releases the waiting output beat at core cycle when and waits for it to leave
  task automatic release_at(input longint when);
    int done;
    done = u_sink.pairs_done;
    u_sink.release_cycle = when;
    while (u_sink.pairs_done == done) begin
      @(posedge clk);
      if (cycle > when + 4) begin
        fail($sformatf("no beat left the output at core cycle %0d", when));
        break;
      end
    end
    u_sink.release_cycle = -1;
  endtask

  task automatic wait_output_valid();
    longint start = cycle;
    @(negedge clk);
    while (!m_axis_tvalid) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("no output beat offered within 20000 cycles");
        return;
      end
    end
  endtask

  // events on both lite_clk phases, W1C against events, clear_counters
  task automatic test_events();
    logic [31:0] data;
    logic [31:0] count;
    bit outcome [int];
    int first_set;
    longint response;
    load_case("events");
    reset_both();
    enable(32'h7);
    u_sink.stall = 1;
    stream_to(int'(info[0]));
    wait_output_valid();

    expect_register(IRQ_STATUS, '1, TABLE_LOADED, "IRQ_STATUS after the table");
    expect_irq(1'b1, "table_loaded enabled");
    write(IRQ_STATUS, TABLE_LOADED);
    expect_register(IRQ_STATUS, '1, 32'h0, "W1C of table_loaded");
    expect_irq(1'b0, "after W1C");

    // one pair_done event on each phase
    for (int phase = 0; phase < 2; phase++) begin
      longint when;
      read(PAIR_COUNT, count);
      wait_output_valid();
      when = cycle + 8;
      if (when % 2 != phase) begin
        when++;
      end
      release_at(when);
      step(8);
      expect_register(IRQ_STATUS, '1, PAIR_DONE, $sformatf("pair_done from an event on phase %0d", phase));
      expect_register(PAIR_COUNT, '1, count + 1, $sformatf("PAIR_COUNT after an event on phase %0d", phase));
      expect_irq(1'b1, $sformatf("pair_done on phase %0d", phase));
      write(IRQ_STATUS, PAIR_DONE);
      expect_register(IRQ_STATUS, '1, 32'h0, $sformatf("W1C after an event on phase %0d", phase));
      expect_irq(1'b0, $sformatf("after W1C on phase %0d", phase));
    end

    // an event swept across the W1C of its own bit
    first_set = 1000;
    for (int offset = -6; offset <= 31; offset++) begin
      longint present;
      longint event_cycle;
      bit written;
      read(PAIR_COUNT, count);
      wait_output_valid();
      present = cycle + 12 + (cycle % 2);
      event_cycle = present + 2 + offset;
      u_sink.release_cycle = event_cycle;
      while (cycle < present) begin
        @(posedge clk);
      end
      fork
        u_lite.write(IRQ_STATUS, PAIR_DONE, written);
        begin
          while (cycle <= event_cycle) begin
            @(posedge clk);
          end
          u_sink.release_cycle = -1;
        end
      join
      if (!written) begin
        fail($sformatf("W1C of pair_done with the event %0d cycles from it did not complete", offset));
      end
      step(40);
      read(IRQ_STATUS, data);
      outcome[offset] = data[0];
      response = u_lite.b_cycle - (present + 2);
      if (event_cycle >= u_lite.b_cycle && !data[0]) begin
        fail($sformatf("pair_done event in core cycle %0d, at or after the W1C response in cycle %0d, was cleared",
                       event_cycle, u_lite.b_cycle));
      end
      expect_register(PAIR_COUNT, '1, count + 1, $sformatf("PAIR_COUNT with the event %0d cycles from the W1C", offset));
      if (data[0] && first_set == 1000) begin
        first_set = offset;
      end
      if (!data[0] && first_set != 1000) begin
        fail($sformatf("event %0d cycles after the W1C was cleared, but one %0d cycles after it was kept",
                       offset, first_set));
      end
      if (data[0]) begin
        write(IRQ_STATUS, PAIR_DONE);
      end
    end
    if (outcome[-6] !== 1'b0 || outcome[31] !== 1'b1) begin
      fail($sformatf("W1C sweep: event 6 cycles before the write gave %b (expected cleared), 31 cycles after gave %b (expected set)",
                     outcome[-6], outcome[31]));
    end
    note($sformatf("W1C sweep: events up to %0d core cycles after the write is offered are cleared, from %0d on kept, response at %0d",
                   first_set - 1, first_set, response));

    // the rest of the pairs, then clear_counters
    u_sink.stall = 0;
    u_sink.ready_percent = 100;
    wait_group(0, segment_word(0, 2), 50000, "events");
    check_group_complete(0);
    wait_idle(2000, "events");
    check_counters("events");
    check_buffers(0, "events");
    clear_counters(RUN);
    expect_register(CONTROL, '1, RUN, "CONTROL after clear_counters");
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after clear_counters");
    expect_register(BEAT_COUNT, '1, 32'h0, "BEAT_COUNT after clear_counters");
    for (int i = 0; i < SLICES; i++) begin
      expect_register(SLICE_STATUS + 12'(4 * i), 32'hFFFFFF00, 32'h0, $sformatf("quartet counter %0d after clear_counters", i));
    end
  endtask

  // boys table reload while the pairs of the old table are still at work
  task automatic test_reload();
    int finished;
    load_case("reload");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 100;
    stream_segment(0);
    wait_accepted(segment_word(0, 0) + segment_word(0, 1), 100000, "reload");
    expect_register(IRQ_STATUS, TABLE_LOADED, TABLE_LOADED, "table_loaded after the first table");
    write(IRQ_STATUS, TABLE_LOADED);
    finished = u_sink.group_done[0];
    stream_segment(1);
    note($sformatf("second table offered with %0d of %0d earlier pairs finished", finished, segment_word(0, 2)));
    if (finished >= segment_word(0, 2)) begin
      fail("every earlier pair had finished before the reload, so the reload was not tested under load");
    end
    wait_accepted(segment_word(1, 0) + segment_word(1, 1), 100000, "reload");
    for (int group = 0; group < 2; group++) begin
      wait_group(group, segment_word(group, 2), 100000, "reload");
      check_group_complete(group);
    end
    wait_idle(2000, "reload");
    check_counters("reload");
    check_buffers(1, "reload");
    expect_register(IRQ_STATUS, TABLE_LOADED, TABLE_LOADED, "table_loaded after the reload");
  endtask

  // framing errors, one a segment, each followed by good traffic
  task automatic test_framing();
    logic [31:0] data;
    load_case("framing");
    reset_both();
    enable(32'h7);
    u_sink.ready_percent = 100;
    for (int segment = 0; segment < int'(info[3]); segment++) begin
      int faults;
      faults = segment_word(segment, 4);
      stream_segment(segment);
      wait_accepted(segment_word(segment, 0) + segment_word(segment, 1), 50000, $sformatf("framing segment %0d", segment));
      wait_group(segment, segment_word(segment, 2), 50000, $sformatf("framing segment %0d", segment));
      check_group_complete(segment);
      wait_idle(2000, $sformatf("framing segment %0d", segment));
      check_buffers(segment, $sformatf("framing segment %0d", segment));
      read(IRQ_STATUS, data);
      if (data[1] !== (faults != 0)) begin
        fail($sformatf("segment %0d with %0d framing errors: IRQ_STATUS reads %08h", segment, faults, data));
      end
      if (data[1]) begin
        expect_irq(1'b1, $sformatf("framing error of segment %0d", segment));
        write(IRQ_STATUS, FRAMING_ERROR);
        expect_register(IRQ_STATUS, FRAMING_ERROR, 32'h0, $sformatf("W1C of framing_error in segment %0d", segment));
      end
    end
    wait_idle(2000, "framing");
    check_counters("framing");
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old;
    bit written;
    bit done;
    logic [11:0] unmapped [7] = '{12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] addresses [];
    logic [31:0] values [];
    load_case("registers");
    reset_both();

    // reset values
    expect_register(ID, '1, ID_VALUE, "ID");
    expect_register(CONTROL, '1, 32'h0, "CONTROL reset value");
    expect_register(STATUS, '1, 32'h2, "STATUS reset value");
    expect_register(IRQ_STATUS, '1, 32'h0, "IRQ_STATUS reset value");
    expect_register(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE reset value");
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT reset value");
    expect_register(BEAT_COUNT, '1, 32'h0, "BEAT_COUNT reset value");
    for (int i = 0; i < SLICES; i++) begin
      expect_register(SLICE_STATUS + 12'(4 * i), '1, 32'h6, $sformatf("SLICE_STATUS%0d reset value", i));
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], '1, 32'h0, "unmapped address");
    end
    if (irq !== 1'b0) begin
      fail($sformatf("irq is %b after reset, expected 0", irq));
    end

    // RW fields and the bits around them
    write(CONTROL, 32'hFFFFFEFE);
    expect_register(CONTROL, '1, 32'h0, "CONTROL with run written 0");
    write(CONTROL, 32'h1);
    expect_register(CONTROL, '1, 32'h1, "CONTROL run");
    write(CONTROL, 32'h0);
    write(IRQ_ENABLE, 32'hFFFFFFFF);
    expect_register(IRQ_ENABLE, '1, 32'h7, "IRQ_ENABLE all written");
    write(IRQ_ENABLE, 32'h0);
    expect_register(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE cleared");

    // wstrb is ignored
    u_lite.write_strobe = 4'h0;
    write(IRQ_ENABLE, 32'h5);
    u_lite.write_strobe = 4'hF;
    expect_register(IRQ_ENABLE, '1, 32'h5, "IRQ_ENABLE written with wstrb 0");
    write(IRQ_ENABLE, 32'h0);

    // addr[1:0] is ignored
    expect_register(ID | 12'h3, '1, ID_VALUE, "ID at an unaligned address");
    write(IRQ_ENABLE | 12'h2, 32'h6);
    expect_register(IRQ_ENABLE, '1, 32'h6, "IRQ_ENABLE written at an unaligned address");

    // AW and W in either order
    u_lite.address_lead = 3;
    write(IRQ_ENABLE, 32'h1);
    u_lite.address_lead = -3;
    expect_register(IRQ_ENABLE, '1, 32'h1, "IRQ_ENABLE written with AW first");
    write(IRQ_ENABLE, 32'h2);
    u_lite.address_lead = 0;
    expect_register(IRQ_ENABLE, '1, 32'h2, "IRQ_ENABLE written with W first");
    write(IRQ_ENABLE, 32'h0);

    // reads offered before the responses to the ones before are taken
    write(IRQ_ENABLE, 32'h5);
    u_lite.response_delay = 8;
    addresses = '{ID, IRQ_ENABLE, STATUS, ID | 12'h1};
    u_lite.read_many(addresses, values, done);
    if (!done || values[0] !== ID_VALUE || values[1] !== 32'h5 || values[2] !== 32'h2 || values[3] !== ID_VALUE) begin
      fail($sformatf("four reads in a row with rready held: done %b, read %p, expected ID, 5, 2 and ID", done, values));
    end
    write(IRQ_ENABLE, 32'h3);
    u_lite.response_delay = 0;
    expect_register(IRQ_ENABLE, '1, 32'h3, "IRQ_ENABLE written with bready held");
    write(IRQ_ENABLE, 32'h0);

    // RO and RW1C registers ignore writes, and so do unmapped addresses
    write(ID, 32'h0);
    write(STATUS, 32'hFFFFFFFF);
    write(IRQ_STATUS, 32'hFFFFFFFF);
    write(PAIR_COUNT, 32'hFFFFFFFF);
    write(BEAT_COUNT, 32'hFFFFFFFF);
    for (int i = 0; i < SLICES; i++) begin
      write(SLICE_STATUS + 12'(4 * i), 32'hFFFFFFFF);
    end
    foreach (unmapped[i]) begin
      write(unmapped[i], 32'hFFFFFFFF);
    end
    expect_register(ID, '1, ID_VALUE, "ID after writes");
    expect_register(CONTROL, '1, 32'h0, "CONTROL after writes elsewhere");
    expect_register(STATUS, '1, 32'h2, "STATUS after writes");
    expect_register(IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after W1C of clear bits");
    expect_register(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after writes elsewhere");
    expect_register(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after writes");
    expect_register(BEAT_COUNT, '1, 32'h0, "BEAT_COUNT after writes");
    for (int i = 0; i < SLICES; i++) begin
      expect_register(SLICE_STATUS + 12'(4 * i), '1, 32'h6, $sformatf("SLICE_STATUS%0d after writes", i));
    end
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], '1, 32'h0, "unmapped address after a write");
    end

    // nothing is accepted while run is 0
    stream_to(int'(info[0]));
    step(100);
    if (u_source.accepted != 0) begin
      fail($sformatf("%0d input beats accepted with run 0", u_source.accepted));
    end

    // a little traffic for the counters and flags, with run cleared in mid-packet
    write(CONTROL, RUN);
    wait_accepted(20, 5000, "registers");
    write(CONTROL, 32'h0);
    step(100);
    if (u_source.last_accept > u_lite.b_cycle + 4) begin
      fail($sformatf("input beat accepted in core cycle %0d, more than 4 cycles after the response to run = 0 in cycle %0d",
                     u_source.last_accept, u_lite.b_cycle));
    end
    write(CONTROL, RUN);
    wait_accepted(int'(info[0]), 50000, "registers");
    wait_group(0, segment_word(0, 2), 50000, "registers");
    check_group_complete(0);
    wait_idle(2000, "registers");
    check_counters("registers");
    expect_register(STATUS, '1, 32'h2, "STATUS when idle");
    expect_register(IRQ_STATUS, '1, PAIR_DONE | TABLE_LOADED, "IRQ_STATUS after traffic");
    expect_irq(1'b0, "flags set, none enabled");
    write(IRQ_ENABLE, 32'h2);
    expect_irq(1'b0, "flags set, framing_error enabled");
    write(IRQ_ENABLE, 32'h4);
    expect_irq(1'b1, "table_loaded set and enabled");
    write(IRQ_STATUS, PAIR_DONE);
    expect_register(IRQ_STATUS, '1, TABLE_LOADED, "W1C of pair_done alone");
    expect_irq(1'b1, "table_loaded still set");
    write(IRQ_STATUS, TABLE_LOADED);
    expect_register(IRQ_STATUS, '1, 32'h0, "W1C of table_loaded");
    expect_irq(1'b0, "all flags clear");
    check_buffers(0, "after one batch");

    // a read and a write of one register accepted in one cycle return the old value
    for (int round = 0; round < 2; round++) begin
      logic [11:0] address;
      logic [31:0] value;
      longint write_cycle;
      address = round == 0 ? IRQ_ENABLE : CONTROL;
      value = round == 0 ? 32'h3 : RUN;
      read(address, old);
      to_lite_edge();
      fork
        u_lite.write(address, value, written);
        u_lite.read(address, data, done);
      join
      write_cycle = u_lite.aw_cycle > u_lite.w_cycle ? u_lite.aw_cycle : u_lite.w_cycle;
      if (!written || !done) begin
        fail($sformatf("read and write of 0x%03h presented together: write done %b, read done %b", address, written, done));
      end else if (write_cycle == u_lite.read_accept_cycle) begin
        if (data !== old) begin
          fail($sformatf("read of 0x%03h accepted with a write in core cycle %0d gave %08h, expected the old value %08h",
                         address, write_cycle, data, old));
        end
      end else begin
        note($sformatf("read and write of 0x%03h presented together were accepted in core cycles %0d and %0d, not one cycle",
                       address, u_lite.read_accept_cycle, write_cycle));
        if (u_lite.read_accept_cycle > u_lite.b_cycle && data !== value) begin
          fail($sformatf("read of 0x%03h accepted after the write's response gave %08h, expected %08h", address, data, value));
        end
      end
      expect_register(address, '1, value, "register after the write beside a read");
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR %t %s: watchdog, no verdict after %0d core cycles", $realtime, test_name, watchdog_cycles);
      $display("BENCH FAIL %s: time-out", test_name);
      $finish;
    end
  end

  // run

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    note($sformatf("seed %0d, clk period %.3f ns, LANES %0d", seed, period_ns, LANES));

    case (test_name)
      "workload": begin
        watchdog_cycles = 400000;
        test_workload();
      end
      "random": test_stream("random", 1, 70, 200000);
      "backpressure": test_backpressure();
      "dd": test_dd();
      "reset_core": test_reset_core();
      "reset_lite": test_reset_lite();
      "events": test_events();
      "reload": test_reload();
      "release": test_stream("release", 1, 90, 200000);
      "framing": test_framing();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    finish_bench();
  end

endmodule
