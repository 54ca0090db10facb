`timescale 1ns/1ps

module pifo_tb;

  import pifo_model_pkg::*;

  localparam int RESET_GRACE = 12;
  localparam int RESET_REACH = 4;
  localparam int READY_SLACK = 96;
  localparam int AXI_TIMEOUT = 4000;
  localparam int QUIET_CYCLES = 150;
  localparam int MAX_HYPOTHESES = 256;
  localparam int ERROR_LIMIT = 20;

  localparam int REGION_GLOBAL = 0;
  localparam int REGION_PORT = 1;
  localparam int REGION_FLOW = 2;
  localparam int REGION_NONE = 3;

  localparam int REG_CTRL = 0;
  localparam int REG_INSERTED = 1;
  localparam int REG_DEQUEUED = 2;
  localparam int REG_OCCUPANCY = 3;
  localparam int REG_VTIME = 4;
  localparam int REG_ECC_CORRECTED = 5;
  localparam int REG_ECC_UNCORRECTED = 6;
  localparam int REG_ECC_FLOW = 7;
  localparam int REG_ECC_INJECT = 8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // clocks and resets
  real period_ns;
  real axi_lag_ns;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  longint cycle;

  // design ports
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

  // failures
  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // clock generation
  initial begin
    period_ns = 1.1199;
    axi_lag_ns = 0.040;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // axi_clk rises on every second core edge, late by the lag
  always @(posedge core_clk) begin
    #(axi_lag_ns);
    axi_clk = ~axi_clk;
  end

  always @(posedge core_clk) cycle = cycle + 1;

  // reference models, one list of candidates per port
  port_model models[PORTS][$];

  // port state seen by the bench
  bit          phase_known[PORTS];
  int          phase[PORTS];
  int          unready[PORTS];
  bit          enable_known[PORTS];
  bit          enable_value[PORTS];
  longint      requests[PORTS][$];
  longint      last_activity[PORTS];
  longint      reset_start;
  longint      reset_release;
  logic [31:0] scratch;

  // traffic settings
  int          in_rate[PORTS];
  int          deq_rate[PORTS];
  int          flow_first[PORTS];
  int          flow_count[PORTS];
  int          flow_favor[PORTS];
  int          length_min[PORTS];
  int          length_max[PORTS];
  logic [47:0] script[PORTS][$];
  longint      pointer_count[PORTS];
  bit          offer[PORTS];
  logic [47:0] offer_desc[PORTS];
  bit          deq_offer[PORTS];
  bit          offer_scripted[PORTS];
  longint      dequeue_cycle[PORTS];
  longint      insert_cycle[PORTS];
  logic [15:0] insert_pointer[PORTS];

  // measurements
  bit     measuring;
  longint last_insert[PORTS];
  longint last_extract[PORTS];
  longint gap_max;
  int     latency_max;
  longint accepted_total;
  longint dequeued_total;

  // the one AXI access in flight, as the core side sees it
  typedef struct {
    bit          active;
    bit          write;
    int          region;
    int          port;
    int          index;
    logic [31:0] data;
    bit          applies;
    longint      opened;
    longint      closing;
    bit          closed;
  } window_t;

  window_t window;
  bit      axi_abort;
  int      axi_resets;
  int      accesses_taken;
  longint  occupancy_low[PORTS];
  longint  occupancy_high[PORTS];

  // the partitions' invariants hold from their first reset on, and a gate-level
  // start from random or all-one states breaks them before it
  initial begin
    $assertoff;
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
    reset_start = 0;
    reset_release = -1;
    scratch = '0;
    measuring = 0;
    gap_max = 0;
    latency_max = 0;
    accepted_total = 0;
    dequeued_total = 0;
    window = '{default: 0};
    axi_abort = 0;
    axi_resets = 0;
    accesses_taken = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_model fresh;
      fresh = new();
      models[p].push_back(fresh);
      phase_known[p] = 0;
      phase[p] = 0;
      unready[p] = 0;
      enable_known[p] = 1;
      enable_value[p] = 0;
      last_activity[p] = 0;
      in_rate[p] = 0;
      deq_rate[p] = 0;
      flow_first[p] = 0;
      flow_count[p] = 16;
      flow_favor[p] = 0;
      length_min[p] = 64;
      length_max[p] = 64;
      pointer_count[p] = 0;
      offer[p] = 0;
      offer_desc[p] = '0;
      deq_offer[p] = 0;
      took_insert[p] = 0;
      took_dequeue[p] = 0;
      offer_scripted[p] = 0;
      dequeue_cycle[p] = -1;
      insert_cycle[p] = -1;
      insert_pointer[p] = '0;
      last_insert[p] = -1;
      last_extract[p] = -1;
      occupancy_low[p] = 0;
      occupancy_high[p] = 0;
    end
  end

  // keep the candidates that agree with what the design did
  function automatic void prune(int p, bit agree[$], string what);
    port_model kept[$];
    foreach (agree[i]) begin
      if (agree[i]) kept.push_back(models[p][i]);
    end
    if (kept.size() == 0) begin
      fail($sformatf("port %0d: %s", p, what));
      return;
    end
    models[p] = kept;
    merge(p);
  endfunction

  // candidates are merged only outside a flow access, whose read check still needs their histories
  function automatic void merge(int p);
    port_model kept[$];
    if (window.active && window.region == REGION_FLOW && window.port == p) return;
    foreach (models[p][i]) begin
      bit seen;
      seen = 0;
      foreach (kept[k]) begin
        if (!seen && kept[k].same_as(models[p][i])) seen = 1;
      end
      if (!seen) kept.push_back(models[p][i]);
    end
    models[p] = kept;
  endfunction

  function automatic void reset_port_state();
    for (int p = 0; p < PORTS; p++) begin
      port_model fresh;
      fresh = new();
      models[p].delete();
      models[p].push_back(fresh);
      phase_known[p] = 0;
      unready[p] = 0;
      enable_known[p] = 1;
      enable_value[p] = 0;
      requests[p].delete();
      last_insert[p] = -1;
      last_extract[p] = -1;
    end
    scratch = '0;
  endfunction

  // descriptors

  // an odd multiplier keeps every pointer of a port unique for 65536 packets
  function automatic logic [15:0] next_pointer(int p);
    logic [15:0] value;
    value = 16'(pointer_count[p] * 64'h9E37 + p * 64'h3C5);
    pointer_count[p]++;
    return value;
  endfunction

  function automatic logic [47:0] make_desc(int p, int flow, int length);
    logic [47:0] desc;
    desc[15:0] = next_pointer(p);
    desc[26:16] = 11'(flow);
    desc[40:27] = 14'(length);
    desc[47:41] = 7'($urandom);
    return desc;
  endfunction

  function automatic int count_true(bit flags[$]);
    int total;
    total = 0;
    foreach (flags[i]) total += int'(flags[i]);
    return total;
  endfunction

  function automatic bit in_flow_window(int p);
    if (!window.active || window.region != REGION_FLOW || window.port != p) return 0;
    if (window.opened == 0 || cycle < window.opened) return 0;
    return !window.closed || cycle <= window.closing + 1;
  endfunction

  function automatic void close_window();
    int p;
    p = window.port;
    window.closed = 1;
    if (reset_start >= window.opened) return;
    if (window.region == REGION_PORT && window.index == REG_CTRL && window.write) begin
      enable_known[p] = 1;
      if (window.applies) enable_value[p] = window.data[0];
    end
    if (!window.write || !window.applies) return;
    case (window.region)
      REGION_GLOBAL: scratch = window.data;
      REGION_PORT: begin
        if (window.index == REG_ECC_INJECT) begin
          foreach (models[p][i]) models[p][i].inject = {window.data[17:16], 2'b00, window.data[13:8], 2'b00, window.data[5:0]};
        end
      end
      REGION_FLOW: begin
        foreach (models[p][i]) begin
          if (!models[p][i].cost_applied) models[p][i].queue_cost_write(cycle, 11'(window.index), window.data[5:0]);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void check_pointer(int p);
    longint accepted;
    int latency;
    logic [15:0] pointer;
    bit agree[$];
    pointer = deq_ptr[16*p +: 16];
    if (deq_ptr_valid[p]) begin
      last_activity[p] = cycle;
      if (requests[p].size() == 0) begin
        fail($sformatf("port %0d: pointer %04h with no dequeue request", p, pointer));
        return;
      end
      accepted = requests[p].pop_front();
      latency = int'(cycle - accepted);
      if (latency > latency_max) latency_max = latency;
      assert (latency <= DEQUEUE_LATENCY_MAX) else $error("port %0d: dequeue latency %0d cycles", p, latency);
      if (latency != DEQUEUE_LATENCY) fail($sformatf("port %0d: pointer came %0d cycles after its request, not %0d", p, latency, DEQUEUE_LATENCY));
      foreach (models[p][i]) agree.push_back(models[p][i].expected.size() > 0 && models[p][i].expected[0] === pointer);
      if (count_true(agree) == 0) begin
        fail($sformatf("port %0d: pointer %04h, model expects %04h (request in cycle %0d)", p, pointer,
                       models[p][0].expected.size() ? models[p][0].expected[0] : 16'hxxxx, accepted));
      end else begin
        prune(p, agree, "");
      end
      foreach (models[p][i]) begin
        if (models[p][i].expected.size() > 0) void'(models[p][i].expected.pop_front());
      end
    end
    if (requests[p].size() > 0 && cycle - requests[p][0] > DEQUEUE_LATENCY_MAX) begin
      fail($sformatf("port %0d: no pointer within %0d cycles of the request in cycle %0d", p, DEQUEUE_LATENCY_MAX, requests[p][0]));
      void'(requests[p].pop_front());
      foreach (models[p][i]) begin
        if (models[p][i].expected.size() > 0) void'(models[p][i].expected.pop_front());
      end
    end
  endfunction

  function automatic void check_ready(int p);
    bit may_in;
    bit must_in;
    bit may_deq;
    bit must_deq;
    bit disabled;
    bit enabled;
    longint occupancy;
    longint visible;

    occupancy = models[p][0].occupancy();
    visible = models[p][0].visible(cycle);
    disabled = enable_known[p] && !enable_value[p];
    enabled = enable_known[p] && enable_value[p];
    may_in = !disabled && occupancy < CAPACITY;
    must_in = enabled && occupancy < CAPACITY && !in_flow_window(p);
    may_deq = !disabled && visible > 0;
    must_deq = enabled && visible > 0;

    if (!phase_known[p] && (in_ready[p] || deq_req_ready[p])) begin
      phase_known[p] = 1;
      phase[p] = int'(cycle % 3);
    end

    if (!phase_known[p]) begin
      unready[p] = (must_in || must_deq) ? unready[p] + 1 : 0;
      if (unready[p] == 4) fail($sformatf("port %0d: no ready although the port can take a transfer", p));
      return;
    end

    if (int'(cycle % 3) != phase[p]) begin
      if (in_ready[p] || deq_req_ready[p]) fail($sformatf("port %0d: ready outside the transfer cycle of the slot", p));
      return;
    end

    if (in_ready[p] && !may_in) fail($sformatf("port %0d: in_ready high with occupancy %0d, enable %0d", p, occupancy, enable_value[p]));
    if (!in_ready[p] && must_in) fail($sformatf("port %0d: in_ready low with occupancy %0d and the port enabled", p, occupancy));
    if (deq_req_ready[p] && !may_deq) fail($sformatf("port %0d: deq_req_ready high with %0d visible descriptors, enable %0d", p, visible, enable_value[p]));
    if (!deq_req_ready[p] && must_deq) fail($sformatf("port %0d: deq_req_ready low with %0d visible descriptors", p, visible));
  endfunction

  function automatic void take_dequeue(int p);
    entry_t entry;
    dequeued_total++;
    last_activity[p] = cycle;
    dequeue_cycle[p] = cycle;
    requests[p].push_back(cycle);
    foreach (models[p][i]) void'(models[p][i].dequeue(cycle, entry));
    if (measuring) begin
      if (last_extract[p] >= 0 && cycle - last_extract[p] > gap_max) gap_max = cycle - last_extract[p];
      last_extract[p] = cycle;
    end
  endfunction

  function automatic void take_insert(int p, logic [47:0] desc);
    port_model forks[$];
    accepted_total++;
    last_activity[p] = cycle;
    insert_cycle[p] = cycle;
    insert_pointer[p] = desc[15:0];
    if (window.active && window.write && window.applies && window.region == REGION_FLOW && window.port == p
        && window.index == int'(desc[26:16]) && window.opened > 0 && cycle >= window.opened && !window.closed) begin
      foreach (models[p][i]) begin
        if (!models[p][i].cost_applied) begin
          port_model other;
          other = models[p][i].copy();
          other.queue_cost_write(cycle, 11'(window.index), window.data[5:0]);
          forks.push_back(other);
        end
      end
      foreach (forks[i]) models[p].push_back(forks[i]);
      merge(p);
      if (models[p].size() > MAX_HYPOTHESES) begin
        fail($sformatf("port %0d: %0d candidate orders after a cost write, too many to follow", p, models[p].size()));
        models[p] = models[p][0:MAX_HYPOTHESES - 1];
      end
    end
    foreach (models[p][i]) models[p][i].accept(cycle, desc);
    if (measuring) begin
      if (last_insert[p] >= 0 && cycle - last_insert[p] > gap_max) gap_max = cycle - last_insert[p];
      last_insert[p] = cycle;
    end
  endfunction

  function automatic void drive(int p, bit inserted, bit extracted);
    int flow;
    int length;
    if (inserted || !offer[p]) begin
      offer[p] = 0;
      offer_scripted[p] = 0;
      if (script[p].size() > 0) begin
        logic [47:0] desc;
        desc = script[p].pop_front();
        desc[15:0] = next_pointer(p);
        offer[p] = 1;
        offer_scripted[p] = 1;
        offer_desc[p] = desc;
      end else if (in_rate[p] > 0 && int'($urandom_range(99, 0)) < in_rate[p]) begin
        flow = flow_first[p] + int'($urandom_range(flow_count[p] - 1, 0));
        if (int'($urandom_range(99, 0)) < flow_favor[p]) flow = flow_first[p];
        length = length_min[p] + int'($urandom_range(length_max[p] - length_min[p], 0));
        offer[p] = 1;
        offer_desc[p] = make_desc(p, flow, length);
      end
    end
    if (extracted || !deq_offer[p]) begin
      deq_offer[p] = deq_rate[p] > 0 && int'($urandom_range(99, 0)) < deq_rate[p];
    end
    in_valid[p] = offer[p];
    in_desc[48*p +: 48] = offer[p] ? offer_desc[p] : 48'h0;
    deq_req_valid[p] = deq_offer[p];
  endfunction

  bit took_insert[PORTS];
  bit took_dequeue[PORTS];

  // inputs change on the falling edge, so a transfer pairs the value driven here with this cycle's ready
  always @(negedge core_clk) begin
    bit judged;
    if (window.active && window.closing > 0 && !window.closed && cycle >= window.closing) close_window();
    for (int p = 0; p < PORTS; p++) begin
      judged = cycle >= reset_start + RESET_GRACE;
      if (judged) begin
        check_pointer(p);
        check_ready(p);
      end

      drive(p, took_insert[p], took_dequeue[p]);
      took_insert[p] = in_valid[p] && in_ready[p];
      took_dequeue[p] = deq_req_valid[p] && deq_req_ready[p];

      // the slices see a reset some cycles after the pin, so transfers in that gap are lost unjudged
      if (judged) begin
        if (took_dequeue[p]) take_dequeue(p);
        foreach (models[p][i]) models[p][i].advance(cycle);
        if (took_insert[p]) take_insert(p, in_desc[48*p +: 48]);
        if (models[p][0].occupancy() < occupancy_low[p]) occupancy_low[p] = models[p][0].occupancy();
        if (models[p][0].occupancy() > occupancy_high[p]) occupancy_high[p] = models[p][0].occupancy();
      end
    end
  end

  // axi monitor: responses only for accesses in flight, held until taken
  int     writes_open;
  int     address_taken;
  int     data_taken;
  int     reads_open;
  logic   held_bvalid;
  logic   held_rvalid;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  longint core_ready_cycle;

  initial begin
    writes_open = 0;
    address_taken = 0;
    data_taken = 0;
    reads_open = 0;
    held_bvalid = 0;
    held_rvalid = 0;
    held_bresp = '0;
    held_rresp = '0;
    held_rdata = '0;
    core_ready_cycle = -1;
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_taken = 0;
      data_taken = 0;
      writes_open = 0;
      reads_open = 0;
      held_bvalid = 0;
      held_rvalid = 0;
    end else begin
      if (held_bvalid && (!axi_bvalid || axi_bresp != held_bresp)) fail("bvalid or bresp changed before bready");
      if (held_rvalid && (!axi_rvalid || axi_rresp != held_rresp || axi_rdata != held_rdata)) fail("rvalid, rresp or rdata changed before rready");
      if (axi_bvalid && writes_open == 0) fail("write response with no write in flight");
      if (axi_awready && (address_taken > 0 || writes_open > 0 || reads_open > 0)) fail("awready high while a transaction is open");
      if (axi_wready && (data_taken > 0 || writes_open > 0 || reads_open > 0)) fail("wready high while a transaction is open");
      if (axi_arready && (address_taken > 0 || data_taken > 0 || writes_open > 0 || reads_open > 0)) fail("arready high while a transaction is open");
      if (axi_rvalid && reads_open == 0) fail("read response with no read in flight");
      if ((axi_awvalid && axi_awready) || (axi_arvalid && axi_arready)) begin
        if (reset_release >= 0 && cycle < reset_release + SWEEP_CYCLES) fail("AXI access accepted before the flow-table sweep can have ended");
        if (!core_rst_n && cycle > reset_start + RESET_GRACE) fail("AXI access accepted during a core reset");
      end
      if (axi_awvalid && axi_awready) address_taken++;
      if (axi_wvalid && axi_wready) data_taken++;
      while (address_taken > 0 && data_taken > 0) begin
        address_taken--;
        data_taken--;
        writes_open++;
      end
      if (axi_arvalid && axi_arready) reads_open++;
      if (axi_bvalid && axi_bready && writes_open > 0) writes_open--;
      if (axi_rvalid && axi_rready && reads_open > 0) reads_open--;
      held_bvalid = axi_bvalid && !axi_bready;
      held_bresp = axi_bresp;
      held_rvalid = axi_rvalid && !axi_rready;
      held_rresp = axi_rresp;
      held_rdata = axi_rdata;
    end
  end

  // address decode as the register map gives it
  function automatic void decode(logic [15:0] address, output int region, output int port, output int index);
    region = REGION_NONE;
    port = 0;
    index = 0;
    if (address[1:0] != 0) return;
    if (address >= 16'h8000) begin
      region = REGION_FLOW;
      port = int'((address - 16'h8000) >> 13);
      index = int'(address[12:2]);
    end else if (address < 16'h0010) begin
      region = REGION_GLOBAL;
      index = int'(address[3:2]);
    end else if (address >= 16'h0100 && address < 16'h0200 && address[5:0] <= 6'h20) begin
      region = REGION_PORT;
      port = int'(address[7:6]);
      index = int'(address[5:2]);
    end
  endfunction

  function automatic logic [1:0] write_response(int region, int index, logic [3:0] strobe);
    if (region == REGION_NONE) return DECERR;
    if (strobe != 4'hF) return SLVERR;
    if (region == REGION_GLOBAL && index != 3) return SLVERR;
    if (region == REGION_PORT && index != REG_CTRL && index != REG_ECC_INJECT) return SLVERR;
    return OKAY;
  endfunction

  function automatic bit port_quiet(int p);
    if (cycle - last_activity[p] < QUIET_CYCLES) return 0;
    if (window.active && window.region == REGION_FLOW && window.port == p && window.opened > 0) return 0;
    return 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic open_window(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    int region;
    int port;
    int index;
    decode(address, region, port, index);
    window.active = 1;
    window.write = write;
    window.region = region;
    window.port = port;
    window.index = index;
    window.data = data;
    window.applies = write && write_response(region, index, strobe) == OKAY;
    window.opened = 0;
    window.closing = 0;
    window.closed = 0;
  endtask

  function automatic void mark_opened();
    window.opened = cycle;
    accesses_taken++;
    if (window.region == REGION_FLOW || window.region == REGION_PORT) begin
      occupancy_low[window.port] = models[window.port][0].occupancy();
      occupancy_high[window.port] = occupancy_low[window.port];
      foreach (models[window.port][i]) models[window.port][i].cost_applied = 0;
    end
    if (window.write && window.region == REGION_PORT && window.index == REG_CTRL) enable_known[window.port] = 0;
  endfunction

  int axi_delay_max;
  int axi_ready_delay_max;

  initial begin
    axi_delay_max = 3;
    axi_ready_delay_max = 3;
  end

  function automatic bit crossed_reset();
    return window.opened > 0 && reset_start >= window.opened;
  endfunction

  // an access caught by a core reset is answered SLVERR, unless its answer was already on the way
  function automatic void check_reset_answer(logic [15:0] address, logic [1:0] response, logic [31:0] data);
    if (window.closing < reset_start + RESET_REACH) return;
    if (response !== SLVERR || data !== 0) fail($sformatf("access to %04h in flight across a core reset answered %0b %08h, expected SLVERR and 0", address, response, data));
  endfunction

  task automatic pin_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    int resets_seen;
    resets_seen = axi_resets;
    address_done = 0;
    data_done = 0;
    response = 2'bxx;
    open_window(1, address, data, strobe);
    @(negedge axi_clk);
    fork
      begin
        int address_waited;
        repeat ($urandom_range(axi_delay_max, 0)) @(negedge axi_clk);
        axi_awaddr = address;
        axi_awvalid = 1;
        address_waited = 0;
        do begin
          @(posedge axi_clk);
          address_waited++;
        end while (!(axi_awready && axi_rst_n) && !axi_abort && address_waited < AXI_TIMEOUT);
        address_done = axi_awready && axi_rst_n && !axi_abort;
        if (address_done && data_done) mark_opened();
        @(negedge axi_clk);
        axi_awvalid = 0;
        axi_awaddr = 16'($urandom);
      end
      begin
        int data_waited;
        repeat ($urandom_range(axi_delay_max, 0)) @(negedge axi_clk);
        axi_wdata = data;
        axi_wstrb = strobe;
        axi_wvalid = 1;
        data_waited = 0;
        do begin
          @(posedge axi_clk);
          data_waited++;
        end while (!(axi_wready && axi_rst_n) && !axi_abort && data_waited < AXI_TIMEOUT);
        data_done = axi_wready && axi_rst_n && !axi_abort;
        if (address_done && data_done) mark_opened();
        @(negedge axi_clk);
        axi_wvalid = 0;
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
      end
    join
    if (axi_resets != resets_seen) return;
    if (!address_done || !data_done) begin
      fail($sformatf("write to %04h not accepted within %0d AXI cycles", address, AXI_TIMEOUT));
      window.active = 0;
      return;
    end

    repeat ($urandom_range(axi_ready_delay_max, 0)) @(negedge axi_clk);
    axi_bready = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(axi_bvalid && axi_rst_n) && !axi_abort && waited < AXI_TIMEOUT);
    if (axi_resets != resets_seen) return;
    if (!axi_bvalid) begin
      fail($sformatf("no write response for %04h", address));
      window.active = 0;
      return;
    end
    response = axi_bresp;
    window.closing = cycle;
    @(negedge axi_clk);
    axi_bready = 0;
    wait_cycles(2);

    if (crossed_reset()) check_reset_answer(address, response, 32'd0);
    else if (response !== write_response(window.region, window.index, strobe)) begin
      fail($sformatf("write of %08h to %04h answered %0b, expected %0b", data, address, response, write_response(window.region, window.index, strobe)));
    end
    window.active = 0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
  endtask

  // read data checked against the models, with ranges for counters that move under traffic
  function automatic void check_read(logic [15:0] address, logic [31:0] data, logic [1:0] response,
                                     longint inserted_low, longint dequeued_low, longint corrected_low, longint uncorrected_low);
    int region;
    int port;
    int index;
    bit agree[$];
    decode(address, region, port, index);
    if (region == REGION_NONE) begin
      if (response !== DECERR || data !== 0) fail($sformatf("read of %04h gave %0b %08h, expected DECERR and 0", address, response, data));
      return;
    end
    if (region == REGION_GLOBAL) begin
      logic [31:0] expected;
      case (index)
        0: expected = ID_VALUE;
        1: expected = CONFIG_VALUE;
        2: expected = 32'h1;
        default: expected = scratch;
      endcase
      if (index == 2) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!port_quiet(p)) expected[4 + p] = data[4 + p];
        end
      end
      if (response !== OKAY || data !== expected) fail($sformatf("read of %04h gave %0b %08h, expected OKAY %08h", address, response, data, expected));
      return;
    end
    if (region == REGION_FLOW) return;
    if (response !== OKAY) begin
      fail($sformatf("read of %04h answered %0b", address, response));
      return;
    end
    foreach (models[port][i]) begin
      port_model model;
      bit good;
      longint low;
      longint high;
      model = models[port][i];
      case (index)
        REG_CTRL: good = data == {31'd0, enable_value[port]};
        REG_INSERTED: good = data >= 32'(inserted_low) && data <= 32'(model.inserted);
        REG_DEQUEUED: good = data >= 32'(dequeued_low) && data <= 32'(model.dequeued);
        REG_OCCUPANCY: good = data[31:10] == 0 && longint'(data) >= occupancy_low[port] && longint'(data) <= occupancy_high[port];
        REG_VTIME: begin
          low = model.vtime_unwrapped_at(window.opened - VTIME_LAG - 1);
          high = model.vtime;
          good = data[31:16] == 0 && longint'(16'(data[15:0] - low[15:0])) <= high - low;
        end
        REG_ECC_CORRECTED: good = data >= 32'(corrected_low) && data <= 32'(model.ecc_corrected);
        REG_ECC_UNCORRECTED: good = data >= 32'(uncorrected_low) && data <= 32'(model.ecc_uncorrected);
        REG_ECC_FLOW: good = data == model.ecc_flow;
        REG_ECC_INJECT: good = data == {14'd0, model.inject};
        default: good = 0;
      endcase
      agree.push_back(good);
    end
    if (count_true(agree) == 0) begin
      fail($sformatf("read of %04h (port %0d register %0d) gave %08h; model: inserted %0d dequeued %0d vtime %04h corrected %0d uncorrected %0d flow %08h inject %05h",
                     address, port, index, data, models[port][0].inserted, models[port][0].dequeued, 16'(models[port][0].vtime),
                     models[port][0].ecc_corrected, models[port][0].ecc_uncorrected, models[port][0].ecc_flow, models[port][0].inject));
    end else begin
      prune(port, agree, "");
    end
  endfunction

  function automatic void check_flow_read(int p, int flow, logic [31:0] data, logic [1:0] response);
    bit agree[$];
    foreach (models[p][i]) begin
      port_model model;
      int flips;
      logic [31:0] word;
      model = models[p][i];
      flips = $countones(model.flips[flow]);
      word = model.flow_word(model.finish[flow], model.cost[flow]);
      if (flips >= 2) agree.push_back(response === SLVERR && $countones(data ^ word) <= 2);
      else agree.push_back(response === OKAY && model.flow_read_matches(11'(flow), data, window.opened, window.closing - 1)
                           && aged_in_time(model, data));
    end
    if (count_true(agree) == 0) begin
      fail($sformatf("port %0d flow %0d read %0b %08h, model word %08h (vtime %04h, %0d flipped bits)", p, flow, response, data,
                     models[p][0].flow_word(models[p][0].finish[flow], models[p][0].cost[flow]), 16'(models[p][0].vtime),
                     $countones(models[p][0].flips[flow])));
    end else begin
      prune(p, agree, "");
    end
    foreach (models[p][i]) models[p][i].read_flow(11'(flow));
  endfunction

  // the tag sweep keeps every stored tag within its bound of the virtual time
  function automatic bit aged_in_time(port_model model, logic [31:0] data);
    logic [15:0] age;
    age = model.vtime[15:0] - data[31:16];
    return age >= 16'h8000 || longint'(age) <= STALE_LIMIT;
  endfunction

  task automatic pin_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int region;
    int port;
    int index;
    int resets_seen;
    longint inserted_low;
    longint dequeued_low;
    longint corrected_low;
    longint uncorrected_low;
    data = 'x;
    response = 2'bxx;
    resets_seen = axi_resets;
    decode(address, region, port, index);
    open_window(0, address, 32'd0, 4'hF);
    @(negedge axi_clk);
    repeat ($urandom_range(axi_delay_max, 0)) @(negedge axi_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(axi_arready && axi_rst_n) && !axi_abort && waited < AXI_TIMEOUT);
    if (axi_resets != resets_seen) begin
      @(negedge axi_clk);
      axi_arvalid = 0;
      return;
    end
    if (!(axi_arready && axi_rst_n)) begin
      fail($sformatf("read of %04h not accepted within %0d AXI cycles", address, AXI_TIMEOUT));
      window.active = 0;
      return;
    end
    mark_opened();
    inserted_low = models[port][0].inserted;
    dequeued_low = models[port][0].dequeued;
    corrected_low = models[port][0].ecc_corrected;
    uncorrected_low = models[port][0].ecc_uncorrected;
    foreach (models[port][i]) begin
      if (models[port][i].inserted < inserted_low) inserted_low = models[port][i].inserted;
    end
    @(negedge axi_clk);
    axi_arvalid = 0;
    axi_araddr = 16'($urandom);
    repeat ($urandom_range(axi_ready_delay_max, 0)) @(negedge axi_clk);
    axi_rready = 1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(axi_rvalid && axi_rst_n) && !axi_abort && waited < AXI_TIMEOUT);
    if (axi_resets != resets_seen) return;
    if (!axi_rvalid) begin
      fail($sformatf("no read response for %04h", address));
      window.active = 0;
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    window.closing = cycle;
    @(negedge axi_clk);
    axi_rready = 0;
    wait_cycles(VTIME_LAG + 3);
    if (crossed_reset()) check_reset_answer(address, response, data);
    else if (region == REGION_FLOW) check_flow_read(port, index, data, response);
    else check_read(address, data, response, inserted_low, dequeued_low, corrected_low, uncorrected_low);
    window.active = 0;
  endtask

  // every access goes through one engine, so that the pin-level tasks are built once
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } command_t;

  command_t    commands[$];
  int          issued;
  int          completed;
  logic [31:0] answer_data;
  logic [1:0]  answer_response;

  initial begin
    command_t command;
    issued = 0;
    completed = 0;
    forever begin
      wait (commands.size() > 0);
      command = commands[0];
      if (command.write) begin
        pin_write(command.address, command.data, command.strobe, answer_response);
        answer_data = '0;
      end else begin
        pin_read(command.address, answer_data, answer_response);
      end
      void'(commands.pop_front());
      completed++;
    end
  end

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output logic [1:0] response);
    int ticket;
    commands.push_back('{write: write, address: address, data: data, strobe: strobe});
    issued++;
    ticket = issued;
    wait (completed >= ticket);
    read_data = answer_data;
    response = answer_response;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] ignored;
    axi_access(1, address, data, strobe, ignored, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_access(0, address, 32'd0, 4'hF, data, response);
  endtask

  task automatic read_register(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
  endtask

  function automatic logic [15:0] port_address(int p, int index);
    return 16'(16'h0100 + 16'h40 * p + 4 * index);
  endfunction

  function automatic logic [15:0] flow_address(int p, int flow);
    return 16'(16'h8000 + 16'h2000 * p + 4 * flow);
  endfunction

  task automatic read_port_registers(int p);
    for (int index = REG_CTRL; index <= REG_ECC_INJECT; index++) read_register(port_address(p, index));
  endtask

  task automatic set_enable(int p, bit value);
    write_register(port_address(p, REG_CTRL), {31'd0, value});
  endtask

  task automatic set_cost(int p, int flow, logic [5:0] value);
    write_register(flow_address(p, flow), {26'd0, value});
  endtask

  // reset sequences

  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0] response;
    longint accepted;
    int delay;
    delay = axi_delay_max;
    axi_delay_max = 0;
    axi_read(16'h0008, data, response);
    axi_delay_max = delay;
    accepted = window.opened;
    core_ready_cycle = accepted;
    if (accepted < reset_release + SWEEP_CYCLES || accepted > reset_release + SWEEP_CYCLES + READY_SLACK) begin
      fail($sformatf("first access after reset taken %0d cycles after the release, expected %0d to %0d",
                     accepted - reset_release, SWEEP_CYCLES, SWEEP_CYCLES + READY_SLACK));
    end
    $display("core ready %0d cycles after the reset release", accepted - reset_release);
  endtask

  task automatic start_up();
    if (reset_release >= 0) begin
      restart();
      return;
    end
    wait_cycles(24);
    @(negedge axi_clk);
    axi_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    $asserton;
    reset_release = cycle;
    wait_core_ready();
  endtask

  // a test that follows another in the same run starts from a core reset
  task automatic restart();
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, 0, 0);
      script[p].delete();
      flow_favor[p] = 0;
      offer[p] = 0;
      offer_scripted[p] = 0;
      deq_offer[p] = 0;
    end
    axi_delay_max = 3;
    axi_ready_delay_max = 3;
    axi_lag_ns = 0.040;
    wait_cycles(20);
    core_reset(10);
    wait_core_ready();
  endtask

  task automatic core_reset(int length);
    @(negedge core_clk);
    core_rst_n = 0;
    reset_start = cycle;
    reset_release = -1;
    reset_port_state();
    wait_cycles(length);
    core_rst_n = 1;
    reset_release = cycle;
  endtask

  // traffic helpers

  task automatic set_traffic(int p, int insert_percent, int dequeue_percent);
    in_rate[p] = insert_percent;
    deq_rate[p] = dequeue_percent;
  endtask

  task automatic set_flows(int p, int first, int count, int shortest, int longest);
    flow_first[p] = first;
    flow_count[p] = count;
    length_min[p] = shortest;
    length_max[p] = longest;
  endtask

  task automatic push_packet(int p, int flow, int length);
    logic [47:0] desc;
    desc = '0;
    desc[26:16] = 11'(flow);
    desc[40:27] = 14'(length);
    desc[47:41] = 7'($urandom);
    script[p].push_back(desc);
  endtask

  task automatic wait_scripts();
    int waited;
    waited = 0;
    for (int p = 0; p < PORTS; p++) begin
      while ((script[p].size() > 0 || offer_scripted[p]) && waited < 200000) begin
        wait_cycles(1);
        waited++;
      end
    end
    if (waited >= 200000) fail("scripted packets not taken");
  endtask

  task automatic drain(int p);
    int waited;
    in_rate[p] = 0;
    script[p].delete();
    deq_rate[p] = 100;
    waited = 0;
    while ((models[p][0].occupancy() > 0 || requests[p].size() > 0 || offer[p]) && waited < 100000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 100000) fail($sformatf("port %0d did not drain, %0d left", p, models[p][0].occupancy()));
    deq_rate[p] = 0;
    deq_offer[p] = 0;
    wait_cycles(3);
  endtask

  task automatic drain_all();
    for (int p = 0; p < PORTS; p++) begin
      in_rate[p] = 0;
      script[p].delete();
      deq_rate[p] = 100;
    end
    for (int p = 0; p < PORTS; p++) drain(p);
  endtask

  task automatic wait_quiet();
    wait_cycles(QUIET_CYCLES + 10);
  endtask

  task automatic final_checks();
    wait_quiet();
    read_register(16'h0008);
    for (int p = 0; p < PORTS; p++) read_port_registers(p);
  endtask

  task automatic random_costs(int p, int first, int count, int shift_limit);
    for (int f = first; f < first + count; f++) begin
      logic [5:0] value;
      value = {4'($urandom_range(shift_limit, 0)), 2'($urandom)};
      set_cost(p, f, value);
    end
  endtask

  // runs

  real window_start_ns;
  real window_end_ns;

  task automatic enable_all();
    for (int p = 0; p < PORTS; p++) set_enable(p, 1);
  endtask

  task automatic sustain(int slots);
    wait_cycles(4 * VISIBLE_AFTER);
    for (int p = 0; p < PORTS; p++) begin
      last_insert[p] = -1;
      last_extract[p] = -1;
    end
    gap_max = 0;
    measuring = 1;
    window_start_ns = $realtime;
    wait_cycles(3 * slots);
    window_end_ns = $realtime;
    measuring = 0;
  endtask

  task automatic test_workload();
    start_up();
    enable_all();
    for (int p = 0; p < PORTS; p++) begin
      random_costs(p, 0, 12, 2);
      set_flows(p, 0, 24, 64, 64);
      set_traffic(p, 100, 0);
    end
    wait_cycles(3 * 160);
    for (int p = 0; p < PORTS; p++) set_traffic(p, 100, 100);
    sustain(3000);
    for (int p = 0; p < PORTS; p++) begin
      if (last_insert[p] < 0 || last_extract[p] < 0) fail($sformatf("port %0d moved nothing in the sustained window", p));
    end
    $display("FIGURE cycles_per_packet %0d", gap_max);
    $display("FIGURE sustained_start_ns %0.1f", window_start_ns);
    $display("FIGURE sustained_end_ns %0.1f", window_end_ns);
    drain_all();
    final_checks();
  endtask

  task automatic test_idle();
    start_up();
    enable_all();
    for (int p = 0; p < PORTS; p++) read_port_registers(p);
    window_start_ns = $realtime;
    wait_cycles(4000);
    window_end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", window_start_ns);
    $display("FIGURE idle_end_ns %0.1f", window_end_ns);
    read_register(16'h0000);
    read_register(16'h0004);
    read_register(16'h000C);
    final_checks();
    if (accepted_total != 0 || dequeued_total != 0) fail("transfers while idle");
  endtask

  task automatic test_one_port();
    start_up();
    enable_all();
    random_costs(0, 0, 12, 2);
    set_flows(0, 0, 24, 64, 64);
    set_traffic(0, 100, 0);
    wait_cycles(3 * 160);
    set_traffic(0, 100, 100);
    sustain(3000);
    $display("FIGURE one_port_cycles_per_packet %0d", gap_max);
    $display("FIGURE one_port_start_ns %0.1f", window_start_ns);
    $display("FIGURE one_port_end_ns %0.1f", window_end_ns);
    drain(0);
    final_checks();
  endtask

  task automatic mixed_traffic(int insert_percent, int dequeue_percent);
    for (int p = 0; p < PORTS; p++) begin
      set_flows(p, 0, 40, 64, 16383);
      set_traffic(p, insert_percent, dequeue_percent);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int taken;
    start_up();

    // a core reset after an odd and then an even number of accesses since the
    // last reset must replay no write when the reset ends
    write_register(16'h000C, 32'h5A5A_0001);
    write_register(port_address(1, REG_CTRL), 32'h1);
    write_register(16'h000C, 32'h5A5A_0003);
    core_reset(10);
    wait_core_ready();
    wait_cycles(40);
    read_register(16'h000C);
    read_register(port_address(1, REG_CTRL));
    write_register(port_address(2, REG_CTRL), 32'h1);
    write_register(16'h000C, 32'h5A5A_0004);
    core_reset(10);
    wait_core_ready();
    wait_cycles(40);
    read_register(16'h000C);
    read_register(port_address(2, REG_CTRL));

    enable_all();
    for (int p = 0; p < PORTS; p++) random_costs(p, 0, 6, 3);
    mixed_traffic(90, 60);
    wait_cycles(1500);

    // a read caught by the reset
    taken = accesses_taken;
    fork
      axi_read(flow_address(3, 5), data, response);
      begin
        wait (accesses_taken > taken);
        wait_cycles(1);
        core_reset(10);
      end
    join
    if (response !== SLVERR) fail($sformatf("read across the core reset answered %0b", response));
    wait_core_ready();
    read_register(flow_address(3, 5));
    read_register(flow_address(0, 1));
    for (int p = 0; p < PORTS; p++) read_port_registers(p);
    enable_all();
    wait_cycles(1500);

    // a write caught by the reset
    taken = accesses_taken;
    fork
      write_register(flow_address(2, 3), 32'h2A);
      begin
        wait (accesses_taken > taken);
        wait_cycles(2);
        core_reset(12);
      end
    join
    wait_core_ready();
    read_register(flow_address(2, 3));
    read_register(16'h000C);
    enable_all();
    wait_cycles(1000);
    drain_all();
    final_checks();
  endtask

  task automatic first_access_after_reset(bit write, logic [15:0] address, logic [31:0] data);
    int delay;
    logic [31:0] read_data;
    logic [1:0] response;
    delay = axi_delay_max;
    axi_delay_max = 0;
    axi_access(write, address, data, 4'hF, read_data, response);
    axi_delay_max = delay;
  endtask

  task automatic axi_reset(int length);
    axi_abort = 1;
    axi_resets++;
    @(negedge axi_clk);
    axi_rst_n = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    repeat (length) @(negedge axi_clk);
    axi_abort = 0;
    axi_rst_n = 1;
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int taken;
    start_up();
    enable_all();
    mixed_traffic(80, 70);
    write_register(16'h000C, 32'h1234_5678);
    wait_cycles(600);

    // a write in flight: it takes effect and its answer is dropped
    taken = accesses_taken;
    fork
      write_register(port_address(3, REG_ECC_INJECT), 32'h0000_0A05);
      begin
        wait (accesses_taken > taken);
        axi_reset(4);
      end
    join
    close_window();
    window.active = 0;
    if (axi_bvalid) fail("write answer survived the AXI reset");
    first_access_after_reset(0, port_address(3, REG_ECC_INJECT), 32'd0);
    wait_cycles(400);

    // a read in flight
    taken = accesses_taken;
    fork
      axi_read(port_address(2, REG_VTIME), data, response);
      begin
        wait (accesses_taken > taken);
        axi_reset(5);
      end
    join
    window.active = 0;
    first_access_after_reset(1, 16'h000C, 32'hCAFE_0001);
    read_register(16'h000C);

    // an address without its data is dropped
    @(negedge axi_clk);
    axi_awaddr = 16'h000C;
    axi_awvalid = 1;
    do @(posedge axi_clk); while (!axi_awready);
    @(negedge axi_clk);
    axi_awvalid = 0;
    axi_reset(4);
    first_access_after_reset(0, 16'h000C, 32'd0);

    // data without its address
    @(negedge axi_clk);
    axi_wdata = 32'h0BAD_0BAD;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    repeat (3) @(negedge axi_clk);
    axi_reset(4);
    first_access_after_reset(0, 16'h000C, 32'd0);
    write_register(16'h000C, 32'h5555_AAAA);
    read_register(16'h000C);
    drain_all();
    final_checks();
  endtask

  task automatic test_port_enable();
    start_up();
    enable_all();
    mixed_traffic(100, 100);
    for (int p = 0; p < PORTS; p++) set_traffic(p, 100, 0);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) set_traffic(p, 100, 100);
    wait_cycles(300);

    // disable with dequeues in flight
    set_enable(1, 0);
    wait_cycles(200);
    read_register(16'h0008);
    read_port_registers(1);
    set_enable(1, 1);
    wait_cycles(200);

    // inserts only, then disabled and drained later
    set_traffic(2, 100, 0);
    wait_cycles(150);
    set_enable(2, 0);
    set_traffic(2, 0, 100);
    wait_cycles(300);
    read_register(16'h0008);
    set_enable(2, 1);

    // quick toggles under full traffic
    for (int i = 0; i < 4; i++) begin
      set_enable(0, 0);
      wait_cycles(int'($urandom_range(20, 1)));
      set_enable(0, 1);
      wait_cycles(int'($urandom_range(40, 1)));
    end
    set_enable(3, 0);
    set_enable(3, 1);
    wait_cycles(300);
    drain_all();
    final_checks();
  endtask

  task automatic inject(int p, int first, int second, int mode);
    write_register(port_address(p, REG_ECC_INJECT), {14'd0, 2'(mode), 2'b00, 6'(second), 2'b00, 6'(first)});
  endtask

  task automatic packet_now(int p, int flow, int length);
    push_packet(p, flow, length);
    wait_scripts();
    wait_cycles(20);
  endtask

  // one single and two double errors on a port that carries no traffic
  task automatic errors_on_port(int p, int flow);
    logic [31:0] data;
    logic [1:0] response;
    inject(p, 4 + p, 0, 1);
    packet_now(p, flow, 900);
    packet_now(p, flow, 900);
    inject(p, 1 + p, 26 + p, 2);
    packet_now(p, flow + 1, 1200);
    packet_now(p, flow + 1, 1200);
    inject(p, 6, 35 - p, 2);
    packet_now(p, flow + 2, 300);
    axi_read(flow_address(p, flow + 2), data, response);
    if (response !== SLVERR) fail($sformatf("port %0d: double error on a flow read not answered SLVERR", p));
    read_register(port_address(p, REG_ECC_CORRECTED));
    read_register(port_address(p, REG_ECC_UNCORRECTED));
    read_register(port_address(p, REG_ECC_FLOW));
    read_register(flow_address(p, flow));
    read_register(flow_address(p, flow + 1));
  endtask

  task automatic test_ecc();
    logic [31:0] data;
    logic [1:0] response;
    start_up();
    enable_all();
    set_cost(1, 11, 6'd5);
    set_cost(1, 20, 6'd3);

    // move the virtual time first, then stop dequeues so that the tag sweep stands still
    set_flows(1, 20, 1, 16383, 16383);
    set_traffic(1, 100, 100);
    set_flows(0, 0, 16, 64, 4000);
    set_traffic(0, 60, 50);
    wait_cycles(600);
    set_traffic(1, 0, 100);
    drain(1);
    read_register(port_address(1, REG_VTIME));

    // single error through packets
    inject(1, 5, 0, 1);
    packet_now(1, 10, 1000);
    read_register(port_address(1, REG_ECC_INJECT));
    packet_now(1, 10, 1000);
    read_register(port_address(1, REG_ECC_CORRECTED));
    read_register(flow_address(1, 10));
    read_register(port_address(1, REG_ECC_CORRECTED));

    // double error through packets
    packet_now(1, 11, 3000);
    inject(1, 3, 30, 2);
    packet_now(1, 11, 3000);
    packet_now(1, 11, 3000);
    read_register(port_address(1, REG_ECC_UNCORRECTED));
    read_register(port_address(1, REG_ECC_FLOW));
    read_register(flow_address(1, 11));
    packet_now(1, 11, 3000);

    // single error on an AXI read, in a check bit
    inject(1, 38, 0, 1);
    packet_now(1, 12, 500);
    read_register(flow_address(1, 12));
    read_register(flow_address(1, 12));
    read_register(port_address(1, REG_ECC_CORRECTED));

    // double error on an AXI read
    inject(1, 0, 20, 2);
    packet_now(1, 13, 700);
    axi_read(flow_address(1, 13), data, response);
    if (response !== SLVERR) fail("double error on a flow read not answered SLVERR");
    read_register(flow_address(1, 13));
    read_register(port_address(1, REG_ECC_FLOW));

    // double error under a cost write
    inject(1, 9, 33, 2);
    packet_now(1, 14, 900);
    set_cost(1, 14, 6'd9);
    read_register(flow_address(1, 14));
    read_register(port_address(1, REG_ECC_UNCORRECTED));

    // the injection taken by a cost write
    inject(1, 7, 0, 1);
    set_cost(1, 15, 6'd2);
    read_register(port_address(1, REG_ECC_INJECT));
    read_register(flow_address(1, 15));
    read_register(port_address(1, REG_ECC_CORRECTED));

    // indices past the codeword flip nothing
    inject(1, 45, 0, 1);
    packet_now(1, 16, 64);
    packet_now(1, 16, 64);
    inject(1, 2, 50, 2);
    packet_now(1, 17, 64);
    packet_now(1, 17, 64);
    read_register(port_address(1, REG_ECC_CORRECTED));
    read_register(port_address(1, REG_ECC_UNCORRECTED));
    read_register(port_address(1, REG_ECC_INJECT));

    // the other ports, with dequeues stopped
    drain(0);
    errors_on_port(0, 30);
    errors_on_port(2, 40);
    errors_on_port(3, 50);

    // ranks after all of it
    for (int i = 0; i < 40; i++) push_packet(1, 10 + i % 8, 200 * i);
    wait_scripts();
    drain_all();
    final_checks();
  endtask

  // four flows run far ahead of the virtual time with a single error each, and
  // the tag sweep visits them while a dequeue comes every third slot, so that
  // idle flows are read between its read and its write. the sweep must correct
  // each word once and keep its tag.
  task automatic sweep_between_dequeues();
    bit waiting;
    for (int p = 0; p < PORTS; p++) begin
      for (int f = 40; f < 44; f++) set_cost(p, f, 6'd3);
      for (int i = 0; i < 120; i++) push_packet(p, 40 + i % 4, 16383 - 997 * (i % 4));
    end
    wait_scripts();

    // 76 dequeues take the sweep to flow 38
    for (int p = 0; p < PORTS; p++) set_traffic(p, 0, 100);
    do begin
      wait_cycles(1);
      waiting = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (models[p][0].dequeued >= 76) deq_rate[p] = 0;
        waiting |= models[p][0].dequeued < 76;
      end
    end while (waiting);

    for (int p = 0; p < PORTS; p++) begin
      for (int f = 40; f < 44; f++) begin
        inject(p, 9 * (f - 40) + p + 1, 0, 1);
        set_cost(p, f, 6'd3);
      end
    end

    // one request held up every third slot
    for (int p = 0; p < PORTS; p++) begin
      set_flows(p, 300, 800, 64, 64);
      set_traffic(p, 100, 0);
    end
    repeat (40) begin
      for (int p = 0; p < PORTS; p++) deq_offer[p] = 1;
      wait_cycles(9);
    end
    for (int p = 0; p < PORTS; p++) begin
      set_traffic(p, 0, 0);
      for (int i = 0; i < 8; i++) push_packet(p, 40 + i % 4, 1000);
    end
    wait_scripts();
    drain_all();
  endtask

  task automatic test_rank_wrap();
    longint target;
    bit first_return;
    bit second_return;
    int laps;
    start_up();
    enable_all();
    sweep_between_dequeues();
    laps = 2;
    void'($value$plusargs("laps=%d", laps));
    for (int p = 0; p < 2; p++) begin
      set_cost(p, 1, 6'd3);
      for (int f = 2; f < 8; f++) set_cost(p, f, 6'(f));
    end
    push_packet(0, 100, 9000);
    push_packet(1, 200, 3000);
    wait_scripts();

    // a backlog of the costly flow, then steady traffic with most packets in it
    for (int p = 0; p < 2; p++) begin
      set_flows(p, 1, 1, 16383, 16383);
      set_traffic(p, 100, 0);
    end
    wait_cycles(3 * 150);
    for (int p = 0; p < 2; p++) begin
      set_flows(p, 1, 7, 1000, 16383);
      flow_favor[p] = 85;
      set_traffic(p, 100, 100);
    end

    first_return = 0;
    second_return = 0;
    target = longint'(laps) * 65536;
    while (models[0][0].vtime < target || models[1][0].vtime < target) begin
      wait_cycles(1500);

      // flows left idle while the virtual time moves more than half the rank space
      if (!first_return && models[0][0].vtime > 40000 && models[1][0].vtime > 40000) begin
        read_register(flow_address(0, 100));
        push_packet(0, 100, 500);
        read_register(flow_address(1, 200));
        push_packet(1, 200, 500);
        first_return = 1;
      end
      if (!second_return && models[0][0].vtime > 80000) begin
        read_register(flow_address(0, 100));
        push_packet(0, 100, 700);
        second_return = 1;
      end
    end
    $display("virtual time ran %0d and %0d ranks", models[0][0].vtime, models[1][0].vtime);
    flow_favor[0] = 0;
    flow_favor[1] = 0;
    drain_all();
    final_checks();
    read_register(flow_address(0, 1));
    read_register(flow_address(1, 1));
  endtask

  // rank patterns that split rows and insert next to the split
  task automatic fill_patterns(int p, int flow_base);
    set_cost(p, flow_base, 6'd3);
    set_cost(p, flow_base + 1, 6'd3);
    // the four patterns fill about 85% of the capacity, random traffic the rest
    for (int i = 0; i < CAPACITY * 12 / 51; i++) push_packet(p, flow_base + 10 + i, 64);
    for (int i = 0; i < CAPACITY * 9 / 51; i++) push_packet(p, flow_base, 16383);
    for (int i = 0; i < CAPACITY * 12 / 51; i++) begin
      if (i % 2 == 0) push_packet(p, flow_base + 1, 8000 + 60 * i);
      else push_packet(p, flow_base + 200 + i, 64);
    end
    for (int i = 0; i < CAPACITY * 10 / 51; i++) push_packet(p, flow_base + 400 + (i % 7), 64 + 150 * i);
  endtask

  // one flow fills sublists 0 to 32 with eight entries and the tail with
  // nine, one rank apart, then a second flow climbs to the tail minimum in
  // 37 steps of 7167 and one of 5157 fraction units, exactly 264 ranks
  task automatic fill_tail(int p, int flow_base);
    set_cost(p, flow_base + 1, 6'd3);
    for (int i = 0; i < 8 * 33 + 9; i++) push_packet(p, flow_base, 4096);
    for (int i = 0; i < 37; i++) push_packet(p, flow_base + 1, 16383);
    push_packet(p, flow_base + 1, 11788);
  endtask

  // eight packets of equal rank on the tail minimum, the last of which
  // splits the tail low while rows 0 to 31 are all taken
  task automatic pile_on_tail(int p, int flow_base);
    set_cost(p, flow_base + 1, 6'h3C);
    for (int i = 0; i < 8; i++) push_packet(p, flow_base + 1, 64);
  endtask

  // ranks one apart cross an odd multiple of 4096 near the 38th sublist, so
  // that the minima below it meet ranks that differ from them in bit 12 alone
  // within the top group of the compare
  task automatic straddle_4096();
    longint boundary[PORTS];
    longint below;
    bit climbing;
    for (int p = 0; p < PORTS; p++) begin
      set_cost(p, 1950, 6'd3);
      boundary[p] = (models[p][0].vtime + 330) / 8192 * 8192 + 4096;
      if (boundary[p] - 330 <= models[p][0].vtime) boundary[p] += 8192;
      set_flows(p, 1950, 1, 16383, 16383);
      set_traffic(p, 100, 100);
    end
    do begin
      wait_cycles(3);
      climbing = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (models[p][0].vtime >= boundary[p] - 330) in_rate[p] = 0;
        climbing |= in_rate[p] > 0;
      end
    end while (climbing);
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      below = boundary[p] - models[p][0].vtime;
      for (int i = 0; i < below + 12 && i < CAPACITY; i++) push_packet(p, 1960, 4096);
    end
    wait_scripts();
    drain_all();
  endtask

  task automatic test_queue_full();
    bit filling;
    start_up();
    enable_all();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        if ((p + round) % 2 == 0) fill_patterns(p, 1000 * round);
        else fill_tail(p, 1000 * round + 500);
      end
      wait_scripts();
      for (int p = 0; p < PORTS; p++) begin
        if ((p + round) % 2 == 1) pile_on_tail(p, 1000 * round + 500);
        set_flows(p, 1000 * round + 420, 30, 64, 16383);
        set_traffic(p, 100, 0);
      end
      wait_scripts();
      do begin
        wait_cycles(3);
        filling = 0;
        for (int p = 0; p < PORTS; p++) filling |= models[p][0].occupancy() < CAPACITY;
      end while (filling);
      wait_cycles(300);
      for (int p = 0; p < PORTS; p++) read_register(port_address(p, REG_OCCUPANCY));
      read_register(port_address(round, REG_INSERTED));

      // drain part way, then refill near the head while draining
      for (int p = 0; p < PORTS; p++) set_traffic(p, 0, 100);
      wait_cycles(3 * 200);
      for (int p = 0; p < PORTS; p++) begin
        set_flows(p, 1000 * round + 600, 200, 64, 64);
        set_traffic(p, 100, 100);
      end
      wait_cycles(3 * 300);
      for (int p = 0; p < PORTS; p++) set_traffic(p, (p % 2 == 0) ? 100 : 50, (p % 2 == 0) ? 40 : 100);
      wait_cycles(3 * 300);
      drain_all();
    end

    // random ranks while the queues fill slowly and drain again, so that
    // sublists split in the middle of lists of every length
    for (int p = 0; p < PORTS; p++) random_costs(p, 1900, 24, 3);
    for (int p = 0; p < PORTS; p++) begin
      set_flows(p, 1900, 24, 64, 16383);
      set_traffic(p, 100, 55);
    end
    do begin
      wait_cycles(30);
      filling = 0;
      for (int p = 0; p < PORTS; p++) filling |= models[p][0].occupancy() < CAPACITY - 8;
    end while (filling);
    for (int p = 0; p < PORTS; p++) set_traffic(p, 55, 100);
    do begin
      wait_cycles(30);
      filling = 0;
      for (int p = 0; p < PORTS; p++) filling |= models[p][0].occupancy() > 8;
    end while (filling);
    drain_all();
    straddle_4096();
    final_checks();
  endtask

  task automatic test_axi_weight();
    start_up();
    enable_all();
    for (int f = 8; f < 16; f++) set_cost(3, f, 6'(f % 4));
    set_cost(3, 7, 6'd1);
    set_flows(3, 7, 3, 500, 9000);
    set_traffic(3, 100, 0);
    wait_cycles(3 * 120);
    set_flows(3, 7, 2, 500, 9000);
    set_traffic(3, 100, 100);
    for (int i = 0; i < 16; i++) begin
      set_cost(3, 7, 6'($urandom_range(7, 0)));
      wait_cycles(int'($urandom_range(60, 1)));
      read_register(flow_address(3, 7));
      if (i % 4 == 0) set_cost(3, 8, 6'($urandom_range(3, 0)));
    end
    set_traffic(3, 0, 0);
    wait_cycles(30);
    read_register(flow_address(3, 7));
    drain_all();
    read_register(flow_address(3, 7));
    final_checks();
  endtask

  task automatic test_small_packets();
    start_up();
    enable_all();
    set_cost(0, 10, 6'd0);
    set_cost(0, 11, 6'h3C);
    set_cost(0, 12, 6'd3);

    // a flow queued a few ranks ahead of a flow of tiny increments
    push_packet(0, 12, 16383);
    push_packet(0, 12, 16383);
    push_packet(0, 12, 16383);
    set_flows(0, 10, 2, 64, 64);
    set_traffic(0, 100, 0);
    wait_cycles(3 * 250);
    set_traffic(0, 100, 100);
    wait_cycles(3 * 1500);
    set_flows(0, 10, 1, 64, 64);
    wait_cycles(3 * 1500);
    read_register(flow_address(0, 11));
    read_register(flow_address(0, 12));
    drain(0);
    final_checks();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] addresses[$];
    start_up();
    enable_all();
    mixed_traffic(50, 45);
    axi_delay_max = 7;
    axi_ready_delay_max = 7;

    // plain reads and writes
    read_register(16'h0000);
    read_register(16'h0004);
    write_register(16'h000C, 32'hA5A5_0FF0);
    read_register(16'h000C);
    write_register(port_address(1, REG_ECC_INJECT), 32'h0000_0C07);
    read_register(port_address(1, REG_ECC_INJECT));
    write_register(port_address(1, REG_ECC_INJECT), 32'h0);

    // injection settings of every port, in the reserved mode that flips nothing
    for (int p = 0; p < PORTS; p++) begin
      write_register(port_address(p, REG_ECC_INJECT), {14'd0, 2'd3, 2'b00, 6'(41 + 5 * p), 2'b00, 6'(9 * p + 2)});
      read_register(port_address(p, REG_ECC_INJECT));
    end
    for (int p = 0; p < PORTS; p++) begin
      read_register(port_address(p, REG_ECC_INJECT));
      write_register(port_address(p, REG_ECC_INJECT), 32'h0);
      read_register(port_address(p, REG_ECC_INJECT));
    end

    // refused writes
    axi_write(16'h000C, 32'hFFFF_FFFF, 4'h3, response);
    read_register(16'h000C);
    write_register(16'h0000, 32'h1);
    write_register(16'h0008, 32'h1);
    write_register(port_address(2, REG_INSERTED), 32'h77);
    write_register(port_address(0, REG_VTIME), 32'h77);
    read_register(16'h0000);

    // unmapped and unaligned
    addresses = '{16'h0010, 16'h00FC, 16'h0124, 16'h013C, 16'h0200, 16'h4000, 16'h7FFC, 16'h000D, 16'h0102, 16'h8001};
    foreach (addresses[i]) begin
      read_register(addresses[i]);
      write_register(addresses[i], 32'h1);
    end

    // every target at every lag and phase
    for (int i = 0; i < 60; i++) begin
      int target;
      axi_lag_ns = 0.001 * $urandom_range(100, 5);
      target = int'($urandom_range(5, 0));
      wait_cycles(int'($urandom_range(5, 0)));
      case (target)
        0: read_register(16'h000C);
        1: read_register(16'h0008);
        default: begin
          int p;
          p = target - 2;
          case ($urandom_range(3, 0))
            0: read_register(port_address(p, int'($urandom_range(REG_ECC_INJECT, REG_CTRL))));
            1: read_register(flow_address(p, int'($urandom_range(2047, 0))));
            2: set_cost(p, int'($urandom_range(2047, 100)), 6'($urandom));
            default: write_register(16'h000C, $urandom);
          endcase
        end
      endcase
    end
    axi_lag_ns = 0.040;

    // a write and a read arriving together: the write goes first
    @(negedge axi_clk);
    axi_awaddr = 16'h000C;
    axi_awvalid = 1;
    axi_wdata = 32'h0123_4567;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_araddr = 16'h000C;
    axi_arvalid = 1;
    axi_bready = 1;
    axi_rready = 1;
    fork
      begin
        do @(posedge axi_clk); while (!axi_awready);
        @(negedge axi_clk);
        axi_awvalid = 0;
      end
      begin
        do @(posedge axi_clk); while (!axi_wready);
        @(negedge axi_clk);
        axi_wvalid = 0;
      end
      begin
        do @(posedge axi_clk); while (!axi_arready);
        @(negedge axi_clk);
        axi_arvalid = 0;
      end
      begin
        do @(posedge axi_clk); while (!axi_bvalid);
        if (axi_bresp !== OKAY) fail("write of a simultaneous pair not OKAY");
      end
      begin
        do @(posedge axi_clk); while (!axi_rvalid);
        if (axi_rresp !== OKAY || axi_rdata !== 32'h0123_4567) fail($sformatf("read of a simultaneous pair gave %08h, the write goes first", axi_rdata));
      end
    join
    @(negedge axi_clk);
    axi_bready = 0;
    axi_rready = 0;
    scratch = 32'h0123_4567;
    drain_all();
    final_checks();
  endtask

  // slot-exact port control

  // offers set at the negedge of phase 2 are taken in the next phase 0
  task automatic wait_phase(int p, int wanted);
    if (!phase_known[p]) fail($sformatf("port %0d: slot phase not known yet", p));
    do wait_cycles(1); while (int'((cycle - phase[p]) % 3) != wanted);
  endtask

  task automatic hold_port(int p);
    set_traffic(p, 0, 0);
    deq_offer[p] = 0;
    wait_cycles(30);
  endtask

  // dequeue requests in every slot until the port has taken count of them since its core reset
  task automatic dequeue_until(int p, longint count);
    int waited;
    waited = 0;
    deq_rate[p] = 100;
    while (models[p][0].dequeued < count - 1 && waited < 200000) begin
      wait_cycles(1);
      waited++;
    end
    deq_rate[p] = 0;
    wait_cycles(6);
    while (models[p][0].dequeued < count && waited < 200000) begin
      deq_offer[p] = 1;
      wait_cycles(1);
      waited++;
    end
    deq_offer[p] = 0;
    if (models[p][0].dequeued != count) fail($sformatf("port %0d: %0d dequeues taken, %0d planned", p, models[p][0].dequeued, count));
  endtask

  // called at a phase-2 negedge, two requests in consecutive slots
  task automatic dequeue_pair(int p, output longint first);
    longint count;
    count = models[p][0].dequeued;
    deq_offer[p] = 1;
    wait_cycles(3);
    first = dequeue_cycle[p];
    deq_offer[p] = 1;
    wait_cycles(3);
    if (models[p][0].dequeued != count + 2 || dequeue_cycle[p] != first + 3) begin
      fail($sformatf("port %0d: dequeue pair taken as %0d requests, the last in cycle %0d", p, models[p][0].dequeued - count, dequeue_cycle[p]));
    end
  endtask

  task automatic wait_script(int p);
    int waited;
    waited = 0;
    while ((script[p].size() > 0 || offer_scripted[p]) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("port %0d: scripted packet not taken", p));
  endtask

  // tag sweep against flow-table operations

  localparam int BUSY_FLOW = 5;
  localparam int IDLE_FLOW = 204;
  localparam int FILLER_FLOW = 2000;

  // the sweep reads flow f at dequeue 2f + 1 of every round of 4,096 and writes it at 2f + 2
  function automatic longint sweep_read_at(int round, int flow);
    return longint'(2 * FLOWS * round + 2 * flow + 1);
  endfunction

  // flow 5 moves vt by 7 a dequeue while flow 204 idles. an AXI access of flow 204
  // lands between the read and the write of the sweep's second visit and cancels the
  // write, so it has to leave a tag no older than the sweep would have.
  task automatic refresh_race(int p, bit by_read);
    longint target;
    logic [31:0] data;
    logic [31:0] vtime;
    logic [1:0] response;
    logic [15:0] age;
    logic [15:0] pointer;
    int waited;

    set_cost(p, BUSY_FLOW, 6'd3);
    set_flows(p, BUSY_FLOW, 1, 16383, 16383);
    set_traffic(p, 100, 0);
    wait_cycles(3 * 60);

    // a single error for the read to correct, stored after the first visit
    if (by_read) begin
      dequeue_until(p, sweep_read_at(0, IDLE_FLOW) + 1);
      hold_port(p);
      inject(p, 20 + p, 0, 1);
      set_cost(p, IDLE_FLOW, 6'd9);
      in_rate[p] = 100;
    end

    dequeue_until(p, sweep_read_at(1, IDLE_FLOW));
    hold_port(p);
    if (by_read) begin
      axi_read(flow_address(p, IDLE_FLOW), data, response);
      if (response !== OKAY || data[5:0] !== 6'd9) fail($sformatf("port %0d: read correcting flow %0d gave %0b %08h", p, IDLE_FLOW, response, data));
    end else begin
      set_cost(p, IDLE_FLOW, 6'd9);
    end

    // on until a tag left from the first visit would read as ahead of vt
    target = models[p][0].vtime + 6000;
    set_traffic(p, 100, 100);
    waited = 0;
    while (models[p][0].vtime < target && waited < 100000) begin
      wait_cycles(3);
      waited++;
    end
    hold_port(p);
    if (models[p][0].vtime < target) fail($sformatf("port %0d: vt stopped at %0d", p, models[p][0].vtime));

    axi_read(port_address(p, REG_VTIME), vtime, response);
    axi_read(flow_address(p, IDLE_FLOW), data, response);
    age = vtime[15:0] - data[31:16];
    if (longint'(age) > STALE_LIMIT) begin
      fail($sformatf("port %0d: flow %0d reads tag %0d with VTIME %0d, %0d behind, more than %0d", p, IDLE_FLOW, data[31:16], vtime[15:0], age, STALE_LIMIT));
    end

    // a short packet of the idle flow is ranked at vt, below every queued packet of flow 5
    push_packet(p, IDLE_FLOW, 64);
    wait_script(p);
    pointer = insert_pointer[p];
    wait_cycles(VISIBLE_AFTER + 3);
    wait_phase(p, 2);
    deq_offer[p] = 1;
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
    end while (!deq_ptr_valid[p] && waited < 20);
    if (!deq_ptr_valid[p] || deq_ptr[16*p +: 16] !== pointer) begin
      fail($sformatf("port %0d: next dequeue gave %04h, not %04h of flow %0d", p, deq_ptr[16*p +: 16], pointer, IDLE_FLOW));
    end
  endtask

  task automatic test_sweep_refresh();
    start_up();
    set_enable(0, 1);
    set_enable(1, 1);
    fork
      refresh_race(0, 0);
      refresh_race(1, 1);
    join
    drain(0);
    drain(1);
    final_checks();
  endtask

  localparam int PACKET_BEFORE = 0;
  localparam int PACKET_AFTER = 1;
  localparam int ACCESS_READ = 2;
  localparam int ACCESS_WRITE = 3;

  // one single error in flow f that the sweep and one operation of the flow both read.
  // lead is the operation's slot less the slot of the first dequeue: at -3 it reads the
  // word just before the sweep, at 0 between the sweep's read and its write.
  task automatic shared_error(int p, int flow, int kind, int delay, output longint lead);
    logic [31:0] corrected_before;
    logic [31:0] corrected_after;
    logic [31:0] corrected_again;
    logic [31:0] data;
    logic [1:0] response;
    logic [5:0] code;
    longint first;
    longint slot;
    bit done;
    string name;

    if (models[p][0].dequeued != sweep_read_at(0, flow) - 1) fail($sformatf("port %0d: the tag sweep is not due at flow %0d", p, flow));
    code = 6'(flow % 61 + 1);
    inject(p, flow % CODEWORD_BITS, 0, 1);
    set_cost(p, flow, code);
    axi_read(port_address(p, REG_ECC_CORRECTED), corrected_before, response);
    lead = 0;

    case (kind)
      PACKET_BEFORE: begin
        name = "packet read before the sweep";
        wait_phase(p, 2);
        push_packet(p, flow, 700);
        wait_cycles(3);
        dequeue_pair(p, first);
        lead = insert_cycle[p] - first;
        if (lead != -3) fail($sformatf("%s: packet taken in cycle %0d, dequeue in %0d", name, insert_cycle[p], first));
      end
      PACKET_AFTER: begin
        name = "packet read after the sweep";
        wait_phase(p, 2);
        push_packet(p, flow, 700);
        dequeue_pair(p, first);
        lead = insert_cycle[p] - first;
        if (lead != 0) fail($sformatf("%s: packet taken in cycle %0d, dequeue in %0d", name, insert_cycle[p], first));
      end
      default: begin
        name = (kind == ACCESS_READ) ? "AXI read" : "AXI write";
        if (kind == ACCESS_WRITE) code = code ^ 6'h2A;
        done = 0;
        slot = -1;
        first = 0;
        fork
          begin
            if (kind == ACCESS_WRITE) begin
              axi_write(flow_address(p, flow), {26'd0, code}, 4'hF, response);
            end else begin
              axi_read(flow_address(p, flow), data, response);
              if (response !== OKAY || data[5:0] !== code) fail($sformatf("%s of flow %0d gave %0b %08h", name, flow, response, data));
            end
            done = 1;
          end
          begin
            wait_cycles(delay);
            wait_phase(p, 2);
            dequeue_pair(p, first);
          end
          // the access takes the one slot in which in_ready stays low
          begin
            while (!done) begin
              if (slot < 0 && int'((cycle - phase[p]) % 3) == 0 && !in_ready[p]) slot = cycle;
              wait_cycles(1);
            end
          end
        join
        if (slot < 0) fail($sformatf("%s of flow %0d: no slot with in_ready low", name, flow));
        lead = slot - first;
      end
    endcase

    wait_cycles(30);
    axi_read(port_address(p, REG_ECC_CORRECTED), corrected_after, response);
    if (corrected_after - corrected_before != 1) begin
      fail($sformatf("%s, flow %0d, bit %0d, slot lead %0d: ECC_CORRECTED rose by %0d, expected 1", name, flow, flow % CODEWORD_BITS, lead, corrected_after - corrected_before));
    end

    // the word was written back corrected
    axi_read(flow_address(p, flow), data, response);
    axi_read(port_address(p, REG_ECC_CORRECTED), corrected_again, response);
    if (response !== OKAY || data[5:0] !== code || corrected_again !== corrected_after) begin
      fail($sformatf("%s, flow %0d: read back %08h with cost %0d, ECC_CORRECTED %0d then %0d", name, flow, data, code, corrected_after, corrected_again));
    end
  endtask

  task automatic test_ecc_shared();
    longint lead;
    int flow;
    string name;
    int before_read[2];
    int between[2];
    int delay_max;
    int ready_delay_max;
    start_up();
    enable_all();
    delay_max = axi_delay_max;
    ready_delay_max = axi_ready_delay_max;
    axi_delay_max = 0;
    axi_ready_delay_max = 0;

    // queued descriptors for every dequeue of the sweep's visits
    for (int i = 0; i < 110; i++) push_packet(0, FILLER_FLOW, 64);
    wait_scripts();
    wait_cycles(VISIBLE_AFTER + 3);

    shared_error(0, 0, PACKET_BEFORE, 0, lead);
    shared_error(0, 1, PACKET_AFTER, 0, lead);
    flow = 2;

    // 24 start times one cycle apart, each access once on either side of the sweep's read
    for (int kind = ACCESS_READ; kind <= ACCESS_WRITE; kind++) begin
      name = (kind == ACCESS_READ) ? "AXI read" : "AXI write";
      before_read[kind - ACCESS_READ] = 0;
      between[kind - ACCESS_READ] = 0;
      for (int delay = 0; delay < 24; delay++) begin
        shared_error(0, flow, kind, delay, lead);
        flow++;
        if (lead == -3) before_read[kind - ACCESS_READ]++;
        if (lead == 0) between[kind - ACCESS_READ]++;
      end
      $display("%s: %0d start times read before the sweep's read, %0d between its read and write",
               name, before_read[kind - ACCESS_READ], between[kind - ACCESS_READ]);
      if (before_read[kind - ACCESS_READ] == 0 || between[kind - ACCESS_READ] == 0) begin
        fail($sformatf("%s never met the sweep on both sides of its read", name));
      end
    end

    axi_delay_max = delay_max;
    axi_ready_delay_max = ready_delay_max;
    drain_all();
    final_checks();
  endtask

  // ready outputs after a response

  // address and data offered from this negedge on, with the edge that takes each
  task automatic offer_write(logic [15:0] address, logic [31:0] data, output int address_edge, output int data_edge);
    int edges;
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    address_edge = 0;
    data_edge = 0;
    edges = 0;
    while ((address_edge == 0 || data_edge == 0) && edges < 50) begin
      @(posedge axi_clk);
      edges++;
      if (address_edge == 0 && axi_awready) address_edge = edges;
      if (data_edge == 0 && axi_wready) data_edge = edges;
      @(negedge axi_clk);
      if (address_edge != 0) axi_awvalid = 0;
      if (data_edge != 0) axi_wvalid = 0;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
  endtask

  // edges until arready with arvalid already high, ending on the negedge after the handshake
  task automatic take_read(output int read_edge);
    int edges;
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (!axi_arready && edges < 50);
    read_edge = axi_arready ? edges : 0;
    @(negedge axi_clk);
    axi_arvalid = 0;
  endtask

  // with bready and rready high, the edge of the response handshake
  task automatic await_response(bit write, string what);
    int edges;
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (!(write ? axi_bvalid : axi_rvalid) && edges < 200);
    if (!(write ? axi_bvalid : axi_rvalid)) fail($sformatf("%s: no response", what));
    else if ((write ? axi_bresp : axi_rresp) !== OKAY) fail($sformatf("%s: response not OKAY", what));
  endtask

  // a write, and a write with a read, offered in the first idle cycle after a response
  task automatic ready_edges(bit read_first, bit with_read, logic [31:0] value);
    int address_edge;
    int data_edge;
    int read_edge;
    string what;
    what = with_read ? "write with a read" : "write";
    if (read_first) what = {what, " after a read response"};
    else what = {what, " after a write response"};

    @(negedge axi_clk);
    axi_bready = 1;
    axi_rready = 1;
    if (read_first) begin
      axi_araddr = 16'h000C;
      axi_arvalid = 1;
      take_read(read_edge);
      await_response(0, what);
      if (axi_rdata !== scratch) fail($sformatf("%s: SCRATCH read %08h, expected %08h", what, axi_rdata, scratch));
    end else begin
      offer_write(16'h000C, ~value, address_edge, data_edge);
      await_response(1, what);
    end

    // the response handshake was the last edge
    @(negedge axi_clk);
    if (with_read) begin
      axi_araddr = 16'h000C;
      axi_arvalid = 1;
    end
    offer_write(16'h000C, value, address_edge, data_edge);
    if (address_edge != 2 || data_edge != 2) begin
      fail($sformatf("%s: awready taken at edge %0d and wready at edge %0d after the response, expected 2", what, address_edge, data_edge));
    end
    await_response(1, what);
    scratch = value;

    // the read waits for the write response, then takes two edges as well
    if (with_read) begin
      @(negedge axi_clk);
      take_read(read_edge);
      if (read_edge != 2) fail($sformatf("%s: arready taken at edge %0d after the write response, expected 2", what, read_edge));
      await_response(0, what);
      if (axi_rdata !== value) fail($sformatf("%s: SCRATCH read %08h, the write goes first", what, axi_rdata));
    end

    @(negedge axi_clk);
    axi_bready = 0;
    axi_rready = 0;
    wait_cycles(4);
  endtask

  task automatic test_axi_ready_after_write();
    start_up();
    ready_edges(0, 0, 32'h1357_0001);
    ready_edges(0, 1, 32'h1357_0002);
    ready_edges(1, 0, 32'h1357_0003);
    ready_edges(1, 1, 32'h1357_0004);
    read_register(16'h000C);
    final_checks();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "idle": test_idle();
      "one_port": test_one_port();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "port_enable": test_port_enable();
      "ecc": test_ecc();
      "rank_wrap": test_rank_wrap();
      "queue_full": test_queue_full();
      "axi_weight": test_axi_weight();
      "small_packets": test_small_packets();
      "registers": test_registers();
      "sweep_refresh": test_sweep_refresh();
      "ecc_shared": test_ecc_shared();
      "axi_ready_after_write": test_axi_ready_after_write();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask


  // run selection
  string test_name;
  real watchdog_us;

  initial begin
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finish_run();
  end

  // a list such as test=ecc,ecc_shared runs its tests one after another
  initial begin
    int first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
    finish_run();
  end

  function automatic void finish_run();
    if (latency_max > 0) $display("FIGURE dequeue_latency %0d", latency_max);
    $display("packets accepted %0d, dequeued %0d, %0d cycles", accepted_total, dequeued_total, cycle);
    if (errors > 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  endfunction

endmodule
