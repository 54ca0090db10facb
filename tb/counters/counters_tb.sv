`timescale 1ns/1ps

// Traffic counters past bit 24, read at the ports of pifo_top.
//
// Every port takes descriptors and dequeue requests in every slot until it has
// accepted TRANSFERS of each, then drains, and the bench reads INSERTED,
// DEQUEUED, OCCUPANCY and the two ECC counters of each port over AXI. With the
// default of 2^24 + 4096, INSERTED and DEQUEUED carry into bit 24, which no run
// of the sign-off bench reaches (it accepts a few thousand descriptors a port).
// Each port carries one flow of 64-byte packets, so its ranks never fall and
// every pointer must come back in the order of acceptance, three cycles after
// its request. The bench uses only the top's ports.
module counters_tb;

  localparam int PORTS = 4;
  localparam int DEQUEUE_LATENCY = 3;
  localparam int AXI_TIMEOUT = 4000;
  localparam int DRAIN_TIMEOUT = 10000;
  localparam longint DEFAULT_TRANSFERS = 64'h0100_0000 + 4096;

  localparam int REG_CTRL = 0;
  localparam int REG_INSERTED = 1;
  localparam int REG_DEQUEUED = 2;
  localparam int REG_OCCUPANCY = 3;
  localparam int REG_ECC_CORRECTED = 5;
  localparam int REG_ECC_UNCORRECTED = 6;

  real period_ns;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  longint cycle;

  logic [3:0]   in_valid;
  logic [3:0]   in_ready;
  logic [191:0] in_desc;
  logic [3:0]   deq_req_valid;
  logic [3:0]   deq_req_ready;
  logic [3:0]   deq_ptr_valid;
  logic [63:0]  deq_ptr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         test_mode;
  logic         scan_en;
  logic [75:0]  scan_in;
  logic [75:0]  scan_out;

  pifo_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_ptr_valid(deq_ptr_valid),
    .deq_ptr(deq_ptr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // core_clk from the period, axi_clk at half its rate, 40 ps behind
  initial begin
    period_ns = 1.1199;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    #(0.040);
    axi_clk = ~axi_clk;
  end

  always @(posedge core_clk) cycle = cycle + 1;

  // traffic state
  longint      transfers;
  bit          inserting;
  bit          dequeuing;
  longint      inserted[PORTS];
  longint      dequeued[PORTS];
  longint      returned[PORTS];
  logic [15:0] waiting[PORTS][$];
  longint      requested[PORTS][$];

  function automatic logic [15:0] pointer_of(int p, longint count);
    return 16'(count * 64'h9E37 + longint'(p) * 64'h3C5);
  endfunction

  function automatic logic [47:0] descriptor(int p, longint count);
    logic [47:0] desc;
    desc = '0;
    desc[15:0] = pointer_of(p, count);
    desc[26:16] = 11'(p);
    desc[40:27] = 14'd64;
    return desc;
  endfunction

  // inputs change on the falling edge; a transfer pairs the value driven here with
  // this cycle's ready, which does not depend on the valid
  always @(negedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (deq_ptr_valid[p]) begin
        if (requested[p].size() == 0 || waiting[p].size() == 0) begin
          fail($sformatf("port %0d: pointer %04h with no request or descriptor outstanding", p, deq_ptr[16*p +: 16]));
        end else begin
          longint latency;
          logic [15:0] expected;
          latency = cycle - requested[p].pop_front();
          expected = waiting[p].pop_front();
          if (latency != DEQUEUE_LATENCY) fail($sformatf("port %0d: pointer %0d cycles after its request", p, latency));
          if (deq_ptr[16*p +: 16] !== expected) begin
            fail($sformatf("port %0d: pointer %04h, expected %04h (descriptor %0d)", p, deq_ptr[16*p +: 16], expected, returned[p]));
          end
          returned[p]++;
        end
      end
      if (requested[p].size() > 0 && cycle - requested[p][0] > DEQUEUE_LATENCY) begin
        fail($sformatf("port %0d: no pointer for the request of cycle %0d", p, requested[p][0]));
        void'(requested[p].pop_front());
      end

      in_valid[p] = inserting && inserted[p] < transfers;
      in_desc[48*p +: 48] = descriptor(p, inserted[p]);
      deq_req_valid[p] = dequeuing && dequeued[p] < transfers;
      if (in_valid[p] && in_ready[p]) begin
        waiting[p].push_back(pointer_of(p, inserted[p]));
        inserted[p]++;
      end
      if (deq_req_valid[p] && deq_req_ready[p]) begin
        requested[p].push_back(cycle);
        dequeued[p]++;
      end
    end
  end

  // AXI, one access at a time
  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    waited = 0;
    while ((axi_awvalid || axi_wvalid) && waited < AXI_TIMEOUT) begin
      bit address_taken;
      bit data_taken;
      @(posedge axi_clk);
      waited++;
      address_taken = axi_awvalid && axi_awready;
      data_taken = axi_wvalid && axi_wready;
      @(negedge axi_clk);
      if (address_taken) axi_awvalid = 0;
      if (data_taken) axi_wvalid = 0;
    end
    axi_bready = 1;
    while (!axi_bvalid && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
    end
    @(negedge axi_clk);
    axi_bready = 0;
    if (waited >= AXI_TIMEOUT) fail($sformatf("write to %04h not answered within %0d AXI cycles", address, AXI_TIMEOUT));
    else if (axi_bresp !== 2'b00) fail($sformatf("write to %04h answered %0b", address, axi_bresp));
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data);
    int waited;
    data = 'x;
    @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!axi_arready && waited < AXI_TIMEOUT);
    @(negedge axi_clk);
    axi_arvalid = 0;
    axi_rready = 1;
    while (!axi_rvalid && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
    end
    data = axi_rdata;
    if (waited >= AXI_TIMEOUT) fail($sformatf("read of %04h not answered within %0d AXI cycles", address, AXI_TIMEOUT));
    else if (axi_rresp !== 2'b00) fail($sformatf("read of %04h answered %0b", address, axi_rresp));
    @(negedge axi_clk);
    axi_rready = 0;
  endtask

  function automatic logic [15:0] port_address(int p, int index);
    return 16'(16'h0100 + 16'h40 * p + 4 * index);
  endfunction

  task automatic expect_register(int p, int index, string name, logic [31:0] expected);
    logic [31:0] data;
    axi_read(port_address(p, index), data);
    $display("port %0d %-15s %08h", p, name, data);
    if (data !== expected) fail($sformatf("port %0d %s reads %08h, expected %08h", p, name, data, expected));
  endtask

  initial begin
    longint limit;
    longint progress;
    int waited;
    cycle = 0;
    errors = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    in_valid = '0;
    in_desc = '0;
    deq_req_valid = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    inserting = 0;
    dequeuing = 0;
    transfers = DEFAULT_TRANSFERS;
    void'($value$plusargs("transfers=%d", transfers));
    for (int p = 0; p < PORTS; p++) begin
      inserted[p] = 0;
      dequeued[p] = 0;
      returned[p] = 0;
    end

    repeat (24) @(negedge core_clk);
    @(negedge axi_clk);
    axi_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;

    // the slave takes these once the reset sweep has ended
    for (int p = 0; p < PORTS; p++) axi_write(port_address(p, REG_CTRL), 32'd1);
    $display("ports enabled at cycle %0d, %0d transfers each way per port", cycle, transfers);

    // one insert and one dequeue per slot once the first descriptors are visible;
    // the watchdog allows twice that
    inserting = 1;
    dequeuing = 1;
    limit = cycle + 6 * transfers + 100000;
    progress = 64'h0040_0000;
    while (cycle < limit) begin
      bit done;
      repeat (3000) @(negedge core_clk);
      done = 1;
      for (int p = 0; p < PORTS; p++) done &= inserted[p] >= transfers && dequeued[p] >= transfers;
      if (inserted[0] >= progress) begin
        $display("cycle %0d: inserted %0d %0d %0d %0d", cycle, inserted[0], inserted[1], inserted[2], inserted[3]);
        progress += 64'h0040_0000;
      end
      if (done || errors > 20) break;
    end
    inserting = 0;
    dequeuing = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (inserted[p] != transfers || dequeued[p] != transfers) begin
        fail($sformatf("port %0d took %0d descriptors and %0d requests by cycle %0d, expected %0d of each",
                       p, inserted[p], dequeued[p], cycle, transfers));
      end
    end
    waited = 0;
    while (waited < DRAIN_TIMEOUT) begin
      bit quiet;
      @(negedge core_clk);
      waited++;
      quiet = 1;
      for (int p = 0; p < PORTS; p++) quiet &= requested[p].size() == 0;
      if (quiet) break;
    end
    repeat (100) @(negedge core_clk);

    for (int p = 0; p < PORTS; p++) begin
      if (returned[p] != transfers) fail($sformatf("port %0d returned %0d pointers, expected %0d", p, returned[p], transfers));
      expect_register(p, REG_INSERTED, "INSERTED", 32'(inserted[p]));
      expect_register(p, REG_DEQUEUED, "DEQUEUED", 32'(dequeued[p]));
      expect_register(p, REG_OCCUPANCY, "OCCUPANCY", 32'(inserted[p] - dequeued[p]));
      expect_register(p, REG_ECC_CORRECTED, "ECC_CORRECTED", 32'd0);
      expect_register(p, REG_ECC_UNCORRECTED, "ECC_UNCORRECTED", 32'd0);
    end
    $display("%0d core_clk cycles", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL after %0d errors", errors);
    $finish;
  end

endmodule
