module je_lite_master (
  input  logic        clk,
  input  logic        lite_clk,
  input  longint      cycle,
  input  logic        lite_rst_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 2000;

  int errors = 0;
  logic [3:0] write_strobe = 4'hF;

  // lite cycles by which AW leads W in the next writes (negative: W first)
  int address_lead = 0;

  // lite cycles for which bready and rready stay low after a request is offered
  int response_delay = 0;

  // requests from the tasks; reads queue up and are numbered in order
  bit write_request = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [11:0] read_queue [$];
  int reads_requested = 0;

  // completions and the core cycle of each lite edge with a handshake
  int b_count = 0;
  int r_count = 0;
  int resets = 0;
  logic [1:0] last_bresp = '0;
  logic [31:0] read_data [int];
  logic [1:0] read_response [int];
  longint aw_cycle = 0;
  longint w_cycle = 0;
  longint b_cycle = 0;
  longint read_accept_cycle = 0;
  longint read_before_cycle = 0;

  bit in_reset = 1;
  bit write_open = 0;
  int open_reads = 0;
  int hold = 0;
  bit aw_fire = 0;
  bit w_fire = 0;
  bit b_fire = 0;
  bit ar_fire = 0;
  bit r_fire = 0;
  int aw_wait = 0;
  int w_wait = 0;
  bit drop = 0;
  logic [1:0] bresp_taken;
  logic [1:0] rresp_taken;
  logic [31:0] rdata_taken;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = 4'hF;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  task automatic report(input string text);
    errors++;
    $display("ERROR %t axi-lite: %s", $realtime, text);
  endtask

  always @(posedge lite_clk) begin
    in_reset = !lite_rst_n;
  end

  // runs on the falling clk edge before each lite_clk edge: takes the
  // handshakes of the lite edge before, then drives and samples for the next.
  always @(negedge clk) begin
    if (cycle % 2 == 1) begin

      // an open transaction is dropped, a request not yet offered waits
      if (in_reset || drop) begin
        if (!drop && (write_open || open_reads > 0 || arvalid)) begin
          resets++;
        end
        r_count += open_reads + int'(arvalid);
        drop = 0;
        write_open = 0;
        open_reads = 0;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        arvalid = 1'b0;
        rready = 1'b0;
        aw_wait = 0;
        w_wait = 0;
        aw_fire = 0;
        w_fire = 0;
        b_fire = 0;
        ar_fire = 0;
        r_fire = 0;
      end else begin

        // handshakes at the last lite edge
        if (aw_fire) begin
          awvalid = 1'b0;
          aw_cycle = cycle - 1;
        end
        if (w_fire) begin
          wvalid = 1'b0;
          w_cycle = cycle - 1;
        end
        if (b_fire) begin
          write_open = 0;
          b_cycle = cycle - 1;
          last_bresp = bresp_taken;
          b_count++;
        end
        if (ar_fire) begin
          arvalid = 1'b0;
          open_reads++;
          read_before_cycle = read_accept_cycle;
          read_accept_cycle = cycle - 1;
        end
        if (r_fire) begin
          read_data[r_count] = rdata_taken;
          read_response[r_count] = rresp_taken;
          open_reads--;
          r_count++;
        end

        // new requests
        if (write_request && !write_open) begin
          write_request = 0;
          write_open = 1;
          awaddr = write_address;
          wdata = write_data;
          wstrb = write_strobe;
          aw_wait = address_lead < 0 ? 1 - address_lead : 1;
          w_wait = address_lead > 0 ? 1 + address_lead : 1;
          hold = response_delay;
        end
        if (aw_wait > 0) begin
          aw_wait--;
          awvalid = aw_wait == 0;
        end
        if (w_wait > 0) begin
          w_wait--;
          wvalid = w_wait == 0;
        end
        if (!arvalid && read_queue.size() > 0) begin
          araddr = read_queue.pop_front();
          arvalid = 1'b1;
          hold = response_delay;
        end
        if (hold > 0) begin
          hold--;
        end
        bready = write_open && hold == 0;
        rready = (open_reads > 0 || arvalid) && hold == 0;

        // responses that no request asked for
        if ($isunknown({bvalid, rvalid, awready, wready, arready})) begin
          report("a handshake output of the slave is unknown");
        end
        if (bvalid && !write_open) begin
          report("bvalid without an open write");
        end
        if (rvalid && open_reads == 0) begin
          report("rvalid without an accepted read");
        end

        aw_fire = awvalid && awready;
        w_fire = wvalid && wready;
        b_fire = bvalid && bready;
        ar_fire = arvalid && arready;
        r_fire = rvalid && rready;
        bresp_taken = bresp;
        rresp_taken = rresp;
        rdata_taken = rdata;
      end
    end
  end

  // returns done = 0 if lite_rst_n falls while the write is open, because the
  // bench stands in the same reset domain as the slave.
  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit done);
    int responses;
    int reset_mark;
    int waited;
    done = 0;
    responses = b_count;
    reset_mark = resets;
    waited = 0;
    write_address = address;
    write_data = data;
    write_request = 1;
    while (b_count == responses) begin
      @(posedge lite_clk);
      if (resets != reset_mark) begin
        return;
      end
      if (++waited > TIMEOUT) begin
        report($sformatf("write of 0x%03h: no response within %0d cycles (awvalid %b wvalid %b)", address, TIMEOUT, awvalid, wvalid));
        drop = 1;
        return;
      end
    end
    if (last_bresp !== 2'b00) begin
      report($sformatf("write of 0x%03h: response %0d, expected OKAY", address, last_bresp));
    end
    done = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int ticket;
    int reset_mark;
    int waited;
    done = 0;
    data = '0;
    ticket = reads_requested++;
    reset_mark = resets;
    waited = 0;
    read_queue.push_back(address);
    while (r_count <= ticket) begin
      @(posedge lite_clk);
      if (resets != reset_mark) begin
        return;
      end
      if (++waited > TIMEOUT) begin
        report($sformatf("read of 0x%03h: no response within %0d cycles (arvalid %b)", address, TIMEOUT, arvalid));
        drop = 1;
        return;
      end
    end
    data = read_data[ticket];
    if (read_response[ticket] !== 2'b00) begin
      report($sformatf("read of 0x%03h: response %0d, expected OKAY", address, read_response[ticket]));
    end
    if ($isunknown(data)) begin
      report($sformatf("read of 0x%03h: data %h has unknown bits", address, data));
    end
    done = 1;
  endtask

  // reads offered back to back, each while the ones before wait for rready
  task automatic read_many(input logic [11:0] addresses [], output logic [31:0] data [], output bit done);
    int ticket;
    int reset_mark;
    int waited;
    done = 0;
    data = new[addresses.size()];
    ticket = reads_requested;
    reads_requested += addresses.size();
    reset_mark = resets;
    waited = 0;
    foreach (addresses[i]) begin
      read_queue.push_back(addresses[i]);
    end
    while (r_count < ticket + addresses.size()) begin
      @(posedge lite_clk);
      if (resets != reset_mark) begin
        return;
      end
      if (++waited > TIMEOUT) begin
        report($sformatf("%0d reads in a row: %0d responses within %0d cycles", addresses.size(), r_count - ticket, TIMEOUT));
        drop = 1;
        return;
      end
    end
    foreach (data[i]) begin
      data[i] = read_data[ticket + i];
    end
    done = 1;
  endtask

endmodule
