module pifo_control
  import pifo_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   axi_clk,
  input  logic                   control_rst_n,
  input  logic [PORTS-1:0]       slice_rst_n,
  input  logic                   axi_slave_rst_n,
  input  logic                   core_rst_axi_n,

  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  output logic [PORTS-1:0]       reg_req_valid,
  output logic [PORTS-1:0]       reg_req_write,
  output logic [PORTS-1:0]       reg_req_flow,
  output logic [PORTS-1:0][10:0] reg_req_index,
  output logic [PORTS-1:0][31:0] reg_req_wdata,
  input  logic [PORTS-1:0]       reg_rsp_valid,
  input  logic [PORTS-1:0][31:0] reg_rsp_rdata,
  input  logic [PORTS-1:0][1:0]  reg_rsp_resp,
  input  logic [PORTS-1:0]       sweep_done,
  input  logic [PORTS-1:0]       busy
);

  // axi_clk side
  logic        req_toggle;
  logic        req_write;
  logic        req_global;
  logic [1:0]  req_port;
  logic        req_flow;
  logic [10:0] req_index;
  logic [31:0] req_wdata;
  logic [3:0]  req_tag;
  logic        rsp_toggle;
  logic [31:0] rsp_rdata;
  logic [1:0]  rsp_resp;
  logic [3:0]  rsp_tag;
  logic        core_ready;

  axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .rst_n(axi_slave_rst_n),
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
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_global(req_global),
    .req_port(req_port),
    .req_flow(req_flow),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .req_tag(req_tag),
    .rsp_toggle(rsp_toggle),
    .rsp_rdata(rsp_rdata),
    .rsp_resp(rsp_resp),
    .rsp_tag(rsp_tag),
    .core_ready(core_ready)
  );

  // core_clk side of the hand-off
  logic        global_valid;
  logic        global_rsp_valid;
  logic [31:0] global_rsp_rdata;
  logic [1:0]  global_rsp_resp;
  logic [3:0]  global_rsp_tag;

  logic        east_valid [PORTS+1];
  logic        east_write [PORTS+1];
  logic [1:0]  east_port [PORTS+1];
  logic        east_flow [PORTS+1];
  logic [10:0] east_index [PORTS+1];
  logic [31:0] east_wdata [PORTS+1];
  logic [3:0]  east_tag [PORTS+1];

  logic        west_valid [PORTS+1];
  logic [31:0] west_rdata [PORTS+1];
  logic [1:0]  west_resp [PORTS+1];
  logic [3:0]  west_tag [PORTS+1];

  logic             ready_chain [PORTS+1];
  logic [PORTS-1:0] busy_chain [PORTS+1];

  ctrl_handoff u_handoff (
    .core_clk(core_clk),
    .rst_n(control_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_global(req_global),
    .req_port(req_port),
    .req_flow(req_flow),
    .req_index(req_index),
    .req_wdata(req_wdata),
    .req_tag(req_tag),
    .global_valid(global_valid),
    .ring_valid(east_valid[0]),
    .ring_write(east_write[0]),
    .ring_port(east_port[0]),
    .ring_flow(east_flow[0]),
    .ring_index(east_index[0]),
    .ring_wdata(east_wdata[0]),
    .ring_tag(east_tag[0]),
    .global_rsp_valid(global_rsp_valid),
    .global_rsp_rdata(global_rsp_rdata),
    .global_rsp_resp(global_rsp_resp),
    .global_rsp_tag(global_rsp_tag),
    .ring_rsp_valid(west_valid[0]),
    .ring_rsp_rdata(west_rdata[0]),
    .ring_rsp_resp(west_resp[0]),
    .ring_rsp_tag(west_tag[0]),
    .rsp_toggle(rsp_toggle),
    .rsp_rdata(rsp_rdata),
    .rsp_resp(rsp_resp),
    .rsp_tag(rsp_tag)
  );

  ctrl_global_registers u_global_registers (
    .core_clk(core_clk),
    .rst_n(control_rst_n),
    .req_valid(global_valid),
    .req_write(east_write[0]),
    .req_index(east_index[0][1:0]),
    .req_wdata(east_wdata[0]),
    .req_tag(east_tag[0]),
    .rsp_valid(global_rsp_valid),
    .rsp_rdata(global_rsp_rdata),
    .rsp_resp(global_rsp_resp),
    .rsp_tag(global_rsp_tag),
    .ready_chain(ready_chain[0]),
    .busy_chain(busy_chain[0]),
    .core_ready(core_ready)
  );

  // register ring, one node at each slice
  assign west_valid[PORTS] = 1'b0;
  assign west_rdata[PORTS] = 32'd0;
  assign west_resp[PORTS] = 2'd0;
  assign west_tag[PORTS] = 4'd0;
  assign ready_chain[PORTS] = 1'b1;
  assign busy_chain[PORTS] = '0;

  for (genvar p = 0; p < PORTS; p++) begin : gen_node
    ring_node #(
      .PORT(p)
    ) u_node (
      .core_clk(core_clk),
      .rst_n(slice_rst_n[p]),
      .in_valid(east_valid[p]),
      .in_write(east_write[p]),
      .in_port(east_port[p]),
      .in_flow(east_flow[p]),
      .in_index(east_index[p]),
      .in_wdata(east_wdata[p]),
      .in_tag(east_tag[p]),
      .out_valid(east_valid[p+1]),
      .out_write(east_write[p+1]),
      .out_port(east_port[p+1]),
      .out_flow(east_flow[p+1]),
      .out_index(east_index[p+1]),
      .out_wdata(east_wdata[p+1]),
      .out_tag(east_tag[p+1]),
      .ret_in_valid(west_valid[p+1]),
      .ret_in_rdata(west_rdata[p+1]),
      .ret_in_resp(west_resp[p+1]),
      .ret_in_tag(west_tag[p+1]),
      .ret_out_valid(west_valid[p]),
      .ret_out_rdata(west_rdata[p]),
      .ret_out_resp(west_resp[p]),
      .ret_out_tag(west_tag[p]),
      .ready_in(ready_chain[p+1]),
      .busy_in(busy_chain[p+1]),
      .ready_out(ready_chain[p]),
      .busy_out(busy_chain[p]),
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
  end

endmodule
