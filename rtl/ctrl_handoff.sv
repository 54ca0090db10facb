module ctrl_handoff (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_global,
  input  logic [1:0]  req_port,
  input  logic        req_flow,
  input  logic [10:0] req_index,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_tag,

  output logic        global_valid,
  output logic        ring_valid,
  output logic        ring_write,
  output logic [1:0]  ring_port,
  output logic        ring_flow,
  output logic [10:0] ring_index,
  output logic [31:0] ring_wdata,
  output logic [3:0]  ring_tag,

  input  logic        global_rsp_valid,
  input  logic [31:0] global_rsp_rdata,
  input  logic [1:0]  global_rsp_resp,
  input  logic [3:0]  global_rsp_tag,
  input  logic        ring_rsp_valid,
  input  logic [31:0] ring_rsp_rdata,
  input  logic [1:0]  ring_rsp_resp,
  input  logic [3:0]  ring_rsp_tag,

  output logic        rsp_toggle,
  output logic [31:0] rsp_rdata,
  output logic [1:0]  rsp_resp,
  output logic [3:0]  rsp_tag
);

  // request toggle from axi_clk
  logic req_toggle_q;
  logic req_seen;
  logic request;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_toggle_q <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      req_toggle_q <= req_toggle;
      req_seen <= req_toggle_q;
    end
  end

  assign request = req_toggle_q != req_seen;

  // ring injection
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      global_valid <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      global_valid <= request && req_global;
      ring_valid <= request && !req_global;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request) begin
      ring_write <= req_write;
      ring_port <= req_port;
      ring_flow <= req_flow;
      ring_index <= req_index;
      ring_wdata <= req_wdata;
      ring_tag <= req_tag;
    end
  end

  // response toggle to axi_clk
  logic response;

  assign response = global_rsp_valid || ring_rsp_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
      rsp_tag <= 4'd0;
    end else if (response) begin
      rsp_toggle <= !rsp_toggle;
      rsp_tag <= global_rsp_valid ? global_rsp_tag : ring_rsp_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (response) begin
      rsp_rdata <= global_rsp_valid ? global_rsp_rdata : ring_rsp_rdata;
      rsp_resp <= global_rsp_valid ? global_rsp_resp : ring_rsp_resp;
    end
  end

endmodule
