module pifo_top
  import pifo_pkg::*;
(
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [3:0]   in_valid,
  output logic [3:0]   in_ready,
  input  logic [191:0] in_desc,

  input  logic [3:0]   deq_req_valid,
  output logic [3:0]   deq_req_ready,
  output logic [3:0]   deq_ptr_valid,
  output logic [63:0]  deq_ptr,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [75:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [75:0]  scan_out
);

  // resets and test signals
  logic             control_rst_n;
  logic [PORTS-1:0] slice_rst_n;
  logic             axi_slave_rst_n;
  logic             core_rst_axi_n;
  logic [PORTS-1:0] port_test_mode;
  logic [PORTS-1:0] port_scan_en;

  reset_test u_reset_test (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .control_rst_n(control_rst_n),
    .slice_rst_n(slice_rst_n),
    .axi_slave_rst_n(axi_slave_rst_n),
    .core_rst_axi_n(core_rst_axi_n),
    .port_test_mode(port_test_mode),
    .port_scan_en(port_scan_en)
  );

  // axi slave and register ring
  logic [PORTS-1:0]       reg_req_valid;
  logic [PORTS-1:0]       reg_req_write;
  logic [PORTS-1:0]       reg_req_flow;
  logic [PORTS-1:0][10:0] reg_req_index;
  logic [PORTS-1:0][31:0] reg_req_wdata;
  logic [PORTS-1:0]       reg_rsp_valid;
  logic [PORTS-1:0][31:0] reg_rsp_rdata;
  logic [PORTS-1:0][1:0]  reg_rsp_resp;
  logic [PORTS-1:0]       sweep_done;
  logic [PORTS-1:0]       busy;

  pifo_control u_control (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .control_rst_n(control_rst_n),
    .slice_rst_n(slice_rst_n),
    .axi_slave_rst_n(axi_slave_rst_n),
    .core_rst_axi_n(core_rst_axi_n),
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
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_flow(reg_req_flow),
    .reg_req_index(reg_req_index),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .reg_rsp_resp(reg_rsp_resp),
    .sweep_done(sweep_done),
    .busy(busy)
  );

  // one slice and partition per port
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic        part_clk;
    logic        part_rst_n;
    logic [1:0]  part_slot_phase;
    logic        part_ins_valid;
    logic [15:0] part_ins_rank;
    logic [15:0] part_ins_ptr;
    logic        part_deq_valid;
    logic        part_deq_ptr_valid;
    logic [15:0] part_deq_ptr;
    logic [15:0] part_deq_rank;
    logic        part_busy;

    pifo_slice u_slice (
      .core_clk(core_clk),
      .rst_n(slice_rst_n[p]),
      .test_mode(port_test_mode[p]),
      .scan_en(port_scan_en[p]),
      .in_valid(in_valid[p]),
      .in_ready(in_ready[p]),
      .in_desc(in_desc[DESC_BITS*p +: DESC_BITS]),
      .deq_req_valid(deq_req_valid[p]),
      .deq_req_ready(deq_req_ready[p]),
      .deq_ptr_valid(deq_ptr_valid[p]),
      .deq_ptr(deq_ptr[PTR_BITS*p +: PTR_BITS]),
      .part_clk(part_clk),
      .part_rst_n(part_rst_n),
      .part_slot_phase(part_slot_phase),
      .part_ins_valid(part_ins_valid),
      .part_ins_rank(part_ins_rank),
      .part_ins_ptr(part_ins_ptr),
      .part_deq_valid(part_deq_valid),
      .part_deq_ptr_valid(part_deq_ptr_valid),
      .part_deq_ptr(part_deq_ptr),
      .part_deq_rank(part_deq_rank),
      .part_busy(part_busy),
      .reg_req_valid(reg_req_valid[p]),
      .reg_req_write(reg_req_write[p]),
      .reg_req_flow(reg_req_flow[p]),
      .reg_req_index(reg_req_index[p]),
      .reg_req_wdata(reg_req_wdata[p]),
      .reg_rsp_valid(reg_rsp_valid[p]),
      .reg_rsp_rdata(reg_rsp_rdata[p]),
      .reg_rsp_resp(reg_rsp_resp[p]),
      .sweep_done(sweep_done[p]),
      .busy(busy[p])
    );

    pifo_partition u_partition (
      .core_clk(part_clk),
      .core_rst_n(part_rst_n),
      .test_mode(port_test_mode[p]),
      .scan_en(port_scan_en[p]),
      .scan_in(scan_in[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS]),
      .scan_out(scan_out[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS]),
      .slot_phase(part_slot_phase),
      .ins_valid(part_ins_valid),
      .ins_rank(part_ins_rank),
      .ins_ptr(part_ins_ptr),
      .deq_valid(part_deq_valid),
      .deq_ptr_valid(part_deq_ptr_valid),
      .deq_ptr(part_deq_ptr),
      .deq_rank(part_deq_rank),
      .busy(part_busy)
    );
  end

  // the flow stitches the top's own chains onto these ports
  assign scan_out[SCAN_CHAINS-1:PORTS*PART_SCAN_CHAINS] = '0;

endmodule
